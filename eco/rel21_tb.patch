--- a/tb/stixel_tb.sv
+++ b/tb/stixel_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [63:0] CASE_MARK = 64'h5354_4341;
   localparam int MAX_RECORDS = 256;
   localparam int MAX_ERRORS = 8;
-  localparam string CASE_FOLDER = "build/rev2/tests/cases";
+  localparam string CASE_FOLDER = "build/rel21/tests/cases";
 
   // Case numbers, in the order the generator writes them
   localparam int CASE_CITY = 0;
@@ -83,13 +83,11 @@
   logic rst_n = 1'b0;
   logic reg_rst_n = 1'b0;
   logic rst_n_last = 1'b1;
-  logic rst_n_before = 1'b1;
   logic reg_rst_n_last = 1'b1;
 
   always @(posedge clk) begin
     rst_n <= !(cycle + 1 >= core_reset_start && cycle + 1 < core_reset_end);
     rst_n_last <= rst_n;
-    rst_n_before <= rst_n_last;
   end
 
   always @(posedge master_clk) begin
@@ -243,6 +241,14 @@
     return {7'(number), 9'(column), entry[31:24], entry[39:32]};
   endfunction
 
+  // The column's foot bin and disparity with column index 0, so a start of frame
+  function automatic logic [31:0] make_stray_foot(input int scene, input int column, input int number);
+    logic [31:0] word;
+    word = make_foot(scene, column, number);
+    word[24:16] = 9'd0;
+    return word;
+  endfunction
+
   // Frame records, one for every frame whose result words are checked
   int record_scene [MAX_RECORDS];
   int record_number [MAX_RECORDS];
@@ -311,6 +317,8 @@
     logic signed [31:0] repeats;
     logic signed [31:0] drop_column;
     logic signed [31:0] repeat_column;
+    logic signed [31:0] stray_column;
+    logic signed [31:0] stray_number;
     logic gated;
   } foot_plan_t;
 
@@ -343,6 +351,8 @@
     plan.repeats = 0;
     plan.drop_column = -1;
     plan.repeat_column = -1;
+    plan.stray_column = -1;
+    plan.stray_number = 0;
     plan.gated = 1'b0;
     return plan;
   endfunction
@@ -372,6 +382,7 @@
   int foot_start_accepts = 0;
   int foot_start_cycle = 0;
   int result_accepts = 0;
+  int result_pops = 0;
   int foot_last_record = -1;
   int foot_last_column = -1;
   int column_done_record = -1;
