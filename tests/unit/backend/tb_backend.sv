// Unit testbench of psrx_backend with behavioural memories and a turbo decoder stand-in.
module tb_backend;

  localparam int K = 512;
  localparam int M = K / 4;
  localparam int POINTS = 36;
  localparam int QM = 4;
  localparam int E = 648;
  localparam logic [7:0] TAG = 8'h5A;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  // DUT PORTS
  logic rx_start;
  psrx_pkg::descriptor_t rx_desc;
  logic rx_abort;
  logic [2:0] rx_abort_cause;
  logic td_valid;
  logic td_ready;
  logic [31:0] td_data;
  logic td_first;
  logic td_last;
  logic [3:0] td_symbol;
  logic [15:0] td_gain;
  logic idft_idle;
  logic sb_valid;
  logic sb_ready;
  logic [31:0] sb_llr;
  logic sb_qam16;
  logic [3:0] sb_symbol;
  logic [1:0] sb_cb;
  logic [14:0] sb_e;
  logic sb_first;
  logic sb_last;
  logic [7:0] sb_tag;
  logic sb_tx;
  logic sb_end;
  logic si_valid;
  logic si_ready;
  logic [127:0] si_data;
  logic [15:0] si_keep;
  logic si_last;
  logic [15:0] si_user;
  logic staging_own;
  logic ce_en;
  logic ce_we;
  logic [7:0] ce_addr;
  logic [255:0] ce_wdata;
  logic [255:0] ce_rdata;
  logic i0_en;
  logic i0_we;
  logic [7:0] i0_addr;
  logic [127:0] i0_wdata;
  logic [127:0] i0_rdata;
  logic i1_en;
  logic i1_we;
  logic [7:0] i1_addr;
  logic [127:0] i1_wdata;
  logic [127:0] i1_rdata;
  logic a_en;
  logic a_we;
  logic [10:0] a_addr;
  logic [38:0] a_wdata;
  logic [38:0] a_rdata;
  logic b_en;
  logic b_we;
  logic [10:0] b_addr;
  logic [38:0] b_wdata;
  logic [38:0] b_rdata;
  logic llr_busy;
  logic dec_start;
  logic [12:0] dec_k;
  logic [1:0] dec_cb;
  logic dec_first_cb;
  logic dec_last_cb;
  logic dec_crc24b;
  logic [7:0] dec_tag;
  logic [71:0] dec_tail;
  logic dec_abort;
  logic dec_busy;
  logic dec_done;
  logic dec_cb_crc_ok;
  logic dec_tb_crc_ok;
  logic fab_abort;
  logic fe_abort;
  logic ev_tb_done;
  logic [15:0] ev_tb_status;
  logic ev_overrun;
  logic dec_busy_any;

  psrx_backend dut (
    .clk(clk), .rst(rst), .rx_start(rx_start), .rx_desc(rx_desc), .rx_abort(rx_abort),
    .rx_abort_cause(rx_abort_cause), .td_valid(td_valid), .td_ready(td_ready), .td_data(td_data),
    .td_first(td_first), .td_last(td_last), .td_points(10'(POINTS)), .td_symbol(td_symbol),
    .td_gain(td_gain), .idft_idle(idft_idle), .sb_valid(sb_valid), .sb_ready(sb_ready),
    .sb_llr(sb_llr), .sb_qam16(sb_qam16), .sb_symbol(sb_symbol), .sb_cb(sb_cb), .sb_e(sb_e),
    .sb_first(sb_first), .sb_last(sb_last), .sb_tag(sb_tag), .sb_tx(sb_tx), .sb_end(sb_end),
    .si_valid(si_valid), .si_ready(si_ready), .si_data(si_data), .si_keep(si_keep),
    .si_last(si_last), .si_user(si_user), .staging_own(staging_own),
    .ce_st_en(ce_en), .ce_st_we(ce_we), .ce_st_addr(ce_addr), .ce_st_wdata(ce_wdata), .ce_st_rdata(ce_rdata),
    .idft_st0_en(i0_en), .idft_st0_we(i0_we), .idft_st0_addr(i0_addr), .idft_st0_wdata(i0_wdata),
    .idft_st0_rdata(i0_rdata), .idft_st1_en(i1_en), .idft_st1_we(i1_we), .idft_st1_addr(i1_addr),
    .idft_st1_wdata(i1_wdata), .idft_st1_rdata(i1_rdata),
    .llr_a_en(a_en), .llr_a_we(a_we), .llr_a_addr(a_addr), .llr_a_wdata(a_wdata), .llr_a_rdata(a_rdata),
    .llr_b_en(b_en), .llr_b_we(b_we), .llr_b_addr(b_addr), .llr_b_wdata(b_wdata), .llr_b_rdata(b_rdata),
    .llr_busy(llr_busy), .dec_start(dec_start), .dec_k(dec_k), .dec_cb(dec_cb),
    .dec_first_cb(dec_first_cb), .dec_last_cb(dec_last_cb), .dec_crc24b(dec_crc24b), .dec_tag(dec_tag),
    .dec_tail(dec_tail), .dec_abort(dec_abort), .dec_busy(dec_busy), .dec_done(dec_done),
    .dec_cb_crc_ok(dec_cb_crc_ok), .dec_tb_crc_ok(dec_tb_crc_ok), .fab_abort(fab_abort),
    .fe_abort(fe_abort), .ev_tb_done(ev_tb_done), .ev_tb_status(ev_tb_status),
    .ev_overrun(ev_overrun), .dec_busy_any(dec_busy_any)
  );

  // MEMORIES
  // Requests are registered once, as in the owners, so read data comes two cycles later.
  logic [38:0] mem_a [2048];
  logic [38:0] mem_b [2048];
  logic [255:0] mem_ce [256];
  logic [127:0] mem_i0 [256];
  logic [127:0] mem_i1 [256];

  typedef struct packed {logic en; logic we; logic [10:0] addr; logic [255:0] data;} request_t;
  request_t req_a, req_b, req_ce, req_i0, req_i1;

  always_ff @(posedge clk) begin
    req_a <= '{a_en, a_we, a_addr, {217'd0, a_wdata}};
    req_b <= '{b_en, b_we, b_addr, {217'd0, b_wdata}};
    req_ce <= '{ce_en, ce_we, {3'd0, ce_addr}, ce_wdata};
    req_i0 <= '{i0_en, i0_we, {3'd0, i0_addr}, {128'd0, i0_wdata}};
    req_i1 <= '{i1_en, i1_we, {3'd0, i1_addr}, {128'd0, i1_wdata}};
    if (req_a.en) begin if (req_a.we) mem_a[req_a.addr] <= req_a.data[38:0]; else a_rdata <= mem_a[req_a.addr]; end
    if (req_b.en) begin if (req_b.we) mem_b[req_b.addr] <= req_b.data[38:0]; else b_rdata <= mem_b[req_b.addr]; end
    if (req_ce.en) begin if (req_ce.we) mem_ce[req_ce.addr[7:0]] <= req_ce.data; else ce_rdata <= mem_ce[req_ce.addr[7:0]]; end
    if (req_i0.en) begin if (req_i0.we) mem_i0[req_i0.addr[7:0]] <= req_i0.data[127:0]; else i0_rdata <= mem_i0[req_i0.addr[7:0]]; end
    if (req_i1.en) begin if (req_i1.we) mem_i1[req_i1.addr[7:0]] <= req_i1.data[127:0]; else i1_rdata <= mem_i1[req_i1.addr[7:0]]; end
  end

  // BOOKKEEPING
  string folder;
  int bench_file;
  int sb_file;
  int errors = 0;
  longint cycle = 0;
  longint last_00_taken = -1;
  longint last_11_taken = -1;
  longint dec_start_cycle [3];
  longint llr_fall_cycle = -1;
  longint first_copy_write = -1;
  longint idle_rise = -1;
  longint own_rise = -1;
  int starts = 0;
  int tb_done_count = 0;
  logic [15:0] statuses [4];

  int td_accepted = 0;
  int si_accepted = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (td_valid && td_ready) td_accepted <= td_accepted + 1;
    if (si_valid && si_ready) si_accepted <= si_accepted + 1;
  end

  task automatic report(input string name, input bit ok);
    $fdisplay(bench_file, "%s %s", ok ? "PASS" : "FAIL", name);
    if (!ok) errors++;
  endtask

  task automatic dump_ab(input string name);
    int f;
    f = $fopen({folder, "/", name}, "w");
    for (int r = 0; r < M; r++) begin
      $fdisplay(f, "0 %0d %010h", r, mem_a[r]);
      $fdisplay(f, "1 %0d %010h", r, mem_b[r]);
    end
    $fclose(f);
  endtask

  // SOFT VALUES OUT
  always_ff @(posedge clk) begin
    if (sb_valid && sb_ready && sb_file != 0) begin
      $fdisplay(sb_file, "%08h %0d %0d %0d", sb_llr, sb_symbol, sb_cb, sb_e);
    end
    if (staging_own && own_rise < 0) own_rise <= cycle;
    if (idft_idle && idle_rise < 0) idle_rise <= cycle;
    if (a_en && a_we && starts == 1 && dut.u_dematcher.copying && first_copy_write < 0) first_copy_write <= cycle;
  end

  // DECODER STAND-IN
  int llr_count;
  int out_count;
  int f;
  always_ff @(posedge clk) begin
    dec_done <= 1'b0;
    if (rst) begin
      llr_busy <= 1'b0;
      dec_busy <= 1'b0;
      llr_count <= 0;
      out_count <= 0;
    end else begin
      if (dec_start) begin
        dec_start_cycle[starts] <= cycle;
        starts <= starts + 1;
        llr_busy <= 1'b1;
        dec_busy <= 1'b1;
        llr_count <= 3000;
        if (dec_tag == TAG && starts < 2) begin
          dump_ab($sformatf("ab_cb%0d.txt", dec_cb));
          f = $fopen($sformatf("%s/tail_cb%0d.txt", folder, dec_cb), "w");
          $fdisplay(f, "%018h", dec_tail);
          $fclose(f);
        end
      end else if (llr_count > 0) begin
        llr_count <= llr_count - 1;
        if (llr_count == 1) begin
          llr_busy <= 1'b0;
          llr_fall_cycle <= cycle;
          out_count <= 200;
        end
      end else if (out_count > 0) begin
        out_count <= out_count - 1;
        if (out_count == 1) begin
          dec_busy <= 1'b0;
          dec_done <= 1'b1;
        end
      end
    end
  end
  assign dec_cb_crc_ok = 1'b1;
  assign dec_tb_crc_ok = 1'b1;

  always_ff @(posedge clk) begin
    if (ev_tb_done) begin
      statuses[tb_done_count] <= ev_tb_status;
      tb_done_count <= tb_done_count + 1;
    end
  end

  // STIMULUS TASKS
  task automatic send_symbols();
    int td_file;
    int gain;
    int i;
    int q;
    int target;
    td_file = $fopen({folder, "/td.txt"}, "r");
    for (int s = 0; s < 9; s++) begin
      void'($fscanf(td_file, "%d", gain));
      for (int n = 0; n < POINTS; n++) begin
        void'($fscanf(td_file, "%h %h", i, q));
        td_valid <= 1'b1;
        td_data <= {q[15:0], i[15:0]};
        td_first <= (n == 0);
        td_last <= (n == POINTS - 1);
        td_symbol <= 4'(s);
        td_gain <= 16'(gain);
        target = td_accepted + 1;
        wait (td_accepted == target);
      end
      td_valid <= 1'b0;
      repeat (50) @(posedge clk);
    end
    $fclose(td_file);
  endtask

  task automatic send_packet(input int tx, input int cb, input logic [7:0] tag, input string name, output longint done_at);
    int values [$];
    int v;
    int hf;
    int target;
    hf = $fopen({folder, "/", name}, "r");
    while ($fscanf(hf, "%h", v) == 1) values.push_back(v);
    $fclose(hf);
    for (int start = 0; start < values.size(); start += 16) begin
      si_valid <= 1'b1;
      si_user <= {5'd0, 1'(tx), 2'(cb), tag};
      si_last <= (start + 16 >= values.size());
      for (int lane = 0; lane < 16; lane++) begin
        si_data[8*lane +: 8] <= (start + lane < values.size()) ? 8'(values[start + lane]) : 8'd0;
        si_keep[lane] <= (start + lane < values.size());
      end
      target = si_accepted + 1;
      wait (si_accepted == target);
    end
    si_valid <= 1'b0;
    done_at = cycle;
  endtask

  function automatic psrx_pkg::descriptor_t make_descriptor(input logic [7:0] tag);
    psrx_pkg::descriptor_t d;
    d = '0;
    d.tag = tag;
    d.prb_count = 6'd3;
    d.qam16 = 1'b1;
    d.rv = 2'd2;
    d.rv_first = 2'd0;
    d.combine = 1'b1;
    d.decode = 1'b1;
    d.c_init = 31'h1234567;
    d.k = 13'(K);
    d.code_blocks = 2'd2;
    d.e = 15'(E);
    d.gamma = 2'd0;
    return d;
  endfunction

  // SEQUENCE
  longint t;
  logic all_zero;
  initial begin
    if (!$value$plusargs("folder=%s", folder)) folder = ".";
    bench_file = $fopen({folder, "/bench.txt"}, "w");
    sb_file = $fopen({folder, "/sb.txt"}, "w");
    rx_start = 1'b0;
    rx_desc = '0;
    rx_abort = 1'b0;
    rx_abort_cause = '0;
    td_valid = 1'b0;
    td_first = 1'b0;
    td_last = 1'b0;
    td_data = '0;
    td_symbol = '0;
    td_gain = '0;
    idft_idle = 1'b1;
    sb_ready = 1'b1;
    si_valid = 1'b0;
    si_data = '0;
    si_keep = '0;
    si_last = 1'b0;
    si_user = '0;
    fab_abort = 1'b0;
    fe_abort = 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (2200) @(posedge clk);

    // transport block 1: combined, packet (0,0) after the last symbol
    rx_desc <= make_descriptor(TAG);
    rx_start <= 1'b1;
    @(posedge clk);
    rx_start <= 1'b0;
    idft_idle <= 1'b0;
    repeat (500) @(posedge clk);
    send_symbols();
    repeat (300) @(posedge clk);
    report("code block 0 waits for the packet (0,0)", starts == 0);
    send_packet(0, 0, TAG, "harq_00.txt", last_00_taken);
    repeat (400) @(posedge clk);
    report("code block 0 starts after the last value of (0,0)", starts == 1 && dec_start_cycle[0] > last_00_taken);
    report("staging stays with the IDFT while it holds a symbol", !staging_own);
    idft_idle <= 1'b1;
    send_packet(0, 1, TAG, "harq_01.txt", t);
    report("staging handed over after the IDFT went idle", own_rise > idle_rise && idle_rise > 0);
    send_packet(1, 1, TAG, "harq_11.txt", last_11_taken);
    wait (starts == 2);
    report("copy waits for code block 0 and the last packet of code block 1",
           first_copy_write > llr_fall_cycle && first_copy_write > last_11_taken && llr_fall_cycle > 0);
    wait (tb_done_count == 1);
    @(posedge clk);
    report("transport block status", statuses[0] == {3'd0, 1'b0, 3'b011, 1'b1, TAG});
    report("staging returned after the last code block", !staging_own);
    all_zero = 1'b1;
    for (int r = 0; r < 2048; r++) begin
      if (mem_a[r] != 0 || mem_b[r] != 0) all_zero = 1'b0;
    end
    report("A and B cleared after the transport block", all_zero);
    $fclose(sb_file);
    sb_file = 0;

    // transport block 2: packet with a wrong tag
    rx_desc <= make_descriptor(8'h33);
    rx_start <= 1'b1;
    @(posedge clk);
    rx_start <= 1'b0;
    idft_idle <= 1'b0;
    repeat (500) @(posedge clk);
    send_packet(0, 0, 8'h34, "harq_00.txt", t);
    send_symbols();
    repeat (4000) @(posedge clk);
    report("unexpected packet ends the block with cause 2",
           tb_done_count == 2 && statuses[1] == {3'd2, 1'b1, 3'b000, 1'b0, 8'h33});
    report("no decoding of the failed block", starts == 2);

    $fclose(bench_file);
    $finish;
  end

  initial begin
    #400000;
    $fdisplay(bench_file, "FAIL timeout: reception %0d configured %0d clearing %0d state %0d walker busy %0d %0d map %0d a %0d b %0d beat %0d open %0d",
              dut.u_scheduler.rx_busy, dut.u_scheduler.rx_configured, dut.u_scheduler.ab_clearing,
              dut.u_scheduler.state, dut.u_dematcher.walk_busy[0], dut.u_dematcher.walk_busy[1],
              dut.u_dematcher.map_busy, dut.u_dematcher.a_busy, dut.u_dematcher.b_busy,
              dut.u_dematcher.beat_left, dut.u_scheduler.open);
    $fdisplay(bench_file, "demapper state %0d valid %b count %0d stall %0d td_valid %0d first %0d sym %0d taken %0d %0d", dut.u_demapper.setup_state, dut.u_demapper.stage_valid, dut.u_demapper.count, dut.u_demapper.stall, td_valid, td_first, td_symbol, dut.u_demapper.taken_out, dut.u_demapper.taken_dm);
    $fclose(bench_file);
    $finish;
  end

endmodule
