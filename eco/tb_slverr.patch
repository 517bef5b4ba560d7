--- a/tb/psrx_tb.sv
+++ b/tb/psrx_tb.sv
@@ -752,25 +752,67 @@
     end
   endtask
 
+  localparam int MAPPED_SPAN = 24;          // words from 0x000 to 0x05C
+  localparam int HELD_CYCLES = 4;
+
   // Descriptors over the limits are refused with their cause, a full queue with cause 1, and
   // subframe strobes then find nothing to decode.
-  // Byte strobes, read-back, unmapped addresses, RW1C and the interrupt mask, before any
-  // descriptor is queued.
+  // Byte strobes, read-back, unmapped addresses, RW1C, the interrupt mask and the answers of
+  // the port, before any descriptor is queued.
   task automatic register_map(int refused);
     logic [31:0] masks [7];
     logic [31:0] value;
-    logic [11:0] unmapped [5];
+    logic [31:0] saved [MAPPED_SPAN];
+    logic [11:0] unmapped [16];
+    int slverr_before;
     masks = '{32'h07FF_FFFF, 32'h7FFF_FFFF, 32'h3FFF_FFFF, 32'h0001_FFFF, 32'h0000_7FFF,
               32'h3FFF_FFFF, 32'h0000_03FF};
-    unmapped = '{12'h024, 12'h03C, 12'h064, 12'h800, 12'hFFC};
 