@@ -548,7 +559,9 @@
       foot_random = xorshift(foot_random);
       if (foot_gap == 0 || int'(foot_random % 100) >= foot_gap) begin
         present = 1'b1;
-        foot_data <= make_foot(int'(foot_plan.scene), foot_column, foot_word_number(foot_number, foot_column));
+        if (foot_column == foot_plan.stray_column)
+          foot_data <= make_stray_foot(int'(foot_plan.scene), foot_column, int'(foot_plan.stray_number));
+        else foot_data <= make_foot(int'(foot_plan.scene), foot_column, foot_word_number(foot_number, foot_column));
       end
     end
     if (!present) begin
@@ -562,7 +575,7 @@
   always @(posedge clk) begin : result_sink
     int id, column, step;
     logic [31:0] table_word, expected;
-    if (res_tvalid && res_tready && rst_n) begin
+    if (res_tvalid && res_tready) begin
       result_accepts++;
       if (expected_records.size() == 0)
         fail($sformatf("unexpected result word %h (tlast %b)", res_tdata, res_tlast));
@@ -586,10 +599,14 @@
           if (record_start[id] < 0) fail($sformatf("case %0d ended with no first beat seen", record_scene[id]));
           else if (cycle - record_start[id] > frame_cycles_max) frame_cycles_max = cycle - record_start[id];
           void'(expected_records.pop_front());
+          result_pops++;
           result_index = 0;
           frames_completed++;
           traceback_pending = 1'b0;
-          expect_frame_done();
+          // A last word taken at the edge that ends the first reset cycle raises a frame event that
+          // the core reset cuts to the next cycle, which the register clock samples only if
+          // reg_phase is high in it
+          if (rst_n || !reg_phase) expect_frame_done();
         end
       end
     end
@@ -612,7 +629,7 @@
       if (disp_tready) fail("disp_tready high in a reset cycle or the cycle after");
       if (foot_ready) fail("foot_ready high in a reset cycle or the cycle after");
     end
-    if (!rst_n_last && !rst_n_before && res_tvalid) fail("res_tvalid high after rst_n has acted");
+    if (!rst_n_last && res_tvalid) fail("res_tvalid high after an edge that sampled rst_n low");
     if (core_checks) begin
       if (rst_n && rst_n_last && res_tvalid_last && !res_tready_last) begin
         if (!res_tvalid) fail("res_tvalid dropped before its transfer");
@@ -993,15 +1010,28 @@
   // are emptied, and the task returns in the second reset cycle, so that the caller can still
   // schedule words for the first cycle after it.
   task automatic core_reset(input int length);
+    int stale, pops;
     core_reset_start = cycle + 1;
     core_reset_end = cycle + 1 + length;
     sync_broken = 1'b1;
     @(posedge clk);
     beat_flush = 1'b1;
     foot_flush = 1'b1;
-    expected_records.delete();
-    result_index = 0;
-    traceback_pending = 1'b0;
+
+    // The scoreboard keeps the running frames' records through the edge that ends the first reset
+    // cycle, whose word still counts, and drops them in the second, away from its edges. A word
+    // taken at a later edge breaks the protocol check on res_tvalid.
+    @(negedge clk);
+    stale = expected_records.size();
+    pops = result_pops;
+    fork
+      begin
+        @(negedge clk);
+        repeat (stale - (result_pops - pops)) void'(expected_records.pop_front());
+        result_index = 0;
+        traceback_pending = 1'b0;
+      end
+    join_none
     @(posedge clk);
   endtask
 
@@ -1179,6 +1209,204 @@
     core_cycles(400);
   endtask
 
+  // The foot link holds a start that no later beat start displaces, so the beat source drains
+  // while the foot source stalls with its next word offered
+  task automatic wait_foot_held(input string what);
+    int start, taken;
+    start = cycle;
+    while ((beat_active || beat_plans.size() != 0) && cycle - start < 400_000) @(posedge clk);
+    if (beat_active) fail($sformatf("%s: beat source stalled", what));
+    core_cycles(400);
+    taken = foot_accepts;
+    core_cycles(200);
+    if (!foot_active || foot_accepts != taken || !foot_valid || foot_ready)
+      fail($sformatf("%s: foot source not held behind the start (%0d foot words taken)", what, foot_accepts));
+  endtask
+
+  // A frame with a given number, checked or not
+  task automatic send_numbered(input int scene, input int number, input bit checked);
+    int id;
+    id = -1;
+    if (checked) begin
+      id = new_record(scene);
+      record_number[id] = number;
+    end else sync_broken = 1'b1;
+    foot_plans.push_back(foot_frame(id, scene, number));
+    beat_plans.push_back(beat_frame(id, scene, number));
+  endtask
+
+  // Frames of the stray and reset cases. They are numbered one up from next_number or at random,
+  // all different, and use scenes with the default registers.
+  int case_numbers [4];
+  int default_scenes [5] = '{CASE_CITY, CASE_HIGHWAY, CASE_EXTREMES, CASE_FRAMING_DROP, CASE_PROBE};
+  int numbered_cases = 0;
+
+  function automatic void draw_numbers(input bit random_numbers);
+    bit fresh;
+    for (int i = 0; i < 4; i++) begin
+      if (!random_numbers) case_numbers[i] = take_number();
+      else begin
+        do begin
+          case_numbers[i] = random_below(128);
+          fresh = 1'b1;
+          for (int j = 0; j < i; j++) if (case_numbers[j] == case_numbers[i]) fresh = 1'b0;
+        end while (!fresh);
+      end
+    end
+  endfunction
+
+  // Frames n + 1 to n + lost + 1 after frame n, the last two checked
+  task automatic send_followers(input int lost);
+    for (int i = 1; i <= lost + 1; i++)
+      send_numbered(default_scenes[(numbered_cases + i) % 5], case_numbers[i], i >= lost);
+    numbered_cases++;
+  endtask
+
+  // Frame n carries one start numbered distance past frame n + 1: beat place (1 to 255) of its
+  // first two columns, or in place of the foot word of column place (1, 2 or 479), with column index 0.
+  // Frame n is lost. A stray with frame n + 1's number pairs with that frame's start, so frame n + 1
+  // is lost too, at a second mismatch. The two frames after the lost ones are checked. With
+  // against_order set, random numbers are drawn again until number order would drop foot start
+  // n + 2 against beat start n + 1.
+  task automatic stray_start(input bit foot_kind, input int distance, input bit random_numbers, input int place,
+                             input bit against_order = 1'b0);
+    int stray, lost;
+    foot_plan_t foot;
+    beat_plan_t beat;
+    do draw_numbers(random_numbers);
+    while (against_order && random_numbers && !((case_numbers[1] - case_numbers[2] + 128) % 128 inside {[1:63]}));
+    stray = (case_numbers[1] + distance) % 128;
+    lost = stray == case_numbers[1] ? 2 : 1;
+    note($sformatf("stray %s start %0d in frame %0d, frames %0d %0d %0d %0d, %s numbers",
+                   foot_kind ? "foot" : "beat", stray, case_numbers[0], case_numbers[0], case_numbers[1],
+                   case_numbers[2], case_numbers[3], random_numbers ? "random" : "one-up"));
+    foot = foot_frame(-1, CASE_PROBE, case_numbers[0]);
+    beat = beat_frame(-1, CASE_PROBE, case_numbers[0]);
+    if (foot_kind) begin
+      foot.stray_column = place;
+      foot.stray_number = stray;
+    end else begin
+      beat.user_column = place / BEATS;
+      beat.user_beat = place % BEATS;
+      beat.user_value = 2 * stray + 1;
+    end
+    send_plans(foot, beat);
+    send_followers(lost);
+    expect_mismatches(lost);
+    wait_results();
+    check_counters();
+  endtask
+
+  // A core reset after frame n's column 0 foot word, then a second one while the reader drops. After
+  // the first, beat start n meets foot start n + 1 at counts of 0 and goes. The second comes while
+  // the foot link drops frame n with beat start n held, or once the beat stream drops column 0 of
+  // frame n, and the sources carry on through it. A held start is lost with the reset, so both
+  // links next hold start n + 1 in the first case. In the second, foot start n + 1 is lost and beat
+  // start n + 1 goes at counts of 0, although the beat stream has passed one column more than the
+  // foot link since the reset, so the links resume with frame n + 2.
+  task automatic second_reset_while_dropping(input bit beats_dropping);
+    int lost, start;
+    string link;
+    foot_plan_t foot;
+    beat_plan_t beat;
+    lost = beats_dropping ? 2 : 1;
+    if (beats_dropping) link = "beat stream";
+    else link = "foot link";
+    draw_numbers(1'b1);
+    note($sformatf("second reset while the %s drops, frames %0d %0d %0d %0d", link,
+                   case_numbers[0], case_numbers[1], case_numbers[2], case_numbers[3]));
+    beat_release_cycle = NEVER;
+    start = foot_start_accepts;
+    foot = foot_frame(-1, CASE_PROBE, case_numbers[0]);
+    beat = beat_frame(-1, CASE_PROBE, case_numbers[0]);
+    beat.gated = 1'b1;
+    send_plans(foot, beat);
+    while (foot_start_accepts == start) @(posedge clk);
+    core_reset(4);
+    foot.drop_column = 0;
+    beat.gated = 1'b0;
+    send_plans(foot, beat);
+    send_followers(lost);
+
+    // The second reset, with the sources carrying on
+    if (beats_dropping) wait_beats(beat_accepts + 16);
+    else wait_feet(foot_accepts + 16);
+    core_reset_start = cycle + 1;
+    core_reset_end = cycle + 5;
+    core_cycles(5);
+    wait_results();
+    check_counters();
+  endtask
+
+  // Frame n carries a stray foot start in column 1 with a number of its own, and the beat stream
+  // leaves out frame n + 1. The kept stray goes against beat start n + 2 without counting, so foot
+  // start n + 1 and beat start n + 2 meet at equal counts and the beat start goes. Number order then
+  // drops foot starts n + 1 and n + 2, and frames n + 3 and n + 4 are checked. Beat start n + 2 is
+  // released a given delay after the stray is taken, and two delays one cycle apart put the first
+  // decision in either cycle parity.
+  task automatic stray_and_left_out_frame(input int release_delay);
+    int numbers [5];
+    int start;
+    foot_plan_t foot;
+    beat_plan_t beat;
+    for (int i = 0; i < 5; i++) numbers[i] = take_number();
+    foot = foot_frame(-1, CASE_PROBE, numbers[0]);
+    foot.stray_column = 1;
+    foot.stray_number = (numbers[0] + 64) % 128;
+    beat = beat_frame(-1, CASE_PROBE, numbers[2]);
+    beat.gated = 1'b1;
+    beat_release_cycle = NEVER;
+    start = foot_start_accepts;
+    send_plans(foot, beat_frame(-1, CASE_PROBE, numbers[0]));
+    foot_plans.push_back(foot_frame(-1, CASE_PROBE, numbers[1]));
+    foot_plans.push_back(foot_frame(-1, CASE_PROBE, numbers[2]));
+    beat_plans.push_back(beat);
+    send_numbered(CASE_CITY, numbers[3], 1'b1);
+    send_numbered(CASE_HIGHWAY, numbers[4], 1'b1);
+
+    // Frame n's start and the stray
+    while (foot_start_accepts < start + 2) @(posedge clk);
+    beat_release_cycle = cycle + release_delay;
+    expect_mismatches(1);
+    wait_results();
+    check_counters();
+  endtask
+
+  // rst_n for three cycles from the next cycle, which must be a cycle of the trace-back with a word
+  // offered. That word may leave at the end of the first reset cycle, and no word after it; the
+  // sink counts the frame by the rule above. The next frame is offered from the first cycle after
+  // the reset and starts as after any reset.
+  task automatic reset_and_restart(input int next_scene, input string what);
+    core_reset(3);
+    foot_release_cycle = core_reset_end;
+    beat_release_cycle = core_reset_end;
+    send_frame(next_scene, 1'b1, 1'b1, 1'b1);
+    check_restart(latest_record(), core_reset_end, what);
+    check_register(ADDR_STATUS, 1'b1);
+    check_register(ADDR_FRAME_COUNT);
+  endtask
+
+  // With res_tready high the words of a frame leave every second cycle and its last two back to
+  // back, so the word after the one taken at the end of a cycle is offered two cycles later
+  task automatic reset_offered_word(input int index, input int next_scene, input string what);
+    @(negedge clk);
+    while (!(res_tvalid && res_tready && result_index == index - 1)) @(negedge clk);
+    @(negedge clk);
+    reset_and_restart(next_scene, what);
+  endtask
+
+  // The last word is held and then released in the first reset cycle, with reg_phase at the given
+  // level in the second, where a frame event raised by that word would be sampled
+  task automatic reset_held_last_word(input bit phase, input int next_scene, input string what);
+    hold_last_word = 1'b1;
+    result_release_cycle = NEVER;
+    @(negedge clk);
+    while (!(result_index == COLUMNS - 1 && res_tvalid && reg_phase == phase)) @(negedge clk);
+    result_release_cycle = cycle + 1;
+    reset_and_restart(next_scene, what);
+    hold_last_word = 1'b0;
+  endtask
+
   // Workload
   task automatic test_workload();
     watchdog_cycles = 220_000;
@@ -1258,7 +1486,7 @@
     logic [31:0] data;
     foot_plan_t foot;
     beat_plan_t beat;
-    watchdog_cycles = 450_000;
+    watchdog_cycles = 900_000;
 
     // Normal write and read timing, for comparison after the resets
     timed_write(ADDR_DCOST, 32'h0000_0005, reg_cycle + 2, aw_reference, w_reference, b_reference);
@@ -1350,6 +1578,9 @@
     check_all_registers();
     send_frame(CASE_RESET_AFTER);
 
+    // A frame right behind it, which takes the register defaults that reg_rst_n below sets
+    send_frame(CASE_CITY);
+
     // reg_rst_n in the trace-back with a result word held across it, then ID in the first register
     // cycle after it. The frame's words must not change.
     while (!(expected_records.size() != 0 && result_index >= 200)) @(posedge clk);
@@ -1379,6 +1610,19 @@
     wait_results();
     check_counters();
     check_all_registers();
+
+    // rst_n from a cycle in which a result word is offered with res_tready high: in mid trace-back,
+    // and where the words of the first two reset cycles would be the frame's last two. Then with
+    // the last word held and released in the first reset cycle, in either phase of reg_phase.
+    configure(CASE_PROBE);
+    clear_status();
+    send_frame(CASE_CITY);
+    reset_offered_word(100, CASE_HIGHWAY, "frame after rst_n with a word offered");
+    reset_offered_word(COLUMNS - 2, CASE_EXTREMES, "frame after rst_n with the last two words offered");
+    reset_held_last_word(1'b0, CASE_FRAMING_DROP, "frame after rst_n with the last word released");
+    reset_held_last_word(1'b1, CASE_PROBE, "frame after rst_n with the last word released");
+    wait_results();
+    check_counters();
   endtask
 
   // Framing errors, each followed by a good frame
@@ -1395,7 +1639,7 @@
     foot_plan_t foot;
     beat_plan_t beat;
     int number;
-    watchdog_cycles = 420_000;
+    watchdog_cycles = 900_000;
 
     // Foot word of column 3 dropped
     number = take_number();
@@ -1447,9 +1691,18 @@
     check_counters();
     core_reset(4);
     check_counters();
+
+    // Stray starts with frames numbered at random: on beat 0 of column 1 with the next frame's
+    // number, and on the foot word of column 1
+    configure(CASE_PROBE);
+    stray_start(1'b0, 0, 1'b1, BEATS);
+    stray_start(1'b1, 4, 1'b1, 1);
   endtask
 
-  // Frames cut short, frame numbers that disagree, and resynchronization after a reset
+  // Frames cut short, frame numbers that disagree, and resynchronization after a reset. Both held
+  // starts stand at a count of 0, so the first decision after the reset drops the beat start. A
+  // stale beat start goes and the probe is taken. A stale foot start stays, the probe's beats are
+  // dropped and its foot words wait behind the stale start.
   task automatic held_starts(input bit foot_stale, input int distance, input int stale_columns = 1);
     int number;
     core_reset(4);
@@ -1460,15 +1713,20 @@
     else beat_plans.push_back(beat_frame(-1, CASE_PROBE, number, stale_columns, stale_columns == 1 ? 1 : BEATS));
     send_probe(take_number());
     send_lone_foot(take_number());
-    expect_mismatches(1);
-    wait_inputs_done();
+    if (foot_stale) begin
+      expect_mismatches(0);
+      wait_foot_held($sformatf("stale foot start %0d columns before a probe numbered %0d up", stale_columns, distance));
+    end else begin
+      expect_mismatches(1);
+      wait_inputs_done();
+    end
     check_counters();
   endtask
 
   task automatic test_resync();
-    int number, older;
+    int number, older, completed;
     beat_plan_t beat;
-    watchdog_cycles = 430_000;
+    watchdog_cycles = 2_700_000;
 
     // Cut in column 40 and followed at once by a new frame
     number = take_number();
@@ -1480,6 +1738,12 @@
     wait_results();
     check_counters();
 
+    // A stray foot start in column 479, one column below the next beat start. The cut above left the
+    // foot link one column ahead when its follower began, so counts that ran on across that begin
+    // would tie here and drop the beat start.
+    configure(CASE_PROBE);
+    stray_start(1'b1, 4, 1'b0, COLUMNS - 1);
+
     // In sync and idle: a column 0 foot word whose number differs from the first beat's
     number = take_number();
     send_lone_foot(number);
@@ -1491,13 +1755,14 @@
 
     // In sync: a first beat whose number is older than the column 0 foot word's
     configure(CASE_PROBE);
+    completed = frames_completed;
     older = take_number();
     number = take_number();
     send_lone_foot(number);
     send_lone_start(older);
     send_frame(CASE_PROBE);
     expect_mismatches(1);
-    while (!(frames_completed == 2 && result_index >= 50)) @(posedge clk);
+    while (!(frames_completed == completed && result_index >= 50)) @(posedge clk);
     check_register(ADDR_STATUS, 1'b1);
     wait_results();
     check_counters();
@@ -1515,14 +1780,17 @@
     wait_inputs_done();
     check_counters();
 
-    // A kept foot start older than the next beat start, then a kept beat start older than the next
-    // foot start
+    // A kept foot start and the next beat start, then a kept beat start and the next foot start.
+    // The first case begins with the lone foot start of the case above kept, at the same count as
+    // this frame's beat start, so that beat start goes and the frame is never taken. Number order
+    // then drops the kept start and the foot starts of this frame and the lone word behind it, so
+    // the probe is taken and the last lone foot word cuts it.
     number = take_number();
     send_plans(foot_frame(-1, CASE_PROBE, number, 3), beat_frame(-1, CASE_PROBE, number, 3));
     send_lone_foot(take_number());
     send_probe(take_number());
     send_lone_foot(take_number());
-    expect_mismatches(2);
+    expect_mismatches(1);
     wait_inputs_done();
     check_counters();
     core_reset(4);
@@ -1535,17 +1803,20 @@
     wait_inputs_done();
     check_counters();
 
-    // Cut after column 2, followed by a probe that a lone foot word cuts in turn
+    // Cut after column 2, followed by a probe that a lone foot word cuts in turn. The lone foot
+    // start that cut the probe above is kept at the same count as this frame's beat start, which
+    // goes. Number order then drops the foot link to the next probe, so this frame is never taken
+    // and only that probe is cut.
     number = take_number();
     send_plans(foot_frame(-1, CASE_PROBE, number, 3), beat_frame(-1, CASE_PROBE, number, 3));
     send_probe(take_number());
     send_lone_foot(take_number());
-    expect_mismatches(2);
+    expect_mismatches(1);
     wait_inputs_done();
     check_counters();
 
-    // After a reset, held starts that differ: the foot side older by 5, 63 and 1, the beat side
-    // older by 5, 64 and 1, the last two behind several stale words
+    // After a reset, held starts whose numbers differ by 5, 63, 64 and 1, the last two behind
+    // several stale words
     held_starts(1'b1, 5);
     held_starts(1'b0, 5);
     held_starts(1'b1, 63);
@@ -1554,6 +1825,21 @@
     held_starts(1'b0, 1, 2);
     core_reset(4);
     check_counters();
+
+    // A second reset while the reader drops, then stray starts numbered one up, then a stray beat
+    // start with the next frame's number on beat 127, which carries disp_tlast. The frame that it
+    // forms fails at its first beat and it is kept again, so its drop must not count as the first
+    // decision, since number order would then drop foot start n + 2.
+    configure(CASE_PROBE);
+    second_reset_while_dropping(1'b0);
+    second_reset_while_dropping(1'b1);
+    stray_start(1'b1, 0, 1'b0, 2);
+    stray_start(1'b0, 4, 1'b0, 77);
+    stray_start(1'b0, 0, 1'b1, BEATS - 1, 1'b1);
+
+    // A kept foot start that goes while the beat stream leaves out a frame
+    stray_and_left_out_frame(65_000);
+    stray_and_left_out_frame(65_001);
   endtask
 
   // Configuration written between frames, in mid-frame and during a trace-back
@@ -1836,6 +2122,17 @@
     check_all_registers();
   endtask
 
+  // Every distance from 0 to 63, both kinds and both numberings, at random places
+  task automatic test_strays();
+    watchdog_cycles = 64'd80_000_000;
+    configure(CASE_PROBE);
+    for (int kind = 0; kind < 2; kind++)
+      for (int numbering = 0; numbering < 2; numbering++)
+        for (int distance = 0; distance < 64; distance++)
+          stray_start(1'(kind), distance, 1'(numbering),
+                      kind == 1 ? 1 + random_below(2) : 1 + random_below(2 * BEATS - 1));
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -1845,6 +2142,7 @@
       "resync": test_resync();
       "config": test_config();
       "registers": test_registers();
+      "strays": test_strays();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
