// Unit bench of psrx_frontend: plays a generated stimulus and logs what comes out.
module tb_frontend;

  localparam int MAX_CYCLES = 2000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // STIMULUS
  logic [55:0] stimulus [MAX_CYCLES];
  logic [255:0] descriptors [16];
  int cycle_count;
  int descriptor_count;
  int descriptor_index = 0;
  int cycle = 0;
  int log_file;

  logic re_valid = 1'b0;
  logic [47:0] re_data = '0;
  logic re_symbol = 1'b0;
  logic re_subframe = 1'b0;
  logic re_abort = 1'b0;
  logic cfg_enable = 1'b0;
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  logic desc_pop;
  logic staging_own = 1'b0;
  logic ce_st_en = 1'b0;
  logic ce_st_we = 1'b0;
  logic [7:0] ce_st_addr = '0;
  logic [255:0] ce_st_wdata = '0;
  logic eq_ready = 1'b0;
  logic random_ready = 1'b0;

  logic rx_start;
  psrx_pkg::descriptor_t rx_desc;
  logic rx_abort;
  logic [2:0] rx_abort_cause;
  logic eq_valid;
  logic [31:0] eq_data;
  logic eq_first;
  logic eq_last;
  logic [9:0] eq_points;
  logic [3:0] eq_symbol;
  logic [15:0] eq_gain;
  logic [255:0] ce_st_rdata;
  logic ev_overrun;
  logic ev_skipped;
  logic rx_busy;

  psrx_frontend dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_symbol(re_symbol),
    .re_subframe(re_subframe),
    .re_abort(re_abort),
    .cfg_enable(cfg_enable),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .rx_start(rx_start),
    .rx_desc(rx_desc),
    .rx_abort(rx_abort),
    .rx_abort_cause(rx_abort_cause),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_first(eq_first),
    .eq_last(eq_last),
    .eq_points(eq_points),
    .eq_symbol(eq_symbol),
    .eq_gain(eq_gain),
    .staging_own(staging_own),
    .ce_st_en(ce_st_en),
    .ce_st_we(ce_st_we),
    .ce_st_addr(ce_st_addr),
    .ce_st_wdata(ce_st_wdata),
    .ce_st_rdata(ce_st_rdata),
    .ev_overrun(ev_overrun),
    .ev_skipped(ev_skipped),
    .rx_busy(rx_busy)
  );

  initial begin
    int lines;
    string line;
    int file;
    file = $fopen("stimulus.hex", "r");
    lines = 0;
    while ($fgets(line, file) && lines < MAX_CYCLES) begin
      void'($sscanf(line, "%h", stimulus[lines]));
      lines++;
    end
    $fclose(file);
    cycle_count = lines;
    file = $fopen("descriptors.hex", "r");
    lines = 0;
    while ($fgets(line, file) && lines < 16) begin
      void'($sscanf(line, "%h", descriptors[lines]));
      lines++;
    end
    $fclose(file);
    descriptor_count = lines;
    log_file = $fopen("frontend.log", "w");
    repeat (20) @(posedge clk);
    rst = 1'b0;
  end

  // STAGING PORT
  // Rows are written while staging_own is 1, a write while it is 0 must be
  // ignored, and back-to-back reads must return each row exactly two cycles
  // after its request.
  logic [255:0] pattern [8];
  logic [255:0] expected [$];
  int staging_checks = 0;
  int staging_errors = 0;

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic staging_test();
    ce_st_en = 1'b0;
    staging_own = 1'b1;
    for (int i = 0; i < 8; i++) begin
      pattern[i] = random_row();
      @(negedge clk);
      ce_st_en = 1'b1;
      ce_st_we = 1'b1;
      ce_st_addr = 8'(29 * i + 3);
      ce_st_wdata = pattern[i];
    end
    @(negedge clk);
    staging_own = 1'b0;
    ce_st_addr = 8'd3;
    ce_st_wdata = ~pattern[0];
    @(negedge clk);
    staging_own = 1'b1;
    ce_st_en = 1'b0;
    ce_st_we = 1'b0;
    for (int i = 0; i < 8 + 2; i++) begin
      @(negedge clk);
      if (expected.size() == 2) begin
        staging_checks++;
        if (ce_st_rdata !== expected.pop_front()) begin
          staging_errors++;
        end
      end
      if (i < 8) begin
        ce_st_en = 1'b1;
        ce_st_addr = 8'(29 * i + 3);
        expected.push_back(pattern[i]);
      end else begin
        ce_st_en = 1'b0;
        expected.push_back('x);
      end
    end
    @(negedge clk);
    staging_own = 1'b0;
    $fwrite(log_file, "T %0d %0d %0d\n", cycle, staging_checks, staging_errors);
  endtask

  // DRIVE
  // Ready draws come from the bench's own generator rather than $urandom, so
  // that every simulator gives the same pattern and logs compare line by line.
  logic [31:0] ready_state = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (cycle >= cycle_count) begin
        staging_test();
        $fclose(log_file);
        $display("stimulus done after %0d cycles", cycle);
        $finish;
      end
      re_valid = stimulus[cycle][48];
      re_symbol = stimulus[cycle][49];
      re_subframe = stimulus[cycle][50];
      re_abort = stimulus[cycle][51];
      cfg_enable = stimulus[cycle][52];
      staging_own = stimulus[cycle][54];
      random_ready = stimulus[cycle][55];
      re_data = stimulus[cycle][47:0];
      desc_valid = stimulus[cycle][53] && descriptor_index < descriptor_count;
      desc_data = descriptors[descriptor_index];
      ready_state = xorshift(ready_state);
      eq_ready = random_ready ? (ready_state % 10 < 7) : 1'b1;
      cycle++;
    end
  end

  // LOG
  always @(posedge clk) begin
    if (!rst) begin
      if (desc_pop) begin
        descriptor_index++;
        $fwrite(log_file, "P %0d\n", cycle);
      end
      if (rx_start) begin
        $fwrite(log_file, "S %0d %0d\n", cycle, rx_desc.tag);
      end
      if (rx_abort) begin
        $fwrite(log_file, "A %0d %0d\n", cycle, rx_abort_cause);
      end
      if (ev_overrun) begin
        $fwrite(log_file, "O %0d\n", cycle);
      end
      if (ev_skipped) begin
        $fwrite(log_file, "K %0d\n", cycle);
      end
      if (eq_valid && eq_ready) begin
        $fwrite(log_file, "B %0d %0d %0d %0d %0d %0d %08h\n", cycle, eq_symbol, eq_first, eq_last, eq_points,
                eq_gain, eq_data);
      end
    end
  end

endmodule
