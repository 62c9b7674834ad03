Revision 3: wrap check from bin 6 and bin 22, ID 0x7DC0_0003

--- a/model/tdc_model.sv
+++ b/model/tdc_model.sv
@@ -12,6 +12,10 @@
     localparam int OUTPUT_DELAY = 3;
     localparam int LATENCY = FIFO_DELAY + 1 + OUTPUT_DELAY;
 
+    // First bins of the wrap check, where both counts have settled
+    localparam int CHECK_LOW_FIRST_BIN = 6;
+    localparam int CHECK_HIGH_FIRST_BIN = 22;
+
     // Margins where the specification gives a bound rather than a cycle
     localparam int RESET_FLUSH = 12;
     localparam int STROBE_BAND = 6;
@@ -35,7 +39,7 @@
     localparam logic [11:0] ADDR_DROP_LOW = 12'h010;
     localparam logic [11:0] ADDR_DROP_HIGH = 12'h014;
     localparam logic [11:0] ADDR_WRAP_COUNT = 12'h100;
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0002;
+    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
     localparam logic [31:0] CONTROL_RESET = 32'h0000_0A01;
 
     // Hit outcomes
@@ -112,9 +116,9 @@
     function automatic bit wrap_failed(int bin, logic [11:0] count_a, logic [11:0] count_b);
         logic [11:0] difference;
         difference = count_a - count_b;
-        if (bin >= 4 && bin <= 15)
+        if (bin >= CHECK_LOW_FIRST_BIN && bin <= 15)
             return difference != 12'd1;
-        if (bin >= 20)
+        if (bin >= CHECK_HIGH_FIRST_BIN)
             return difference != 12'd0;
         return 1'b0;
     endfunction
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -30,7 +30,7 @@
     output logic [4:0]  window_exp
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h7DC0_0002;
+    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
     localparam logic [4:0]  WINDOW_EXP_MIN = 5'd5;
     localparam logic [4:0]  WINDOW_EXP_MAX = 5'd20;
 
--- a/rtl/tdc_pkg.sv
+++ b/rtl/tdc_pkg.sv
@@ -13,8 +13,8 @@
     localparam int RESOLVE_A_FIRST_BIN = 8;
     localparam int RESOLVE_B_FIRST_BIN = 24;
     localparam int COUNT_B_STEP_BIN = 16;
-    localparam int CHECK_LOW_FIRST_BIN = 4;
-    localparam int CHECK_HIGH_FIRST_BIN = 20;
+    localparam int CHECK_LOW_FIRST_BIN = 6;
+    localparam int CHECK_HIGH_FIRST_BIN = 22;
 
     // Timestamp fields
     localparam int TIMESTAMP_WIDTH = 40;
--- a/tb/tdc_tb.sv
+++ b/tb/tdc_tb.sv
@@ -219,9 +219,9 @@
         count_b = (plan.bin < 16) ? period - 12'd1 : period;
 
         // Unsettled counts may be caught in any carry state
