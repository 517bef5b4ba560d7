// Unit testbench of psrx_idft: sizes alone and back to back, back-pressure, resets, staging access.
module tb_idft;

  timeunit 1ns;
  timeprecision 100ps;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  logic eq_valid = 1'b0;
  logic eq_ready;
  logic [31:0] eq_data = '0;
  logic eq_first = 1'b0;
  logic eq_last = 1'b0;
  logic [9:0] eq_points = '0;
  logic [3:0] eq_symbol = '0;
  logic [15:0] eq_gain = '0;
  logic td_valid;
  logic td_ready = 1'b1;
  logic [31:0] td_data;
  logic td_first;
  logic td_last;
  logic [9:0] td_points;
  logic [3:0] td_symbol;
  logic [15:0] td_gain;
  logic idft_idle;
  logic staging_own = 1'b0;
  logic [1:0] st_en = '0;
  logic [1:0] st_we = '0;
  logic [1:0][7:0] st_addr = '0;
  logic [1:0][127:0] st_wdata = '0;
  logic [1:0][127:0] st_rdata;

  psrx_idft dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_first(eq_first),
    .eq_last(eq_last),
    .eq_points(eq_points),
    .eq_symbol(eq_symbol),
    .eq_gain(eq_gain),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_first(td_first),
    .td_last(td_last),
    .td_points(td_points),
    .td_symbol(td_symbol),
    .td_gain(td_gain),
    .idft_idle(idft_idle),
    .staging_own(staging_own),
    .idft_st0_en(st_en[0]),
    .idft_st0_we(st_we[0]),
    .idft_st0_addr(st_addr[0]),
    .idft_st0_wdata(st_wdata[0]),
    .idft_st0_rdata(st_rdata[0]),
    .idft_st1_en(st_en[1]),
    .idft_st1_we(st_we[1]),
    .idft_st1_addr(st_addr[1]),
    .idft_st1_wdata(st_wdata[1]),
    .idft_st1_rdata(st_rdata[1])
  );

  // VECTORS
  localparam int MAX_SYMBOLS = 128;
  int symbols;
  int alone;
  int points [MAX_SYMBOLS];
  int symbol_id [MAX_SYMBOLS];
  int gain [MAX_SYMBOLS];
  int input_i [MAX_SYMBOLS][600];
  int input_q [MAX_SYMBOLS][600];
  int expect_i [MAX_SYMBOLS][600];
  int expect_q [MAX_SYMBOLS][600];

  initial begin
    int file;
    int got;
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    got = $fscanf(file, "%d %d\n", symbols, alone);
    for (int s = 0; s < symbols; s++) begin
      got = $fscanf(file, "%d %d %d\n", points[s], symbol_id[s], gain[s]);
      for (int n = 0; n < points[s]; n++) got = $fscanf(file, "%d %d\n", input_i[s][n], input_q[s][n]);
      for (int n = 0; n < points[s]; n++) got = $fscanf(file, "%d %d\n", expect_i[s][n], expect_q[s][n]);
    end
    $fclose(file);
  end

  // DRIVER
  // Stimulus changes and outputs are read at the falling edge, so the bench
  // sees the same cycles in every simulator.
  bit stream_mode = 0;
  longint cycle = 0;
  longint last_in [MAX_SYMBOLS];
  int pending [$];                     // symbols whose output is still due
  always @(posedge clk) cycle <= cycle + 1;

  task automatic send(input int s, input int stop_after = 0);
    bit ready;
    pending.push_back(s);
    for (int n = 0; n < points[s]; n++) begin
      if (stop_after != 0 && n == stop_after) break;
      while (stream_mode && $urandom_range(9) == 0) begin
        @(negedge clk);
        eq_valid = 1'b0;
      end
      do begin
        @(negedge clk);
        eq_valid = 1'b1;
        eq_data = {16'(input_q[s][n]), 16'(input_i[s][n])};
        eq_first = (n == 0);
        eq_last = (n == points[s] - 1);
        eq_points = 10'(points[s]);
        eq_symbol = 4'(symbol_id[s]);
        eq_gain = (n == points[s] - 1) ? 16'(gain[s]) : 16'hxxxx;
        ready = eq_ready;
      end while (!ready);
      if (n == points[s] - 1) last_in[s] = cycle;
    end
    @(negedge clk);
    eq_valid = 1'b0;
    eq_first = 1'b0;
    eq_last = 1'b0;
  endtask

  // MONITOR
  int received = 0;
  int sample = 0;
  int errors = 0;
  real signal_power = 0.0;
  real error_power = 0.0;
  real correlation = 0.0;
  real worst_sqnr [int];
  real worst_gain [int];
  longint latency [int];
  bit ready_random = 0;
  bit measure = 1;                     // latency of symbols sent alone

  // Under back-pressure the reader takes four beats in ten at random and,
  // as the demapper does, waits 30 cycles after each first beat.
  int reader_setup = 0;

  always @(posedge clk) begin
    if (td_valid && td_ready && td_first) reader_setup <= 30;
    else if (reader_setup > 0) reader_setup <= reader_setup - 1;
    if (ready_random) td_ready <= (reader_setup == 0) && ($urandom_range(9) < 4);
    else td_ready <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && td_valid && td_ready) begin
      int s;
      real ri, rq, oi, oq;
      if (pending.size() == 0) begin
        $display("ERROR output beat with no symbol due");
        errors++;
      end else begin
        s = pending[0];
        if (td_first != (sample == 0) || td_last != (sample == points[s] - 1)) begin
          $display("ERROR symbol %0d sample %0d: first %0d last %0d", s, sample, td_first, td_last);
          errors++;
        end
        if (td_points != 10'(points[s]) || td_symbol != 4'(symbol_id[s]) || td_gain != 16'(gain[s])) begin
          $display("ERROR symbol %0d: fields %0d %0d %0d", s, td_points, td_symbol, td_gain);
          errors++;
        end
        ri = real'(expect_i[s][sample]) / 16.0;
        rq = real'(expect_q[s][sample]) / 16.0;
        oi = real'($signed(td_data[15:0]));
        oq = real'($signed(td_data[31:16]));
        signal_power += ri * ri + rq * rq;
        error_power += (oi - ri) * (oi - ri) + (oq - rq) * (oq - rq);
        correlation += oi * ri + oq * rq;
        sample++;
        if (sample == points[s]) begin
          real sqnr;
          real scale;
          sqnr = 10.0 * $log10(signal_power / error_power);
          scale = correlation / signal_power;
          if (!worst_sqnr.exists(points[s]) || sqnr < worst_sqnr[points[s]]) worst_sqnr[points[s]] = sqnr;
          if (!worst_gain.exists(points[s]) || (scale - 1.0) ** 2 > (worst_gain[points[s]] - 1.0) ** 2) worst_gain[points[s]] = scale;
          if (measure) latency[points[s]] = cycle - last_in[s];
          if (sqnr < 40.0 || scale < 0.98 || scale > 1.02) begin
            $display("ERROR symbol %0d size %0d: SQNR %.1f dB scale %.4f", s, points[s], sqnr, scale);
            errors++;
          end
          signal_power = 0.0;
          error_power = 0.0;
          correlation = 0.0;
          sample = 0;
          void'(pending.pop_front());
          received++;
        end
      end
    end
  end

  // RESET
  // A reset drops every symbol held, whether filling, in the transform or
  // part way out; the unit must then be idle with no beat pending.
  task automatic reset_pulse();
    @(negedge clk);
    rst = 1'b1;
    eq_valid = 1'b0;
    repeat (3) @(negedge clk);
    pending.delete();
    sample = 0;
    signal_power = 0.0;
    error_power = 0.0;
    correlation = 0.0;
    rst = 1'b0;
    @(negedge clk);
    if (!idft_idle || td_valid) begin
      $display("ERROR after reset: idle %0d valid %0d", idft_idle, td_valid);
      errors++;
    end
  endtask

  task automatic reset_check();
    int s;
    int completed;
    s = symbols - 1;
    // in the fill
    send(s, points[s] / 2);
    reset_pulse();
    // in the transform, with the next symbol filling
    send(s);
    repeat (200) @(posedge clk);
    send(s - 1, points[s - 1] / 3);
    reset_pulse();
    // part way out
    completed = received;
    send(s);
    wait (sample == 10);
    @(posedge clk);
    reset_pulse();
    // a symbol in the first cycle after the reset, checked in full
    send(s - 1);
    wait (received == completed + 1);
    repeat (5) @(posedge clk);
  endtask

  // STAGING
  // Rows written through both client ports read back exactly two cycles
  // after each read request.
  task automatic staging_check();
    logic [1:0][127:0] pattern [8];
    for (int r = 0; r < 8; r++) begin
      pattern[r][0] = {4{$urandom()}};
      pattern[r][1] = {4{$urandom()}};
    end
    @(negedge clk);
    staging_own = 1'b1;
    for (int r = 0; r < 8; r++) begin
      @(negedge clk);
      st_en = 2'b11;
      st_we = 2'b11;
      st_addr[0] = 8'(r * 31);
      st_addr[1] = 8'(255 - r);
      st_wdata = {pattern[r][1], pattern[r][0]};
    end
    for (int r = 0; r < 10; r++) begin
      @(negedge clk);
      if (r >= 2) begin
        if (st_rdata[0] !== pattern[r - 2][0] || st_rdata[1] !== pattern[r - 2][1]) begin
          $display("ERROR staging row %0d read back wrong", r - 2);
          errors++;
        end
      end
      st_en = (r < 8) ? 2'b11 : 2'b00;
      st_we = 2'b00;
      st_addr[0] = 8'(r * 31);
      st_addr[1] = 8'(255 - r);
    end
    @(negedge clk);
    staging_own = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int total;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    for (int s = 0; s < alone; s++) begin
      send(s);
      wait (received == s + 1);
      @(posedge clk);
    end

    measure = 0;
    stream_mode = 1;
    ready_random = 1;
    for (int s = alone; s < symbols; s++) send(s);
    fork
      wait (received == symbols);
      begin
        repeat (2000000) @(posedge clk);
        $display("ERROR timeout with %0d of %0d symbols out", received, symbols);
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    if (!idft_idle) begin
      $display("ERROR not idle after the last symbol");
      errors++;
    end

    stream_mode = 0;
    reset_check();
    total = symbols + 1;

    staging_check();

    foreach (worst_sqnr[n]) begin
      $display("size %4d  cycles %5d  worst SQNR %5.1f dB  worst scale %.4f", n, latency[n], worst_sqnr[n], worst_gain[n]);
    end
    if (errors == 0 && received == total) $display("PASS");
    else $display("FAIL (%0d errors, %0d of %0d symbols)", errors, received, total);
    $finish;
  end

endmodule
