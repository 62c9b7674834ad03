Handshake repair: the APB answer and the held transfer take no reset, with a
unit bench of the handshake under both resets

--- a/rtl/apb_interface.sv
+++ b/rtl/apb_interface.sv
@@ -84,13 +84,10 @@
     assign transfer_start = apb_psel && settled && !request && !ready_q;
     assign raise_request = transfer_start && core_running && !acknowledge_seen;
 
-    // Hold the transfer under the request
+    // Hold the transfer under the request. These registers take no reset,
+    // because the core may be taking them when an APB reset drops the request.
     always_ff @(posedge apb_pclk) begin
-        if (!apb_rst_n) begin
-            held_write <= 1'b0;
-            held_address <= '0;
-            held_write_data <= '0;
-        end else if (raise_request) begin
+        if (raise_request) begin
             held_write <= apb_pwrite;
             held_address <= apb_paddr[11:2];
             held_write_data <= apb_pwdata;
@@ -151,29 +148,33 @@
     end
 
     // Access once, answer a cycle later when the counter read has arrived,
-    // then acknowledge until the request falls. The error resets to 1 so that
-    // an answer taken as a core reset clears the response still reads as an
-    // error.
+    // then acknowledge until the request falls
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             access <= 1'b0;
             respond <= 1'b0;
             acknowledge <= 1'b0;
-            response_data <= '0;
-            response_error <= 1'b1;
         end else begin
             access <= take_request;
             respond <= access;
             if (respond) begin
                 acknowledge <= 1'b1;
-                response_data <= access_write ? '0 : reg_read_data;
-                response_error <= reg_error;
             end else if (!request_seen) begin
                 acknowledge <= 1'b0;
             end
         end
     end
 
+    // Hold the answer under the acknowledge. These registers take no reset,
+    // because the APB side may be taking them when a core reset drops the
+    // acknowledge. It refuses the transfer once it sees the core in reset.
+    always_ff @(posedge clk) begin
+        if (respond) begin
+            response_data <= access_write ? '0 : reg_read_data;
+            response_error <= reg_error;
+        end
+    end
+
     assign reg_access = access;
     assign reg_write = access_write;
     assign reg_address = access_address;
