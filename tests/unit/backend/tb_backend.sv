// Unit testbench of psrx_backend with behavioural memories and a turbo decoder stand-in.
module tb_backend;

  localparam logic [7:0] TAG = 8'h5A;
  localparam int OUT_CYCLES = 200;

  // CASE
  int prbs;
  int points;
  int qm;
  int k;
  int m;
  int cbs;
  int e;
  int rv;
  int rv_first;
  int decode_cycles;
  int early;                           // packet (0,0) comes during the symbols
  int strobe;                          // the next subframe starts during the last symbol
  string scenario;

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
    .td_first(td_first), .td_last(td_last), .td_points(10'(points)), .td_symbol(td_symbol),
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
  // Requests are registered once, as in the owners, so read data comes two cycles later. Read
  // data is X in the cycles after the one it is valid in, as the macro model gives no hold.
  // The decoder switches A and B to its own reads while llr_busy is high, so a request from the
  // back end that reaches them then is dropped.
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
    a_rdata <= 'x;
    b_rdata <= 'x;
    ce_rdata <= 'x;
    i0_rdata <= 'x;
    i1_rdata <= 'x;
    if (req_a.en && !llr_busy) begin if (req_a.we) mem_a[req_a.addr] <= req_a.data[38:0]; else a_rdata <= mem_a[req_a.addr]; end
    if (req_b.en && !llr_busy) begin if (req_b.we) mem_b[req_b.addr] <= req_b.data[38:0]; else b_rdata <= mem_b[req_b.addr]; end
    if (req_ce.en) begin if (req_ce.we) mem_ce[req_ce.addr[7:0]] <= req_ce.data; else ce_rdata <= mem_ce[req_ce.addr[7:0]]; end
    if (req_i0.en) begin if (req_i0.we) mem_i0[req_i0.addr[7:0]] <= req_i0.data[127:0]; else i0_rdata <= mem_i0[req_i0.addr[7:0]]; end
    if (req_i1.en) begin if (req_i1.we) mem_i1[req_i1.addr[7:0]] <= req_i1.data[127:0]; else i1_rdata <= mem_i1[req_i1.addr[7:0]]; end
  end

  // Staging and the IDFT share the macros, so a staging access while the IDFT holds them is a fault.
  logic staging_fault = 1'b0;
  always_ff @(posedge clk) begin
    if (!staging_own && (ce_en || i0_en || i1_en)) staging_fault <= 1'b1;
  end

  // BOOKKEEPING
  string folder;
  int bench_file;
  int sb_file;
  longint cycle = 0;
  int td_accepted = 0;
  int si_accepted = 0;
  int starts = 0;
  int tb_done_count = 0;
  logic [15:0] statuses [16];
  logic record_images = 1'b0;
  logic overrun_seen = 1'b0;
  longint idle_rise = -1;
  longint own_rise = -1;
  longint first_01_beat = -1;
  longint dec_start_cycle [3];
  longint llr_fall_cycle [3];
  longint copy_first_write [3];
  longint packet_end [2][3];
  longint ready_rise [3];
  longint scatter_done [3];
  longint last_symbol_start = -1;
  longint last_symbol_end = -1;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (td_valid && td_ready) td_accepted <= td_accepted + 1;
    if (si_valid && si_ready) si_accepted <= si_accepted + 1;
  end

  // A and B requests lost to the decoder
  int lost_requests = 0;
  longint first_lost = -1;

  always_ff @(posedge clk) begin
    if ((req_a.en || req_b.en) && llr_busy) begin
      lost_requests <= lost_requests + 1;
      if (first_lost < 0) first_lost <= cycle;
    end
  end

  // Beats taken while a packet waits at the port with no reception to expect it
  logic holding = 1'b0;
  int held_ready_cycles = 0;
  longint held_first_ready = -1;
  longint offer_cycle = -1;

  always_ff @(posedge clk) begin
    if (holding && si_ready) begin
      held_ready_cycles <= held_ready_cycles + 1;
      if (held_first_ready < offer_cycle) held_first_ready <= cycle;
    end
  end

  task automatic report(input string name, input bit ok);
    $fdisplay(bench_file, "%s %s", ok ? "PASS" : "FAIL", name);
    if (!ok) $fdisplay(bench_file, "  at cycle %0d, %0d events, last status %04h, %0d starts", cycle, tb_done_count,
                       tb_done_count > 0 ? statuses[tb_done_count - 1] : 16'h0, starts);
  endtask

  task automatic clear_records();
    idle_rise = -1;
    own_rise = -1;
    first_01_beat = -1;
    for (int c = 0; c < 3; c++) begin
      dec_start_cycle[c] = -1;
      llr_fall_cycle[c] = -1;
      copy_first_write[c] = -1;
      packet_end[0][c] = -1;
      packet_end[1][c] = -1;
      ready_rise[c] = -1;
      scatter_done[c] = -1;
    end
  endtask

  // SOFT VALUES OUT AND TIMING RECORDS
  logic [1:0] current_cb;
  logic current_tx;
  logic scatter_pending = 1'b0;
  logic [1:0] scatter_cb;

  always_ff @(posedge clk) begin
    if (sb_valid && sb_ready && sb_file != 0) begin
      $fdisplay(sb_file, "%08h %0d %0d %0d", sb_llr, sb_symbol, sb_cb, sb_e);
    end
    if (staging_own && own_rise < 0) own_rise <= cycle;
    if (td_valid && td_ready && td_first && td_symbol == 4'd8) last_symbol_start <= cycle;
    if (dut.end_taken) last_symbol_end <= cycle;
    if (dut.u_dematcher.copying && a_en && a_we && copy_first_write[starts] < 0) copy_first_write[starts] <= cycle;
    if (si_ready && current_tx == 1'b0 && current_cb != 0 && ready_rise[current_cb] < 0) ready_rise[current_cb] <= cycle;
    if (si_valid && si_ready) begin
      if (si_user[10:8] == 3'b001 && first_01_beat < 0) first_01_beat <= cycle;
      if (si_last) begin
        packet_end[si_user[10]][si_user[9:8]] <= cycle;
        if (si_user[10] || si_user[9:8] == 2'd0) begin
          scatter_pending <= 1'b1;
          scatter_cb <= si_user[9:8];
        end
      end
    end else if (scatter_pending && !dut.u_dematcher.busy && !dut.u_harq.busy) begin
      scatter_pending <= 1'b0;
      scatter_done[scatter_cb] <= cycle;
    end
  end

  task automatic dump_image(input int cb);
    int f;
    f = $fopen($sformatf("%s/ab_cb%0d.txt", folder, cb), "w");
    for (int r = 0; r < m; r++) begin
      $fdisplay(f, "0 %0d %010h", r, mem_a[r]);
      $fdisplay(f, "1 %0d %010h", r, mem_b[r]);
    end
    $fclose(f);
    f = $fopen($sformatf("%s/tail_cb%0d.txt", folder, cb), "w");
    $fdisplay(f, "%018h", dec_tail);
    $fclose(f);
  endtask

  // IMAGES OF THE BLOCKS AFTER A HELD PACKET
  // Every reception of the aborts case has the same symbols and packets. Only code block 0 takes
  // them in another order, and it sums at most two values at a position, where the saturation does
  // not depend on the order. The blocks that took a held packet must therefore leave the same A and
  // B images as the last block, which the check script compares with the reference.
  int kept_slot = -1;
  logic compare_kept = 1'b0;
  logic [38:0] kept_a [2][3][2048];
  logic [38:0] kept_b [2][3][2048];
  logic [71:0] kept_tail [2][3];
  int kept_compared [2] = '{0, 0};
  int kept_errors [2] = '{0, 0};

  task automatic keep_image(input int cb);
    for (int r = 0; r < m; r++) begin
      kept_a[kept_slot][cb][r] = mem_a[r];
      kept_b[kept_slot][cb][r] = mem_b[r];
    end
    kept_tail[kept_slot][cb] = dec_tail;
  endtask

  task automatic compare_kept_image(input int cb);
    for (int slot = 0; slot < 2; slot++) begin
      kept_compared[slot]++;
      for (int r = 0; r < m; r++) begin
        if (kept_a[slot][cb][r] !== mem_a[r] || kept_b[slot][cb][r] !== mem_b[r]) kept_errors[slot]++;
      end
      if (kept_tail[slot][cb] !== dec_tail) kept_errors[slot]++;
    end
  endtask

  task automatic report_kept(input int slot, input logic [7:0] tag);
    report($sformatf("reception %02h left the last block's A and B images", tag),
           kept_compared[slot] == cbs && kept_errors[slot] == 0);
    if (kept_errors[slot] != 0) $fdisplay(bench_file, "  %0d rows or tails differ in %0d code blocks", kept_errors[slot],
                                          kept_compared[slot]);
  endtask

  // DECODER STAND-IN
  // A code block holds A and B for decode_cycles, then sends its packet for OUT_CYCLES while the
  // next one may start.
  int llr_count;
  int out_count;
  logic [1:0] llr_cb;

  always_ff @(posedge clk) begin
    dec_done <= 1'b0;
    if (rst || dec_abort) begin
      llr_busy <= 1'b0;
      llr_count <= 0;
      out_count <= 0;
    end else begin
      if (dec_start) begin
        if (llr_busy) $fdisplay(bench_file, "FAIL dec_start while A and B are in use");
        dec_start_cycle[dec_cb] <= cycle;
        starts <= starts + 1;
        llr_busy <= 1'b1;
        llr_count <= decode_cycles;
        llr_cb <= dec_cb;
        if (record_images) dump_image(dec_cb);
        if (kept_slot >= 0) keep_image(int'(dec_cb));
        if (compare_kept) compare_kept_image(int'(dec_cb));
      end else if (llr_count > 0) begin
        llr_count <= llr_count - 1;
        if (llr_count == 1) begin
          llr_busy <= 1'b0;
          llr_fall_cycle[llr_cb] <= cycle;
          out_count <= OUT_CYCLES;
        end
      end
      if (out_count > 0 && !(llr_count == 1)) begin
        out_count <= out_count - 1;
        if (out_count == 1) dec_done <= 1'b1;
      end
    end
  end

  assign dec_busy = llr_busy || (out_count != 0);
  assign dec_cb_crc_ok = 1'b1;
  assign dec_tb_crc_ok = 1'b1;

  always_ff @(posedge clk) begin
    if (ev_overrun) overrun_seen <= 1'b1;
    if (ev_tb_done) begin
      statuses[tb_done_count] <= ev_tb_status;
      tb_done_count <= tb_done_count + 1;
    end
  end

  // A AND B AT THE NEXT SCATTER
  // A decoded transport block's event arms the check, and a clear after it disarms it. The first A
  // or B request after that belongs to the next reception, and the rows are read a cycle later,
  // when every earlier write has reached the model.
  int zero_checks = 0;
  logic zero_armed = 1'b0;
  logic zero_due = 1'b0;

  function automatic int nonzero_rows(input bit memory_b);
    int count = 0;
    for (int r = 0; r < 2048; r++) begin
      if ((memory_b ? mem_b[r] : mem_a[r]) !== 39'd0) count++;
    end
    return count;
  endfunction

  task automatic check_zero_rows();
    int rows_a;
    int rows_b;
    rows_a = nonzero_rows(1'b0);
    rows_b = nonzero_rows(1'b1);
    report("A and B zero at the first scatter after a decoded block", rows_a + rows_b == 0);
    if (rows_a + rows_b != 0) $fdisplay(bench_file, "  K %0d, %0d rows of A and %0d rows of B not zero", k, rows_a, rows_b);
  endtask

  always_ff @(posedge clk) begin
    zero_due <= 1'b0;
    if (ev_tb_done && !ev_tb_status[12]) begin
      zero_armed <= 1'b1;
    end else if (zero_armed && dut.u_dematcher.clearing_ab) begin
      zero_armed <= 1'b0;
    end else if (zero_armed && (a_en || b_en)) begin
      zero_armed <= 1'b0;
      zero_due <= 1'b1;
    end
    if (zero_due) begin
      zero_checks <= zero_checks + 1;
      check_zero_rows();
    end
  end

  task automatic report_lost_requests();
    report("no A or B request while the decoder holds them", lost_requests == 0);
    if (lost_requests != 0) $fdisplay(bench_file, "  %0d requests lost, the first at cycle %0d", lost_requests, first_lost);
  endtask

  // STIMULUS TASKS
  task automatic send_symbols(input int symbols);
    int td_file;
    int gain;
    int i;
    int q;
    int target;
    td_file = $fopen({folder, "/td.txt"}, "r");
    for (int s = 0; s < symbols; s++) begin
      void'($fscanf(td_file, "%d", gain));
      for (int n = 0; n < points; n++) begin
        void'($fscanf(td_file, "%h %h", i, q));
        td_valid <= 1'b1;
        td_data <= {q[15:0], i[15:0]};
        td_first <= (n == 0);
        td_last <= (n == points - 1);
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

  // Sends beats first to first + count - 1 of a packet, or all from first on when count is negative.
  task automatic send_packet(input int tx, input int cb, input logic [7:0] tag, input int first, input int count);
    int values [$];
    int v;
    int hf;
    int target;
    hf = $fopen($sformatf("%s/harq_%0d%0d.txt", folder, tx, cb), "r");
    while ($fscanf(hf, "%h", v) == 1) values.push_back(v);
    $fclose(hf);
    current_tx <= 1'(tx);
    current_cb <= 2'(cb);
    for (int start = 16 * first; start < values.size(); start += 16) begin
      if (count >= 0 && start >= 16 * (first + count)) break;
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
  endtask

  function automatic psrx_pkg::descriptor_t make_descriptor(input logic [7:0] tag);
    psrx_pkg::descriptor_t d;
    d = '0;
    d.tag = tag;
    d.prb_count = 6'(prbs);
    d.qam16 = (qm == 4);
    d.rv = 2'(rv);
    d.rv_first = 2'(rv_first);
    d.combine = 1'b1;
    d.decode = 1'b1;
    d.c_init = 31'h1234567;
    d.k = 13'(k);
    d.code_blocks = 2'(cbs);
    d.e = 15'(e);
    d.gamma = 2'd0;
    return d;
  endfunction

  // The strobe of a subframe in the next slot while the last symbol is held in the demapper by the
  // soft-bit output. The subframe is refused, since the reception before it has not ended, and
  // the ingress then drops it with overrun, as it does when the equalizer is still busy.
  logic [7:0] strobe_tag;
  int strobe_beats = 0;
  int stray_beats = 0;

  always_ff @(posedge clk) begin
    if (sb_valid && sb_ready && strobe != 0) begin
      if (sb_tag == strobe_tag && sb_qam16 == (qm == 4)) strobe_beats <= strobe_beats + 1;
      else stray_beats <= stray_beats + 1;
    end
  end

  task automatic strobe_during_last_symbol(input logic [7:0] tag);
    psrx_pkg::descriptor_t d;
    wait (td_valid && td_ready && td_first && td_symbol == 4'd8);
    repeat (points / 2) @(posedge clk);
    sb_ready <= 1'b0;
    repeat (40) @(posedge clk);
    d = make_descriptor(tag);
    d.qam16 = !d.qam16;
    d.code_blocks = 2'd1;
    d.c_init = 31'h0BADCAFE;
    rx_desc <= d;
    rx_start <= 1'b1;
    @(posedge clk);
    rx_start <= 1'b0;
    @(posedge clk);
    rx_abort_cause <= 3'd3;
    rx_abort <= 1'b1;
    @(posedge clk);
    rx_abort <= 1'b0;
    repeat (40) @(posedge clk);
    sb_ready <= 1'b1;
  endtask

  task automatic start_subframe(input logic [7:0] tag);
    rx_desc <= make_descriptor(tag);
    rx_start <= 1'b1;
    @(posedge clk);
    rx_start <= 1'b0;
    idft_idle <= 1'b0;
    repeat (500) @(posedge clk);
  endtask

  task automatic check_ab_clear(input string name);
    logic all_zero;
    // the clear runs for 2048 cycles after the transport block's event
    repeat (2100) @(posedge clk);
    all_zero = 1'b1;
    for (int r = 0; r < 2048; r++) begin
      if (mem_a[r] != 0 || mem_b[r] != 0) all_zero = 1'b0;
    end
    report(name, all_zero);
  endtask

  task automatic wait_done(input int count, input int limit);
    for (int i = 0; i < limit && tb_done_count < count; i++) @(posedge clk);
    @(posedge clk);
  endtask

  // The last data symbol is read out when the bench raises idft_idle.
  task automatic release_idft();
    idft_idle <= 1'b1;
    idle_rise = cycle + 1;
  endtask

  // A complete combined transport block, packet (0,0) after the last symbol.
  task automatic full_block(input logic [7:0] tag, input bit checks);
    int done_before;
    int starts_before;
    done_before = tb_done_count;
    starts_before = starts;
    clear_records();
    start_subframe(tag);
    strobe_tag = tag;
    if (early != 0) begin
      fork
        send_symbols(9);
        begin
          repeat (700) @(posedge clk);
          send_packet(0, 0, tag, 0, -1);
        end
      join
    end else if (strobe != 0 && checks) begin
      fork
        send_symbols(9);
        strobe_during_last_symbol(tag + 8'd1);
      join
    end else begin
      send_symbols(9);
    end
    // the throughput case reads the last symbol out at once, as the IDFT does
    if (decode_cycles > 20000) release_idft();
    repeat (300) @(posedge clk);
    if (checks && early == 0) report("code block 0 waits for the packet (0,0)", starts == starts_before);
    if (early == 0) send_packet(0, 0, tag, 0, -1);
    repeat (400) @(posedge clk);
    if (checks) begin
      report("code block 0 starts after the last value of (0,0)",
             starts == starts_before + 1 && dec_start_cycle[0] > packet_end[0][0]);
      if (decode_cycles <= 20000) report("staging stays with the IDFT while it holds a symbol", !staging_own);
    end
    if (decode_cycles <= 20000) release_idft();
    for (int c = 1; c < cbs; c++) begin
      send_packet(0, c, tag, 0, -1);
      send_packet(1, c, tag, 0, -1);
    end
    if (strobe != 0 && checks) begin
      wait_done(done_before + 2, 20 * decode_cycles + 100000);
      report("a subframe in the next slot is dropped with overrun",
             tb_done_count == done_before + 2 && statuses[done_before] == {3'd3, 1'b1, 3'b000, 1'b0, tag + 8'd1});
      report("every soft value of the block leaves with its own tag and format",
             strobe_beats == 9 * points && stray_beats == 0);
      done_before = done_before + 1;
    end else begin
      wait_done(done_before + 1, 20 * decode_cycles + 100000);
    end
    if (checks) begin
      report("staging taken after the last symbol was read out", own_rise >= idle_rise && idle_rise > 0);
      report("code block 1 packets taken after 256 cycles of staging clear", first_01_beat >= own_rise + 256);
      for (int c = 1; c < cbs; c++) begin
        report($sformatf("copy of code block %0d waits for code block %0d and its last packet", c, c - 1),
               copy_first_write[c] > llr_fall_cycle[c - 1] && copy_first_write[c] > packet_end[1][c]
               && llr_fall_cycle[c - 1] > 0);
      end
      report("every code block decoded", starts == starts_before + cbs);
      report("transport block status",
             tb_done_count == done_before + 1
             && statuses[done_before] == {3'd0, 1'b0, 3'(2 ** cbs - 1), 1'b1, tag});
      report("staging returned after the last code block", !staging_own);
      check_ab_clear("A and B cleared after the transport block");
    end
  endtask

  // HELD PACKET
  // Packet (0,0) of the next reception is offered before that reception starts, and goes on
  // beat by beat once the back end takes its first beat.
  logic held_sent = 1'b0;
  int offer_accepted;
  int offer_ready_cycles;

  task automatic offer_packet(input logic [7:0] tag);
    offer_cycle = cycle;
    offer_accepted = si_accepted;
    offer_ready_cycles = held_ready_cycles;
    held_sent = 1'b0;
    holding = 1'b1;
    fork
      begin
        send_packet(0, 0, tag, 0, -1);
        held_sent = 1'b1;
      end
    join_none
  endtask

  task automatic report_hold(input string name);
    bit ok;
    holding = 1'b0;
    ok = si_valid && !held_sent && si_accepted == offer_accepted && held_ready_cycles == offer_ready_cycles;
    report(name, ok);
    if (si_accepted != offer_accepted) begin
      $fdisplay(bench_file, "  si_ready high in %0d cycles, the first %0d cycles after the offer, %0d beats taken",
                held_ready_cycles - offer_ready_cycles, held_first_ready - offer_cycle, si_accepted - offer_accepted);
    end
  endtask

  // The next reception takes the held packet once it is configured, ahead of its symbols.
  task automatic block_after_hold(input logic [7:0] tag, input int slot, input int done_before);
    int starts_before;
    longint start_cycle;
    starts_before = starts;
    clear_records();
    kept_slot = slot;
    start_cycle = cycle;
    start_subframe(tag);
    for (int i = 0; i < 2000 && !held_sent; i++) @(posedge clk);
    report($sformatf("reception %02h takes the held packet (0,0)", tag), held_sent && packet_end[0][0] > start_cycle);
    if (!held_sent) return;

    // A packet lost during the hold is sent again, so that the later steps still run.
    if (packet_end[0][0] < 0) send_packet(0, 0, tag, 0, -1);
    send_symbols(9);
    release_idft();
    for (int c = 1; c < cbs; c++) begin
      send_packet(0, c, tag, 0, -1);
      send_packet(1, c, tag, 0, -1);
    end
    wait_done(done_before + 1, 20 * decode_cycles + 100000);
    kept_slot = -1;
    report($sformatf("reception %02h with the held packet decoded", tag),
           starts == starts_before + cbs && tb_done_count == done_before + 1
           && statuses[done_before] == {3'd0, 1'b0, 3'(2 ** cbs - 1), 1'b1, tag});
    check_ab_clear("A and B cleared after the block");
  endtask

  // THROUGHPUT FIGURES
  // The HARQ memory may start the packets of a code block late by as much as the decoding of the
  // code block before it leaves after their scatter.
  task automatic report_figures();
    longint scatter;
    longint margin;
    $fdisplay(bench_file, "FIGURE demap_cycles_last_symbol %0d", last_symbol_end - last_symbol_start);
    for (int c = 1; c < cbs; c++) begin
      scatter = scatter_done[c] - ready_rise[c];
      margin = llr_fall_cycle[c - 1] - scatter_done[c];
      $fdisplay(bench_file, "FIGURE scatter_cycles_cb%0d %0d", c, scatter);
      $fdisplay(bench_file, "FIGURE harq_latency_margin_cb%0d %0d", c, margin);
      report($sformatf("code block %0d scatter leaves 9600 cycles of HARQ latency", c), margin >= 9600);
    end
  endtask

  // SCENARIOS
  task automatic run_formats();
    int done_before;
    record_images = 1'b1;
    full_block(TAG, 1'b1);
    record_images = 1'b0;
    $fclose(sb_file);
    sb_file = 0;
    report("no staging access while the IDFT holds the macros", !staging_fault);
    if (decode_cycles > 20000) report_figures();

    // next reception, cut after its first symbol
    done_before = tb_done_count;
    start_subframe(TAG + 8'd2);
    send_symbols(1);
    rx_abort_cause <= 3'd1;
    rx_abort <= 1'b1;
    @(posedge clk);
    rx_abort <= 1'b0;
    wait_done(done_before + 1, 5000);
    report("a reception cut after its first symbol ends with cause 1",
           tb_done_count == done_before + 1 && statuses[done_before] == {3'd1, 1'b1, 3'b000, 1'b0, TAG + 8'd2});
    report("A and B checked at the scatter after the decoded block", zero_checks == 1);
    check_ab_clear("A and B cleared after the cut reception");

    // packet with a wrong tag
    done_before = tb_done_count;
    start_subframe(8'h33);
    send_packet(0, 0, 8'h34, 0, -1);
    send_symbols(9);
    wait_done(done_before + 1, 4000);
    report("unexpected packet ends the block with cause 2",
           tb_done_count == done_before + 1 && statuses[done_before] == {3'd2, 1'b1, 3'b000, 1'b0, 8'h33});
    report("no decoding of the failed block", starts == cbs);
    check_ab_clear("A and B cleared after the failed block");
    report_lost_requests();
  endtask

  task automatic run_aborts();
    int starts_before;

    // malformed subframe in mid-reception, with half of (0,0) taken
    clear_records();
    start_subframe(8'h41);
    send_packet(0, 0, 8'h41, 0, 20);
    send_symbols(5);
    rx_abort_cause <= 3'd1;
    rx_abort <= 1'b1;
    @(posedge clk);
    rx_abort <= 1'b0;
    send_packet(0, 0, 8'h41, 20, -1);
    wait_done(1, 5000);
    report("rx_abort ends the block with its cause", tb_done_count == 1 && statuses[0] == {3'd1, 1'b1, 3'b000, 1'b0, 8'h41});
    check_ab_clear("A and B cleared after rx_abort");

    // front-end reset in mid-reception, which the ingress passes on as rx_abort with cause 4
    start_subframe(8'h42);
    send_symbols(3);
    report("reception 42 waits for its packet (0,0) at the front-end reset",
           dut.u_scheduler.open && !dut.u_harq.in_packet);
    rx_abort_cause <= 3'd4;
    rx_abort <= 1'b1;
    @(posedge clk);
    rx_abort <= 1'b0;
    offer_packet(8'h47);
    wait_done(2, 5000);
    report("a front-end reset in reception ends the block with cause 4",
           tb_done_count == 2 && statuses[1] == {3'd4, 1'b1, 3'b000, 1'b0, 8'h42});
    check_ab_clear("A and B cleared after the front-end reset");
    report("no decoding after reception aborts", starts == 0);
    report_hold("a packet offered after the cancel of (0,0) waits at the port");

    // the packet held after the cancel goes to the next reception
    block_after_hold(8'h47, 0, 2);

    // front-end reset after the last symbol, while the block waits for (0,0)
    start_subframe(8'h46);
    send_symbols(9);
    release_idft();
    fe_abort <= 1'b1;
    @(posedge clk);
    fe_abort <= 1'b0;
    starts_before = starts;
    send_packet(0, 0, 8'h46, 0, -1);
    for (int c = 1; c < cbs; c++) begin
      send_packet(0, c, 8'h46, 0, -1);
      send_packet(1, c, 8'h46, 0, -1);
    end
    wait_done(4, 20 * decode_cycles + 100000);
    report("fe_abort after the last symbol leaves the block to decode",
           starts == starts_before + cbs && tb_done_count == 4 && statuses[3] == {3'd0, 1'b0, 3'(2 ** cbs - 1), 1'b1, 8'h46});
    check_ab_clear("A and B cleared after the block");

    // fabric reset while code block 0 decodes and code block 1 is in staging
    start_subframe(8'h43);
    send_symbols(9);
    send_packet(0, 0, 8'h43, 0, -1);
    release_idft();
    send_packet(0, 1, 8'h43, 0, 12);
    repeat (20) @(posedge clk);
    fab_abort <= 1'b1;
    @(posedge clk);
    fab_abort <= 1'b0;
    offer_packet(8'h48);
    repeat (5) @(posedge clk);
    report("fab_abort stops the decoder", !dec_busy);
    wait_done(5, 10000);
    report("fab_abort ends the block with cause 4", tb_done_count == 5 && statuses[4] == {3'd4, 1'b1, 3'b000, 1'b0, 8'h43});
    report("staging returned after fab_abort", !staging_own);
    check_ab_clear("A and B cleared after fab_abort");
    report_hold("a packet offered after fab_abort cut (0,1) waits at the port");

    // the packet held after the fabric reset goes to the next reception
    block_after_hold(8'h48, 1, 5);

    // a subframe that starts while the reception before it waits for its packet (0,0)
    clear_records();
    start_subframe(8'h44);
    send_symbols(9);
    release_idft();
    repeat (200) @(posedge clk);
    overrun_seen = 1'b0;
    rx_desc <= make_descriptor(8'h45);
    rx_start <= 1'b1;
    @(posedge clk);
    rx_start <= 1'b0;
    wait_done(7, 100);
    report("overrun drops the new subframe with cause 3",
           overrun_seen && tb_done_count == 7 && statuses[6] == {3'd3, 1'b1, 3'b000, 1'b0, 8'h45});
    starts_before = starts;
    send_packet(0, 0, 8'h44, 0, -1);
    for (int c = 1; c < cbs; c++) begin
      send_packet(0, c, 8'h44, 0, -1);
      send_packet(1, c, 8'h44, 0, -1);
    end
    wait_done(8, 20 * decode_cycles + 100000);
    report("the reception before the overrun goes on",
           starts == starts_before + cbs && tb_done_count == 8 && statuses[7] == {3'd0, 1'b0, 3'(2 ** cbs - 1), 1'b1, 8'h44});
    check_ab_clear("A and B cleared after the overrun case");

    // a whole block after the aborts
    starts_before = starts;
    record_images = 1'b1;
    sb_file = $fopen({folder, "/sb.txt"}, "w");
    compare_kept = 1'b1;
    full_block(TAG, 1'b0);
    record_images = 1'b0;
    compare_kept = 1'b0;
    $fclose(sb_file);
    sb_file = 0;
    report("block after the aborts decoded",
           starts == starts_before + cbs && tb_done_count == 9 && statuses[8] == {3'd0, 1'b0, 3'(2 ** cbs - 1), 1'b1, TAG});
    report_kept(0, 8'h47);
    report_kept(1, 8'h48);
    check_ab_clear("A and B cleared after the last block");
    report("no staging access while the IDFT holds the macros", !staging_fault);
    report("A and B checked at the scatter after the four decoded blocks before the last", zero_checks == 4);
    report_lost_requests();
  endtask

  // SEQUENCE
  initial begin
    int case_file;
    if (!$value$plusargs("folder=%s", folder)) folder = ".";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "formats";
    case_file = $fopen({folder, "/case.txt"}, "r");
    void'($fscanf(case_file, "%d %d %d %d %d %d %d %d %d %d", prbs, qm, k, cbs, e, rv, rv_first, decode_cycles, early,
                  strobe));
    $fclose(case_file);
    points = 12 * prbs;
    m = k / 4;
    bench_file = $fopen({folder, "/bench.txt"}, "w");
    sb_file = 0;
    if (scenario != "aborts") sb_file = $fopen({folder, "/sb.txt"}, "w");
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
    current_cb = '0;
    current_tx = 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (2200) @(posedge clk);

    if (scenario == "aborts") begin
      run_aborts();
    end else begin
      run_formats();
    end
    $fclose(bench_file);
    $finish;
  end

  initial begin
    #20000000;
    $fdisplay(bench_file, "FAIL timeout in state %0d, reception busy %0d, open %0d, dematcher busy %0d",
              dut.u_scheduler.state, dut.u_scheduler.rx_busy, dut.u_scheduler.open, dut.u_dematcher.busy);
    $fclose(bench_file);
    $finish;
  end

endmodule
