// Read-modify-write engine that adds 6-bit values into fields of single-port memory rows.
module psrx_dematcher_rmw #(
  parameter int DATA_WIDTH = 256,
  parameter int FIELDS = 42,
  parameter int ADDRESS_WIDTH = 11
) (
  input  logic clk,
  input  logic rst,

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

  // READS IN FLIGHT
  // The write of a value goes out in the cycle its read data arrives, with the row taken straight
  // from the macro, so no copy of the row is kept. A read waits while the port writes, and while
  // the value read a cycle before is for the same row, whose write the macro has not seen yet.
  entry_t reading;                     // read a cycle ago
  entry_t merging;                     // read data arrives now
  logic reading_valid;
  logic merging_valid;
  logic same_row;

  assign same_row = reading_valid && (reading.staging == queue[head].staging)
                    && (reading.address == queue[head].address);
  assign pop = (count != 0) && !merging_valid && !same_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_valid <= 1'b0;
      merging_valid <= 1'b0;
    end else begin
      reading_valid <= pop;
      merging_valid <= reading_valid;
    end
    if (pop) begin
      reading <= queue[head];
    end
    merging <= reading;
  end

  // MERGE
  logic signed [5:0] old_value;
  logic signed [6:0] sum;
  logic [5:0] saturated;
  logic [DATA_WIDTH-1:0] merged;

  always_comb begin
    old_value = '0;
    for (int f = 0; f < FIELDS; f++) begin
      if (merging.field == 6'(f)) begin
        old_value = read_data[6*f +: 6];
      end
    end
  end

  assign sum = 7'(old_value) + 7'($signed(merging.value));
  assign saturated = (sum > 7'sd31) ? 6'd31 : (sum < -7'sd31) ? 6'h21 : sum[5:0];

  always_comb begin
    merged = read_data;
    for (int f = 0; f < FIELDS; f++) begin
      if (merging.field == 6'(f)) begin
        merged[6*f +: 6] = saturated;
      end
    end
  end

  // REQUESTS
  assign request = pop || merging_valid;
  assign request_write = merging_valid;
  assign request_staging = merging_valid ? merging.staging : queue[head].staging;
  assign request_address = merging_valid ? merging.address : queue[head].address;
  assign request_data = merged;
  assign return_staging = merging.staging;

  assign busy = (count != 0) || reading_valid || merging_valid;

endmodule