--- a/tests/unit/apb_handshake.f
+++ b/tests/unit/apb_handshake.f
@@ -0,0 +1,3 @@
+rtl/bit_synchronizer.sv
+rtl/reset_synchronizer.sv
+rtl/apb_interface.sv
--- a/tests/unit/apb_handshake_tb.sv
+++ b/tests/unit/apb_handshake_tb.sv
@@ -0,0 +1,570 @@
+// APB handshake under resets
+
+module apb_handshake_tb;
+
+    timeunit 1ps;
+    timeprecision 100fs;
+
+    // Core edges fall on whole and half picoseconds, APB edges 0.3 ps and
+    // reset edges 0.7 ps past a whole picosecond. No reset edge then meets a
+    // clock edge, and the two clocks never share an edge.
+    localparam realtime CORE_HALF_PERIOD = 471.5;
+    localparam realtime APB_PERIOD = 10000.0;
+    localparam realtime APB_PHASE = 3217.3;
+    localparam realtime RESET_SKEW = 0.4;
+    localparam realtime CORE_RESET_LENGTH = 50000.0;
+    localparam realtime APB_RESET_LENGTH = 40000.0;
+
+    // Reset sweeps, as offsets from the start of the setup phase
+    localparam realtime SWEEP_START = -10000.0;
+    localparam realtime SWEEP_STEP = 100.0;
+    localparam int READ_STEPS = 701;
+    localparam int BACK_TO_BACK_STEPS = 801;
+    localparam int WRITE_STEPS = 701;
+
+    localparam logic [11:0] ID_ADDRESS = 12'h000;
+    localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
+    localparam logic [11:0] UNMAPPED_ADDRESS = 12'h00C;
+    localparam logic [9:0]  ID_WORD = 10'h000;
+    localparam logic [9:0]  CONTROL_WORD = 10'h001;
+    localparam logic [31:0] ID_VALUE = 32'h7DC0_0003;
+    localparam logic [31:0] CONTROL_RESET = 32'h0000_0A01;
+    localparam int REPORT_LIMIT = 20;
+
+    logic        clk = 1'b0;
+    logic        rst_n = 1'b0;
+    logic        apb_pclk = 1'b0;
+    logic        apb_presetn = 1'b0;
+    logic        apb_psel = 1'b0;
+    logic        apb_penable = 1'b0;
+    logic        apb_pwrite = 1'b0;
+    logic [11:0] apb_paddr = '0;
+    logic [31:0] apb_pwdata = '0;
+    logic [31:0] apb_prdata;
+    logic        apb_pready;
+    logic        apb_pslverr;
+
+    logic        core_rst_n;
+    logic        apb_rst_n;
+    logic        reg_access;
+    logic        reg_write;
+    logic [9:0]  reg_address;
+    logic [31:0] reg_write_data;
+    logic [31:0] reg_read_data;
+    logic        reg_error;
+    logic [31:0] control;
+
+    int passed = 0;
+    int failed = 0;
+    int answer_changes = 0;
+    int held_changes = 0;
+    int failures_by_check [string];
+
+    // Outcome boundaries of each sweep
+    logic        outcome_seen [4] = '{4{1'b0}};
+    logic        last_outcome [4];
+    realtime     last_offset [4];
+    int          outcome_changes [4] = '{4{0}};
+    string       boundaries [4] = '{4{""}};
+
+    // First accesses after the resets
+    int          refused_after_core [3] = '{3{0}};
+    int          normal_after_core [3] = '{3{0}};
+    int          fewest_after_apb = 1000;
+    int          most_after_apb = 0;
+
+    // Clocks with unrelated phases
+    always #(CORE_HALF_PERIOD) clk = !clk;
+    initial begin
+        #(APB_PHASE);
+        forever begin
+            apb_pclk = 1'b1;
+            #(APB_PERIOD / 2);
+            apb_pclk = 1'b0;
+            #(APB_PERIOD / 2);
+        end
+    end
+
+    reset_synchronizer u_reset_sync_core (
+        .clk        (clk),
+        .reset_in_n (rst_n),
+        .rst_n      (core_rst_n)
+    );
+
+    reset_synchronizer u_reset_sync_apb (
+        .clk        (apb_pclk),
+        .reset_in_n (apb_presetn),
+        .rst_n      (apb_rst_n)
+    );
+
+    apb_interface u_apb_interface (
+        .apb_pclk       (apb_pclk),
+        .apb_rst_n      (apb_rst_n),
+        .apb_psel       (apb_psel),
+        .apb_penable    (apb_penable),
+        .apb_pwrite     (apb_pwrite),
+        .apb_paddr      (apb_paddr),
+        .apb_pwdata     (apb_pwdata),
+        .apb_prdata     (apb_prdata),
+        .apb_pready     (apb_pready),
+        .apb_pslverr    (apb_pslverr),
+        .clk            (clk),
+        .rst_n          (core_rst_n),
+        .reg_access     (reg_access),
+        .reg_write      (reg_write),
+        .reg_address    (reg_address),
+        .reg_write_data (reg_write_data),
+        .reg_read_data  (reg_read_data),
+        .reg_error      (reg_error)
+    );
+
+    // Register model, answering one cycle after the access. CONTROL keeps all
+    // 32 bits here so that a torn or cleared word shows in any bit.
+    always_ff @(posedge clk) begin
+        if (!core_rst_n) begin
+            control <= CONTROL_RESET;
+            reg_read_data <= '0;
+            reg_error <= 1'b0;
+        end else if (reg_access) begin
+            reg_read_data <= '0;
+            reg_error <= 1'b0;
+            if (reg_address == ID_WORD) begin
+                reg_read_data <= ID_VALUE;
+                reg_error <= reg_write;
+            end else if (reg_address == CONTROL_WORD) begin
+                reg_read_data <= control;
+                if (reg_write)
+                    control <= reg_write_data;
+            end else begin
+                reg_error <= 1'b1;
+            end
+        end
+    end
+
+    // Hold the answer while the APB side may take it
+    assert property (@(posedge clk)
+        u_apb_interface.acknowledge_seen && u_apb_interface.request
+        |=> $stable({u_apb_interface.response_data, u_apb_interface.response_error}))
+    else begin
+        answer_changes++;
+        if (answer_changes <= REPORT_LIMIT)
+            $display("FAIL answer changed under acknowledge_seen and request at the clk edge of %0.3f ns",
+                     ($realtime - 2 * CORE_HALF_PERIOD) / 1000.0);
+    end
+
+    // Hold the transfer while the core may take it
+    assert property (@(posedge apb_pclk)
+        u_apb_interface.request_seen
+        |=> $stable({u_apb_interface.held_write, u_apb_interface.held_address, u_apb_interface.held_write_data}))
+    else begin
+        held_changes++;
+        if (held_changes <= REPORT_LIMIT)
+            $display("FAIL held transfer changed under request_seen at the apb_pclk edge of %0.3f ns",
+                     ($realtime - APB_PERIOD) / 1000.0);
+    end
+
+    // pready must be low whenever apb_presetn is
+    always @(apb_presetn or apb_pready) begin
+        #1;
+        if (!apb_presetn && apb_pready)
+            check("pready low in APB reset", 1'b0);
+    end
+
+    // Stop a hung run
+    initial begin
+        #20ms;
+        $display("watchdog expired");
+        $display("%0d passed, %0d failed", passed, failed + 1);
+        $fatal(1, "watchdog");
+    end
+
+    task automatic check(input string name, input logic good, input string detail = "");
+        if (good === 1'b1) begin
+            passed++;
+        end else begin
+            failed++;
+            if (failures_by_check.exists(name))
+                failures_by_check[name]++;
+            else
+                failures_by_check[name] = 1;
+            if (failed <= REPORT_LIMIT) begin
+                $display("FAIL %s at %0.1f ns", name, $realtime / 1000.0);
+                if (detail != "")
+                    $display("  %s", detail);
+            end else if (failed == REPORT_LIMIT + 1) begin
+                $display("further failures are counted but not shown");
+            end
+        end
+    endtask
+
+    function automatic string ns(input realtime value);
+        return $sformatf("%0.4f ns", value / 1000.0);
+    endfunction
+
+    task automatic idle(input int cycles);
+        repeat (cycles)
+            @(posedge apb_pclk);
+    endtask
+
+    // Run one transfer from its setup phase and count its access cycles
+    task automatic transfer(
+        input  logic        write,
+        input  logic [11:0] address,
+        input  logic [31:0] write_data,
+        output logic [31:0] read_data,
+        output logic        error,
+        output int          cycles
+    );
+        apb_psel <= 1'b1;
+        apb_penable <= 1'b0;
+        apb_pwrite <= write;
+        apb_paddr <= address;
+        apb_pwdata <= write_data;
+        @(posedge apb_pclk);
+        apb_penable <= 1'b1;
+        cycles = 0;
+        do begin
+            @(posedge apb_pclk);
+            cycles++;
+        end while (!apb_pready && cycles < 50);
+        read_data = apb_prdata;
+        error = apb_pslverr;
+        apb_psel <= 1'b0;
+        apb_penable <= 1'b0;
+        apb_pwrite <= 1'b0;
+    endtask
+
+    task automatic expect_transfer(
+        input string       name,
+        input logic        write,
+        input logic [11:0] address,
+        input logic [31:0] write_data,
+        input logic [31:0] expected_data,
+        input logic        expected_error,
+        input int          expected_cycles
+    );
+        logic [31:0] data;
+        logic        error;
+        int          cycles;
+        transfer(write, address, write_data, data, error, cycles);
+        check(name, data == expected_data && error == expected_error && cycles == expected_cycles,
+              $sformatf("prdata 0x%08h pslverr %0d after %0d cycles", data, error, cycles));
+    endtask
+
+    // Track where the outcome of a sweep changes
+    task automatic note_outcome(
+        input int      sweep,
+        input realtime offset,
+        input logic    outcome,
+        input string   low_name,
+        input string   high_name
+    );
+        string change;
+        if (outcome_seen[sweep] && outcome != last_outcome[sweep]) begin
+            change = $sformatf("%s up to %s, %s from %s",
+                               last_outcome[sweep] ? high_name : low_name, ns(last_offset[sweep]),
+                               outcome ? high_name : low_name, ns(offset));
+            $display("  outcome changes: %s", change);
+            outcome_changes[sweep]++;
+            boundaries[sweep] = {boundaries[sweep], boundaries[sweep] == "" ? "" : "; ", change};
+        end
+        outcome_seen[sweep] = 1'b1;
+        last_outcome[sweep] = outcome;
+        last_offset[sweep] = offset;
+    endtask
+
+    task automatic progress(input int step, input int steps);
+        if (step % 100 == 0)
+            $display("  step %0d of %0d, reset falls %0.1f ns from the setup phase", step, steps,
+                     (SWEEP_START + step * SWEEP_STEP) / 1000.0);
+    endtask
+
+    task automatic pulse_core_reset(output realtime fall_time, output realtime rise_time);
+        rst_n = 1'b0;
+        fall_time = $realtime;
+        #(CORE_RESET_LENGTH);
+        rst_n = 1'b1;
+        rise_time = $realtime;
+    endtask
+
+    // Access from the first, second or third apb_pclk edge after a core reset, then again
+    task automatic after_core_reset(input int late_edges, input realtime rise_time);
+        logic [31:0] data;
+        logic        error;
+        int          cycles;
+        int          edge_index;
+        realtime     start;
+
+        @(posedge apb_pclk);
+        repeat (late_edges)
+            @(posedge apb_pclk);
+        start = $realtime;
+        edge_index = int'($floor((start - rise_time) / APB_PERIOD));
+        transfer(1'b0, CONTROL_ADDRESS, '0, data, error, cycles);
+        if (edge_index > 2)
+            edge_index = 2;
+        if (error)
+            refused_after_core[edge_index]++;
+        else
+            normal_after_core[edge_index]++;
+        if (edge_index < 2)
+            check("access just after core reset refused or normal",
+                  (error && data == '0 && cycles == 1) || (!error && data == CONTROL_RESET && cycles <= 5),
+                  $sformatf("setup began %s after rst_n rose: prdata 0x%08h pslverr %0d after %0d cycles",
+                            ns(start - rise_time), data, error, cycles));
+        else
+            check("access after the core reset wait completes normally",
+                  !error && data == CONTROL_RESET && cycles <= 5,
+                  $sformatf("setup began %s after rst_n rose: prdata 0x%08h pslverr %0d after %0d cycles",
+                            ns(start - rise_time), data, error, cycles));
+
+        transfer(1'b0, CONTROL_ADDRESS, '0, data, error, cycles);
+        check("register at its reset value after the core reset",
+              !error && data == CONTROL_RESET && cycles <= 5,
+              $sformatf("prdata 0x%08h pslverr %0d after %0d cycles", data, error, cycles));
+    endtask
+
+    // Core reset across a read, alone or right after a write
+    task automatic read_trial(input logic back_to_back, input int step);
+        logic [31:0] value;
+        logic [31:0] data;
+        logic        error;
+        int          cycles;
+        logic [31:0] first_data;
+        logic        first_error;
+        int          first_cycles;
+        int          changes_before;
+        realtime     offset;
+        realtime     first_start;
+        realtime     setup_start;
+        realtime     last_error_edge;
+        realtime     fall_time;
+        realtime     rise_time;
+        logic        expect_error;
+        string       detail;
+
+        value = 32'hC3A5_0000 | step;
+        offset = SWEEP_START + step * SWEEP_STEP + RESET_SKEW;
+        changes_before = answer_changes;
+        if (!back_to_back) begin
+            transfer(1'b1, CONTROL_ADDRESS, value, data, error, cycles);
+            check("write ahead of the isolated read", !error && cycles == 4);
+        end
+        idle(3);
+
+        // The write ahead of a back-to-back read takes one setup and four access cycles
+        fork
+            begin
+                @(posedge apb_pclk);
+                first_start = $realtime;
+                if (back_to_back) begin
+                    transfer(1'b1, CONTROL_ADDRESS, value, first_data, first_error, first_cycles);
+                    check("write ahead of the back-to-back read", !first_error && first_cycles == 4);
+                end
+                setup_start = $realtime;
+                transfer(1'b0, CONTROL_ADDRESS, '0, data, error, cycles);
+            end
+            begin
+                #(APB_PERIOD * (back_to_back ? 6 : 1) + offset);
+                pulse_core_reset(fall_time, rise_time);
+            end
+        join
+
+        last_error_edge = setup_start + APB_PERIOD * (back_to_back ? 3 : 2);
+        expect_error = fall_time < last_error_edge;
+        detail = $sformatf("rst_n fell at %s (%s from the setup phase at %s, access cycle %0d ends at %s): prdata 0x%08h pslverr %0d after %0d cycles",
+                           ns(fall_time), ns(fall_time - setup_start), ns(setup_start),
+                           back_to_back ? 2 : 1, ns(last_error_edge), data, error, cycles);
+        check("read cut by core reset gives an error or the register's value",
+              (error || data == value) && cycles <= 7, detail);
+        check("read cut by core reset follows the rule", error == expect_error, detail);
+        check("answer held under the acknowledge", answer_changes == changes_before, detail);
+        note_outcome(back_to_back ? 1 : 0, fall_time - setup_start, error, "normal", "pslverr");
+
+        after_core_reset(step % 3, rise_time);
+        idle(2);
+    endtask
+
+    // Core reset across a write
+    task automatic write_trial(input int step);
+        logic [31:0] value;
+        logic [31:0] data;
+        logic        error;
+        int          cycles;
+        int          changes_before;
+        realtime     offset;
+        realtime     setup_start;
+        realtime     fall_time;
+        realtime     rise_time;
+        string       detail;
+
+        value = 32'h96E1_0000 | step;
+        offset = SWEEP_START + step * SWEEP_STEP + RESET_SKEW;
+        changes_before = answer_changes;
+        idle(3);
+        fork
+            begin
+                @(posedge apb_pclk);
+                setup_start = $realtime;
+                transfer(1'b1, CONTROL_ADDRESS, value, data, error, cycles);
+            end
+            begin
+                #(APB_PERIOD + offset);
+                pulse_core_reset(fall_time, rise_time);
+            end
+        join
+
+        detail = $sformatf("rst_n fell at %s (%s from the setup phase at %s): pslverr %0d after %0d cycles",
+                           ns(fall_time), ns(fall_time - setup_start), ns(setup_start), error, cycles);
+        check("write cut by core reset ends", cycles <= 7, detail);
+        check("write cut by core reset follows the rule",
+              error == (fall_time < setup_start + 2 * APB_PERIOD), detail);
+        check("answer held under the acknowledge", answer_changes == changes_before, detail);
+        note_outcome(2, fall_time - setup_start, error, "normal", "pslverr");
+
+        // The write must not land after the reset
+        after_core_reset(step % 3, rise_time);
+        idle(2);
+    endtask
+
+    // APB reset across a write
+    task automatic apb_reset_trial(input int step);
+        logic [31:0] old_value;
+        logic [31:0] new_value;
+        logic [31:0] data;
+        logic        error;
+        int          cycles;
+        logic        completed;
+        int          changes_before;
+        realtime     offset;
+        realtime     setup_start;
+        realtime     fall_time;
+        realtime     rise_time;
+        realtime     start;
+        string       detail;
+
+        old_value = 32'h5A3C_0000 | step;
+        new_value = ~old_value;
+        offset = SWEEP_START + step * SWEEP_STEP + RESET_SKEW;
+        changes_before = held_changes;
+        transfer(1'b1, CONTROL_ADDRESS, old_value, data, error, cycles);
+        check("write of the old value", !error && cycles == 4);
+        idle(3);
+
+        // A master in reset drops its transfer
+        completed = 1'b0;
+        setup_start = $realtime + APB_PERIOD;
+        fork
+            begin
+                @(posedge apb_pclk);
+                setup_start = $realtime;
+                transfer(1'b1, CONTROL_ADDRESS, new_value, data, error, cycles);
+                completed = 1'b1;
+            end
+            begin
+                #(APB_PERIOD + offset);
+                apb_presetn = 1'b0;
+                fall_time = $realtime;
+            end
+        join_any
+        if (completed) begin
+            wait fork;
+        end else begin
+            disable fork;
+            apb_psel <= 1'b0;
+            apb_penable <= 1'b0;
+            apb_pwrite <= 1'b0;
+        end
+        #(APB_RESET_LENGTH);
+        apb_presetn = 1'b1;
+        rise_time = $realtime;
+
+        // Read back in the first cycle after the reset
+        @(posedge apb_pclk);
+        start = $realtime;
+        transfer(1'b0, CONTROL_ADDRESS, '0, data, error, cycles);
+        if (cycles < fewest_after_apb)
+            fewest_after_apb = cycles;
+        if (cycles > most_after_apb)
+            most_after_apb = cycles;
+        detail = $sformatf("apb_presetn fell at %s (%s from the setup phase at %s), write %s; read from %s: prdata 0x%08h pslverr %0d after %0d cycles",
+                           ns(fall_time), ns(fall_time - setup_start), ns(setup_start),
+                           completed ? "completed" : "cut", ns(start), data, error, cycles);
+        check("first access after APB reset completes normally", !error && cycles <= 8, detail);
+        check("write cut by APB reset leaves the old or the new value",
+              data == old_value || data == new_value, detail);
+        if (completed)
+            check("completed write kept", data == new_value, detail);
+        check("held transfer stable under request_seen", held_changes == changes_before, detail);
+        note_outcome(3, fall_time - setup_start, data == new_value, "old value", "new value");
+        idle(2);
+    endtask
+
+    initial begin
+        $display("resets");
+        #60000.7;
+        rst_n = 1'b1;
+        apb_presetn = 1'b1;
+        idle(5);
+
+        $display("transfers without reset");
+        expect_transfer("ID read", 1'b0, ID_ADDRESS, '0, ID_VALUE, 1'b0, 4);
+        expect_transfer("CONTROL reset value at once", 1'b0, CONTROL_ADDRESS, '0, CONTROL_RESET, 1'b0, 5);
+        idle(3);
+        expect_transfer("CONTROL write", 1'b1, CONTROL_ADDRESS, 32'hA5C3_0F1E, '0, 1'b0, 4);
+        expect_transfer("CONTROL read back at once", 1'b0, CONTROL_ADDRESS, '0, 32'hA5C3_0F1E, 1'b0, 5);
+        idle(3);
+        expect_transfer("ID write refused", 1'b1, ID_ADDRESS, 32'h0, '0, 1'b1, 4);
+        idle(3);
+        expect_transfer("unmapped read refused", 1'b0, UNMAPPED_ADDRESS, '0, '0, 1'b1, 4);
+        idle(3);
+
+        $display("core reset swept across an isolated read");
+        for (int step = 0; step < READ_STEPS; step++) begin
+            progress(step, READ_STEPS);
+            read_trial(1'b0, step);
+        end
+
+        $display("core reset swept across a read that follows a write at once");
+        for (int step = 0; step < BACK_TO_BACK_STEPS; step++) begin
+            progress(step, BACK_TO_BACK_STEPS);
+            read_trial(1'b1, step);
+        end
+
+        $display("core reset swept across a write");
+        for (int step = 0; step < WRITE_STEPS; step++) begin
+            progress(step, WRITE_STEPS);
+            write_trial(step);
+        end
+
+        $display("APB reset swept across a write");
+        for (int step = 0; step < WRITE_STEPS; step++) begin
+            progress(step, WRITE_STEPS);
+            apb_reset_trial(step);
+        end
+
+        $display("summary");
+        $display("  isolated read, from its setup phase: %s", boundaries[0]);
+        $display("  back-to-back read, from its setup phase: %s", boundaries[1]);
+        $display("  write, from its setup phase: %s", boundaries[2]);
+        $display("  write under APB reset, from its setup phase: %s", boundaries[3]);
+        for (int late = 0; late < 3; late++)
+            $display("  access from apb_pclk edge %0d%s after rst_n rises: %0d refused, %0d normal",
+                     late + 1, late == 2 ? " or later" : "", refused_after_core[late], normal_after_core[late]);
+        $display("  first access after an APB reset took %0d to %0d access cycles", fewest_after_apb, most_after_apb);
+        check("one outcome change in the isolated read sweep", outcome_changes[0] == 1);
+        check("one outcome change in the back-to-back read sweep", outcome_changes[1] == 1);
+        check("answer never changed under the acknowledge", answer_changes == 0,
+              $sformatf("%0d changes", answer_changes));
+        check("held transfer never changed under request_seen", held_changes == 0,
+              $sformatf("%0d changes", held_changes));
+
+        foreach (failures_by_check[name])
+            $display("  %0d failed: %s", failures_by_check[name], name);
+        if (failed != 0)
+            $error("unit bench failed");
+        $display("%0d passed, %0d failed", passed, failed);
+        $finish;
+    end
+
+endmodule
