module psrx_tb_harq
  import psrx_tb_pkg::*;
(
  input  logic fab_clk,
  input  logic core_clk,
  input  logic so_tvalid,
  output logic so_tready,
  input  logic [127:0] so_tdata,
  input  logic [15:0] so_tkeep,
  input  logic so_tlast,
  input  logic [15:0] so_tuser,
  output logic si_tvalid,
  input  logic si_tready,
  output logic [127:0] si_tdata,
  output logic [15:0] si_tkeep,
  output logic si_tlast,
  output logic [15:0] si_tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POSITION_STRIDE = 65536;
  localparam int BEAT_STRIDE = 4096;

  typedef struct packed {
    logic [15:0] announcement;
    logic transmission;
    logic [1:0] code_block;
  } return_t;

  // SOFT-BIT MONITOR STATE
  int monitor_announcement = 0;
  int monitor_index = 0;
  bit packet_open = 0;
  bit packet_skip = 0;
  int packet_announcement;
  int packet_symbol;
  int packet_code_block;
  int packet_key;
  int packet_count;
  int packet_expected;
  int packet_base;          // position of the packet's first value in the subframe's soft values
  bit packet_error;
  logic [15:0] packet_user;
  logic [15:0] packet_last_keep;
  int packets_seen = 0;
  int beats_after_close = 0;

  // Soft-bit beat offered and not yet taken, for the stability check.
  bit so_pending = 0;
  logic [127:0] so_pending_data;
  logic [15:0] so_pending_keep;
  logic so_pending_last;
  logic [15:0] so_pending_user;

  // Beat sizes as sent, for the replayed returns.
  int beat_sizes [int];
  int beat_count [int];

  // RETURN SOURCE STATE
  return_t returns [$];
  int return_announcement = 0;    // announcements whose returns are queued
  bit return_active = 0;
  return_t current;
  int current_key;
  int current_position;
  int current_beat;
  realtime available_since;
  bit available_seen = 0;
  int returns_sent = 0;

  // Slowest HARQ memory that the interface allows
  // The first packet of each code block opens with a beat without values. The port holds one
  // beat, and the block takes it out only once it is ready for the packet, so tready rising
  // again marks that moment. The values follow harq_ready_delay_ns later, and the code block's
  // second packet straight after the first.
  bit probe_pending = 0;
  bit probe_in_flight = 0;
  bit probe_waiting = 0;
  bit probe_timing = 0;
  realtime ready_time;

  // Stray packet that a run sends on fab_si outside the return list
  int stray_left = 0;
  int stray_total = 0;
  int stray_contradicted = -1;   // subframe whose code bits the values contradict, else random values
  bit stray_active = 0;
  logic [10:0] stray_user;

  initial begin
    so_tready = 0;
    si_tvalid = 0;
    si_tdata = '0;
    si_tkeep = '0;
    si_tlast = 0;
    si_tuser = '0;
  end

  // Inputs change at the next core_clk edge after the rising edge, which is an event the
  // simulator has anyway, instead of at an extra time step.
  task automatic drive_point();
    realtime edge_time;
    edge_time = $realtime;
    @(core_clk);
    if ($realtime == edge_time) begin
      @(core_clk);
    end
  endtask

  function automatic string state_text();
    string text;
    text = $sformatf("HARQ memory: %0d packets returned, %0d waiting", returns_sent, returns.size());
    if (return_active) begin
      text = {text, $sformatf(", transmission %0d code block %0d at value %0d of %0d, tready %0d",
                              current.transmission, current.code_block, current_position,
                              harq_length[current_key], si_tready)};
    end else if (returns.size() > 0) begin
      text = {text, $sformatf(", next transmission %0d code block %0d %s", returns[0].transmission,
                              returns[0].code_block, return_available(returns[0]) ? "available" : "not available")};
    end
    return text;
  endfunction

  // EXPECTED PACKET LIST
  // Packet index i stands for data symbol i / 3 and code block i % 3.
  function automatic int find_packet(int a, int from, int symbol, int code_block);
    int sub;
    sub = announced_subframe[a];
    for (int i = from; i < 27; i++) begin
      if (i % 3 < code_blocks_of(sub) && packet_values(sub, i / 3, i % 3) > 0) begin
        if (i / 3 == symbol && i % 3 == code_block) begin
          return i;
        end
        if (!announced_abortable[a]) begin
          return -1;
        end
      end
    end
    return -1;
  endfunction

  function automatic int first_expected(int a, int from);
    int sub;
    sub = announced_subframe[a];
    for (int i = from; i < 27; i++) begin
      if (i % 3 < code_blocks_of(sub) && packet_values(sub, i / 3, i % 3) > 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit more_packets(int a, int from);
    return first_expected(a, from) >= 0;
  endfunction

  function automatic bit keep_is_low(logic [15:0] keep);
    return ((keep + 16'd1) & keep) == 16'd0;
  endfunction

  function automatic int keep_count(logic [15:0] keep);
    int n;
    n = 0;
    for (int j = 0; j < 16; j++) begin
      n += int'(keep[j]);
    end
    return n;
  endfunction

  function automatic void start_packet(logic [15:0] user);
    int tag;
    int code_block;
    int transmission;
    int symbol;
    int index;
    int a;
    int from;
    tag = int'(user[7:0]);
    code_block = int'(user[9:8]);
    transmission = int'(user[10]);
    symbol = int'(user[14:11]);
    packet_open = 1;
    packet_skip = 1;
    packet_count = 0;
    packet_error = 0;
    packet_user = user;
    packets_seen++;

    index = -1;
    a = monitor_announcement;
    from = monitor_index;
    while (a < announced) begin
      if (announced_dropped[a] || !more_packets(a, from)) begin
        a++;
        from = 0;
        continue;
      end
      index = (tag == announced_tag[a]) ? find_packet(a, from, symbol, code_block) : -1;
      if (index >= 0 || !announced_abortable[a]) begin
        break;
      end
      softbits_cut[a] = 1;
      a++;
      from = 0;
    end
    if (a >= announced || index < 0) begin
      fail($sformatf("fab_so packet of tag %0d, transmission %0d, code block %0d, symbol %0d not expected",
                     tag, transmission, code_block, symbol));
      return;
    end
    if (index != first_expected(a, from)) begin
      softbits_cut[a] = 1;
    end
    monitor_announcement = a;
    check(tag == announced_tag[a],
          $sformatf("fab_so tag %0d, expected %0d", tag, announced_tag[a]));
    check(transmission == info(announced_subframe[a], INFO_COMBINE),
          $sformatf("fab_so transmission bit %0d, expected %0d", transmission,
                    info(announced_subframe[a], INFO_COMBINE)));

    packet_skip = 0;
    packet_announcement = a;
    packet_symbol = symbol;
    packet_code_block = code_block;
    packet_expected = packet_values(announced_subframe[a], symbol, code_block);
    packet_key = harq_key(announced_tag[a], info(announced_subframe[a], INFO_COMBINE), code_block);
    monitor_index = index + 1;
    packet_base = 0;
    for (int i = 0; i < index; i++) begin
      if (i % 3 < code_blocks_of(announced_subframe[a])) begin
        packet_base += packet_values(announced_subframe[a], i / 3, i % 3);
      end
    end
    if (symbol == first_symbol_of(announced_subframe[a], code_block)) begin
      harq_length[packet_key] = 0;
      beat_count[packet_key] = 0;
    end
  endfunction

  function automatic int first_symbol_of(int sub, int code_block);
    for (int s = 0; s < 9; s++) begin
      if (packet_values(sub, s, code_block) > 0) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic void take_beat(logic [127:0] data, logic [15:0] keep, logic last, logic [15:0] user);
    int n;
    int length;
    int a;
    if (!packet_open) begin
      start_packet(user);
    end
    a = packet_announcement;
    n = keep_count(keep);

    if (!keep_is_low(keep) || (!last && keep != 16'hFFFF)) begin
      fail($sformatf("fab_so tkeep 0x%04h on a %s beat", keep, last ? "last" : "middle"));
    end
    if (user[14:0] != packet_user[14:0]) begin
      fail($sformatf("fab_so tuser changed within a packet, 0x%04h after 0x%04h", user, packet_user));
    end
    if (user[15]) begin
      packet_error = 1;
    end
    packet_last_keep = keep;

    if (!packet_skip) begin
      length = harq_length.exists(packet_key) ? harq_length[packet_key] : 0;
      for (int j = 0; j < n; j++) begin
        if (data[8 * j +: 8] == 8'h80) begin
          fail("fab_so value -128 is outside [-127, 127]");
        end
        harq_values[packet_key * POSITION_STRIDE + length + j] = data[8 * j +: 8];
        if (packet_count + j < packet_expected) begin
          count_soft(a, packet_base + packet_count + j, data[8 * j +: 8]);
        end
      end
      harq_length[packet_key] = length + n;
      beat_sizes[packet_key * BEAT_STRIDE + beat_count[packet_key]] = n;
      beat_count[packet_key] = beat_count[packet_key] + 1;
    end
    packet_count += n;

    if (last) begin
      packet_open = 0;
      if (packet_skip) begin
        return;
      end
      if (packet_error) begin
        check(announced_abortable[a], "fab_so packet ends with the error bit, but no reset was applied");
        check(packet_count <= packet_expected,
              $sformatf("fab_so packet cut by a reset holds %0d values, more than %0d",
                        packet_count, packet_expected));
        softbits_cut[a] = 1;
        monitor_announcement = a + 1;
        monitor_index = 0;
        return;
      end
      check(packet_count == packet_expected,
            $sformatf("fab_so packet of symbol %0d code block %0d holds %0d values, expected %0d (last tkeep 0x%04h)",
                      packet_symbol, packet_code_block, packet_count, packet_expected, packet_last_keep));
      if (packet_symbol == last_symbol_of(announced_subframe[a], packet_code_block)) begin
        softbits_done[a][packet_code_block] = 1;
      end
      if (!more_packets(a, monitor_index)) begin
        if (!softbits_cut[a]) begin
          judge_soft(a);
        end
        monitor_announcement = a + 1;
        monitor_index = 0;
      end
    end
  endfunction

  // SOFT VALUES AGAINST THE REFERENCE
  function automatic void count_soft(int a, int position, logic [7:0] value);
    logic [11:0] reference;
    logic signed [7:0] model;
    logic signed [7:0] rtl;
    bit code_bit;
    bit right;
    bit model_right;
    reference = soft_words[announced_subframe[a] * MAX_SOFT_VALUES + position];
    code_bit = reference[8];
    model = reference[7:0];
    rtl = value;
    right = code_bit ? rtl < 0 : rtl > 0;
    model_right = code_bit ? model < 0 : model > 0;
    soft_values_seen[a]++;
    soft_right[a] += int'(right);
    soft_model_right[a] += int'(model_right);
    soft_with_model[a] += int'((rtl < 0) == (model < 0) && rtl != 0);
    if (right) begin
      soft_right_magnitude[a] += longint'(rtl < 0 ? -rtl : rtl);
    end
    if (model_right) begin
      soft_model_magnitude[a] += longint'(model < 0 ? -model : model);
    end
  endfunction

  function automatic void judge_soft(int a);
    int sub;
    real right;
    real model_right;
    real with_model;
    real magnitude;
    real model_magnitude;
    sub = announced_subframe[a];
    soft_judged[a] = 1;
    if (soft_values_seen[a] == 0 || soft_right[a] == 0 || soft_model_right[a] == 0) begin
      fail($sformatf("tag %0d: no soft value of the right sign to judge", announced_tag[a]));
      return;
    end
    right = 100.0 * soft_right[a] / soft_values_seen[a];
    model_right = 100.0 * soft_model_right[a] / soft_values_seen[a];
    with_model = 100.0 * soft_with_model[a] / soft_values_seen[a];
    magnitude = real'(soft_right_magnitude[a]) / soft_right[a];
    model_magnitude = real'(soft_model_magnitude[a]) / soft_model_right[a];
    $display("[%0t] FIGURE soft %s subframe %0d: %0d values, %0.2f%% right (reference %0.2f%%), %0.2f%% with the reference, magnitude %0.2f (reference %0.2f)",
             $time, subframe_case[sub], sub, soft_values_seen[a], right, model_right, with_model,
             magnitude, model_magnitude);
    check(right >= model_right - SOFT_RIGHT_SLACK,
          $sformatf("tag %0d: %0.2f%% of soft values have the sign of the code bit, reference %0.2f%%",
                    announced_tag[a], right, model_right));
    check(with_model >= model_right - SOFT_WITH_MODEL_SLACK,
          $sformatf("tag %0d: %0.2f%% of soft values have the sign of the reference LLR, the reference %0.2f%% that of the code bit",
                    announced_tag[a], with_model, model_right));
    check(magnitude >= SOFT_MAGNITUDE_LOW * model_magnitude && magnitude <= SOFT_MAGNITUDE_HIGH * model_magnitude,
          $sformatf("tag %0d: mean magnitude of right soft values %0.2f against %0.2f of the reference",
                    announced_tag[a], magnitude, model_magnitude));
  endfunction

  // A fabric reset loses the packet in flight.
  function automatic void lose_open_packet();
    if (packet_open && !packet_skip) begin
      check(announced_abortable[packet_announcement], "fab_so packet lost in a reset that should not touch it");
      softbits_cut[packet_announcement] = 1;
    end
    packet_open = 0;
  endfunction

  // RETURN LIST
  function automatic void queue_returns(int a);
    int sub;
    return_t item;
    sub = announced_subframe[a];
    if (info(sub, INFO_DECODE) == 0) begin
      return;
    end
    item.announcement = a[15:0];
    if (info(sub, INFO_COMBINE) != 0) begin
      item.transmission = 0;
      item.code_block = 0;
      returns.push_back(item);
    end
    for (int c = 1; c < code_blocks_of(sub); c++) begin
      item.code_block = c[1:0];
      item.transmission = 0;
      returns.push_back(item);
      if (info(sub, INFO_COMBINE) != 0) begin
        item.transmission = 1;
        returns.push_back(item);
      end
    end
  endfunction

  function automatic bit return_available(return_t item);
    int a;
    int sub;
    int key;
    a = int'(item.announcement);
    sub = announced_subframe[a];
    key = harq_key(announced_tag[a], int'(item.transmission), int'(item.code_block));
    if (int'(item.transmission) == info(sub, INFO_COMBINE)) begin
      return softbits_done[a][item.code_block];
    end
    if (harq_late_first && item.code_block == 0) begin
      return announced_last_data_sent[a];
    end
    return 1;
  endfunction

  function automatic int return_length(return_t item);
    int key;
    key = harq_key(announced_tag[item.announcement], int'(item.transmission), int'(item.code_block));
    return harq_length.exists(key) ? harq_length[key] : 0;
  endfunction

  // Values of the next beat: the size it was sent with, or a full beat.
  function automatic int next_beat_values();
    int left;
    left = harq_length[current_key] - current_position;
    if (si_replay_beats && beat_count.exists(current_key) && current_beat < beat_count[current_key]) begin
      return beat_sizes[current_key * BEAT_STRIDE + current_beat];
    end
    return (left < 16) ? left : 16;
  endfunction

  function automatic void drive_return_beat();
    int n;
    int sub;
    bit empty;
    sub = announced_subframe[current.announcement];
    empty = si_replay_beats && $urandom_range(31) == 0;
    n = empty ? 0 : next_beat_values();
    si_tdata = {$urandom, $urandom, $urandom, $urandom};
    si_tkeep = '0;
    for (int j = 0; j < n; j++) begin
      si_tdata[8 * j +: 8] = harq_values[current_key * POSITION_STRIDE + current_position + j];
      si_tkeep[j] = 1;
    end
    si_tlast = (current_position + n >= harq_length[current_key]) && !empty;
    si_tuser = {5'($urandom), current.transmission, current.code_block, 8'(announced_tag[current.announcement])};
    si_tvalid = 1;
  endfunction

  function automatic void drive_probe_beat();
    si_tdata = {$urandom, $urandom, $urandom, $urandom};
    si_tkeep = '0;
    si_tlast = 0;
    si_tuser = {5'($urandom), current.transmission, current.code_block, 8'(announced_tag[current.announcement])};
    si_tvalid = 1;
    probe_pending = 0;
    probe_in_flight = 1;
  endfunction

  // Queues a packet of the given tuser fields and value count, to go out when no return is active.
  // Its values are random, or the full-scale opposite of each code bit of a single-block subframe.
  function automatic void send_stray(logic [7:0] tag, bit transmission, logic [1:0] code_block, int values,
                                     int contradicted = -1);
    stray_user = {transmission, code_block, tag};
    stray_left = values;
    stray_total = values;
    stray_contradicted = contradicted;
  endfunction

  function automatic void drive_stray_beat();
    int n;
    int position;
    n = (stray_left < 16) ? stray_left : 16;
    position = stray_total - stray_left;
    si_tdata = {$urandom, $urandom, $urandom, $urandom};
    si_tkeep = '0;
    for (int j = 0; j < n; j++) begin
      si_tkeep[j] = 1;
      if (stray_contradicted >= 0) begin
        si_tdata[8 * j +: 8] = soft_words[stray_contradicted * MAX_SOFT_VALUES + position + j][8] ? 8'h7F : 8'h81;
      end
    end
    si_tlast = (n == stray_left);
    si_tuser = {5'($urandom), stray_user};
    si_tvalid = 1;
  endfunction

  function automatic void drop_return();
    si_tvalid = 0;
    si_tlast = 0;
    si_tkeep = '0;
    return_active = 0;
    available_seen = 0;
    probe_pending = 0;
    probe_in_flight = 0;
    probe_waiting = 0;
    probe_timing = 0;
  endfunction

  // STREAM ENGINE
  always @(negedge fab_clk) begin
    bit so_fire;
    bit si_fire;
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic [15:0] user;

    so_fire = judging && so_tvalid && so_tready;
    si_fire = judging && si_tvalid && si_tready;
    data = so_tdata;
    keep = so_tkeep;
    last = so_tlast;
    user = so_tuser;

    // Closed ports
    if (judging && fab_closed && (so_tvalid || si_tready)) begin
      fail("fab_so tvalid or fab_si tready high while the fabric side is in reset");
    end
    if (judging && core_closed && si_tready) begin
      fail("fab_si tready high while the core is in reset");
    end

    // Stability of an offered beat
    if (judging && so_pending && !fab_in_reset) begin
      if (!so_tvalid || data != so_pending_data || keep != so_pending_keep || last != so_pending_last
          || user != so_pending_user) begin
        fail("fab_so beat withdrawn or changed before it was taken");
      end
    end
    so_pending = so_tvalid && !so_tready && !fab_in_reset;
    so_pending_data = data;
    so_pending_keep = keep;
    so_pending_last = last;
    so_pending_user = user;

    if (fab_in_reset) begin
      lose_open_packet();
    end

    if (probe_waiting && !si_tvalid && si_tready && !fab_in_reset) begin
      probe_waiting = 0;
      probe_timing = 1;
      ready_time = $realtime;
      note($sformatf("HARQ memory: ready for tag %0d code block %0d, values %0.1f ns later",
                     announced_tag[current.announcement], current.code_block, harq_ready_delay_ns));
    end

    if (so_fire && !fab_in_reset) begin
      if (core_closed) begin
        beats_after_close++;
        if (!packet_open) begin
          fail("fab_so starts a packet while the core is in reset");
        end else if (beats_after_close > 2) begin
          fail("fab_so goes on sending while the core is in reset");
        end else if (last && !user[15] && beats_after_close > 1) begin
          fail("fab_so packet cut by a core reset ends without the error bit");
        end
      end else begin
        beats_after_close = 0;
      end
      take_beat(data, keep, last, user);
    end

    @(posedge fab_clk);
    drive_point();

    so_tready = judging && ($urandom_range(99) < so_ready_percent);

    // Returns of new announcements
    while (return_announcement < announced) begin
      queue_returns(return_announcement);
      return_announcement++;
    end
    while (returns.size() > 0 && (returns_cancelled[returns[0].announcement]
                                  || softbits_cut[returns[0].announcement]
                                  || announced_dropped[returns[0].announcement])) begin
      void'(returns.pop_front());
    end

    if (fab_in_reset && stray_active) begin
      stray_active = 0;
      stray_left = 0;
      drop_return();
    end else if (si_fire && stray_active) begin
      stray_left -= keep_count(si_tkeep);
      si_tvalid = 0;
      if (si_tlast) begin
        stray_active = 0;
        si_tlast = 0;
      end
    end else if (fab_in_reset || (return_active && returns_cancelled[current.announcement])) begin
      drop_return();
    end else if (si_fire) begin
      current_position += keep_count(si_tkeep);
      current_beat++;
      if (probe_in_flight) begin
        probe_in_flight = 0;
        probe_waiting = 1;
      end
      if (si_tlast) begin
        returns_sent++;
        drop_return();
      end else begin
        si_tvalid = 0;
      end
    end

    if (!fab_in_reset && !return_active && !stray_active && returns.size() > 0 && return_available(returns[0])) begin
      if (!available_seen) begin
        available_seen = 1;
        available_since = $realtime;
      end
      if ($realtime >= available_since + harq_delay_ns) begin
        current = returns.pop_front();
        current_key = harq_key(announced_tag[current.announcement],
                               int'(current.transmission), int'(current.code_block));
        current_position = 0;
        current_beat = 0;
        return_active = 1;
        available_seen = 0;
        probe_pending = (harq_ready_delay_ns > 0.0) && (current.transmission == 0);
        if (return_length(current) == 0) begin
          fail($sformatf("HARQ memory holds no values for tag %0d, transmission %0d, code block %0d",
                         announced_tag[current.announcement], current.transmission,
                         current.code_block));
          return_active = 0;
        end
      end
    end

    if (!fab_in_reset && !return_active && !stray_active && stray_left > 0) begin
      stray_active = 1;
    end
    if (probe_timing && $realtime >= ready_time + harq_ready_delay_ns) begin
      probe_timing = 0;
    end
    if (stray_active && !si_tvalid && $urandom_range(99) < si_valid_percent) begin
      drive_stray_beat();
    end else if (return_active && !si_tvalid && probe_pending) begin
      drive_probe_beat();
    end else if (return_active && !si_tvalid && !probe_waiting && !probe_timing
                 && $urandom_range(99) < si_valid_percent) begin
      drive_return_beat();
    end
  end

endmodule
