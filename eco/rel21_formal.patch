--- a/tests/formal/frame_begin.sv
+++ b/tests/formal/frame_begin.sv
@@ -90,7 +90,13 @@
     gold.column_index == gate.column_index &&
     gold.column_foot == gate.column_foot &&
     gold.column_disparity == gate.column_disparity &&
-    gold.first_column == gate.first_column;
+    gold.first_column == gate.first_column &&
+    gold.column_lead == gate.column_lead &&
+    gold.foot_counting == gate.foot_counting &&
+    gold.beat_counting == gate.beat_counting &&
+    gold.decided == gate.decided &&
+    gold.foot_kept == gate.foot_kept &&
+    gold.beat_kept == gate.beat_kept;
 
   always_comb
     if (first_cycle) begin
--- a/tests/formal/traceback_busy.sv
+++ b/tests/formal/traceback_busy.sv
@@ -90,7 +90,13 @@
     gold.column_index == gate.column_index &&
     gold.column_foot == gate.column_foot &&
     gold.column_disparity == gate.column_disparity &&
-    gold.first_column == gate.first_column;
+    gold.first_column == gate.first_column &&
+    gold.column_lead == gate.column_lead &&
+    gold.foot_counting == gate.foot_counting &&
+    gold.beat_counting == gate.beat_counting &&
+    gold.decided == gate.decided &&
+    gold.foot_kept == gate.foot_kept &&
+    gold.beat_kept == gate.beat_kept;
 
   always_comb
     if (first_cycle) begin
