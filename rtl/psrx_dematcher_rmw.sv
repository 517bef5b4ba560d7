// Read-modify-write engine that adds 6-bit values into fields of single-port memory rows.
module psrx_dematcher_rmw #(
  parameter int DATA_WIDTH = 256,
  parameter int FIELDS = 42,
  parameter int ADDRESS_WIDTH = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic forget,                 // another writer has touched the memories

  input  logic in_valid,
  input  logic in_staging,
  input  logic [ADDRESS_WIDTH-1:0] in_address,
  input  logic [5:0] in_field,
  input  logic [5:0] in_value,
  output logic almost_full,            // at most one more entry may come

  // one request a cycle, read data two cycles later
  output logic request,
  output logic request_write,
  output logic request_staging,
  output logic [ADDRESS_WIDTH-1:0] request_address,
  output logic [DATA_WIDTH-1:0] request_data,
  output logic return_staging,         // target of the read data arriving now
  input  logic [DATA_WIDTH-1:0] read_data,

  output logic busy
);

  // QUEUE
  typedef struct packed {
    logic staging;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [5:0] field;
    logic [5:0] value;
  } entry_t;

  localparam int DEPTH = 4;

  entry_t queue [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      almost_full <= 1'b0;
    end else begin
      if (in_valid) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
      almost_full <= (count + {2'd0, in_valid} - {2'd0, pop}) >= 3'(DEPTH - 2);
    end
    if (in_valid) begin
      queue[tail] <= '{in_staging, in_address, in_field, in_value};
    end
  end

  // SLOTS
  // Reads go out on odd slots and writes on even ones, so one value moves every two cycles.
  logic read_slot;
  logic [1:0] read_valid;
  entry_t in_flight [2];
  entry_t merging;
  logic merge_valid;
  logic [DATA_WIDTH-1:0] row;
  logic signed [5:0] old_value;
  logic signed [6:0] sum;
  logic [5:0] saturated;
  logic [DATA_WIDTH-1:0] merged;
  logic bypass;
  logic row_current;                   // row holds the last data written to merging.address
  logic [DATA_WIDTH-1:0] source;

  assign pop = read_slot && (count != 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
      read_valid <= '0;
      merge_valid <= 1'b0;
    end else begin
      read_slot <= !read_slot;
      read_valid <= {read_valid[0], pop};
      merge_valid <= read_valid[1];
    end
    if (rst || forget) begin
      row_current <= 1'b0;
    end else if (merge_valid) begin
      row_current <= 1'b1;
    end
    if (pop) begin
      in_flight[0] <= queue[head];
    end
    in_flight[1] <= in_flight[0];
    if (read_valid[1]) begin
      merging <= in_flight[1];
    end
  end

  // MERGE
  // row holds the data read for merging, and merged is what was written for it. The read of the
  // next value reaches the macro before the write of this one, so a repeat of the same row takes
  // merged instead of the read data, and the field just written from the sum itself.
  assign bypass = row_current && (merging.staging == in_flight[1].staging) && (merging.address == in_flight[1].address);
  assign source = bypass ? row : read_data;
  assign sum = 7'(old_value) + 7'($signed(merging.value));
  assign saturated = (sum > 7'sd31) ? 6'd31 : (sum < -7'sd31) ? 6'h21 : sum[5:0];

  always_comb begin
    merged = row;
    for (int f = 0; f < FIELDS; f++) begin
      if (merging.field == 6'(f)) begin
        merged[6*f +: 6] = saturated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      row <= bypass ? merged : read_data;
      old_value <= '0;
      for (int f = 0; f < FIELDS; f++) begin
        if (in_flight[1].field == 6'(f)) begin
          old_value <= source[6*f +: 6];
        end
      end
      if (bypass && in_flight[1].field == merging.field) begin
        old_value <= saturated;
      end
    end
  end

  // REQUESTS
  assign request = pop || merge_valid;
  assign request_write = merge_valid;
  assign request_staging = merge_valid ? merging.staging : queue[head].staging;
  assign request_address = merge_valid ? merging.address : queue[head].address;
  assign request_data = merged;
  assign return_staging = in_flight[1].staging;

  assign busy = (count != 0) || (read_valid != 0) || merge_valid;

endmodule
