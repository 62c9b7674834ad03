diff -ruN a/model/tdc_model.sv b/model/tdc_model.sv
--- a/model/tdc_model.sv
+++ b/model/tdc_model.sv
@@ -35,7 +35,7 @@
     localparam logic [11:0] ADDR_DROP_LOW = 12'h010;
     localparam logic [11:0] ADDR_DROP_HIGH = 12'h014;
     localparam logic [11:0] ADDR_WRAP_COUNT = 12'h100;
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0001;
+    localparam logic [31:0] ID_VALUE = 32'h7DC0_0002;
     localparam logic [31:0] CONTROL_RESET = 32'h0000_0A01;
 
     // Hit outcomes
@@ -759,6 +759,13 @@
                 || word == ADDR_DROP_HIGH || (word >= ADDR_WRAP_COUNT && word < ADDR_WRAP_COUNT + 12'h100);
         endfunction
 
+        // Transfers answered with pslverr
+        function bit refused(logic [11:0] address, bit write);
+            logic [11:0] word;
+            word = {address[11:2], 2'b00};
+            return !mapped(address) || (write && (word == ADDR_ID || word == ADDR_STATUS));
+        endfunction
+
         function void counter_bounds(int channel, int first, int last, output int low, output int high);
             low = 0;
             high = 0;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -30,7 +30,7 @@
     output logic [4:0]  window_exp
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0001;
+    localparam logic [31:0] ID_VALUE = 32'h7DC0_0002;
     localparam logic [4:0]  WINDOW_EXP_MIN = 5'd5;
     localparam logic [4:0]  WINDOW_EXP_MAX = 5'd20;
 
@@ -61,9 +61,12 @@
     assign drop_low_hit = address == DROP_LOW_WORD;
     assign drop_high_hit = address == DROP_HIGH_WORD;
     assign wrap_hit = address[9:6] == WRAP_COUNT_BLOCK;
-    assign error = !(id_hit || control_hit || status_hit || drop_low_hit || drop_high_hit || wrap_hit);
     assign write_access = access && write;
 
+    // Refuse writes to the read-only registers
+    assign error = !(id_hit || control_hit || status_hit || drop_low_hit || drop_high_hit || wrap_hit)
+                   || (write && (id_hit || status_hit));
+
     // Clamp the window exponent
     assign written_exp = write_data[12:8];
     always_comb begin
diff -ruN a/tb/tdc_tb.sv b/tb/tdc_tb.sv
--- a/tb/tdc_tb.sv
+++ b/tb/tdc_tb.sv
@@ -496,8 +496,8 @@
             error($sformatf("APB transfer to %03h answered with unknown bits: pslverr %b prdata %08h", address, slave_error, rdata));
         near_reset = model.reset_during(first, last, fall, rise);
         if (!near_reset) begin
-            if (slave_error !== !model.mapped(address))
-                error($sformatf("%s %03h: pslverr %b, expected %b", write ? "write" : "read", address, slave_error, !model.mapped(address)));
+            if (slave_error !== model.refused(address, write))
+                error($sformatf("%s %03h: pslverr %b, expected %b", write ? "write" : "read", address, slave_error, model.refused(address, write)));
             if (access_cycles > APB_MAX_ACCESS && first > apb_reset_rise + 50)
                 error($sformatf("%s %03h took %0d access cycles", write ? "write" : "read", address, access_cycles));
             if (write)
diff -ruN a/tb/tdc_tests.svh b/tb/tdc_tests.svh
--- a/tb/tdc_tests.svh
+++ b/tb/tdc_tests.svh
@@ -801,6 +801,16 @@
 
     // Register map
 
+    // Write one address, check its pslverr, then read it back
+    task automatic write_outcome(logic [11:0] address, logic [31:0] data, bit refused);
+        logic [31:0] rdata;
+        bit slave_error;
+        apb_access(1'b1, address, data, rdata, slave_error);
+        if (slave_error !== refused)
+            error($sformatf("write %03h: pslverr %b, expected %b", address, slave_error, refused));
+        reg_check(address);
+    endtask
+
     task automatic test_registers();
         logic [11:0] mapped_addresses[$];
         logic [31:0] data;
@@ -823,13 +833,17 @@
         end
         reg_write(ADDR_CONTROL | 12'h002, 32'h0000_1F01);
         reg_check(ADDR_CONTROL | 12'h001);
-        reg_write(ADDR_CONTROL, 32'h0000_0A01);
 
-        $display("[%0d] registers: read-only registers ignore writes", cycle);
-        reg_write(ADDR_ID, 32'h1234_5678);
-        reg_check(ADDR_ID | 12'h003);
-        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
-        reg_check(ADDR_STATUS);
+        $display("[%0d] registers: a write to each register, refused only at ID, STATUS and unmapped addresses", cycle);
+        write_outcome(ADDR_ID, 32'h1234_5678, 1'b1);
+        write_outcome(ADDR_ID | 12'h003, 32'hFFFF_FFFF, 1'b1);
+        write_outcome(ADDR_CONTROL, 32'h0000_0A01, 1'b0);
+        write_outcome(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
+        write_outcome(ADDR_DROP_LOW, 32'hFFFF_FFFF, 1'b0);
+        write_outcome(ADDR_DROP_HIGH, 32'hFFFF_FFFF, 1'b0);
+        write_outcome(ADDR_WRAP_COUNT + 12'h02C, 32'h0000_0000, 1'b0);
+        write_outcome(12'h00C, 32'hFFFF_FFFF, 1'b1);
+        read_status_registers();
 
         $display("[%0d] registers: wrap error counters of all 64 channels, each counting then cleared", cycle);
         for (int channel = 0; channel < 64; channel++)
