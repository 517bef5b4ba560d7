// Limit checks of a descriptor, registered once.
module psrx_desc_check
  import psrx_pkg::*;
(
  input  logic clk,
  input  logic [255:0] words,
  output logic [3:0] cause          // 0 accepted, 2 allocation, 3 code blocks
);

  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t d;                   // only the limited fields are read
  /* verilator lint_on UNUSEDSIGNAL */
  assign d = unpack_descriptor(words);

  // ALLOCATION
  // N_PRB is one of the 22 products of powers of 2, 3 and 5 from 3 to 50.
  logic prb_count_valid;

  always_comb begin
    case (d.prb_count)
      6'd3, 6'd4, 6'd5, 6'd6, 6'd8, 6'd9, 6'd10, 6'd12, 6'd15, 6'd16, 6'd18,
      6'd20, 6'd24, 6'd25, 6'd27, 6'd30, 6'd32, 6'd36, 6'd40, 6'd45, 6'd48, 6'd50: begin
        prb_count_valid = 1'b1;
      end
      default: begin
        prb_count_valid = 1'b0;
      end
    endcase
  end

  // QPP sizes: steps of 8 up to 512, 16 up to 1024, 32 up to 2048, 64 up to 6144.
  logic k_valid;
  assign k_valid = (d.k >= 13'd40 && d.k <= 13'd512 && d.k[2:0] == 3'd0)
                 | (d.k > 13'd512 && d.k <= 13'd1024 && d.k[3:0] == 4'd0)
                 | (d.k > 13'd1024 && d.k <= 13'd2048 && d.k[4:0] == 5'd0)
                 | (d.k > 13'd2048 && d.k <= 13'd6144 && d.k[5:0] == 6'd0);

  logic allocation_ok;
  logic blocks_ok;
  logic [15:0] total_k;             // C K
  logic [15:0] total_a;             // A + 24, plus 24 C with several blocks
  logic [17:0] total_e;             // C E + gamma Qm
  logic [15:0] capacity;            // 108 N_PRB Qm
  logic [2:0] qm;
  logic [5:0] prb_end;

  assign qm = d.qam16 ? 3'd4 : 3'd2;
  assign prb_end = d.first_prb + d.prb_count;
  assign allocation_ok = prb_count_valid & (prb_end <= 6'd50) & (d.first_prb <= 6'd49);

  // CODE BLOCKS
  assign blocks_ok = (d.code_blocks != 2'd0) & k_valid & (d.gamma < d.code_blocks);
  assign total_k = 16'(d.k) * 16'(d.code_blocks);
  assign total_a = 16'(d.tbs) + 16'd24 + ((d.code_blocks > 2'd1) ? 16'd24 * 16'(d.code_blocks) : 16'd0);
  assign total_e = 18'(d.e) * 18'(d.code_blocks) + 18'(d.gamma) * 18'(qm);
  assign capacity = 16'd108 * 16'(d.prb_count) * 16'(qm);

  // CAUSE
  // The words are stable for two cycles before the push reads the cause,
  // and one cfg_clk cycle holds the whole check.
  always_ff @(posedge clk) begin
    if (!allocation_ok) begin
      cause <= 4'd2;
    end else if (!blocks_ok || total_k != total_a || total_e != 18'(capacity)) begin
      cause <= 4'd3;
    end else begin
      cause <= 4'd0;
    end
  end

endmodule
