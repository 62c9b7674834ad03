FIFO-depth-4 derivative of revision 3: FIFO_DEPTH 4, ID 0x7DC4_0003

--- a/model/tdc_model.sv
+++ b/model/tdc_model.sv
@@ -47,7 +47,7 @@
     localparam logic [11:0] ADDR_DROP_LOW = 12'h010;
     localparam logic [11:0] ADDR_DROP_HIGH = 12'h014;
     localparam logic [11:0] ADDR_WRAP_COUNT = 12'h100;
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
+    localparam logic [31:0] ID_VALUE = 32'h7DC4_0003;
     localparam logic [31:0] CONTROL_RESET = 32'h0000_0A01;
 
     // Hit outcomes
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -30,7 +30,7 @@
     output logic [4:0]  window_exp
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
+    localparam logic [31:0] ID_VALUE = 32'h7DC4_0003;
     localparam logic [4:0]  WINDOW_EXP_MIN = 5'd5;
     localparam logic [4:0]  WINDOW_EXP_MAX = 5'd20;
 
--- a/rtl/tdc_pkg.sv
+++ b/rtl/tdc_pkg.sv
@@ -3,9 +3,9 @@
 package tdc_pkg;
 
     // Sizes
-    // The FIFO depth may be 2 to 8. Depth 8 brings the partition nearest its
-    // planned size at the first synthesis.
-    localparam int FIFO_DEPTH = 8;
+    // The FIFO depth may be 2 to 8. The derivative holds 4, the depth first
+    // planned, for a smaller die.
+    localparam int FIFO_DEPTH = 4;
     localparam int CHANNELS = 8;
     localparam int CHANNEL_INDEX_WIDTH = 3;
 
--- a/tb/tdc_tb.sv
+++ b/tb/tdc_tb.sv
@@ -6,7 +6,9 @@
 
     import tdc_model_pkg::*;
 
-    localparam int FIFO_DEPTH = tdc_pkg::FIFO_DEPTH;
+    // The depth is the specification's rather than the package's, so that an
+    // RTL built at another depth fails the FIFO test
+    localparam int FIFO_DEPTH = 4;
     localparam int CONTENDED_LATENCY = 8 * FIFO_DEPTH + 6;
     localparam int APB_TIMEOUT = 20;
     localparam int APB_MAX_ACCESS = 6;
--- a/tests/unit/apb_register_tb.sv
+++ b/tests/unit/apb_register_tb.sv
@@ -13,7 +13,7 @@
     localparam logic [11:0] DROP_LOW_ADDRESS = 12'h010;
     localparam logic [11:0] DROP_HIGH_ADDRESS = 12'h014;
     localparam logic [11:0] WRAP_COUNT_ADDRESS = 12'h100;
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
+    localparam logic [31:0] ID_VALUE = 32'h7DC4_0003;
 
     logic        clk = 1'b0;
     logic        rst_n = 1'b0;
