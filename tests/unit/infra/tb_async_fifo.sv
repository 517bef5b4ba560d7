`timescale 1ps/1ps
module tb_async_fifo #(
  parameter int DEPTH = 4
);

  // Every word carries its serial number. A word may be lost only to a reset
  // that comes after it was written, and none may be read twice, out of order,
  // or once the reader has had time to see a later reset.

  localparam int MAX_WORDS = 400000;

  int write_period_ps = 1111;
  int read_period_ps = 1876;
  int seed = 1;
  int failures = 0;

  logic write_clk = 0;
  logic read_clk = 0;
  logic write_rst = 1;
  logic read_rst = 1;
  logic write_valid = 0;
  logic write_ready;
  logic [31:0] write_data = 0;
  logic [31:0] write_bits;
  logic write_open;
  logic [$clog2(DEPTH):0] write_free;
  logic write_abort;
  logic read_valid;
  logic read_ready = 0;
  logic [31:0] read_data;
  logic read_open;
  logic read_abort;

  assign write_bits = {32{write_valid}};

  psrx_async_fifo #(
    .WIDTH(32),
    .DEPTH(DEPTH)
  ) dut (.*);

  initial begin
    void'($value$plusargs("write_ps=%d", write_period_ps));
    void'($value$plusargs("read_ps=%d", read_period_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always begin
    #(write_period_ps / 2);
    write_clk = ~write_clk;
  end

  always begin
    #(read_period_ps / 2);
    read_clk = ~read_clk;
  end

  // RECORDS
  longint write_time [MAX_WORDS];
  longint reset_time [$];
  int reset_side [$];                    // 0 write, 1 read
  int next_id = 1;
  int last_id = 0;
  int words_read = 0;
  int words_lost = 0;
  int write_percent = 70;
  int read_percent = 70;
  int write_aborts = 0;
  int read_aborts = 0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    failures++;
  endtask

  // WRITER
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      write_time[write_data] = $time;
      next_id++;
    end
    if (write_rst && write_ready) begin
      fail("write port ready in write reset");
    end
    if (write_abort) begin
      write_aborts++;
    end
    if (write_rst) begin
      write_valid <= 0;
    end else if (!write_valid || write_ready) begin
      write_valid <= ($urandom_range(99) < write_percent) && (next_id < MAX_WORDS - 1);
      write_data <= next_id;
    end
  end

  // READER
  function automatic bit reset_between(input int id, input longint read_at);
    longint written = write_time[id];
    longint window;
    for (int i = 0; i < reset_time.size(); i++) begin
      window = (reset_side[i] == 0) ? 2 * write_period_ps + 4 * read_period_ps : 0;
      if (reset_time[i] >= written && reset_time[i] + window < read_at) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The writer goes on writing until it sees a read reset, and those words are lost too.
  function automatic bit reset_after(input int id);
    longint window;
    for (int i = 0; i < reset_time.size(); i++) begin
      window = (reset_side[i] == 1) ? 2 * read_period_ps + 4 * write_period_ps : 0;
      if (reset_time[i] + window >= write_time[id]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge read_clk) begin
    if (read_rst && read_valid) begin
      fail($sformatf("read port valid in read reset, state %b open %b", dut.read_state, read_open));
    end
    if (read_abort) begin
      read_aborts++;
    end
    if (read_valid && read_ready) begin
      if (read_data <= last_id || read_data >= next_id) begin
        fail($sformatf("word %0d read after %0d (duplicate, reordered or never written)", read_data, last_id));
      end else begin
        for (int m = last_id + 1; m < read_data; m++) begin
          words_lost++;
          if (!reset_after(m)) begin
            fail($sformatf("word %0d lost without a reset, written %0t, last reset %0t side %0d", m, write_time[m], reset_time.size() ? reset_time[$] : 0, reset_time.size() ? reset_side[$] : 0));
          end
        end
        if (reset_between(read_data, $time)) begin
          fail($sformatf("stale word %0d written at %0t", read_data, write_time[read_data]));
        end
        last_id = read_data;
      end
      words_read++;
    end
    read_ready <= $urandom_range(99) < read_percent;
  end

  longint trace_from = 0;
  longint trace_to = 0;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end
  always @(posedge write_clk) if ($time > trace_from && $time < trace_to) $display("%0t W rst %b state %b peer %b open %b wptr %0d take %b data %0d", $time, write_rst, dut.write_state, dut.read_state, write_open, dut.write_binary, write_valid && write_ready, write_data);
  always @(posedge read_clk) if ($time > trace_from && $time < trace_to) $display("%0t R rst %b state %b peer %b open %b rptr %0d take %b data %0d", $time, read_rst, dut.read_state, dut.write_state, read_open, dut.read_binary, read_valid && read_ready, read_data);

  // RESETS
  task automatic pulse(input int side, input int cycles);
    if (side == 0) begin
      @(posedge write_clk);
      reset_time.push_back($time);
      reset_side.push_back(0);
      #1 write_rst = 1;
      repeat (cycles) @(posedge write_clk);
      #1 write_rst = 0;
    end else begin
      @(posedge read_clk);
      reset_time.push_back($time);
      reset_side.push_back(1);
      #1 read_rst = 1;
      repeat (cycles) @(posedge read_clk);
      #1 read_rst = 0;
    end
  endtask

  task automatic wait_open();
    int guard = 0;
    while (!(write_open && read_open) && guard < 10000) begin
      @(posedge read_clk);
      guard++;
    end
    if (guard == 10000) begin
      fail("ports never reopened");
    end
  endtask

  // Isolated reset of one side: count the other side's abort pulses and
  // measure when each port closes and opens.
  int close_max [2] = '{0, 0};
  int open_max [2] = '{0, 0};

  task automatic isolated(input int side, input int cycles);
    int aborts_before;
    int peer_cycles = 0;
    int own_cycles = 0;
    aborts_before = (side == 0) ? read_aborts : write_aborts;
    fork
      pulse(side, cycles);
      begin
        // peer port closing, counted in peer cycles from the reset's edge
        if (side == 0) begin
          @(posedge write_clk);
          while (read_open) begin
            @(posedge read_clk);
            peer_cycles++;
          end
        end else begin
          @(posedge read_clk);
          while (write_open) begin
            @(posedge write_clk);
            peer_cycles++;
          end
        end
      end
    join
    // own port opening, counted in own cycles from the release edge
    if (side == 0) begin
      while (!(write_open && read_open) && own_cycles < 1000) begin
        @(posedge write_clk);
        own_cycles++;
      end
    end else begin
      while (!(write_open && read_open) && own_cycles < 1000) begin
        @(posedge read_clk);
        own_cycles++;
      end
    end
    if (own_cycles >= 1000) begin
      fail("ports never reopened");
    end
    if (peer_cycles > close_max[side]) close_max[side] = peer_cycles;
    if (own_cycles > open_max[side]) open_max[side] = own_cycles;
    repeat (4) @(posedge read_clk);
    repeat (4) @(posedge write_clk);
    if (((side == 0) ? read_aborts : write_aborts) != aborts_before + 1) begin
      fail($sformatf("%0d abort pulses for one reset of side %0d", ((side == 0) ? read_aborts : write_aborts) - aborts_before, side));
    end
  endtask

  initial begin
    int side;
    #1;
    repeat (6) @(posedge write_clk);
    repeat (6) @(posedge read_clk);
    #1;
    write_rst = 0;
    read_rst = 0;
    wait_open();

    // isolated resets in mid-traffic, long and short
    for (int i = 0; i < 60; i++) begin
      repeat ($urandom_range(20, 300)) @(posedge read_clk);
      write_percent = $urandom_range(10, 100);
      read_percent = $urandom_range(10, 100);
      isolated($urandom_range(1), (i % 3 == 0) ? 1 : $urandom_range(4, 40));
    end

    // overlapping resets of both sides
    for (int i = 0; i < 60; i++) begin
      repeat ($urandom_range(0, 200)) @(posedge write_clk);
      side = $urandom_range(1);
      fork
        pulse(side, $urandom_range(1, 20));
        if ($urandom_range(2) == 0) begin
          repeat ($urandom_range(0, 12)) @(posedge read_clk);
          pulse(1 - side, $urandom_range(1, 20));
        end
      join
    end

    // drain: every word written after the last reset must arrive
    write_percent = 100;
    read_percent = 100;
    wait_open();
    repeat (2000) @(posedge write_clk);
    write_percent = 0;
    repeat (200) @(posedge read_clk);
    repeat (200) @(posedge write_clk);
    if (write_valid) begin
      repeat (50) @(posedge write_clk);
    end
    for (int m = last_id + 1; m < next_id; m++) begin
      if (!reset_after(m)) begin
        fail($sformatf("word %0d never read", m));
      end
    end

    $display("FIGURE words_written %0d words_read %0d words_lost %0d", next_id - 1, words_read, words_lost);
    $display("FIGURE peer_close_cycles write_reset %0d read_reset %0d", close_max[0], close_max[1]);
    $display("FIGURE open_cycles write_reset %0d read_reset %0d", open_max[0], open_max[1]);
    if (failures == 0 && words_read > 1000) begin
      $display("PASS tb_async_fifo depth %0d write %0d ps read %0d ps", DEPTH, write_period_ps, read_period_ps);
    end else begin
      $display("FAIL tb_async_fifo: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("FAIL tb_async_fifo: watchdog");
    $finish;
  end

endmodule
