// Sweep of every phase through psrx_sincos against the real functions.
module tb_sincos;

  logic clk = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] phase = '0;
  logic out_valid;
  logic [15:0] cos;
  logic [15:0] sin;

  always #1 clk = ~clk;

  psrx_sincos dut (
    .clk(clk),
    .in_valid(in_valid),
    .phase(phase),
    .out_valid(out_valid),
    .cos(cos),
    .sin(sin)
  );

  // STIMULUS
  initial begin
    @(negedge clk);
    for (int p = 0; p < 65536; p++) begin
      in_valid = 1'b1;
      phase = 16'(p);
      @(negedge clk);
    end
    in_valid = 1'b0;
  end

  // CHECK
  int expected_phase = 0;
  int cycles = 0;
  real worst = 0.0;
  real error_power = 0.0;
  real pi = 3.141592653589793;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (out_valid) begin
      real angle;
      real cos_error;
      real sin_error;
      angle = 2.0 * pi * expected_phase / 65536.0;
      cos_error = $itor($signed(cos)) - 16384.0 * $cos(angle);
      sin_error = $itor($signed(sin)) - 16384.0 * $sin(angle);
      if (cos_error < 0) cos_error = -cos_error;
      if (sin_error < 0) sin_error = -sin_error;
      if (cos_error > worst) worst = cos_error;
      if (sin_error > worst) worst = sin_error;
      error_power += cos_error * cos_error + sin_error * sin_error;
      if (expected_phase == 0 && cycles != 4) begin
        $display("FAIL latency: first output in cycle %0d", cycles);
        $finish;
      end
      expected_phase++;
      if (expected_phase == 65536) begin
        $display("worst error %.3f LSB, rms %.3f LSB", worst, $sqrt(error_power / 131072.0));
        if (worst <= 1.5) $display("PASS");
        else $display("FAIL");
        $finish;
      end
    end
  end

endmodule
