// Unit testbench of the turbo decoder: loads cases, decodes them and checks every packet.
module psrx_turbo_decoder_tb #(
  parameter int WINDOW = psrx_pkg::SISO_WINDOW
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic dec_start = 1'b0;
  logic [12:0] dec_k = '0;
  logic [1:0] dec_cb = '0;
  logic dec_first_cb = 1'b0;
  logic dec_last_cb = 1'b0;
  logic dec_crc24b = 1'b0;
  logic [7:0] dec_tag = '0;
  logic [71:0] dec_tail = '0;
  logic dec_abort = 1'b0;
  logic llr_busy;
  logic dec_busy;
  logic dec_done;
  logic dec_cb_crc_ok;
  logic dec_tb_crc_ok;
  logic llr_a_en = 1'b0;
  logic llr_a_we = 1'b0;
  logic [10:0] llr_a_addr = '0;
  logic [38:0] llr_a_wdata = '0;
  logic [38:0] llr_a_rdata;
  logic llr_b_en = 1'b0;
  logic llr_b_we = 1'b0;
  logic [10:0] llr_b_addr = '0;
  logic [38:0] llr_b_wdata = '0;
  logic [38:0] llr_b_rdata;
  logic db_valid;
  logic db_ready = 1'b1;
  logic [63:0] db_data;
  logic [7:0] db_keep;
  logic db_last;
  logic [15:0] db_user;

  psrx_turbo_decoder #(.WINDOW(WINDOW)) dut (.*);

  // CASE FILE
  int file;
  int failures = 0;
  int blocks = 0;
  string name;
  int k;
  int cb;
  int first_cb;
  int last_cb;
  int crc24b;
  int tag;
  int abort_mode;
  int ready_mode;
  int cb_ok;
  int tb_ok;
  int byte_count;
  logic [71:0] tail;
  logic [35:0] row_a [];
  logic [35:0] row_b [];
  logic [7:0] expected [];

  typedef struct {
    string name;
    int cb;
    int last_cb;
    int tag;
    int cb_ok;
    int tb_ok;
    int byte_count;
    logic [7:0] data [];
  } packet_t;

  packet_t queue [$];
  packet_t flags [$];

  task automatic fail(input string message);
    $display("FAIL %s cb %0d: %s", name, cb, message);
    failures++;
  endtask

  function automatic bit read_block();
    string word;
    int code;
    int m;
    int value;
    code = $fscanf(file, "%s", word);
    if (code != 1 || word != "block") begin
      return 0;
    end
    code = $fscanf(file, "%s %d %d %d %d %d %d %d %d %d %d %d", name, k, cb, first_cb, last_cb,
                   crc24b, tag, abort_mode, ready_mode, cb_ok, tb_ok, byte_count);
    code = $fscanf(file, "%h", tail);
    m = k / 4;
    row_a = new[m];
    row_b = new[m];
    for (int r = 0; r < m; r++) begin
      code = $fscanf(file, "%h %h", row_a[r], row_b[r]);
    end
    expected = new[byte_count];
    for (int j = 0; j < byte_count; j++) begin
      code = $fscanf(file, "%h", value);
      expected[j] = 8'(value);
    end
    return 1;
  endfunction

  // LOAD PORT
  task automatic load_rows();
    int m = k / 4;
    wait (!llr_busy);
    @(negedge clk);
    for (int r = 0; r < m; r++) begin
      llr_a_en = 1'b1;
      llr_a_we = 1'b1;
      llr_a_addr = 11'(r);
      llr_a_wdata = 39'(row_a[r]);
      llr_b_en = 1'b1;
      llr_b_we = 1'b1;
      llr_b_addr = 11'(r);
      llr_b_wdata = 39'(row_b[r]);
      @(negedge clk);
    end

    // read back the last row, data two cycles after the request
    llr_a_we = 1'b0;
    llr_b_we = 1'b0;
    llr_a_addr = 11'(m - 1);
    llr_b_addr = 11'(m - 1);
    @(negedge clk);
    llr_a_en = 1'b0;
    llr_b_en = 1'b0;
    @(negedge clk);
    if (llr_a_rdata[35:0] !== row_a[m-1] || llr_b_rdata[35:0] !== row_b[m-1]) begin
      fail("load port read back");
    end
  endtask

  // OUTPUT CHECK
  // Packets are checked in the order of their dec_start against the front
  // of the queue, so a code block may start before the previous one is out.
  int received;
  int beats;
  bit packet_done;
  bit error_seen;
  bit first_beat_seen;
  bit done_seen;
  longint start_cycle;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    case (ready_mode)
      1: db_ready <= ($urandom % 4) != 0;
      2: db_ready <= ($urandom % 64) == 0;
      default: db_ready <= 1'b1;
    endcase
    if (dec_done) begin
      done_seen <= 1'b1;
      if (flags.size() == 0) begin
        fail("dec_done without a packet");
      end else begin
        if (dec_cb_crc_ok != 1'(flags[0].cb_ok) || dec_tb_crc_ok != 1'(flags[0].tb_ok)) begin
          fail($sformatf("dec_done flags of %s cb %0d", flags[0].name, flags[0].cb));
        end
        void'(flags.pop_front());
      end
    end
    if (db_valid && db_ready) begin
      if (queue.size() == 0) begin
        fail("beat without a packet");
      end else begin
        automatic packet_t p = queue[0];
        first_beat_seen <= 1'b1;
        beats <= beats + 1;
        if (db_user[7:0] != 8'(p.tag) || db_user[9:8] != 2'(p.cb) || db_user[12] != 1'(p.last_cb)) begin
          fail($sformatf("tuser %h", db_user));
        end
        if (db_user[13]) begin
          error_seen <= 1'b1;
          if (!db_last) begin
            fail("error bit before the last beat");
          end
        end else begin
          for (int lane = 0; lane < 8; lane++) begin
            if (db_keep[lane]) begin
              if (received + lane >= p.byte_count) begin
                fail("packet too long");
              end else if (db_data[8*lane +: 8] != p.data[received + lane]) begin
                fail($sformatf("%s cb %0d byte %0d is %h, expected %h", p.name, p.cb, received + lane,
                               db_data[8*lane +: 8], p.data[received + lane]));
              end
            end
          end
          if (!db_last && db_keep != 8'hFF) begin
            fail("partial beat before the last");
          end
        end
        received <= received + $countones(db_keep);
        if (db_last) begin
          packet_done <= 1'b1;
          received <= 0;
          void'(queue.pop_front());
          if (db_user[13]) begin
            void'(flags.pop_back());
          end else begin
            if (received + $countones(db_keep) != p.byte_count) begin
              fail($sformatf("packet of %0d bytes, expected %0d", received + $countones(db_keep),
                             p.byte_count));
            end
            if (db_user[10] != 1'(p.cb_ok) || db_user[11] != 1'(p.tb_ok)) begin
              fail($sformatf("CRC flags %b%b, expected %b%b", db_user[11], db_user[10],
                             1'(p.tb_ok), 1'(p.cb_ok)));
            end
            $display("packet %s cb %0d: %0d bytes, crc %0d%0d, %0d cycles from dec_start", p.name,
                     p.cb, p.byte_count, p.cb_ok, p.tb_ok, cycle - start_cycle);
          end
        end else if (db_user[10] || db_user[11]) begin
          fail("CRC flags before the last beat");
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    repeat (4) @(posedge clk);
    rst = 1'b0;

    while (read_block()) begin
      automatic packet_t p;
      blocks++;
      load_rows();
      p.name = name;
      p.cb = cb;
      p.last_cb = last_cb;
      p.tag = tag;
      p.cb_ok = cb_ok;
      p.tb_ok = tb_ok;
      p.byte_count = byte_count;
      p.data = expected;
      packet_done = 1'b0;
      error_seen = 1'b0;
      first_beat_seen = 1'b0;
      beats = 0;
      @(negedge clk);
      dec_start = 1'b1;
      dec_k = 13'(k);
      dec_cb = 2'(cb);
      dec_first_cb = 1'(first_cb);
      dec_last_cb = 1'(last_cb);
      dec_crc24b = 1'(crc24b);
      dec_tag = 8'(tag);
      dec_tail = tail;
      start_cycle = cycle;
      queue.push_back(p);
      flags.push_back(p);
      @(negedge clk);
      dec_start = 1'b0;
      if (!llr_busy) begin
        fail("llr_busy low after dec_start");
      end

      if (abort_mode > 1) begin
        repeat (abort_mode) @(negedge clk);
        dec_abort = 1'b1;
        @(negedge clk);
        dec_abort = 1'b0;
        repeat (4) @(negedge clk);
        if (dec_busy || llr_busy || first_beat_seen) begin
          fail("decoder still busy after dec_abort");
        end
        void'(queue.pop_back());
        void'(flags.pop_back());
        $display("abort %s cb %0d after %0d cycles", name, cb, abort_mode);
        continue;
      end

      if (abort_mode == 1) begin
        wait (first_beat_seen);
        @(negedge clk);
        dec_abort = 1'b1;
        @(negedge clk);
        dec_abort = 1'b0;
        fork
          wait (packet_done);
          repeat (20000) @(negedge clk);
        join_any
        disable fork;
        if (!packet_done || !error_seen) begin
          fail("no error beat after dec_abort");
        end
        repeat (4) @(negedge clk);
        if (dec_busy) begin
          fail("decoder busy after the error beat");
        end
        $display("abort %s cb %0d after %0d beats", name, cb, beats);
        continue;
      end

      // The next code block of a transport block starts as soon as A and B are free.
      if (!last_cb) begin
        wait (!llr_busy);
        continue;
      end

      fork
        wait (queue.size() == 0 && flags.size() == 0 && !dec_busy);
        repeat (400000) @(negedge clk);
      join_any
      disable fork;
      if (queue.size() != 0 || flags.size() != 0) begin
        fail("packets missing");
        queue.delete();
        flags.delete();
      end
    end

    if (blocks == 0) begin
      $display("FAIL no cases");
    end else if (failures == 0) begin
      $display("PASS %0d code blocks", blocks);
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
