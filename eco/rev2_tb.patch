--- a/tb/stixel_tb.sv
+++ b/tb/stixel_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [63:0] CASE_MARK = 64'h5354_4341;
   localparam int MAX_RECORDS = 256;
   localparam int MAX_ERRORS = 8;
+  localparam string CASE_FOLDER = "build/rev2/tests/cases";
 
   // Case numbers, in the order the generator writes them
   localparam int CASE_CITY = 0;
@@ -244,6 +245,7 @@
 
   // Frame records, one for every frame whose result words are checked
   int record_scene [MAX_RECORDS];
+  int record_number [MAX_RECORDS];
   int record_start [MAX_RECORDS];
   int record_column_cycle [MAX_RECORDS];
   int record_foot_cycle [MAX_RECORDS];
@@ -265,10 +267,11 @@
 
   function automatic int new_record(input int scene);
     int id;
-    if (case_word(scene, 6) != CASE_MARK) fail($sformatf("case %0d is missing from tests/cases", scene));
+    if (case_word(scene, 6) != CASE_MARK) fail($sformatf("case %0d is missing from %s", scene, CASE_FOLDER));
     id = record_count % MAX_RECORDS;
     record_count++;
     record_scene[id] = scene;
+    record_number[id] = -1;
     record_start[id] = -1;
     record_column_cycle[id] = -1;
     record_foot_cycle[id] = -1;
@@ -481,6 +484,14 @@
     return plan.drop_column == 0 ? 1 : 0;
   endfunction
 
+  // Foot words after column 0 carry a reserved frame number. With vary_foot_numbers set, each
+  // differs from column 0's, so that result words numbered from a later foot word fail.
+  bit vary_foot_numbers = 1'b0;
+
+  function automatic int foot_word_number(input int number, input int column);
+    return column == 0 || !vary_foot_numbers ? number : (number + 1 + column % 127) % 128;
+  endfunction
+
   always @(posedge clk) begin : foot_source
     bit taken, present;
     taken = foot_valid && foot_ready;