-        if (plan.bin <= 3)
+        if (plan.bin < CHECK_LOW_FIRST_BIN)
             count_a = mix(period - 12'd1, period);
-        if (plan.bin >= 16 && plan.bin <= 19)
+        if (plan.bin >= 16 && plan.bin < CHECK_HIGH_FIRST_BIN)
             count_b = mix(period - 12'd1, period);
         if (plan.mode == MODE_DISAGREE) begin
             logic [11:0] offset;
--- a/tb/tdc_tests.svh
+++ b/tb/tdc_tests.svh
@@ -281,6 +281,64 @@
 
     // Coarse counts, wrap check and epoch extension
 
+    // Bins on either side of the first checked bins, sent to channels 0 to 5 of a west and an east partition
+    int edge_bins[6] = '{4, 5, 6, 20, 21, 22};
+    int edge_partitions[2] = '{0, 7};
+    int edge_counts[64];
+    int edge_last_bin[64];
+
+    // A hit in bin whose count that the resolver does not choose is moved by offset
+    function automatic hit_plan_t plan_disagreement(int bin, int now, logic [11:0] offset);
+        hit_plan_t plan;
+        logic [11:0] period;
+        period = fe_count(now);
+        plan = plan_bin(bin);
+        plan.mode = MODE_RAW;
+        plan.phase = encode_bin(bin);
+        plan.count_a = period;
+        plan.count_b = (bin < 16) ? period - 12'd1 : period;
+        if (bin < 8)
+            plan.count_a = plan.count_a + offset;
+        else
+            plan.count_b = plan.count_b + offset;
+        return plan;
+    endfunction
+
+    // Give each of channels 0 to 5 of a partition one disagreement, channel c in bin edge_bins[(c + rotation) % 6]
+    task automatic send_edge_disagreements(int partition, int rotation, logic [11:0] offset);
+        for (int local_channel = 0; local_channel < 6; local_channel++) begin
+            int channel;
+            int bin;
+            hit_class_t outcome;
+            channel = 8 * partition + local_channel;
+            bin = edge_bins[(local_channel + rotation) % 6];
+            outcome = model.classify(channel, cycle + 1);
+            if (outcome == HIT_AMBIGUOUS || outcome == HIT_REJECTED) begin
+                error($sformatf("channel %0d cannot take a hit in cycle %0d", channel, cycle + 1));
+                continue;
+            end
+            plan_hit(channel, plan_disagreement(bin, cycle + 1, offset));
+            edge_last_bin[channel] = bin;
+            if (bin == 6 || bin == 22)
+                edge_counts[channel]++;
+        end
+    endtask
+
+    // Read the counters of those channels once their errors have arrived
+    task automatic check_edge_counters(string step);
+        wait_drained();
+        foreach (edge_partitions[index])
+            for (int local_channel = 0; local_channel < 6; local_channel++) begin
+                int channel;
+                logic [31:0] data;
+                channel = 8 * edge_partitions[index] + local_channel;
+                reg_read(ADDR_WRAP_COUNT + 12'(4 * channel), data);
+                if (data !== 32'(edge_counts[channel]))
+                    error($sformatf("%s: WRAP_COUNT %0d reads %0d, expected %0d in all (this time bin %0d)",
+                        step, channel, data, edge_counts[channel], edge_last_bin[channel]));
+            end
+    endtask
+
     task automatic test_counts();
         start_up();
 
@@ -336,6 +394,33 @@
             reg_write(ADDR_WRAP_COUNT + 12'(4 * channel), random_word());
         for (int channel = 0; channel < 64; channel += 5)
             reg_check(ADDR_WRAP_COUNT + 12'(4 * channel));
+
+        $display("[%0d] counts: disagreements in bins 4, 5, 6, 20, 21 and 22 on partitions 0 and 7, counted in 6 and 22 alone", cycle);
+        foreach (edge_partitions[index])
+            for (int local_channel = 0; local_channel < 6; local_channel++) begin
+                int channel;
+                channel = 8 * edge_partitions[index] + local_channel;
+                reg_write(ADDR_WRAP_COUNT + 12'(4 * channel), 32'h0);
+                edge_counts[channel] = 0;
+            end
+        foreach (edge_partitions[index])
+            send_edge_disagreements(edge_partitions[index], 0, 12'(1 + random_below(4095)));
+        @(cycle_done);
+        check_edge_counters("mid-shot");
+
+        // Put the west partition's hits in the last period before the wrap and the east's in the first after,
+        // each one count off across the wrap
+        begin
+            int wrap_time;
+            wrap_time = 4096 * ((cycle + 1 - fe_strobe_last - 3) / 4096 + 1);
+            $display("[%0d] counts: the same bins on other channels at the count wrap 4095 to 0 (shot time %0d)", cycle, wrap_time);
+            wait_shot_time(wrap_time - 1);
+            send_edge_disagreements(edge_partitions[0], 1, 12'd1);
+            @(cycle_done);
+            send_edge_disagreements(edge_partitions[1], 1, 12'hFFF);
+            @(cycle_done);
+            check_edge_counters("count wrap");
+        end
     endtask
 
     // Calibration windows and walks
@@ -849,7 +934,7 @@
         for (int channel = 0; channel < 64; channel++)
             for (int count = 0; count < 1 + channel % 4; count++) begin
                 hit_plan_t plan;
-                plan = plan_bin(4 + random_below(12));
+                plan = plan_bin(6 + random_below(10));
                 plan.mode = MODE_DISAGREE;
                 asap[channel].push_back(plan);
             end
@@ -872,7 +957,7 @@
             begin
                 for (int step = 0; step < 120; step++) begin
                     hit_plan_t plan;
-                    plan = plan_bin(20 + random_below(12));
+                    plan = plan_bin(22 + random_below(10));
                     plan.mode = MODE_DISAGREE;
                     plan_hit(9, plan);
                     wait_cycles(2);
@@ -1079,7 +1164,7 @@
         $display("[%0d] long: one hit every cycle on channel 24, a W = 10 window then a W = 16 window", cycle);
         for (int step = 0; step < 1024 + 65536; step++) begin
             hit_plan_t plan;
-            plan = plan_bin(random_below(2) == 0 ? 5 : 20 + random_below(12));
+            plan = plan_bin(random_below(2) == 0 ? 6 : 22 + random_below(10));
             plan.mode = MODE_DISAGREE;
             asap[24].push_back(plan);
         end
--- a/tests/unit/apb_register_tb.sv
+++ b/tests/unit/apb_register_tb.sv
@@ -13,6 +13,7 @@
     localparam logic [11:0] DROP_LOW_ADDRESS = 12'h010;
     localparam logic [11:0] DROP_HIGH_ADDRESS = 12'h014;
     localparam logic [11:0] WRAP_COUNT_ADDRESS = 12'h100;
+    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
 
     logic        clk = 1'b0;
     logic        rst_n = 1'b0;
@@ -208,6 +209,13 @@
         check(name, !error);
     endtask
 
+    task automatic write_refused(input string name, input logic [11:0] address, input logic [31:0] value);
+        logic [31:0] data;
+        logic        error;
+        normal(1'b1, address, value, data, error);
+        check(name, error);
+    endtask
+
     // Pulse error inputs for one core cycle
     task automatic pulse(input logic [63:0] wrap, input logic [63:0] drop);
         @(posedge clk);
@@ -260,7 +268,7 @@
             @(posedge apb_pclk);
 
         $display("identification and reset values");
-        expect_read("ID", ID_ADDRESS, 32'h7DC0_0001);
+        expect_read("ID", ID_ADDRESS, ID_VALUE);
         expect_read("CONTROL reset", CONTROL_ADDRESS, 32'h0000_0A01);
         expect_read("STATUS reset", STATUS_ADDRESS, 32'h0000_0000);
         expect_read("DROP_LOW reset", DROP_LOW_ADDRESS, 32'h0);
@@ -276,8 +284,8 @@
         write_register("CONTROL all ones", CONTROL_ADDRESS, 32'hFFFF_FFFF);
         expect_read("CONTROL unused bits", CONTROL_ADDRESS, 32'h0000_1401);
         expect_read("byte address bits ignored", CONTROL_ADDRESS + 12'd3, 32'h0000_1401);
-        write_register("ID is read only", ID_ADDRESS, 32'h0);
-        expect_read("ID unchanged", ID_ADDRESS, 32'h7DC0_0001);
+        write_refused("ID is read only", ID_ADDRESS, 32'h0);
+        expect_read("ID unchanged", ID_ADDRESS, ID_VALUE);
 
         $display("status");
         ready <= 8'hA5;
@@ -285,7 +293,7 @@
         repeat (3)
             @(posedge clk);
         expect_read("STATUS", STATUS_ADDRESS, 32'h0000_01A5);
-        write_register("STATUS is read only", STATUS_ADDRESS, 32'h0);
+        write_refused("STATUS is read only", STATUS_ADDRESS, 32'h0);
         expect_read("STATUS unchanged", STATUS_ADDRESS, 32'h0000_01A5);
 
         $display("unmapped addresses");
@@ -340,7 +348,7 @@
             logic        second_error;
             normal(1'b0, ID_ADDRESS, '0, first, first_error);
             normal(1'b0, CONTROL_ADDRESS, '0, second, second_error);
-            check("back-to-back reads", first == 32'h7DC0_0001 && second == 32'h0000_1401 && !first_error && !second_error);
+            check("back-to-back reads", first == ID_VALUE && second == 32'h0000_1401 && !first_error && !second_error);
         end
 
         $display("core reset while idle");
@@ -364,15 +372,15 @@
         $display("first access after core reset");
         reset_core(50000);
         transfer(1'b0, ID_ADDRESS, '0, data, error, cycles);
-        check("first read after core reset", error ? data == '0 : data == 32'h7DC0_0001);
-        expect_read("ID after core reset", ID_ADDRESS, 32'h7DC0_0001);
+        check("first read after core reset", error ? data == '0 : data == ID_VALUE);
+        expect_read("ID after core reset", ID_ADDRESS, ID_VALUE);
 
         $display("core reset during transfers");
         for (int offset = 0; offset < 80; offset++) begin
             fork
                 begin
                     transfer(1'b0, ID_ADDRESS, '0, data, error, cycles);
-                    check("read cut by core reset", (error && data == '0) || (!error && data == 32'h7DC0_0001));
+                    check("read cut by core reset", (error && data == '0) || (!error && data == ID_VALUE));
                     check("read cut by core reset ends", cycles < 10);
                 end
                 begin
@@ -420,7 +428,7 @@
             check("first access after APB reset", data == 32'h0000_0A01 && !error);
             if (cycles > longest_after_reset)
                 longest_after_reset = cycles;
-            expect_read("ID after APB reset", ID_ADDRESS, 32'h7DC0_0001);
+            expect_read("ID after APB reset", ID_ADDRESS, ID_VALUE);
         end
 
         $display("psel during APB reset");
@@ -434,7 +442,7 @@
         apb_presetn <= 1'b1;
         repeat (3)
             @(posedge apb_pclk);
-        expect_read("ID after APB reset", ID_ADDRESS, 32'h7DC0_0001);
+        expect_read("ID after APB reset", ID_ADDRESS, ID_VALUE);
 
         $display("access phase took %0d to %0d cycles, %0d right after an APB reset", fewest_cycles, most_cycles, longest_after_reset);
         check("access length", fewest_cycles >= 4 && most_cycles <= 6);
--- a/tests/unit/coarse_resolver_tb.sv
+++ b/tests/unit/coarse_resolver_tb.sv
@@ -64,12 +64,12 @@
 
         // Multi-bit carry caught in the unsettled bins
         $display("resolver: carries inside the unsettled bins");
-        for (int b = 0; b < 4; b++) begin
+        for (int b = 0; b < 6; b++) begin
             check(5'(b), 12'hFFF, 12'h7FF, 7'h01, {6'h00, 12'h800}, 1'b0, "A mid-carry");
             check(5'(b), 12'h000, 12'h7FF, 7'h01, {6'h00, 12'h800}, 1'b0, "A mid-carry");
             check(5'(b), 12'h8FF, 12'h7FF, 7'h01, {6'h00, 12'h800}, 1'b0, "A mid-carry");
         end
-        for (int b = 16; b < 20; b++) begin
+        for (int b = 16; b < 22; b++) begin
             check(5'(b), 12'h800, 12'hFFF, 7'h01, {6'h00, 12'h800}, 1'b0, "B mid-carry");
             check(5'(b), 12'h800, 12'h000, 7'h01, {6'h00, 12'h800}, 1'b0, "B mid-carry");
             check(5'(b), 12'h800, 12'h0FF, 7'h01, {6'h00, 12'h800}, 1'b0, "B mid-carry");
@@ -77,12 +77,25 @@
 
         // Real disagreements in the settled bins
         $display("resolver: disagreements pulse the wrap error");
-        check(5'd4, 12'h123, 12'h100, 7'h00, {6'h00, 12'h101}, 1'b1, "disagree");
+        check(5'd6, 12'h123, 12'h100, 7'h00, {6'h00, 12'h101}, 1'b1, "disagree");
         check(5'd10, 12'h123, 12'h100, 7'h00, {6'h00, 12'h123}, 1'b1, "disagree");
         check(5'd15, 12'h000, 12'h000, 7'h00, {6'h00, 12'h000}, 1'b1, "disagree");
-        check(5'd20, 12'h124, 12'h123, 7'h00, {6'h00, 12'h124}, 1'b1, "disagree");
+        check(5'd22, 12'h124, 12'h123, 7'h00, {6'h00, 12'h124}, 1'b1, "disagree");
         check(5'd31, 12'h000, 12'hFFF, 7'h01, {6'h00, 12'hFFF}, 1'b1, "disagree");
 
+        // Disagreements of one count across the wrap, on both sides of the first checked bins
+        $display("resolver: bins 4 to 6 and 20 to 22, checked from 6 and 22");
+        for (int b = 4; b <= 6; b++) begin
+            check(5'(b), 12'h000, 12'hFFF, 7'h01, {6'h00, 12'h000}, 1'b0, "low edge, settled");
+            check(5'(b), 12'h000, 12'h000, 7'h01, {6'h00, 12'h001}, b == 6, "low edge, A - B = 0");
+            check(5'(b), 12'h001, 12'hFFF, 7'h01, {6'h00, 12'h000}, b == 6, "low edge, A - B = 2");
+        end
+        for (int b = 20; b <= 22; b++) begin
+            check(5'(b), 12'h000, 12'h000, 7'h01, {6'h00, 12'h000}, 1'b0, "high edge, settled");
+            check(5'(b), 12'h000, 12'hFFF, 7'h01, {6'h00, 12'h000}, b == 22, "high edge, A - B = 1");
+            check(5'(b), 12'hFFF, 12'h000, 7'h01, {6'h00, 12'hFFF}, b == 22, "high edge, A - B = FFF");
+        end
+
         // Epoch extension with the overlap bit
         $display("resolver: epoch extension");
         check(5'd10, 12'h7FF, 12'h7FE, 7'b0000100, {6'd2, 12'h7FF}, 1'b0, "count low half");
