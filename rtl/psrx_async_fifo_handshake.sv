// Reset handshake of one side of an asynchronous FIFO.
module psrx_async_fifo_handshake (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] peer_state,   // the other side's reset request and phase
  output logic [2:0] state,        // to the other side
  output logic open,               // the port may transfer
  output logic clear,              // hold the pointer at zero
  output logic peer_abort          // pulse: the other side entered reset while this one ran
);

  // The phase steps forward only, in a Gray cycle that the other side reads
  // without a false code. A side steps only while the other is in the same
  // phase or one ahead, so the phases never drift more than one apart, and a
  // reset that meets the other side behind is kept pending until it can step.
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] HALT = 2'b01;     // port closed, pointer frozen
  localparam logic [1:0] CLEAR = 2'b11;    // pointer to zero
  localparam logic [1:0] READY = 2'b10;    // own reset over

  logic [1:0] phase;
  logic [1:0] phase_next;
  logic pending;
  logic request;
  logic [2:0] seen;
  logic [1:0] peer;
  logic peer_reset;

  psrx_sync #(
    .WIDTH(3)
  ) u_peer_sync (
    .clk(clk),
    .d(peer_state),
    .q(seen)
  );

  assign peer = seen[1:0];
  assign peer_reset = seen[2];
  assign request = rst | pending;

  // PHASE
  always_comb begin
    phase_next = phase;
    case (phase)
      RUN: begin
        if (peer == HALT || peer == CLEAR || (request && peer == RUN)) begin
          phase_next = HALT;
        end
      end
      HALT: begin
        if (peer != RUN) begin
          phase_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!rst && (peer == CLEAR || peer == READY)) begin
          phase_next = READY;
        end
      end
      default: begin
        if (peer == READY || peer == RUN) begin
          phase_next = RUN;
        end
      end
    endcase
  end

  // With both sides in reset a side that is not READY goes straight to CLEAR.
  // Written so that an unknown phase takes the forced branch, which is what
  // settles a four-state simulation from power-up. READY is left alone because
  // stepping back from it could let the other side act on a stale READY.
  always_ff @(posedge clk) begin
    if (!(rst && peer_reset) || phase == READY) begin
      phase <= phase_next;
    end else begin
      phase <= CLEAR;
    end
    pending <= rst | (pending && phase == RUN);
  end

  // The request goes across while it is pending, so the other side keeps its
  // port closed until this side has stepped into HALT.
  assign state = {pending, phase};

  // PORT
  // The port also closes while the other side is seen in reset, so that no
  // word is taken only to be cleared by a handshake that is still pending.
  assign open = (phase == RUN) & ~request & ~peer[0] & ~peer_reset;
  assign clear = (phase == CLEAR);

  always_ff @(posedge clk) begin
    peer_abort <= (phase == RUN) & ~request & peer[0];
  end

endmodule
