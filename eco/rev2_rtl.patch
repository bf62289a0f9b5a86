--- a/rtl/stixel.sv
+++ b/rtl/stixel.sv
@@ -119,6 +119,7 @@
   logic column_start;
   logic first_column;
   logic [8:0] reader_index;
+  logic [6:0] frame_number;
   logic [7:0] reader_foot;
   logic [7:0] reader_disparity;
   logic [255:0] beat_data;
@@ -147,6 +148,7 @@
     .column_start(column_start),
     .first_column(first_column),
     .column_index(reader_index),
+    .frame_number(frame_number),
     .column_foot(reader_foot),
     .column_disparity(reader_disparity),
     .beat_data(beat_data),
@@ -322,6 +324,7 @@
     .abort(abort),
     .start(traceback_start),
     .start_bin(traceback_bin),
+    .frame_number(frame_number),
     .read_enable(read_enable),
     .read_column(read_column),
     .read_bin(read_bin),
--- a/rtl/stx_column_reader.sv
+++ b/rtl/stx_column_reader.sv
@@ -31,6 +31,7 @@
   output logic column_start,
   output logic first_column,
   output logic [8:0] column_index,
+  output logic [6:0] frame_number,
   output logic [7:0] column_foot,
   output logic [7:0] column_disparity,
   output logic [255:0] beat_data,
@@ -97,7 +98,6 @@
   logic column_settle;
   logic [1:0] holdoff;
   logic [8:0] expected_column;
-  logic [6:0] frame_number;
   logic [6:0] beat_index;
   logic [7:0] port_beats;
 
--- a/rtl/stx_pkg.sv
+++ b/rtl/stx_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h18;
   localparam logic [7:0] ADDR_BAND = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5354_5802;
 
   // Configuration defaults
   localparam logic [7:0] TOL_GAIN_DEFAULT = 8'd8;
--- a/rtl/stx_traceback.sv
+++ b/rtl/stx_traceback.sv
@@ -4,7 +4,9 @@
 // path never meets the adder. Once a pointer is held, the next column's SRAMs
 // are read ahead, and such a read is repeated while the result stream stalls.
 // A skid register behind the output register lets the walk run from flops
-// alone, so res_tready only steers the two output registers.
+// alone, so res_tready only steers the two output registers. Every word carries
+// the frame number that the reader took with the frame's first foot word, which
+// holds until the last word has left.
 module stx_traceback
   import stx_pkg::*;
 (
@@ -13,6 +15,7 @@
   input  logic abort,
   input  logic start,
   input  logic [7:0] start_bin,
+  input  logic [6:0] frame_number,
   output logic read_enable,
   output logic [8:0] read_column,
   output logic [7:0] read_bin,
@@ -107,7 +110,7 @@
   logic output_open;
 
   assign push = advance || finish;
-  assign push_data = {15'd0, column, top};
+  assign push_data = {8'd0, frame_number, column, top};
   assign output_open = !res_tvalid || res_tready;
 
   always_ff @(posedge clk)
