// Registered AXI4-Stream master on the fabric side, which ends an open packet when the core side resets.
module psrx_stream_out #(
  parameter int DATA_WIDTH = 64,
  parameter int KEEP_WIDTH = 8,
  parameter int USER_WIDTH = 16,
  parameter int ERROR_BIT = 13
) (
  input  logic clk,
  input  logic rst,

  // FROM THE FIFO
  input  logic in_valid,
  output logic in_ready,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [KEEP_WIDTH-1:0] in_keep,
  input  logic in_last,
  input  logic [USER_WIDTH-1:0] in_user,
  input  logic peer_abort,                  // pulse: the core side entered reset

  // PORT
  output logic tvalid,
  input  logic tready,
  output logic [DATA_WIDTH-1:0] tdata,
  output logic [KEEP_WIDTH-1:0] tkeep,
  output logic tlast,
  output logic [USER_WIDTH-1:0] tuser
);

  logic load;
  logic packet_open;   // the beats loaded so far end inside a packet
  logic ending;        // an abort waits for the held beat to be taken
  logic terminate;
  logic take;

  assign load = ~tvalid | tready;
  assign terminate = (ending | peer_abort) & packet_open;
  assign in_ready = load & ~ending & ~peer_abort;
  assign take = load & in_valid & ~ending & ~peer_abort;

  // CONTROL
  // The beat on offer stays until taken. An abort then sends a beat with no
  // kept lane, tlast and the error bit, which ends the open packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
      packet_open <= 1'b0;
      ending <= 1'b0;
    end else if (load) begin
      if (terminate) begin
        tvalid <= 1'b1;
        tlast <= 1'b1;
        packet_open <= 1'b0;
        ending <= 1'b0;
      end else if (ending | peer_abort) begin
        tvalid <= 1'b0;
        ending <= 1'b0;
      end else begin
        tvalid <= in_valid;
        if (in_valid) begin
          tlast <= in_last;
          packet_open <= ~in_last;
        end
      end
    end else if (peer_abort) begin
      ending <= 1'b1;
    end
  end

  // BEAT
  // The ending beat keeps the data and user fields of the beat before it, so
  // the packet's tuser stays the same to its end.
  always_ff @(posedge clk) begin
    if (load && terminate) begin
      tkeep <= '0;
      tuser[ERROR_BIT] <= 1'b1;
    end else if (take) begin
      tdata <= in_data;
      tkeep <= in_keep;
      tuser <= in_user;
    end
  end

endmodule