-    // Read-only and unmapped
+    // The first eight are unmapped by a single decoded bit, 2 to 4 under bit 5 and then 7 to 11.
+    // The last five alias a writable register or DESC_PUSH under a decode that drops a bit.
+    unmapped = '{12'h024, 12'h028, 12'h030, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
+                 12'h03C, 12'h064, 12'hFFC,
+                 12'h084, 12'h0E0, 12'h410, 12'h844, 12'h07C};
+
+    // Read-only and window edges
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
+    reg_read(REG_REFUSE_CAUSE, value);
+    reg_write(REG_REFUSE_CAUSE, 32'hFFFF_FFFF);
+    reg_expect(REG_REFUSE_CAUSE, 32'hFFFF_FFFF, value, "REFUSE_CAUSE after a write");
+    reg_read(REG_DESC_PUSH, value);
+    reg_expect(REG_STATUS, 32'h7, 32'h0, "queue after a read of DESC_PUSH");
+
+    // Known contents of every writable register
+    reg_write(REG_CONTROL, 32'h0);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'h3F);
+    for (int w = 0; w < 8; w++) begin
+      reg_write(REG_DESC0 + 12'(4 * w), 32'h0);
+    end
+    for (int w = 0; w < MAPPED_SPAN; w++) begin
+      if (address_mapped(12'(4 * w))) begin
+        reg_read(12'(4 * w), saved[w]);
+      end
+    end
+
+    // Unmapped, also with address bits 1:0 set
+    slverr_before = u_axi.slverr_answers;
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
     end
+    reg_write(12'h067, 32'hFFFF_FFFF);
+    reg_expect(12'h067, 32'hFFFF_FFFF, 32'h0, "unmapped address with bits 1:0 set");
+    reg_expect(REG_ID + 12'h3, 32'hFFFF_FFFF, ID_VALUE, "ID at an address with bits 1:0 set");
+    check(u_axi.slverr_answers - slverr_before == 2 * $size(unmapped) + 2,
+          $sformatf("%0d SLVERR answers to %0d accesses of unmapped addresses",
+                    u_axi.slverr_answers - slverr_before, 2 * $size(unmapped) + 2));
+    for (int w = 0; w < MAPPED_SPAN; w++) begin
+      if (address_mapped(12'(4 * w))) begin
+        reg_expect(12'(4 * w), 32'hFFFF_FFFF, saved[w], "register after writes to unmapped addresses");
+      end
+    end
 
     // Descriptor words
     for (int w = 0; w < 7; w++) begin
@@ -821,6 +863,74 @@
     check(cfg_irq === 1'b0, "cfg_irq high after the refusal bit was cleared");
     reg_expect(REG_STATUS, 32'h3F, 32'h0, "STATUS with nothing queued or running");
     reg_expect(REG_TB_STATUS, 32'hFFFF_0000, 32'h0, "TB_STATUS count before any transport block");
+
+    // Write and read taken together, one of them unmapped
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    paired_access(12'h030, 32'hFFFF_FFFF, REG_ID, value, "write to an unmapped address beside a read");
+    check(value === ID_VALUE, $sformatf("ID read beside a write to 0x030 returns 0x%08h", value));
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a write to 0x030 beside a read");
+    paired_access(REG_IRQ_ENABLE, 32'h15, 12'h200, value, "read of an unmapped address beside a write");
+    check(value === 32'h0, $sformatf("read of 0x200 beside a write returns 0x%08h", value));
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h15, "IRQ_ENABLE written beside a read of 0x200");
+
+    // Answers held with bready and rready low, so that both are up at once
+    u_axi.ready_hold = HELD_CYCLES;
+    paired_access(12'h400, 32'hFFFF_FFFF, REG_ID, value, "held answers");
+    check(value === ID_VALUE, $sformatf("ID read with rready held low returns 0x%08h", value));
+    check_held("write to 0x400 beside a read of ID");
+    paired_access(REG_IRQ_ENABLE, 32'h2A, 12'h028, value, "held answers");
+    check(value === 32'h0, $sformatf("read of 0x028 with rready held low returns 0x%08h", value));
+    check_held("write to IRQ_ENABLE beside a read of 0x028");
+    u_axi.ready_hold = 0;
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2A, "IRQ_ENABLE written with bready held low");
+
+    // From the first cycle after a configuration reset
+    access_after_cfg_reset(12'h800, 32'hFFFF_FFFF, REG_ID, value);
+    check(value === ID_VALUE, $sformatf("ID read in the first cycle after a configuration reset returns 0x%08h", value));
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a configuration reset and a write to 0x800");
+    access_after_cfg_reset(REG_IRQ_ENABLE, 32'h15, 12'h080, value);
+    check(value === 32'h0, $sformatf("read of 0x080 in the first cycle after a configuration reset returns 0x%08h", value));
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h15, "IRQ_ENABLE written in the first cycle after a configuration reset");
+  endtask
+
+  // A write and a read whose addresses are taken on the same cfg_clk edge
+  task automatic paired_access(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
+                               output logic [31:0] value, input string what);
+    logic [31:0] result;
+    fork
+      reg_write(write_address, data);
+      reg_read(read_address, result);
+    join
+    value = result;
+    check(u_axi.last_address_cycle == u_axi.last_read_address_cycle,
+          $sformatf("%s: write to 0x%03h and read of 0x%03h taken %0d cfg_clk cycles apart", what, write_address,
+                    read_address, u_axi.last_read_address_cycle - u_axi.last_address_cycle));
+  endtask
+
+  task automatic check_held(string what);
+    check(u_axi.last_write_held >= HELD_CYCLES && u_axi.last_read_held >= HELD_CYCLES,
+          $sformatf("%s: answers held %0d and %0d cfg_clk cycles, expected %0d", what, u_axi.last_write_held,
+                    u_axi.last_read_held, HELD_CYCLES));
+  endtask
+
+  // The pair is queued just after the releasing edge, so the master drives it in the first cycle.
+  task automatic access_after_cfg_reset(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
+                                        output logic [31:0] value);
+    realtime released;
+    realtime cfg_period;
+    cfg_period = 2.0 * core_period;
+    assert_cfg();
+    release_cfg();
+    released = $realtime;
+    paired_access(write_address, data, read_address, value, "first cycle after a configuration reset");
+    check(u_axi.last_write_start_time - released < cfg_period && u_axi.last_read_start_time - released < cfg_period,
+          $sformatf("write to 0x%03h and read of 0x%03h offered %0.2f and %0.2f ns after the configuration release, not in its first cycle",
+                    write_address, read_address, u_axi.last_write_start_time - released,
+                    u_axi.last_read_start_time - released));
+    check(u_axi.last_address_time <= released + 9 * cfg_period && u_axi.last_read_address_time <= released + 9 * cfg_period,
+          $sformatf("write to 0x%03h and read of 0x%03h taken %0.2f and %0.2f ns after the configuration release, limit 8 cfg_clk cycles",
+                    write_address, read_address, u_axi.last_address_time - released,
+                    u_axi.last_read_address_time - released));
   endtask
 
   task automatic run_over_limit();
--- a/tb/psrx_tb_axi.sv
+++ b/tb/psrx_tb_axi.sv
@@ -40,6 +40,14 @@
   bit random_order = 0;
   event answered;
 
+  // RESPONSE CHECKS
+  int ready_hold = 0;          // cycles that bready or rready stay low under a raised valid
+  int slverr_answers = 0;
+  int last_write_held = 0;
+  int last_read_held = 0;
+  realtime last_write_start_time = 0;
+  realtime last_read_start_time = 0;
+
   // CHANNEL STATE
   bit write_active = 0;
   bit address_taken = 0;
@@ -47,9 +55,22 @@
   int write_order = 0;
   int write_lag = 0;
   int write_cycles = 0;
+  logic [11:0] write_target = '0;
+  logic [1:0] write_expected = RESP_OKAY;
+  int write_hold = 0;
+  int write_held = 0;
+  bit write_answer_up = 0;
+  bit write_failed = 0;
   bit read_active = 0;
   bit read_taken = 0;
   int read_cycles = 0;
+  logic [11:0] read_target = '0;
+  logic [1:0] read_expected = RESP_OKAY;
+  int read_hold = 0;
+  int read_held = 0;
+  bit read_answer_up = 0;
+  bit read_failed = 0;
+  logic [31:0] read_first_data = '0;
   int cycle = 0;
 
   // Last handshake of each channel, for latency checks
@@ -103,6 +124,7 @@
       wvalid = 0;
       bready = 0;
       write_active = 0;
+      write_answer_up = 0;
       writes_answered++;
       ->answered;
     end
@@ -110,6 +132,7 @@
       arvalid = 0;
       rready = 0;
       read_active = 0;
+      read_answer_up = 0;
       read_results[reads_answered] = 'x;
       reads_answered++;
       ->answered;
@@ -151,6 +174,45 @@
       fail("read data without a read address");
     end
 
+    // ANSWERS
+    // Every cycle of an answer is judged against the register map, held ones included.
+    if (write_active && bvalid === 1'b1) begin
+      if (write_response !== write_expected && !write_failed) begin
+        write_failed = 1;
+        fail($sformatf("write to 0x%03h answered %s, expected %s%s", write_target, response_name(write_response),
+                       response_name(write_expected), write_answer_up ? " (held with bready low)" : ""));
+      end
+      if (!bready) begin
+        write_held++;
+      end
+      write_answer_up = 1;
+    end else if (write_answer_up) begin
+      fail($sformatf("write to 0x%03h: bvalid fell with bready low", write_target));
+      write_answer_up = 0;
+    end
+    if (read_active && rvalid === 1'b1) begin
+      if (read_response !== read_expected && !read_failed) begin
+        read_failed = 1;
+        fail($sformatf("read of 0x%03h answered %s, expected %s%s", read_target, response_name(read_response),
+                       response_name(read_expected), read_answer_up ? " (held with rready low)" : ""));
+      end
+      if (read_answer_up && read_value !== read_first_data && !read_failed) begin
+        read_failed = 1;
+        fail($sformatf("read of 0x%03h: rdata changed from 0x%08h to 0x%08h with rready low", read_target,
+                       read_first_data, read_value));
+      end
+      if (!read_answer_up) begin
+        read_first_data = read_value;
+      end
+      if (!rready) begin
+        read_held++;
+      end
+      read_answer_up = 1;
+    end else if (read_answer_up) begin
+      fail($sformatf("read of 0x%03h: rvalid fell with rready low", read_target));
+      read_answer_up = 0;
+    end
+
     // The falling core_clk edge in the middle of the cfg_clk cycle serves as drive point.
     @(posedge cfg_clk);
     @(negedge core_clk);
@@ -160,8 +222,11 @@
     // WRITE CHANNEL
     if (write_active) begin
       write_cycles++;
+      // Once taken, the address lines carry a word of the other class, so that an answer
+      // decoded from the live address in place of the taken one shows.
       if (address_fire) begin
         awvalid = 0;
+        awaddr = address_mapped(write_target) ? 12'hFFC : 12'h000;
         address_taken = 1;
         last_address_cycle = cycle;
         last_address_time = $realtime;
@@ -182,31 +247,40 @@
         end
       end
       if (response_fire) begin
-        if (write_response != 2'b00) begin
-          fail($sformatf("write to 0x%03h answered %0d, not OKAY", awaddr, write_response));
-        end
+        slverr_answers += (write_response === RESP_SLVERR);
+        last_write_held = write_held;
         bready = 0;
         write_active = 0;
+        write_answer_up = 0;
         writes_answered++;
         last_response_time = $realtime;
       end else if (write_cycles > TIMEOUT_CYCLES) begin
-        fail($sformatf("write to 0x%03h not answered in %0d cycles", awaddr, TIMEOUT_CYCLES));
+        fail($sformatf("write to 0x%03h not answered in %0d cycles", write_target, TIMEOUT_CYCLES));
         abandon(1, 0);
+      end else if (write_answer_up && write_held >= write_hold) begin
+        bready = 1;
       end
     end
     if (!write_active && write_address_queue.size() > 0) begin
-      awaddr = write_address_queue.pop_front();
+      write_target = write_address_queue.pop_front();
+      awaddr = write_target;
+      write_expected = expected_response(write_target);
       wdata = write_data_queue.pop_front();
       wstrb = write_strobe_queue.pop_front();
       write_order = random_order ? $urandom_range(2) : 0;
       write_lag = (write_order == 0) ? 0 : $urandom_range(1, 3);
       awvalid = (write_order != 2);
       wvalid = (write_order != 1);
-      bready = 1;
+      write_hold = ready_hold;
+      write_held = 0;
+      write_answer_up = 0;
+      write_failed = 0;
+      bready = (write_hold == 0);
       address_taken = 0;
       data_taken = 0;
       write_cycles = 0;
       write_active = 1;
+      last_write_start_time = $realtime;
     end
 
     // READ CHANNEL
@@ -214,22 +288,25 @@
       read_cycles++;
       if (read_address_fire) begin
         arvalid = 0;
+        araddr = address_mapped(read_target) ? 12'hFFC : 12'h000;
         read_taken = 1;
         last_read_address_cycle = cycle;
         last_read_address_time = $realtime;
       end
       if (read_data_fire) begin
-        if (read_response != 2'b00) begin
-          fail($sformatf("read of 0x%03h answered %0d, not OKAY", araddr, read_response));
-        end
+        slverr_answers += (read_response === RESP_SLVERR);
+        last_read_held = read_held;
         read_results[reads_answered] = read_value;
         rready = 0;
         read_active = 0;
+        read_answer_up = 0;
         reads_answered++;
         last_read_data_time = $realtime;
       end else if (read_cycles > TIMEOUT_CYCLES) begin
-        fail($sformatf("read of 0x%03h not answered in %0d cycles", araddr, TIMEOUT_CYCLES));
+        fail($sformatf("read of 0x%03h not answered in %0d cycles", read_target, TIMEOUT_CYCLES));
         abandon(0, 1);
+      end else if (read_answer_up && read_held >= read_hold) begin
+        rready = 1;
       end
     end
     if (writes_answered != writes_before || reads_answered != reads_before) begin
@@ -237,12 +314,19 @@
     end
 
     if (!read_active && read_address_queue.size() > 0) begin
-      araddr = read_address_queue.pop_front();
+      read_target = read_address_queue.pop_front();
+      araddr = read_target;
+      read_expected = expected_response(read_target);
+      read_hold = ready_hold;
+      read_held = 0;
+      read_answer_up = 0;
+      read_failed = 0;
       arvalid = 1;
-      rready = 1;
+      rready = (read_hold == 0);
       read_taken = 0;
       read_cycles = 0;
       read_active = 1;
+      last_read_start_time = $realtime;
     end
   end
 
--- a/tb/psrx_tb_pkg.sv
+++ b/tb/psrx_tb_pkg.sv
@@ -39,6 +39,29 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5053_5258;
 
+  // RESPONSES
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  // A word is mapped from 0x000 to 0x020 and from 0x040 to 0x060. Address bits 1:0 are ignored.
+  function automatic bit address_mapped(logic [11:0] address);
+    return address[11:7] == 5'd0 && (address[5] == 1'b0 || address[4:2] == 3'd0);
+  endfunction
+
+  function automatic logic [1:0] expected_response(logic [11:0] address);
+    return address_mapped(address) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
+  function automatic string response_name(logic [1:0] response);
+    case (response)
+      2'b00: return "OKAY";
+      2'b01: return "EXOKAY";
+      2'b10: return "SLVERR";
+      2'b11: return "DECERR";
+      default: return $sformatf("%b", response);
+    endcase
+  endfunction
+
   // IRQ_STATUS BITS
   localparam int IRQ_TB_DONE = 0;
   localparam int IRQ_REFUSED = 1;
