// Per code block size constants of the dematcher, found in about 20 cycles after start.
module psrx_dematcher_config (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [12:0] k,
  output logic ready,
  output logic [12:0] size,            // K
  output logic [10:0] modulus,         // M = K / 4
  output logic [12:0] modulus_2,       // 2 M
  output logic [12:0] modulus_3,       // 3 M
  output logic [3:0] modulus_bits,
  output logic [12:0] reciprocal,      // floor(4^n / M)
  output logic [10:0] g1,              // f1 mod M
  output logic [10:0] g2,              // f2 mod M
  output logic [7:0] rows,
  output logic [4:0] dummies,
  output logic [14:0] buffer_values
);

  logic [8:0] f1;
  logic [9:0] f2;
  logic [8:0] f1_latched;
  logic [9:0] f2_latched;
  logic [4:0] step;
  logic [11:0] remainder;
  logic [12:0] doubled;

  psrx_qpp_table u_table (
    .k(size),
    .f1(f1),
    .f2(f2)
  );

  function automatic logic [10:0] reduce(input logic [12:0] value, input logic [10:0] m,
                                         input logic [12:0] m2, input logic [12:0] m3);
    if (value >= m3) begin
      reduce = 11'(value - m3);
    end else if (value >= m2) begin
      reduce = 11'(value - m2);
    end else if (value >= {2'b00, m}) begin
      reduce = 11'(value - {2'b00, m});
    end else begin
      reduce = 11'(value);
    end
  endfunction

  assign doubled = {remainder, 1'b0};

  // STEPS
  // 31: table, M multiples, rows; 30: dummies, residues; 29: remainder 1; then 2n steps of the
  // restoring division 4^n / M, one quotient bit each, the leading ones zero
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      ready <= 1'b0;
    end else if (start) begin
      step <= 5'd31;
      ready <= 1'b0;
    end else if (!ready) begin
      case (step)
        5'd31: step <= 5'd30;
        5'd30: step <= 5'd29;
        5'd29: step <= 5'({modulus_bits, 1'b0} - 5'd1);
        5'd0: ready <= 1'b1;
        default: step <= step - 5'd1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      size <= k;
      modulus <= k[12:2];
    end
    case (step)
      5'd31: begin
        f1_latched <= f1;
        f2_latched <= f2;
        modulus_2 <= {1'b0, modulus, 1'b0};
        modulus_3 <= {2'b00, modulus} + {1'b0, modulus, 1'b0};
        rows <= 8'((size + 13'd35) >> 5);
        modulus_bits <= 4'd11;
        for (int i = 0; i < 11; i++) begin
          if (modulus[i]) begin
            modulus_bits <= 4'(i + 1);
          end
        end
      end
      5'd30: begin
        dummies <= 5'({rows, 5'd0} - size - 13'd4);
        buffer_values <= 15'({size, 1'b0} + {2'b00, size} + 15'd12);
        g1 <= reduce({4'd0, f1_latched}, modulus, modulus_2, modulus_3);
        g2 <= reduce({3'd0, f2_latched}, modulus, modulus_2, modulus_3);
      end
      5'd29: begin
        remainder <= 12'd1;
        reciprocal <= '0;
      end
      default: begin
        if (!ready) begin
          if (doubled >= {2'b00, modulus}) begin
            remainder <= 12'(doubled - {2'b00, modulus});
          end else begin
            remainder <= doubled[11:0];
          end
          reciprocal <= {reciprocal[11:0], doubled >= {2'b00, modulus}};
        end
      end
    endcase
  end

endmodule
