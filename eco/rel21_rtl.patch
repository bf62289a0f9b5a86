--- a/rtl/stixel.sv
+++ b/rtl/stixel.sv
@@ -318,6 +318,13 @@
     .read_pointer(read_pointer)
   );
 
+  // Result valid is gated by the core's reset copy, so that no word leaves while the core is held
+  // in reset. The trace-back is reset by the same copy, so a handshake that the gate hides
+  // changes no register that outlasts the reset.
+  logic result_valid;
+
+  assign res_tvalid = result_valid & ~reset;
+
   stx_traceback u_traceback (
     .clk(clk),
     .reset(reset),
@@ -330,7 +337,7 @@
     .read_bin(read_bin),
     .read_pointer(read_pointer),
     .res_tdata(res_tdata),
-    .res_tvalid(res_tvalid),
+    .res_tvalid(result_valid),
     .res_tready(res_tready),
     .res_tlast(res_tlast),
     .busy(traceback_busy),
--- a/rtl/stx_column_reader.sv
+++ b/rtl/stx_column_reader.sv
@@ -4,7 +4,10 @@
 // will be free or certainly emptied in the next cycle. The reader checks every
 // foot word and beat against the expected column, beat and frame, aborts the
 // frame on a mismatch and then drops words on both links until both show a
-// start of the same frame and the core is idle.
+// start of the same frame and the core is idle. Of two held starts whose frame
+// numbers differ, the first decision after a mismatch or reset drops the one
+// that comes earlier in its own stream, judged by the columns that each link has
+// passed since the frame began, and later ones drop the older frame number.
 module stx_column_reader
   import stx_pkg::*;
 (
@@ -101,12 +104,24 @@
   logic [6:0] beat_index;
   logic [7:0] port_beats;
 
-  // Starts held while dropping
+  // Starts held while dropping. column_lead is the beat stream's columns less the foot link's
+  // since the frame began, so at the first decision the start on the side that has passed
+  // fewer columns came earlier in its stream, the beat start on a tie. The counts cannot see
+  // links whole frames apart, so later decisions go by frame number. Dropping the start that
+  // caused the mismatch is not counted as a decision, because that start may be a stray.
   logic foot_is_start;
   logic start_pair;
   logic frames_agree;
+  logic start_conflict;
+  logic [10:0] column_lead;
+  logic decided;
+  logic foot_kept;
+  logic beat_kept;
+  logic kept_dropped;
   logic [6:0] frame_gap;
-  logic foot_older;
+  logic foot_count_lower;
+  logic foot_number_older;
+  logic foot_start_earlier;
   logic seek_accept;
   logic seek_drop_foot;
   logic seek_drop_beat;
@@ -114,11 +129,15 @@
   assign foot_is_start = foot_column == '0;
   assign start_pair = seeking & foot_present & foot_is_start & beat_present & beat_start;
   assign frames_agree = foot_frame == beat_frame;
+  assign start_conflict = start_pair & ~frames_agree;
+  assign foot_count_lower = (column_lead != '0) & ~column_lead[10];
   assign frame_gap = beat_frame - foot_frame;
-  assign foot_older = (frame_gap != '0) & ~frame_gap[6];
+  assign foot_number_older = (frame_gap != '0) & ~frame_gap[6];
+  assign foot_start_earlier = decided ? foot_number_older : foot_count_lower;
+  assign kept_dropped = foot_start_earlier ? foot_kept : beat_kept;
   assign seek_accept = start_pair & frames_agree & (holdoff == '0) & core_idle & prefix_free[0];
-  assign seek_drop_foot = seeking & foot_present & (~foot_is_start | (start_pair & ~frames_agree & foot_older));
-  assign seek_drop_beat = seeking & beat_present & (~beat_start | (start_pair & ~frames_agree & ~foot_older));
+  assign seek_drop_foot = seeking & foot_present & (~foot_is_start | (start_conflict & foot_start_earlier));
+  assign seek_drop_beat = seeking & beat_present & (~beat_start | (start_conflict & ~foot_start_earlier));
 
   // Foot word check
   logic foot_turn;
@@ -221,6 +240,25 @@
   assign foot_present_next = foot_push | (foot_present & ~foot_pop);
   assign beat_present_next = beat_push | (beat_present & ~beat_pop);
 
+  // Column lead. It is written as a sum so that synthesis infers no enable, since a new clock
+  // gate cannot be added to the laid-out tree. After a core reset each link counts from its
+  // first start on, since the words before it may belong to different frames.
+  logic foot_counting;
+  logic beat_counting;
+  logic foot_column_end;
+  logic beat_column_end;
+  logic lead_up;
+  logic lead_down;
+  logic [10:0] lead_step;
+  logic [10:0] lead_next;
+
+  assign foot_column_end = foot_pop & (foot_counting | foot_is_start);
+  assign beat_column_end = beat_pop & beat_last & (beat_counting | beat_start);
+  assign lead_up = beat_column_end & ~foot_column_end;
+  assign lead_down = foot_column_end & ~beat_column_end;
+  assign lead_step = {{10{lead_down}}, lead_up | lead_down};
+  assign lead_next = column_lead + lead_step;
+
   // Foot admission
   logic foot_open;
 
@@ -263,6 +301,12 @@
       abort <= 1'b0;
       resync_event <= 1'b0;
       config_copy <= CONFIG_DEFAULT;
+      column_lead <= '0;
+      foot_counting <= 1'b0;
+      beat_counting <= 1'b0;
+      decided <= 1'b0;
+      foot_kept <= 1'b0;
+      beat_kept <= 1'b0;
     end else begin
       foot_ready_flop <= foot_open & ~foot_present_next;
       disp_ready_flop <= disp_open & (~beat_present_next | beat_drains);
@@ -285,6 +329,16 @@
       if (config_load) begin
         config_copy <= config_registers;
       end
+      if (frame_begin) begin
+        column_lead <= '1;
+      end else begin
+        column_lead <= lead_next;
+      end
+      foot_counting <= foot_counting | frame_begin | (foot_present & foot_is_start);
+      beat_counting <= beat_counting | frame_begin | (beat_present & beat_start);
+      decided <= ~flush & ~frame_begin & (decided | (start_conflict & ~kept_dropped));
+      foot_kept <= (foot_mismatch & foot_is_start) | (foot_kept & ~foot_pop);
+      beat_kept <= (beat_mismatch & beat_start) | (beat_kept & ~beat_pop);
     end
   end
 
