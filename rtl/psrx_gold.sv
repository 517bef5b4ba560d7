// Length-31 Gold bits generator, four bits ahead, stepping two or four bits a beat.
module psrx_gold (
  input  logic clk,
  input  logic rst,
  input  logic load,          // start a new bits from c_init
  input  logic [30:0] c_init,
  input  logic advance,       // consume the Qm bits on bits
  input  logic qam16,         // step four bits, else two
  output logic ready,         // the 1600 warm-up bits have been skipped
  output logic [3:0] bits
);

  localparam int WARMUP_STEPS = 400;   // 1600 bits, four a cycle

  logic [30:0] x1;
  logic [30:0] x2;
  logic [8:0] warmup;
  logic [3:0] x1_new;
  logic [3:0] x2_new;
  logic step4;
  logic step2;

  // NEXT FOUR STATE BITS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x1_new[i] = x1[i + 3] ^ x1[i];
      x2_new[i] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
    end
  end

  assign step4 = (warmup != 0) || (advance && qam16);
  assign step2 = (warmup == 0) && advance && !qam16;

  always_ff @(posedge clk) begin
    if (rst) begin
      x1 <= '0;
      x2 <= '0;
      warmup <= '0;
    end else if (load) begin
      x1 <= 31'd1;
      x2 <= c_init;
      warmup <= 9'(WARMUP_STEPS);
    end else begin
      if (step4) begin
        x1 <= {x1_new, x1[30:4]};
        x2 <= {x2_new, x2[30:4]};
      end else if (step2) begin
        x1 <= {x1_new[1:0], x1[30:2]};
        x2 <= {x2_new[1:0], x2[30:2]};
      end
      if (warmup != 0) begin
        warmup <= warmup - 9'd1;
      end
    end
  end

  assign ready = (warmup == 0);
  assign bits = x1[3:0] ^ x2[3:0];

endmodule
