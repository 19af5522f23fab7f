Revision B testbenches: lanes started by a CONTROL write, reset values and disabled start tested

Made file by file with diff -u --label a/tb/FILE --label b/tb/FILE, from the release's tb/FILE to
revision B's, for every bench file that differs, in name order.

--- a/tb/dulnain_edge_tb.sv
+++ b/tb/dulnain_edge_tb.sv
@@ -19,7 +19,7 @@
   localparam bit [6:0] REG_LANE_ERR = 7'h08;
   localparam bit [6:0] REG_PORT_ERR = 7'h0C;
 
-  localparam bit [31:0] CHIP_ID = 32'h53465201;
+  localparam bit [31:0] CHIP_ID = 32'h53465202;
   localparam bit [31:0] ROUTE_DEFAULT = 32'hBA98FEDC;
   localparam bit [31:0] TIMERS_DEFAULT = 32'h00044020;
 
@@ -350,6 +350,12 @@
     reg_write(REG_TIMERS, {8'h00, 8'(hold), 8'(skip), 8'(replay)});
   endtask
 
+  // Lanes stay in DISABLED after a chip reset until the route table and then CONTROL are written
+  task automatic start_lanes();
+    set_route(board.route);
+    reg_write(REG_CONTROL, 32'hF);
+  endtask
+
   task automatic clear_counters();
     for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
       reg_write(7'(address), 32'h0);
@@ -500,6 +506,7 @@
     far(0).mark_chip_reset();
     far(1).mark_chip_reset();
     note("phase 0: chip reset released, lane start");
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start");
     #2000.0;
   endtask
@@ -530,7 +537,7 @@
     far(1).mark_chip_reset();
     #500.0;
     reg_expect(REG_ID, CHIP_ID, "reset_value_id");
-    reg_expect(REG_CONTROL, 32'h0000000F, "reset_value_control");
+    reg_expect(REG_CONTROL, 32'h00000000, "reset_value_control");
     reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
     reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
     reg_expect(REG_STATUS, 32'h00000090, "reset_value_status", 32'hFFFFFFF9);
@@ -542,6 +549,7 @@
       reg_expect(reserved[i], 32'h0, "reserved_read");
     partner_a.los = 2'b00;
     partner_b.los = 2'b00;
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start");
     reg_expect(REG_STATUS, 32'h0000000F, "status_running");
 
@@ -678,7 +686,8 @@
     reg_expect(REG_IRQ_ENABLE, 32'h0, "reset_value_irq_enable");
     reg_expect(REG_LANE_ERR + 1, 32'h0, "reset_value_counters");
     reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
-    reg_expect(REG_CONTROL, 32'hF, "reset_value_control");
+    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_reset");
     drain("phase 10");
   endtask
@@ -1480,6 +1489,7 @@
         runs[lane] = far_lane(lane).runs;
       chip_reset(20.0);
       released = $realtime;
+      start_lanes();
 
       // Wait for every far lane to enter RUN again, because some leave RUN later than others return
       for (int lane = 0; lane < 4; lane++)
@@ -1529,6 +1539,7 @@
     free_core_clock();
     #(20.0 * core_period);
     reg_expect(REG_TIMERS, expected, check);
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_reset");
   endtask
 
@@ -1547,6 +1558,7 @@
     reg_write(REG_TIMERS, 32'h00030201);
     reg_expect(REG_TIMERS, 32'h00030201, "write_after_reset");
     reg_write(REG_TIMERS, TIMERS_DEFAULT);
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_reset");
 
     note("phase 4: traffic after the held resets");
@@ -1609,6 +1621,7 @@
       far_lane(lane).expect_clean = 1;
       far_lane(lane).lock_checks = 1;
     end
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_test_mode");
     reg_expect(REG_STATUS, 32'h0000000F, "status_after_test_mode");
     reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
@@ -1673,6 +1686,7 @@
     far(0).mark_chip_reset();
     far(1).mark_chip_reset();
     note("phase 0: chip reset released, lane b0 faces a far end of hand-made codes");
+    start_lanes();
     wait_running(4'b1011, 20000.0, "lane_start");
 
     for (int shift = 0; shift < 10; shift++) begin
@@ -1812,6 +1826,7 @@
   // so the chip's state is lost and only the chip reset that follows is judged
   task automatic test_scan_enable_netlist();
     real released;
+    real written;
     int runs[4];
     bit latency[4];
 
@@ -1864,10 +1879,20 @@
       far_lane(lane).lock_checks = 1;
     end
 
+    // Read the reset values while the lanes stay disabled, then start them
+    note("phase 3: registers at their reset values, lanes start on the CONTROL write");
+    reg_expect(REG_ID, CHIP_ID, "scan_enable_reset_id");
+    reg_expect(REG_CONTROL, 32'h00000000, "scan_enable_reset_control");
+    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "scan_enable_reset_route");
+    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "scan_enable_reset_timers");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "scan_enable_reset_irq_enable");
+    reg_expect(REG_STATUS, 32'h00000000, "status_disabled");
+    start_lanes();
+    written = $realtime;
+
     // Wait for every far lane to enter RUN again, since a far lane learns of the reset from INIT words only
-    note("phase 3: lanes start from chip reset, registers at their reset values");
     for (int lane = 0; lane < 4; lane++)
-      while (far_lane(lane).runs == runs[lane] && $realtime - released < 20000.0)
+      while (far_lane(lane).runs == runs[lane] && $realtime - written < 20000.0)
         #50.0;
 
     // Time ACKs again only once each far lane has restarted, because frames that the far end sent
@@ -1878,11 +1903,7 @@
     #(8.0 * WORD_TIME);
     for (int lane = 0; lane < 4; lane++)
       check_restart_words(lane, released);
-    reg_expect(REG_ID, CHIP_ID, "scan_enable_reset_id");
-    reg_expect(REG_CONTROL, 32'h0000000F, "scan_enable_reset_control");
-    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "scan_enable_reset_route");
-    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "scan_enable_reset_timers");
-    reg_expect(REG_IRQ_ENABLE, 32'h0, "scan_enable_reset_irq_enable");
+    reg_expect(REG_CONTROL, 32'h0000000F, "control_after_start");
     reg_expect(REG_STATUS, 32'h0000000F, "status_running");
 
     note("phase 4: traffic after the chip reset");
--- a/tb/dulnain_tb.sv
+++ b/tb/dulnain_tb.sv
@@ -19,6 +19,7 @@
   localparam bit [6:0] REG_LANE_ERR = 7'h08;
   localparam bit [6:0] REG_PORT_ERR = 7'h0C;
 
+  localparam bit [31:0] CHIP_ID = 32'h53465202;
   localparam bit [31:0] ROUTE_DEFAULT = 32'hBA98FEDC;
   localparam bit [31:0] TIMERS_DEFAULT = 32'h00044020;
 
@@ -128,11 +129,18 @@
   );
 
   // Clocks
+  // The core clock can be held low and pulsed by hand, to place a register write at the core's reset release
+  bit core_clock_held;
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 8.47;
     core_clk = 1'b0;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      #(core_period / 2.0);
+      if (!core_clock_held)
+        core_clk = ~core_clk;
+    end
   end
 
   initial begin
@@ -386,6 +394,12 @@
     reg_write(REG_TIMERS, {8'h00, 8'(hold), 8'(skip), 8'(replay)});
   endtask
 
+  // Lanes stay in DISABLED after a chip reset until the route table and then CONTROL are written
+  task automatic start_lanes();
+    set_route(board.route);
+    reg_write(REG_CONTROL, 32'hF);
+  endtask
+
   task automatic clear_counters();
     for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
       reg_write(7'(address), 32'h0);
@@ -515,6 +529,7 @@
     far(1).mark_chip_reset();
     note("phase 0: chip reset released, lane start");
     watch_start();
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start");
   endtask
 
@@ -991,8 +1006,9 @@
       first_access("first_access_chip_reset");
     join
     reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
-    reg_expect(REG_CONTROL, 32'hF, "reset_value_control");
+    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
     reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_reset");
     if (partner_a.port.link_resets != link_before[0] + 1 || partner_b.port.link_resets != link_before[1] + 1)
       fail("far_link_reset", $sformatf("far ends performed %0d and %0d link resets, expected one each",
@@ -1011,7 +1027,11 @@
         watch_start();
         first_access("first_access_chip_reset");
       join
+      start_lanes();
       wait_running(4'hF, 20000.0, "lane_start_after_reset");
+
+      // A far end takes the next chip reset as a link reset only once it has seen the chip's flag clear
+      wait_far_armed(2.0 * FCT_REFRESH + 5000.0);
     end
     #5000.0;
     stop_traffic();
@@ -1072,6 +1092,7 @@
     allow_loss_everywhere();
     withhold_init(4'hF, 1);
     chip_reset(20.0);
+    start_lanes();
     #200.0;
     check_withheld(4'hF, -1);
     for (int lane = 0; lane < 4; lane++) begin
@@ -1095,6 +1116,7 @@
     join
     first_access("first_access_combined_reset");
     reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_reset");
     #5000.0;
     stop_traffic();
@@ -1145,9 +1167,8 @@
     reset_rise = $realtime;
     far(0).mark_chip_reset();
     far(1).mark_chip_reset();
-    reg_write(REG_CONTROL, 32'hF);
-    reg_expect(REG_CONTROL, 32'hF, "first_access_chip_reset");
-    reg_expect(REG_ID, 32'h53465201, "reset_value_id");
+    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
+    reg_expect(REG_ID, CHIP_ID, "reset_value_id");
     reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
     reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
     reg_expect(REG_STATUS, 32'h000000F0, "reset_value_status");
@@ -1159,6 +1180,8 @@
       reg_expect(unlisted[i], 32'h0, "unlisted_address");
     if (irq !== 1'b0)
       fail("irq_reset", "irq high after reset");
+    start_lanes();
+    reg_expect(REG_CONTROL, 32'hF, "control_after_start");
 
     note("phase 2: read and write, unlisted bits, read-only registers, cut transfers");
     set_route(32'h12345678);
@@ -1176,7 +1199,7 @@
     reg_expect(REG_IRQ_ENABLE, 32'h0000FFFF, "irq_enable_rw");
     reg_write(REG_IRQ_ENABLE, 32'h0);
     reg_write(REG_ID, 32'h0);
-    reg_expect(REG_ID, 32'h53465201, "id_read_only");
+    reg_expect(REG_ID, CHIP_ID, "id_read_only");
     reg_write(REG_STATUS, 32'hFFFFFFFF);
     reg_expect(REG_STATUS, 32'h000000F0, "status_read_only");
     reg_write(7'h07, 32'hFFFFFFFF);
@@ -1256,7 +1279,8 @@
       end
     join
     first_access("first_access_chip_reset");
-    reg_expect(REG_ID, 32'h53465201, "read_after_reset");
+    reg_expect(REG_ID, CHIP_ID, "read_after_reset");
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_reset");
 
     // The far ends are held in reset meanwhile, because the lanes run from core_clk in test mode
@@ -1268,12 +1292,416 @@
     join_none
     #100.0;
     read_in_test_mode(value);
-    if (value !== 32'h53465201)
+    if (value !== CHIP_ID)
       fail("test_mode_clock", $sformatf("ID read as %08h over SPI clocked by core_clk in test mode", value));
     chip_reset(20.0);
     #3000.0;
+    start_lanes();
     wait_running(4'hF, 20000.0, "lane_start_after_test_mode");
-    reg_expect(REG_ID, 32'h53465201, "read_after_test_mode");
+    reg_expect(REG_ID, CHIP_ID, "read_after_test_mode");
+  endtask
+
+  // Decode each chip lane at its pads as its serializer would, while a test asks for it
+  localparam real WORD_TIME = 4.0 * LANE_CYCLE;
+
+  typedef struct {
+    real at;
+    word_t word;
+  } seen_word_t;
+
+  bit watch_on;
+  bit [9:0] watch_shift[4];
+  longint watch_count[4];
+  bit watch_aligned[4];
+  int watch_phase[4];
+  bit watch_rd[4];
+  int watch_position[4];
+  word_t watch_word[4];
+  bit watch_error[4];
+  seen_word_t seen[4][$];
+
+  function automatic void watch_reset(int lane);
+    watch_shift[lane] = '0;
+    watch_count[lane] = 0;
+    watch_aligned[lane] = 0;
+    watch_rd[lane] = 0;
+    watch_position[lane] = -1;
+  endfunction
+
+  function automatic void watch_symbol(int lane, bit [9:0] code);
+    bit k;
+    bit [7:0] value;
+    int error;
+    bit rd;
+
+    rd = watch_rd[lane];
+    decode(code, rd, k, value, error);
+    watch_rd[lane] = rd;
+    if (error == 0 && k) begin
+      watch_position[lane] = 0;
+      watch_word[lane].k = 1;
+      watch_error[lane] = 0;
+    end
+    else if (watch_position[lane] < 0)
+      return;
+    else if (watch_position[lane] == 0) begin
+      watch_word[lane].k = 0;
+      watch_error[lane] = 0;
+    end
+    if (error != 0)
+      watch_error[lane] = 1;
+    watch_word[lane].bytes[watch_position[lane]] = value;
+    watch_position[lane]++;
+    if (watch_position[lane] == 4) begin
+      watch_position[lane] = 0;
+      if (watch_error[lane])
+        fail("chip_symbols", $sformatf("lane %s: chip sent a word with a code or disparity error", lane_name(lane)));
+      else if (!(watch_word[lane].k && watch_word[lane].bytes[0] == K_IDLE))
+        seen[lane].push_back('{at: $realtime, word: watch_word[lane]});
+    end
+  endfunction
+
+  function automatic void watch_group(int lane, bit [4:0] group);
+    for (int i = 0; i < 5; i++) begin
+      watch_shift[lane] = {group[i], watch_shift[lane][9:1]};
+      watch_count[lane]++;
+      if (watch_count[lane] >= 10 && is_comma(watch_shift[lane])) begin
+        watch_aligned[lane] = 1;
+        watch_phase[lane] = int'(watch_count[lane] % 10);
+      end
+      if (watch_aligned[lane] && int'(watch_count[lane] % 10) == watch_phase[lane])
+        watch_symbol(lane, watch_shift[lane]);
+    end
+  endfunction
+
+  always @(a_txclk)
+    if (watch_on && rst_n === 1'b1 && test_mode === 1'b0) begin
+      watch_group(0, a0_txd);
+      watch_group(1, a1_txd);
+    end
+
+  always @(b_txclk)
+    if (watch_on && rst_n === 1'b1 && test_mode === 1'b0) begin
+      watch_group(2, b0_txd);
+      watch_group(3, b1_txd);
+    end
+
+  always @(negedge rst_n)
+    for (int lane = 0; lane < 4; lane++)
+      watch_reset(lane);
+
+  function automatic void forget_seen();
+    for (int lane = 0; lane < 4; lane++)
+      seen[lane].delete();
+  endfunction
+
+  // Core clock held low and pulsed by hand
+  task automatic hold_core_clock();
+    @(negedge core_clk);
+    core_clock_held = 1;
+  endtask
+
+  task automatic pulse_core_clock();
+    #(core_period / 2.0);
+    core_clk = 1'b1;
+    #(core_period / 2.0);
+    core_clk = 1'b0;
+  endtask
+
+  task automatic free_core_clock();
+    #(core_period / 2.0);
+    core_clock_held = 0;
+  endtask
+
+  // A lane disabled since the chip reset repeats INIT, IDLE, IDLE, IDLE, its INIT with start 0, ack_num 0,
+  // ack_valid 0 and running 0. Its link_reset bit is the port's flag, which a running lane of the port
+  // can clear meanwhile, so it is checked only where the flag must still be set.
+  function automatic void check_disabled_words(bit [3:0] mask, real window_start, real window_end, string check,
+                                               bit flag_set = 1);
+    for (int lane = 0; lane < 4; lane++) begin
+      real last;
+      int inits;
+      int expected;
+      if (!mask[lane])
+        continue;
+      last = -1.0;
+      inits = 0;
+      foreach (seen[lane][i]) begin
+        if (seen[lane][i].at <= window_start || seen[lane][i].at > window_end)
+          continue;
+        if (!(seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT))
+          fail(check, $sformatf("%s: %s sent at %0.3f us while disabled", lane_name(lane),
+                                word_name(seen[lane][i].word), seen[lane][i].at / 1000.0));
+        else if (seen[lane][i].word.bytes[1] != 8'h00 || (seen[lane][i].word.bytes[2] & ~8'h20) != 8'h00
+                 || (flag_set && !seen[lane][i].word.bytes[2][5]))
+          fail(check, $sformatf("%s: %s at %0.3f us while disabled, expected start 0, ack_num 0, ack_valid 0, running 0%s",
+                                lane_name(lane), word_name(seen[lane][i].word), seen[lane][i].at / 1000.0,
+                                flag_set ? ", link_reset 1" : ""));
+        if (last >= 0.0 && (seen[lane][i].at - last < 4.0 * WORD_TIME - 1.0 || seen[lane][i].at - last > 4.0 * WORD_TIME + 1.0))
+          fail($sformatf("%s_pattern", check), $sformatf("%s: INIT words %0.1f ns apart while disabled, expected %0.1f",
+                                                         lane_name(lane), seen[lane][i].at - last, 4.0 * WORD_TIME));
+        last = seen[lane][i].at;
+        inits++;
+      end
+      expected = int'($floor((window_end - window_start) / (4.0 * WORD_TIME)));
+      if (inits < expected - 2)
+        fail($sformatf("%s_pattern", check), $sformatf("%s: %0d INIT words in %0.1f us while disabled, expected %0d",
+                                                       lane_name(lane), inits, (window_end - window_start) / 1000.0, expected));
+    end
+  endfunction
+
+  // First INIT with a given start number after a time, or -1
+  function automatic int first_init(int lane, bit [3:0] start, real since);
+    foreach (seen[lane][i])
+      if (seen[lane][i].at > since && seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT
+          && seen[lane][i].word.bytes[1][7:4] == start)
+        return i;
+    return -1;
+  endfunction
+
+  // An enabled lane leaves DISABLED for START, so its next INIT carries start number 1, and it has
+  // recorded no INIT of the far end from before
+  function automatic void check_enabled(bit [3:0] mask, real written, string check);
+    for (int lane = 0; lane < 4; lane++) begin
+      int index;
+      real at;
+      if (!mask[lane])
+        continue;
+      index = first_init(lane, 4'd1, written);
+      at = index < 0 ? -1.0 : seen[lane][index].at;
+      if (index >= 0 && seen[lane][index].word.bytes[2][7])
+        fail(check, $sformatf("%s: first INIT with start 1 has ack_valid 1", lane_name(lane)));
+      if (at < 0.0)
+        fail(check, $sformatf("%s: no INIT with start 1 after the CONTROL write", lane_name(lane)));
+      else if (at - written > 1000.0)
+        fail(check, $sformatf("%s: first INIT with start 1 complete %0.1f ns after the CONTROL write", lane_name(lane),
+                              at - written));
+      else
+        note($sformatf("%s: first INIT with start 1 complete %0.1f ns after the CONTROL write", lane_name(lane),
+                       at - written));
+    end
+  endfunction
+
+  function automatic void far_runs(output int runs[4]);
+    for (int lane = 0; lane < 4; lane++)
+      runs[lane] = far_lane(lane).runs;
+  endfunction
+
+  function automatic void check_far_idle(bit [3:0] mask, int runs[4], string check);
+    for (int lane = 0; lane < 4; lane++)
+      if (mask[lane] && (far_lane(lane).runs != runs[lane] || far_lane(lane).running))
+        fail(check, $sformatf("far lane %s entered RUN against a disabled lane", lane_name(lane)));
+  endfunction
+
+  // Lanes disabled from every reset until CONTROL is written
+  task automatic test_start_disabled();
+    real released;
+    real since;
+    real written;
+    int runs[4];
+
+    watch_on = 1;
+    note("phase 1: first chip reset released, lanes stay disabled for 25 us");
+    far_runs(runs);
+    #200.0;
+    rst_n = 1'b1;
+    released = $realtime;
+    reset_rise = released;
+    far(0).mark_chip_reset();
+    far(1).mark_chip_reset();
+    #25000.0;
+    check_disabled_words(4'hF, released, $realtime, "disabled_after_reset");
+    for (int lane = 0; lane < 4; lane++)
+      if (seen[lane].size() == 0 || seen[lane][0].at - released > 13.0 * LANE_CYCLE)
+        fail("disabled_first_init", $sformatf("%s: no INIT within 8 lane cycles of rst_n rising", lane_name(lane)));
+    check_far_idle(4'hF, runs, "disabled_after_reset_far");
+    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
+    reg_expect(REG_STATUS, 32'h0, "status_disabled");
+    reg_expect(REG_IRQ_STATUS, 32'h0, "irq_status_disabled");
+
+    note("phase 2: chip reset of 20 ns, lanes stay disabled for 10 us");
+    forget_seen();
+    chip_reset(20.0);
+    released = $realtime;
+    #10000.0;
+    check_disabled_words(4'hF, released, $realtime, "disabled_after_short_reset");
+    for (int lane = 0; lane < 4; lane++)
+      if (seen[lane].size() == 0 || seen[lane][0].at - released > 13.0 * LANE_CYCLE)
+        fail("disabled_first_init", $sformatf("%s: no INIT within 8 lane cycles of rst_n rising", lane_name(lane)));
+    check_far_idle(4'hF, runs, "disabled_after_short_reset_far");
+
+    note("phase 3: loss of signal of 20 ns on each lane, lanes stay disabled");
+    since = $realtime;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane < 2)
+        partner_a.hold_los(lane, 20.0);
+      else
+        partner_b.hold_los(lane - 2, 20.0);
+      #2000.0;
+    end
+    check_disabled_words(4'hF, since, $realtime, "disabled_after_los");
+    check_far_idle(4'hF, runs, "disabled_after_los_far");
+    reg_expect(REG_STATUS, 32'h0, "status_disabled");
+    for (int lane = 0; lane < 4; lane++)
+      reg_expect(7'(REG_LANE_ERR + lane), 32'h0, "disabled_counters");
+
+    note("phase 4: route table written, CONTROL write cut at its 39th edge, then a0 and b0 enabled by the next transfer");
+    set_route(ROUTE_DEFAULT);
+    since = $realtime;
+    spi.cut_write(REG_CONTROL, 32'hF, 39);
+    reg_write(REG_CONTROL, 32'h5);
+    written = spi.last_rise;
+    check_disabled_words(4'hF, since, written, "disabled_after_cut_write");
+    wait_running(4'b0101, 20000.0, "lane_enable_after_spi_reset");
+    check_enabled(4'b0101, written, "enable_after_spi_reset");
+    check_disabled_words(4'b1010, since, $realtime, "disabled_not_enabled", 0);
+    check_far_idle(4'b1010, runs, "disabled_not_enabled_far");
+    reg_expect(REG_CONTROL, 32'h5, "control_after_spi_reset");
+    reg_expect(REG_STATUS, 32'h5, "status_enabled");
+
+    note("phase 5: chip reset with the core clock held, a CONTROL write after one edge is lost");
+    far_runs(runs);
+    hold_core_clock();
+    forget_seen();
+    chip_reset(20.0);
+    released = $realtime;
+    #(core_period);
+    pulse_core_clock();
+    reg_write(REG_CONTROL, 32'hF);
+    free_core_clock();
+    wait_left_run(4'b0101, "far_left_after_reset");
+    far_runs(runs);
+    #5000.0;
+    check_disabled_words(4'hF, released, $realtime, "disabled_after_lost_write");
+    check_far_idle(4'hF, runs, "disabled_after_lost_write_far");
+    reg_expect(REG_CONTROL, 32'h0, "control_write_in_reset");
+
+    note("phase 6: chip reset with the core clock held, a CONTROL write after two edges enables a1 and b1");
+    hold_core_clock();
+    forget_seen();
+    chip_reset(20.0);
+    released = $realtime;
+    #(core_period);
+    pulse_core_clock();
+    pulse_core_clock();
+    reg_write(REG_CONTROL, 32'hA);
+    written = $realtime;
+    free_core_clock();
+    wait_running(4'b1010, 20000.0, "lane_enable_after_reset");
+    check_enabled(4'b1010, written, "enable_after_reset");
+    check_disabled_words(4'b0101, released, $realtime, "disabled_not_enabled", 0);
+    check_far_idle(4'b0101, runs, "disabled_not_enabled_far");
+    reg_expect(REG_CONTROL, 32'hA, "control_first_cycle");
+    reg_expect(REG_STATUS, 32'hA, "status_enabled");
+
+    note("phase 7: every lane enabled, chip reset of 20 ns in traffic, lanes disabled again");
+    reg_write(REG_CONTROL, 32'hF);
+    wait_running(4'hF, 20000.0, "lane_enable");
+    keep_queued(0, 6, 1, 64);
+    keep_queued(1, 6, 1, 64);
+    #3000.0;
+    forget_seen();
+    allow_loss_everywhere();
+    chip_reset(20.0);
+    released = $realtime;
+    wait_left_run(4'hF, "far_left_after_reset");
+    far_runs(runs);
+    #5000.0;
+    check_disabled_words(4'hF, released, $realtime, "disabled_after_traffic_reset");
+    check_far_idle(4'hF, runs, "disabled_after_traffic_reset_far");
+    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
+    reg_expect(REG_STATUS, 32'h0, "status_disabled");
+
+    note("phase 8: every lane enabled while a0's los is high, a0 starts once the pin falls");
+    partner_a.los[0] = 1'b1;
+    start_lanes();
+    written = spi.last_rise;
+    wait_running(4'b1110, 20000.0, "lane_start_after_reset");
+    #3000.0;
+    if (far_lane(0).running)
+      fail("enable_in_los", "far lane a0 entered RUN while the los pin of chip lane a0 was high");
+    check_enabled(4'hF, written, "enable_in_los");
+    partner_a.los[0] = 1'b0;
+    wait_running(4'hF, 20000.0, "lane_start_after_los");
+    stop_traffic();
+    drain("phase 8");
+  endtask
+
+  // Every register at its reset value, read with the lanes disabled
+  task automatic expect_reset_values(string phase, bit [3:0] los);
+    bit [6:0] unlisted[6] = '{7'h07, 7'h0E, 7'h0F, 7'h10, 7'h40, 7'h7F};
+
+    reg_expect(REG_ID, CHIP_ID, $sformatf("%s_id", phase));
+    reg_expect(REG_CONTROL, 32'h0, $sformatf("%s_control", phase));
+    reg_expect(REG_ROUTE, ROUTE_DEFAULT, $sformatf("%s_route", phase));
+    reg_expect(REG_TIMERS, TIMERS_DEFAULT, $sformatf("%s_timers", phase));
+    reg_expect(REG_STATUS, {24'h0, los, 4'h0}, $sformatf("%s_status", phase));
+    reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("%s_irq_status", phase));
+    reg_expect(REG_IRQ_ENABLE, 32'h0, $sformatf("%s_irq_enable", phase));
+    for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
+      reg_expect(7'(address), 32'h0, $sformatf("%s_counters", phase));
+    foreach (unlisted[i])
+      reg_expect(unlisted[i], 32'h0, $sformatf("%s_unlisted", phase));
+    if (irq !== 1'b0)
+      fail($sformatf("%s_irq", phase), "irq high with every register at its reset value");
+  endtask
+
+  // Register reset values of revision B: ID version 2, lanes disabled
+  task automatic test_reset_values();
+    bit [31:0] value;
+
+    note("phase 1: reset values at once after the first chip reset, far ends sending INIT");
+    #200.0;
+    rst_n = 1'b1;
+    reset_rise = $realtime;
+    far(0).mark_chip_reset();
+    far(1).mark_chip_reset();
+    reg_read(REG_ID, value);
+    if (value !== 32'h53465202)
+      fail("id_version_2", $sformatf("ID reads %08h, expected 53465202", value));
+    expect_reset_values("reset_value", 4'h0);
+
+    note("phase 2: reset values 25 us later, past the hold limit, with loss of signal on a1 and b0");
+    partner_a.los = 2'b10;
+    partner_b.los = 2'b01;
+    #25000.0;
+    expect_reset_values("quiet_value", 4'b0110);
+    partner_a.los = 2'b00;
+    partner_b.los = 2'b00;
+    for (int lane = 0; lane < 4; lane++)
+      if (far_lane(lane).running)
+        fail("far_start_disabled", $sformatf("far lane %s entered RUN against a lane disabled since reset",
+                                             lane_name(lane)));
+
+    note("phase 3: ID and STATUS ignore writes");
+    reg_write(REG_ID, 32'hFFFFFFFF);
+    reg_expect(REG_ID, CHIP_ID, "id_read_only");
+    reg_write(REG_ID, 32'h00000001);
+    reg_expect(REG_ID, CHIP_ID, "id_read_only");
+    reg_write(REG_STATUS, 32'hFFFFFFFF);
+    reg_expect(REG_STATUS, 32'h0, "status_read_only");
+
+    note("phase 4: every register changed in traffic, then a chip reset of 20 ns");
+    start_lanes();
+    wait_running(4'hF, 20000.0, "lane_start");
+    keep_queued(0, 6, 1, 64);
+    keep_queued(1, 6, 1, 64);
+    set_timers(16, 32, 8);
+    reg_write(REG_IRQ_ENABLE, 32'h0000FFFF);
+    far_lane(1).queue_word(flip_fct_crc(far(0).release_point));
+    #5000.0;
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[7:4] !== 4'hF || irq !== 1'b1)
+      fail("reset_values_setup", $sformatf("IRQ_STATUS %08h, irq %b before the chip reset", value, irq));
+    allow_loss_everywhere();
+    chip_reset(20.0);
+    expect_reset_values("after_reset", 4'h0);
+    stop_traffic();
+
+    note("phase 5: lanes started again, then drain");
+    start_lanes();
+    wait_running(4'hF, 20000.0, "lane_start_after_reset");
+    drain("phase 5");
   endtask
 
   // In test mode core_clk clocks the SPI slave and rst_n alone resets it, so a transfer runs on core_clk
@@ -1799,7 +2227,9 @@
     far_lane(1).ignore_ack_init = 1000;
     chip_reset(20.0);
     far_lane(0).check_latency = 1;
-    wait_restart(4'hF, "lane_start_after_reset");
+    wait_left_run(4'hF, "lane_start_after_reset");
+    start_lanes();
+    wait_running(4'hF, 20000.0, "lane_start_after_reset");
     far_lane(0).ignore_ack_init = 0;
     far_lane(1).ignore_ack_init = 0;
     if (partner_a.port.link_resets != resets_before[0] + 1 || partner_b.port.link_resets != resets_before[1] + 1)
@@ -1831,6 +2261,7 @@
       end
       if (left != 4'hF)
         fail("lane_start_after_reset", $sformatf("far lanes %04b still in RUN 5 us after the chip reset", ~left));
+      start_lanes();
       wait_running(4'hF, 20000.0, "lane_start_after_reset");
       #1000.0;
       for (int port = 0; port < 2; port++)
@@ -2125,6 +2556,10 @@
     irq_change = 0.0;
     clock_stop = 4'b0;
     alternate_payload = 0;
+    core_clock_held = 0;
+    watch_on = 0;
+    for (int lane = 0; lane < 4; lane++)
+      watch_reset(lane);
     rst_n = 1'b0;
     reset_fall = 0.0;
     test_mode = 1'b0;
@@ -2161,6 +2596,8 @@
       "link_reset": test_link_reset();
       "abandon": test_abandon();
       "race": test_race();
+      "reset_values": test_reset_values();
+      "start_disabled": test_start_disabled();
       default: fail("test_name", $sformatf("unknown test %s", test_name));
     endcase
 
