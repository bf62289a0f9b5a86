--- a/tests/formal/design.sv
+++ b/tests/formal/design.sv
@@ -85,6 +85,7 @@
     .abort(dut.abort),
     .start(dut.traceback_start),
     .start_bin(dut.traceback_bin),
+    .frame_number(dut.frame_number),
     .read_enable(),
     .read_column(),
     .read_bin(),