@@ -495,6 +506,9 @@
         if (foot_column == 0) begin
           check_configuration(int'(foot_plan.scene));
           record_foot_cycle[int'(foot_plan.record)] = cycle;
+          if (expected_records.size() == 0 || expected_records[0] != foot_plan.record || last_result_cycle == cycle)
+            fail($sformatf("column 0 foot word of case %0d taken before the last result word of the frame ahead",
+                           foot_plan.scene));
         end else if (!(column_done_record == foot_plan.record && column_done_column == foot_column - 1 && column_done_cycle < cycle))
           fail($sformatf("foot word of column %0d taken before the last beat of column %0d", foot_column, foot_column - 1));
         if (foot_column == COLUMNS - 1) traceback_pending = 1'b1;
@@ -534,7 +548,7 @@
       foot_random = xorshift(foot_random);
       if (foot_gap == 0 || int'(foot_random % 100) >= foot_gap) begin
         present = 1'b1;
-        foot_data <= make_foot(int'(foot_plan.scene), foot_column, foot_number);
+        foot_data <= make_foot(int'(foot_plan.scene), foot_column, foot_word_number(foot_number, foot_column));
       end
     end
     if (!present) begin
@@ -547,7 +561,7 @@
   // Result sink and scoreboard
   always @(posedge clk) begin : result_sink
     int id, column, step;
-    logic [31:0] expected;
+    logic [31:0] table_word, expected;
     if (res_tvalid && res_tready && rst_n) begin
       result_accepts++;
       if (expected_records.size() == 0)
@@ -555,10 +569,12 @@
       else begin
         id = expected_records[0];
         column = COLUMNS - 1 - result_index;
-        expected = expected_table[record_scene[id] * COLUMNS + column];
+        table_word = expected_table[record_scene[id] * COLUMNS + column];
+        expected = {8'd0, 7'(record_number[id]), table_word[16:0]};
         if (res_tdata !== expected || res_tlast !== (column == 0))
-          fail($sformatf("case %0d word %0d (column %0d): got %h tlast %b, expected %h tlast %b",
-                         record_scene[id], result_index, column, res_tdata, res_tlast, expected, column == 0));
+          fail($sformatf("case %0d frame %0d word %0d (column %0d): got %h tlast %b, expected %h tlast %b",
+                         record_scene[id], record_number[id], result_index, column, res_tdata, res_tlast,
+                         expected, column == 0));
         if (result_index > 0 && !result_ready_dropped) begin
           step = cycle - last_result_cycle;
           if (step > traceback_step_max) traceback_step_max = step;
@@ -757,6 +773,10 @@
   localparam logic [31:0] DCOST_RESET = 32'h0000_0002;
   localparam logic [31:0] PEN_RESET = 32'h0044_0040;
 
+  // Revision 2's ID is written out here rather than taken from stx_pkg, so that a package that
+  // still holds revision 1's value fails.
+  localparam logic [31:0] ID_RESET = 32'h5354_5802;
+
   logic [31:0] shadow_tol = TOL_RESET;
   logic [31:0] shadow_dcost = DCOST_RESET;
   logic [31:0] shadow_pen = PEN_RESET;
@@ -806,7 +826,7 @@
 
   function automatic logic [31:0] shadow_read(input logic [7:0] address, input bit busy);
     case (address[7:2])
-      6'd0: return ID_VALUE;
+      6'd0: return ID_RESET;
       6'd1: return shadow_tol;
       6'd2: return shadow_dcost;
       6'd3: return shadow_pen;
@@ -897,6 +917,7 @@
     beat_plan_t beat;
     id = checked ? new_record(scene) : -1;
     number = take_number();
+    if (checked) record_number[id] = number;
     foot = foot_frame(id, scene, number);
     beat = beat_frame(id, scene, number);
     foot.gated = foot_gated;
@@ -1061,6 +1082,44 @@
     shadow_write(address, data, 4'hF);
   endtask
 
+  // A read of ID presented in a given register cycle, with the cycles AR took
+  task automatic timed_id_read(input int not_before, output int ar_latency);
+    int target;
+    target = r_count + 1;
+    ar_items.push_back('{not_before: 32'(not_before), address: ADDR_ID});
+    wait_responses(b_count, target, "a timed read of ID");
+    ar_latency = ar_accept_cycle - not_before;
+    if (r_data !== ID_RESET) fail($sformatf("ID read in register cycle %0d returned %h", not_before, r_data));
+  endtask
+
+  // ID in the first register cycle that starts after rst_n has risen. At a register clock edge,
+  // register cycle reg_cycle + 1 starts with core cycle cycle + 1.
+  task automatic read_id_after_core_reset(input int ar_reference);
+    int first, ar_latency;
+    @(posedge master_clk);
+    if (cycle >= core_reset_end) fail("bench sequence: ID read after rst_n scheduled too late");
+    first = reg_cycle + 1 + (core_reset_end - cycle) / 2;
+    timed_id_read(first, ar_latency);
+    if (ar_latency != ar_reference)
+      fail($sformatf("ID read in the first register cycle after rst_n took AR %0d cycles, normally %0d",
+                     ar_latency, ar_reference));
+  endtask
+
+  // Register reset of three cycles from the next register cycle, then ID in the first cycle after it
+  task automatic reg_reset_read_id(input int ar_reference);
+    int ar_latency;
+    reg_reset_start = reg_cycle + 1;
+    reg_reset_end = reg_cycle + 4;
+    @(posedge master_clk);
+    axi_flush = 1'b1;
+    shadow_reset();
+    @(posedge master_clk);
+    timed_id_read(reg_reset_end, ar_latency);
+    if (ar_latency != ar_reference)
+      fail($sformatf("ID read in the first cycle after reg_rst_n took AR %0d cycles, normally %0d",
+                     ar_latency, ar_reference));
+  endtask
+
   // Gap profiles, changed every few thousand cycles
   bit gaps_on = 1'b0;
 
@@ -1124,6 +1183,10 @@
   task automatic test_workload();
     watchdog_cycles = 220_000;
     check_all_registers();
+
+    // Frames 127 and 0, so that the number wraps between them
+    next_number = 127;
+    vary_foot_numbers = 1'b1;
     configure(CASE_CITY);
     send_frame(CASE_CITY);
     send_frame(CASE_HIGHWAY);
@@ -1141,15 +1204,33 @@
     report_figures();
   endtask
 
+  // The first frame's last result word is held while the second frame's starts are offered
+  task automatic hold_first_last_word(input int length);
+    hold_last_word = 1'b1;
+    result_release_cycle = NEVER;
+    while (!(frames_completed == 0 && result_index == COLUMNS - 1 && res_tvalid)) @(posedge clk);
+    result_release_cycle = cycle + length;
+    while (cycle + 1 < result_release_cycle) @(posedge clk);
+    if (!(foot_valid && foot_data[24:16] == 9'd0 && disp_tvalid && disp_tuser[0]))
+      fail("bench sequence: the next frame's starts were not offered while the last result word was held");
+    while (frames_completed == 0) @(posedge clk);
+    hold_last_word = 1'b0;
+  endtask
+
   // Random gaps on all three streams
   task automatic test_gaps();
     int first, second, starts;
     watchdog_cycles = 700_000;
     first = seed % 2 == 1 ? CASE_JUMPS : CASE_SPARSE;
     second = seed % 2 == 1 ? CASE_EXTREMES : CASE_TIES;
+
+    // Alternating bits in the frame numbers
+    next_number = seed % 2 == 1 ? 85 : 42;
+    vary_foot_numbers = 1'b1;
     gaps_on = 1'b1;
     fork
       modulate_gaps();
+      hold_first_last_word(200);
     join_none
     configure(first);
     starts = foot_start_accepts;
@@ -1173,13 +1254,15 @@
   // Core and register resets
   task automatic test_resets();
     int aw_reference, w_reference, b_reference, aw_latency, w_latency, b_latency, start, number;
+    int ar_reference;
     logic [31:0] data;
     foot_plan_t foot;
     beat_plan_t beat;
     watchdog_cycles = 450_000;
 
-    // Normal write timing, for comparison after the register reset
+    // Normal write and read timing, for comparison after the resets
     timed_write(ADDR_DCOST, 32'h0000_0005, reg_cycle + 2, aw_reference, w_reference, b_reference);
+    timed_id_read(reg_cycle + 2, ar_reference);
 
     // rst_n in mid-column while a beat is being taken
     configure(CASE_RESET_FIRST);
@@ -1190,6 +1273,7 @@
     foot_release_cycle = core_reset_end;
     beat_release_cycle = core_reset_end;
     send_frame(CASE_RESET_FIRST, 1'b1, 1'b1, 1'b1);
+    read_id_after_core_reset(ar_reference);
     check_restart(latest_record(), core_reset_end, "frame after rst_n in mid-column");
     check_all_registers(1'b1);
 
@@ -1210,7 +1294,7 @@
     w_items.push_back('{not_before: 32'(reg_cycle + 12), data: 32'h0012_3456, strobe: 4'hF});
     reg_cycles(4);
     if (aw_accepts <= b_count) fail("AW not taken on its own");
-    reg_reset(3);
+    reg_reset_read_id(ar_reference);
     reg_cycles(16);
     check_register(ADDR_PEN, 1'b1);
 
@@ -1220,7 +1304,7 @@
     w_items.push_back('{not_before: 32'(reg_cycle + 1), data: 32'h0000_0009, strobe: 4'hF});
     reg_cycles(8);
     if (!axil_bvalid) fail("no write response to hold");
-    reg_reset(3);
+    reg_reset_read_id(ar_reference);
     bready_enable = 1'b1;
     reg_cycles(8);
     check_register(ADDR_DCOST, 1'b1);
@@ -1261,11 +1345,21 @@
     foot.drop_column = 0;
     beat.gated = 1'b0;
     send_plans(foot, beat);
+    read_id_after_core_reset(ar_reference);
     configure(CASE_RESET_AFTER);
     check_all_registers();
     send_frame(CASE_RESET_AFTER);
+
+    // reg_rst_n in the trace-back with a result word held across it, then ID in the first register
+    // cycle after it. The frame's words must not change.
+    while (!(expected_records.size() != 0 && result_index >= 200)) @(posedge clk);
+    result_hold = 1'b1;
+    reg_reset_read_id(ar_reference);
+    if (expected_records.size() == 0 || result_index < 200) fail("bench sequence: trace-back ended before reg_rst_n");
+    result_hold = 1'b0;
     wait_results();
     check_counters();
+    configure(CASE_RESET_TRACE);
 
     // rst_n in the trace-back while a result word is offered and taken
     send_frame(CASE_RESET_TRACE);
@@ -1278,6 +1372,7 @@
     foot_release_cycle = core_reset_end;
     beat_release_cycle = core_reset_end;
     send_frame(CASE_RESET_LAST, 1'b1, 1'b1, 1'b1);
+    read_id_after_core_reset(ar_reference);
     check_restart(latest_record(), core_reset_end, "frame after rst_n in the trace-back");
     check_register(ADDR_STATUS, 1'b1);
     check_register(ADDR_FRAME_COUNT);
@@ -1465,6 +1560,7 @@
   task automatic test_config();
     int start;
     watchdog_cycles = 300_000;
+    next_number = 100;
     configure(CASE_CONFIG_FIRST);
     send_frame(CASE_CONFIG_FIRST);
 
@@ -1477,9 +1573,10 @@
     reg_write(ADDR_TOL, 32'h0000_0500, 4'b0010);
     reg_write(ADDR_DCOST, 32'h0000_000C, 4'b0001);
 
-    // During the trace-back, for the frame that waits behind it
+    // During the trace-back, for the frame that waits behind it and has the same number
     start = foot_start_accepts;
     beat_release_cycle = NEVER;
+    next_number = record_number[latest_record()];
     send_frame(CASE_CONFIG_TRACE, 1'b1, 1'b0, 1'b1);
     while (!(frames_completed == 0 && result_index >= 40)) @(posedge clk);
     note("configuration written during the trace-back");
@@ -1593,11 +1690,11 @@
     ar_items.push_back('{not_before: 32'(reg_cycle + 2), address: ADDR_DCOST});
     reg_cycles(12);
     if (ar_accepts != 1 + r_count) fail("second read taken while read data was unread");
-    if (axil_rdata !== ID_VALUE) fail($sformatf("held read data %h, expected the ID", axil_rdata));
+    if (axil_rdata !== ID_RESET) fail($sformatf("held read data %h, expected the ID", axil_rdata));
     rready_enable = 1'b1;
     wait_responses(b_count, r_count + 1, "held read data");
     first_response = r_cycle;
-    if (r_data !== ID_VALUE) fail($sformatf("held read returned %h, expected the ID", r_data));
+    if (r_data !== ID_RESET) fail($sformatf("held read returned %h, expected the ID", r_data));
     wait_responses(b_count, r_count + 1, "a read behind held data");
     if (ar_accept_cycle < first_response) fail("second read taken before the first read data");
     if (r_data !== shadow_dcost) fail($sformatf("second read returned %h, expected %h", r_data, shadow_dcost));
@@ -1756,9 +1853,9 @@
     for (int i = 0; i < MAX_CASES * CASE_WORDS; i++) scene_table[i] = '0;
     for (int i = 0; i < MAX_CASES * COLUMNS; i++) expected_table[i] = '1;
     for (int i = 0; i < PIXEL_SAMPLES; i++) pixel_samples[i] = '1;
-    $readmemh("tests/cases/scenes.hex", scene_table);
-    $readmemh("tests/cases/expected.hex", expected_table);
-    $readmemh("tests/cases/pixels.hex", pixel_samples);
+    $readmemh({CASE_FOLDER, "/scenes.hex"}, scene_table);
+    $readmemh({CASE_FOLDER, "/expected.hex"}, expected_table);
+    $readmemh({CASE_FOLDER, "/pixels.hex"}, pixel_samples);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     reg_phase = 1'(seed);
@@ -1769,7 +1866,7 @@
     idle_beat_random = xorshift(test_random ^ 32'h1d1e_beef);
     idle_foot_random = xorshift(test_random ^ 32'hbeef_1d1e);
     for (int scene = 0; scene < CASE_COUNT; scene++)
-      if (case_word(scene, 6) != CASE_MARK) fail($sformatf("case %0d is missing from tests/cases", scene));
+      if (case_word(scene, 6) != CASE_MARK) fail($sformatf("case %0d is missing from %s", scene, CASE_FOLDER));
     check_pixels();
     while (cycle < core_reset_end + 4 || reg_cycle < reg_reset_end + 2) @(posedge clk);
     run_test();
