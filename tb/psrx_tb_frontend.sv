module psrx_tb_frontend
  import psrx_tb_pkg::*;
(
  input  logic fe_clk,
  input  logic core_clk,
  output logic fe_re_valid,
  output logic [47:0] fe_re_data,
  output logic fe_re_symbol,
  output logic fe_re_subframe
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOL_CYCLES = 1100;
  localparam realtime FE_PERIOD = 8.138;
  localparam int IDLE_MARGIN = 20;

  bit stop_request = 0;
  bit sending = 0;
  int res_driven = 0;
  int current_symbol = -1;
  realtime last_strobe_time = -1.0e9;

  initial begin
    fe_re_valid = 0;
    fe_re_data = '0;
    fe_re_symbol = 0;
    fe_re_subframe = 0;
  end

  // Inputs change at the first core_clk edge after the rising edge, an event that the
  // simulator has anyway, to avoid an extra time step every cycle.
  task automatic drive_point();
    realtime edge_time;
    edge_time = $realtime;
    @(core_clk);
    if ($realtime == edge_time) begin
      @(core_clk);
    end
  endtask

  task automatic next_cycle();
    @(posedge fe_clk);
    drive_point();
  endtask

  function automatic void drive_idle();
    fe_re_valid = 0;
    fe_re_data = '0;
    fe_re_symbol = 0;
    fe_re_subframe = 0;
  endfunction

  function automatic int announce(int subframe, bit abortable, bit must_abort, int tag);
    int a;
    a = announced;
    if (a >= MAX_ANNOUNCED) begin
      fail("too many subframes announced for the bench tables");
      return a;
    end
    announced_subframe[a] = subframe;
    announced_tag[a] = (tag >= 0) ? tag : tag_of(subframe);
    announced_abortable[a] = abortable || must_abort;
    announced_must_abort[a] = must_abort;
    announced_dropped[a] = 0;
    announced_strobe_time[a] = $realtime;
    announced_last_data_sent[a] = 0;
    for (int c = 0; c < 3; c++) begin
      softbits_done[a][c] = 0;
    end
    softbits_cut[a] = 0;
    returns_cancelled[a] = 0;
    decoded_done[a] = 0;
    decoded_aborted[a] = 0;
    announced = a + 1;
    return a;
  endfunction

  // Sends symbols first_symbol to symbols - 1 of a subframe; only symbol 0 carries the subframe
  // strobe, so a later first_symbol goes on with the last announced subframe. With aligned set the
  // caller stands just after a rising edge, and the strobe is sampled by the next one.
  task automatic send_subframe(input int subframe, input bit abortable = 0, input bit must_abort = 0,
                               input bit aligned = 0, input int symbols = 14,
                               input bit taken = 1, input int tag = -1, input int first_symbol = 0,
                               input int long_symbol = -1, input int short_symbol = -1);
    int base;
    int a;
    int used;
    int budget;
    int length;
    a = (first_symbol > 0 && taken) ? announced - 1 : -1;
    base = subframe * RES_PER_SUBFRAME;
    if (!subframe_has_res[subframe]) begin
      fail($sformatf("subframe %0d of case %s has no REs", subframe, subframe_case[subframe]));
      return;
    end
    if (!aligned) begin
      next_cycle();
      while ($realtime < last_strobe_time + (SYMBOL_CYCLES - 0.5) * FE_PERIOD) begin
        next_cycle();
      end
    end
    sending = 1;
    for (int s = first_symbol; s < symbols; s++) begin
      current_symbol = s;
      used = 0;
      budget = SYMBOL_CYCLES - RES_PER_SYMBOL - IDLE_MARGIN;
      length = (s == long_symbol) ? RES_PER_SYMBOL + 1 : (s == short_symbol) ? RES_PER_SYMBOL - 1 : RES_PER_SYMBOL;
      for (int n = 0; n < length; n++) begin
        while (n > 0 && budget > 0 && fe_idle_percent > 0 && $urandom_range(99) < fe_idle_percent) begin
          drive_idle();
          budget--;
          used++;
          next_cycle();
        end
        if (stop_request) begin
          drive_idle();
          sending = 0;
          current_symbol = -1;
          return;
        end
        fe_re_valid = 1;
        fe_re_data = re_words[base + s * RES_PER_SYMBOL + n];
        fe_re_symbol = (n == 0);
        if (n == 0) begin
          last_strobe_time = $realtime;
        end
        fe_re_subframe = (n == 0 && s == 0);
        if (n == 0 && s == 0 && taken) begin
          a = announce(subframe, abortable, must_abort, tag);
        end
        res_driven++;
        @(posedge fe_clk);
        if (s == 12 && n == length - 1 && a >= 0) begin
          announced_last_data_time[a] = $realtime;
          announced_last_data_sent[a] = 1;
        end
        drive_point();
        used++;
      end
      drive_idle();
      while (used < SYMBOL_CYCLES) begin
        if (stop_request) begin
          sending = 0;
          current_symbol = -1;
          return;
        end
        next_cycle();
        used++;
      end
    end
    sending = 0;
    current_symbol = -1;
  endtask

  // Sends the subframe strobe and the first REs of symbol 0, with no announcement, and leaves
  // the rest of the subframe to a front-end reset.
  task automatic send_opening(input int subframe, input int count);
    int base;
    base = subframe * RES_PER_SUBFRAME;
    next_cycle();
    sending = 1;
    current_symbol = 0;
    for (int n = 0; n < count; n++) begin
      fe_re_valid = 1;
      fe_re_data = re_words[base + n];
      fe_re_symbol = (n == 0);
      fe_re_subframe = (n == 0);
      if (n == 0) begin
        last_strobe_time = $realtime;
      end
      res_driven++;
      next_cycle();
    end
    drive_idle();
    sending = 0;
    current_symbol = -1;
  endtask

endmodule
