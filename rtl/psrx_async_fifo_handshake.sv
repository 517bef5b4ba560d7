// Reset handshake of one side of an asynchronous FIFO, the write side leading and the read side following.
module psrx_async_fifo_handshake #(
  parameter bit LEAD = 1'b1                  // 1 on the write side
) (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] peer_state,   // lead: {request, echo}; follow: {0, phase}
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] state,        // to the other side
  output logic open,               // the port may transfer
  output logic clear,              // pointer to zero at the next edge
  output logic peer_abort          // pulse: the other side entered reset while this one ran
);

  // The lead side steps through a Gray cycle of phases. The follower only
  // echoes the phase that it sees and holds a request while it is in reset,
  // so the lead never acts on a phase that the follower has not shown back.
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] HALT = 2'b01;     // ports closed, pointers frozen
  localparam logic [1:0] CLEAR = 2'b11;    // pointers to zero
  localparam logic [1:0] READY = 2'b10;    // both resets over

  if (LEAD) begin : g_lead
    logic [1:0] phase;
    logic [1:0] phase_next;
    logic [1:0] phase_forced;
    logic [2:0] seen;
    logic [1:0] echo;
    logic peer_request;
    logic request;
    logic both_reset;

    psrx_sync #(
      .WIDTH(3)
    ) u_peer_sync (
      .clk(clk),
      .d(peer_state),
      .q(seen)
    );

    assign echo = seen[1:0];
    assign peer_request = seen[2];
    assign request = rst | peer_request;

    // PHASE
    always_comb begin
      phase_next = phase;
      case (phase)
        RUN: begin
          if (request) begin
            phase_next = HALT;
          end
        end
        HALT: begin
          if (echo[0]) begin
            phase_next = CLEAR;
          end
        end
        CLEAR: begin
          if (!request && echo == CLEAR) begin
            phase_next = READY;
          end
        end
        default: begin
          if (echo == READY) begin
            phase_next = RUN;
          end
        end
      endcase
    end

    // With both sides in reset the follower's port is closed, so the lead
    // may clear from any phase. The reset term is ORed into both phase bits,
    // which settles an unknown power-up phase in gates as in the RTL.
    assign both_reset = rst & peer_request;
    assign phase_forced = phase_next | {2{both_reset}};

    always_ff @(posedge clk) begin
      phase <= phase_forced;
      peer_abort <= (phase == RUN) & ~rst & peer_request;
    end

    assign state = {1'b0, phase};

    // PORT
    // The port opens once the follower shows RUN back, and closes at once on
    // a request from either side.
    assign open = (phase == RUN) & (echo == RUN) & ~request;
    assign clear = (phase_forced == CLEAR);
  end else begin : g_follow
    logic [1:0] seen;
    logic hold;
    logic running;

    psrx_sync #(
      .WIDTH(2)
    ) u_peer_sync (
      .clk(clk),
      .d(peer_state[1:0]),
      .q(seen)
    );

    // A reset is held as a request until the lead is seen in CLEAR after it.
    always_ff @(posedge clk) begin
      hold <= rst | (hold & (seen != CLEAR));
      running <= (seen == RUN) & ~rst & ~hold;
      peer_abort <= running & (seen != RUN) & ~rst & ~hold;
    end

    assign state = {hold, seen};

    // PORT
    assign open = (seen == RUN) & ~rst & ~hold;
    assign clear = (seen == CLEAR);
  end

endmodule
