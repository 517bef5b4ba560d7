// Reads a transformed symbol out in natural order, scales it to unitary and streams it.
module psrx_idft_readout (
  input  logic clk,
  input  logic rst,
  input  logic start,                  // one cycle, with the symbol's fields valid
  input  logic [9:0] points,
  input  logic [3:0] symbol,
  input  logic [15:0] gain,
  output logic busy,
  output logic reads_done,             // one cycle, after the last read request
  output logic mem_en,
  output logic [7:0] mem_addr,
  input  logic [127:0] mem_rdata,      // two cycles after the read request
  output logic td_valid,
  input  logic td_ready,
  output logic [31:0] td_data,
  output logic td_first,
  output logic td_last,
  output logic [9:0] td_points,
  output logic [3:0] td_symbol,
  output logic [15:0] td_gain
);

  // PLAN
  logic [3:0][2:0] plan_radices;
  logic [3:0][7:0] plan_strides;
  logic [7:0] plan_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] plan_inverse;           // used by the transform only
  logic plan_supported;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] plan_scale;

  psrx_idft_plan u_plan (
    .points(points),
    .radices(plan_radices),
    .strides(plan_strides),
    .rows(plan_rows),
    .inverse(plan_inverse),
    .scale(plan_scale),
    .supported(plan_supported)
  );

  logic [3:0][2:0] radices;
  logic [3:0][7:0] strides;
  logic [7:0] rows;
  logic [9:0] scale;

  always_ff @(posedge clk) begin
    if (start) begin
      radices <= plan_radices;
      strides <= plan_strides;
      rows <= plan_rows;
      scale <= plan_scale;
      td_points <= points;
      td_symbol <= symbol;
      td_gain <= gain;
    end
  end

  // READ ORDER
  // Sample n sits in lane n / rows of the row that holds n mod rows.
  localparam int FIFO_DEPTH = 8;
  logic reading;
  logic [1:0] quarter;
  logic [7:0] position;
  logic [9:0] remaining;
  logic [3:0] credits_used;            // requests in flight and samples in the queue
  logic request;
  logic quarter_end;
  logic [7:0] digits_address;

  assign request = reading && (credits_used < 4'(FIFO_DEPTH));
  assign quarter_end = (position == rows - 8'd1);

  psrx_idft_digits u_digits (
    .clk(clk),
    .rst(rst),
    .clear(start || (request && quarter_end)),
    .step(request),
    .radices(radices),
    .strides(strides),
    .rows(rows),
    .address(digits_address)
  );

  always_ff @(posedge clk) begin
    reads_done <= 1'b0;
    if (rst) begin
      reading <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      busy <= 1'b1;
      quarter <= '0;
      position <= '0;
      remaining <= points;
    end else begin
      if (request) begin
        remaining <= remaining - 10'd1;
        if (quarter_end) begin
          position <= '0;
          quarter <= quarter + 2'd1;
        end else begin
          position <= position + 8'd1;
        end
        if (remaining == 10'd1) begin
          reading <= 1'b0;
          reads_done <= 1'b1;
        end
      end
      if (!reading && credits_used == '0 && !td_valid) begin
        busy <= 1'b0;
      end
    end
  end

  assign mem_en = request;
  assign mem_addr = digits_address;

  // SCALING PIPELINE
  // Read data two cycles after the request, lane picked, scaled by 2^(passes + 1) / sqrt(points).
  logic [1:0] fetch_valid;
  logic [1:0][1:0] fetch_lane;
  logic [1:0][1:0] fetch_flags;        // first, last
  logic pick_valid;
  logic [1:0] pick_flags;
  logic signed [15:0] pick_i, pick_q;
  logic product_valid;
  logic [1:0] product_flags;
  logic signed [26:0] product_i, product_q;
  logic push;
  logic [1:0] push_flags;
  logic [31:0] push_data;

  function automatic logic [15:0] rounded(input logic signed [26:0] value);
    logic signed [26:0] shifted;
    shifted = (value + 27'sd128) >>> 8;
    if (shifted > 27'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -27'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      pick_valid <= 1'b0;
      product_valid <= 1'b0;
      push <= 1'b0;
    end else begin
      fetch_valid <= {fetch_valid[0], request};
      pick_valid <= fetch_valid[1];
      product_valid <= pick_valid;
      push <= product_valid;
    end
    fetch_lane <= {fetch_lane[0], quarter};
    fetch_flags <= {fetch_flags[0], {remaining == 10'd1, remaining == points}};
    pick_flags <= fetch_flags[1];
    pick_i <= mem_rdata[32*fetch_lane[1] +: 16];
    pick_q <= mem_rdata[32*fetch_lane[1] + 16 +: 16];
    product_flags <= pick_flags;
    product_i <= pick_i * $signed({1'b0, scale});
    product_q <= pick_q * $signed({1'b0, scale});
    push_flags <= product_flags;
    push_data <= {rounded(product_q), rounded(product_i)};
  end

  // OUTPUT QUEUE
  logic [FIFO_DEPTH-1:0][33:0] queue;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic pop;

  assign td_valid = (queue_count != '0);
  assign pop = td_valid && td_ready;
  assign {td_last, td_first, td_data} = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      credits_used <= '0;
    end else begin
      if (push) begin
        queue[write_pointer] <= {push_flags, push_data};
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
      credits_used <= credits_used + 4'(request) - 4'(pop);
    end
  end

endmodule
