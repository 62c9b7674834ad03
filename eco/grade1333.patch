--- a/rtl/bin_update.sv
+++ b/rtl/bin_update.sv
@@ -28,7 +28,8 @@
     logic [39:0] write_mask;
     logic [39:0] memory_data;
     logic [23:0] count;
-    logic [23:0] low_ones;
+    logic [23:0] memory_next;
+    logic [23:0] bypass_next;
     logic [23:0] count_next;
     logic        address_match;
     logic [39:0] bypass_data;
@@ -72,16 +73,31 @@
     assign count = bypass_count ? bypass_data[23:0] : memory_data[23:0];
     assign center = bypass_center ? bypass_data[39:24] : memory_data[39:24];
 
-    // Increment through a parallel prefix of the low bits, because the
-    // increment sits in the read-modify-write loop behind the memory access.
-    always_comb begin
-        low_ones = count;
-        for (int span = 1; span < 24; span = span * 2)
-            for (int index = 23; index >= span; index--)
-                low_ones[index] = low_ones[index] & low_ones[index - span];
-    end
+    // Increment in groups of six bits, each group chosen by the carry into
+    // it, so that no carry runs through all 24 bits behind the memory access
+    function automatic logic [23:0] increment(input logic [23:0] value);
+        logic [23:0] result;
+        logic [5:0]  group_value;
+        logic [5:0]  group_ones;
+        logic        carry;
+
+        carry = 1'b1;
+        for (int group = 0; group < 4; group++) begin
+            group_value = value[group * 6 +: 6];
+            group_ones = group_value;
+            for (int index = 1; index < 6; index++)
+                group_ones[index] = group_ones[index] & group_ones[index - 1];
+            result[group * 6 +: 6] = carry ? group_value ^ {group_ones[4:0], 1'b1} : group_value;
+            carry = carry & group_ones[5];
+        end
+        return result;
+    endfunction
 
-    assign count_next = count ^ {low_ones[22:0], 1'b1};
+    // Increment the memory's word and the bypassed word side by side, and
+    // select after the increment, so that the bypass select leaves the loop
+    assign memory_next = increment(memory_data[23:0]);
+    assign bypass_next = increment(bypass_data[23:0]);
+    assign count_next = bypass_count ? bypass_next : memory_next;
 
     // A window never holds more than 2^20 counts
     assign window_count = count[20:0];
--- a/rtl/bin_calibrator.sv
+++ b/rtl/bin_calibrator.sv
@@ -33,6 +33,7 @@
     logic [4:0]  walk_exp;
     logic [7:0]  pick;
     logic [2:0]  pick_channel;
+    logic [4:0]  pick_exp;
     logic        reading;
     logic        read_taken;
     logic        granted;
@@ -41,8 +42,10 @@
     logic [4:0]  sampled_bin;
     logic [20:0] sampled_count;
     logic [20:0] prefix;
+    logic [21:0] prefix_sum;
     logic [21:0] position;
     logic [36:0] scaled;
+    logic [21:0] saturate_mask;
     logic [15:0] center;
     logic        last_write;
 
@@ -51,14 +54,42 @@
     assign pick_channel = channel_index(pick);
     assign walk_start = pick;
 
+    // Take the picked channel's window through its one-hot grant, which
+    // leaves the index encoder out of the path
+    always_comb begin
+        pick_exp = '0;
+        for (int channel = 0; channel < 8; channel++)
+            pick_exp = pick_exp | (window_exp[channel] & {5{pick[channel]}});
+    end
+
     // Issue the reads in bin order
     assign read_request = reading ? (8'd1 << walk_channel) : '0;
     assign read_taken = reading & read_grant[walk_channel];
 
-    // Scale (2P + N) by 2^(15 - W) and saturate at 0xFFFF
-    assign position = {prefix, 1'b0} + {1'b0, sampled_count};
+    // Add through a parallel prefix of carries, because the accumulator is a
+    // one-cycle loop and the center's scaling follows the same sum
+    function automatic logic [21:0] prefix_add(input logic [21:0] left, input logic [21:0] right);
+        logic [21:0] generate_bits;
+        logic [21:0] propagate_bits;
+
+        generate_bits = left & right;
+        propagate_bits = left ^ right;
+        for (int span = 1; span < 22; span = span * 2)
+            for (int index = 21; index >= span; index--) begin
+                generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - span]);
+                propagate_bits[index] = propagate_bits[index] & propagate_bits[index - span];
+            end
+        return left ^ right ^ {generate_bits[20:0], 1'b0};
+    endfunction
+
+    assign prefix_sum = prefix_add({1'b0, prefix}, {1'b0, sampled_count});
+
+    // Scale (2P + N) by 2^(15 - W) and saturate at 0xFFFF. The saturation
+    // tests the sum against a mask decoded from W, beside the shift.
+    assign position = prefix_add({prefix, 1'b0}, {1'b0, sampled_count});
     assign scaled = {position, 15'd0} >> walk_exp;
-    assign center = (scaled[36:16] != '0) ? 16'hFFFF : scaled[15:0];
+    assign saturate_mask = ~22'd0 << (walk_exp + 6'd1);
+    assign center = ((position & saturate_mask) != '0) ? 16'hFFFF : scaled[15:0];
 
     // Walk control
     assign last_write = walking && write_enable != '0 && write_bin == 5'd31;
@@ -76,7 +107,7 @@
         end else if (pick != '0) begin
             walking <= 1'b1;
             walk_channel <= pick_channel;
-            walk_exp <= window_exp[pick_channel];
+            walk_exp <= pick_exp;
             reading <= 1'b1;
             read_bin <= '0;
             prefix <= '0;
@@ -89,7 +120,7 @@
                     reading <= 1'b0;
             end
             if (sampled)
-                prefix <= prefix + sampled_count;
+                prefix <= prefix_sum[20:0];
         end
     end
 
