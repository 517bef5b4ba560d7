package psrx_tb_pkg;

  // SIZES
  localparam int MAX_SUBFRAMES = 16;
  localparam int MAX_ANNOUNCED = 32;
  localparam int RES_PER_SYMBOL = 600;
  localparam int RES_PER_SUBFRAME = 8400;
  localparam int RECORD_WORDS = 48;
  localparam int MAX_EXPECT_BYTES = 65536;
  localparam int INFO_LOAD_WORDS = 4 + MAX_SUBFRAMES * RECORD_WORDS;
  localparam int MAX_SOFT_VALUES = 21600;    // 50 PRBs of 16QAM

  // INFO RECORD WORDS
  localparam int INFO_TAG = 0;
  localparam int INFO_DECODE = 1;
  localparam int INFO_COMBINE = 2;
  localparam int INFO_CODE_BLOCKS = 3;
  localparam int INFO_QM = 4;
  localparam int INFO_REFUSE = 5;
  localparam int INFO_VALUES = 6;
  localparam int INFO_BYTES = 9;
  localparam int INFO_CRC = 12;
  localparam int INFO_OFFSET = 13;
  localparam int INFO_PACKETS = 14;
  localparam int INFO_PACKET_VALUES = 16;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT = 12'h014;
  localparam logic [11:0] REG_SKIP_COUNT = 12'h018;
  localparam logic [11:0] REG_TB_STATUS = 12'h01C;
  localparam logic [11:0] REG_REFUSE_CAUSE = 12'h020;
  localparam logic [11:0] REG_DESC0 = 12'h040;
  localparam logic [11:0] REG_DESC_PUSH = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5053_5258;

  // IRQ_STATUS BITS
  localparam int IRQ_TB_DONE = 0;
  localparam int IRQ_REFUSED = 1;
  localparam int IRQ_OVERRUN = 2;
  localparam int IRQ_TB_ERROR = 3;
  localparam int IRQ_DROPPED = 4;
  localparam int IRQ_SKIPPED = 5;

  // VERDICT
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CASE DATA
  // Every loaded case is appended to these tables, so a run can mix subframes of several cases.
  logic [47:0] re_words [MAX_SUBFRAMES * RES_PER_SUBFRAME];
  logic [31:0] desc_words [MAX_SUBFRAMES * 8];
  logic [7:0] expect_bytes [MAX_EXPECT_BYTES];
  logic [31:0] info_load [INFO_LOAD_WORDS];

  // Reference soft values, one word for each fab_so value: bit 8 is the transmitted code bit and
  // bits [7:0] the reference receiver's LLR.
  logic [11:0] soft_words [MAX_SUBFRAMES * MAX_SOFT_VALUES];
  logic [11:0] soft_load [MAX_SUBFRAMES * MAX_SOFT_VALUES];

  int subframe_count = 0;
  int expect_count = 0;
  string subframe_case [MAX_SUBFRAMES];
  bit subframe_has_res [MAX_SUBFRAMES];
  int subframe_expect_base [MAX_SUBFRAMES];
  logic [31:0] subframe_info [MAX_SUBFRAMES][RECORD_WORDS];

  function automatic int info(int subframe, int word);
    return int'(subframe_info[subframe][word]);
  endfunction

  function automatic int tag_of(int subframe);
    return info(subframe, INFO_TAG) & 8'hFF;
  endfunction

  function automatic int code_blocks_of(int subframe);
    return info(subframe, INFO_CODE_BLOCKS);
  endfunction

  function automatic int packet_values(int subframe, int symbol, int code_block);
    return info(subframe, INFO_PACKET_VALUES + 3 * symbol + code_block);
  endfunction

  // Last data symbol that carries values of a code block, or -1.
  function automatic int last_symbol_of(int subframe, int code_block);
    int last;
    last = -1;
    for (int s = 0; s < 9; s++) begin
      if (packet_values(subframe, s, code_block) > 0) begin
        last = s;
      end
    end
    return last;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  // Loads tests/cases/NAME and returns the index of its first subframe, or -1.
  function automatic int load_case(string name);
    string folder;
    int first;
    int count;
    int expect_total;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "desc.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      return -1;
    end

    foreach (info_load[i]) begin
      info_load[i] = '0;
    end
    $readmemh({folder, "info.hex"}, info_load);
    count = int'(info_load[0]);
    expect_total = int'(info_load[2]);
    first = subframe_count;
    if (count < 1 || first + count > MAX_SUBFRAMES || int'(info_load[1]) != RECORD_WORDS) begin
      fail($sformatf("case %s: header of info.hex not usable (%0d subframes, record %0d)",
                     name, count, info_load[1]));
      return -1;
    end
    if (expect_count + expect_total > MAX_EXPECT_BYTES) begin
      fail($sformatf("case %s: %0d expected bytes do not fit the bench", name, expect_total));
      return -1;
    end

    $readmemh({folder, "desc.hex"}, desc_words, first * 8);
    if (file_exists({folder, "re.hex"})) begin
      $readmemh({folder, "re.hex"}, re_words, first * RES_PER_SUBFRAME);
    end
    if (expect_total > 0) begin
      if (!file_exists({folder, "expect.hex"})) begin
        fail($sformatf("case %s: expect.hex is missing", name));
        return -1;
      end
      $readmemh({folder, "expect.hex"}, expect_bytes, expect_count);
    end

    if (file_exists({folder, "re.hex"}) && !load_soft(folder, first, count)) begin
      return -1;
    end

    for (int i = 0; i < count; i++) begin
      subframe_case[first + i] = name;
      subframe_has_res[first + i] = file_exists({folder, "re.hex"});
      subframe_expect_base[first + i] = expect_count;
      for (int w = 0; w < RECORD_WORDS; w++) begin
        subframe_info[first + i][w] = info_load[4 + RECORD_WORDS * i + w];
      end
    end
    subframe_count = first + count;
    expect_count += expect_total;
    note($sformatf("case %s: %0d subframes from index %0d, %0d expected bytes",
                   name, count, first, expect_total));
    return first;
  endfunction

  // Unused entries keep 12'hFFF, which no reference word can hold, so a short file shows.
  function automatic bit load_soft(string folder, int first, int count);
    int offset;
    int length;
    if (!file_exists({folder, "soft.hex"})) begin
      fail({folder, "soft.hex is missing"});
      return 0;
    end
    foreach (soft_load[i]) begin
      soft_load[i] = 12'hFFF;
    end
    $readmemh({folder, "soft.hex"}, soft_load);

    offset = 0;
    for (int i = 0; i < count; i++) begin
      length = 0;
      for (int c = 0; c < 3; c++) begin
        length += int'(info_load[4 + RECORD_WORDS * i + INFO_VALUES + c]);
      end
      if (length > MAX_SOFT_VALUES || offset + length > MAX_SUBFRAMES * MAX_SOFT_VALUES
          || soft_load[offset + length - 1] == 12'hFFF) begin
        fail({folder, $sformatf("soft.hex: subframe %0d does not hold its %0d values", i, length)});
        return 0;
      end
      for (int v = 0; v < length; v++) begin
        soft_words[(first + i) * MAX_SOFT_VALUES + v] = soft_load[offset + v];
      end
      offset += length;
    end
    if (soft_load[offset] != 12'hFFF) begin
      fail({folder, "soft.hex holds more values than the subframes send"});
      return 0;
    end
    return 1;
  endfunction

  function automatic int subframes_in_case(int first);
    int count;
    count = 0;
    while (first + count < subframe_count && subframe_case[first + count] == subframe_case[first]) begin
      count++;
    end
    return count;
  endfunction

  // ANNOUNCED SUBFRAMES
  // A subframe is announced when its strobe leaves the front-end source; the monitors follow
  // announcements in order.
  int announced = 0;
  int announced_subframe [MAX_ANNOUNCED];
  int announced_tag [MAX_ANNOUNCED];         // the pushed tag, which a run may change from the case's
  bit announced_abortable [MAX_ANNOUNCED];    // a reset may cut it short
  bit announced_must_abort [MAX_ANNOUNCED];   // a reset cuts it short
  bit announced_dropped [MAX_ANNOUNCED];      // its strobe was not taken, so it sends nothing
  realtime announced_strobe_time [MAX_ANNOUNCED];
  realtime announced_last_data_time [MAX_ANNOUNCED];
  bit announced_last_data_sent [MAX_ANNOUNCED];

  // Set by the soft-bit monitor when a code block's last packet of an announcement has passed.
  bit softbits_done [MAX_ANNOUNCED][3];
  bit softbits_cut [MAX_ANNOUNCED];

  // Soft-value figures of an announcement, judged once all its packets have passed.
  int soft_values_seen [MAX_ANNOUNCED];
  int soft_right [MAX_ANNOUNCED];              // sign agrees with the code bit
  int soft_model_right [MAX_ANNOUNCED];
  int soft_with_model [MAX_ANNOUNCED];         // sign agrees with the reference LLR
  longint soft_right_magnitude [MAX_ANNOUNCED];
  longint soft_model_magnitude [MAX_ANNOUNCED];
  bit soft_judged [MAX_ANNOUNCED];

  // SOFT-VALUE LIMITS
  localparam real SOFT_RIGHT_SLACK = 2.0;        // percentage points below the reference
  localparam real SOFT_WITH_MODEL_SLACK = 1.5;   // points below the reference's right share
  localparam real SOFT_MAGNITUDE_LOW = 0.8;      // of the reference mean
  localparam real SOFT_MAGNITUDE_HIGH = 3.0;

  // Set by the scenario when a reset has ended a transport block, so its returns are dropped.
  bit returns_cancelled [MAX_ANNOUNCED];

  // Set by the decoded-block sink.
  bit decoded_done [MAX_ANNOUNCED];
  bit decoded_aborted [MAX_ANNOUNCED];
  realtime decoded_last_time [MAX_ANNOUNCED];
  longint decoded_packet_cycle [MAX_ANNOUNCED][3];    // core_clk edge count at each packet's last beat
  int decoded_blocks = 0;

  // HARQ MEMORY STORE
  // Values of every (tag, transmission, code block), by key * 65536 + position.
  logic [7:0] harq_values [int];
  int harq_length [int];

  function automatic int harq_key(int tag, int transmission, int code_block);
    return tag * 8 + transmission * 4 + code_block;
  endfunction

  // RUN SETTINGS
  int so_ready_percent = 100;
  int db_ready_percent = 100;
  int si_valid_percent = 100;
  bit si_replay_beats = 0;          // return the fab_so beats as they were sent
  realtime harq_delay_ns = 0.0;     // wait before each packet
  bit harq_late_first = 0;          // hold packet (0, 0) until the last data symbol has been sent
  realtime harq_ready_delay_ns = 0.0;  // values of a code block's first packet this long after the block is ready
  int fe_idle_percent = 0;

  // Rising core_clk edges since time 0. Intervals are counted in edges, because the half period is
  // rounded to the time precision and a period of 1.111 ns runs as 1.112 ns.
  longint core_edges = 0;

  // Raised once the first reset has acted; nothing is judged before.
  bit judging = 0;

  // CLOSED PORTS
  // Raised by the scenario once a reset has had its closing latency, lowered at release.
  bit cfg_closed = 0;
  bit fab_closed = 0;
  bit core_closed = 0;
  bit fab_in_reset = 0;
  bit harq_flush = 0;

endpackage
