// Partition outputs after reset

`timescale 1ns/1ps

module xprop_partition_tb;

    localparam realtime CORE_HALF = 0.4715;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 300;
    localparam int REPORTED = 10;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [2:0]   partition_id = 3'd5;
    logic [6:0]   epoch = '0;
    logic         epoch_valid = 1'b0;
    logic         cfg_cal_enable = 1'b1;
    logic [4:0]   cfg_window_exp = 5'd5;
    logic [7:0]   hit_valid = '0;
    logic [127:0] hit_phase = '0;
    logic [95:0]  hit_count_a = '0;
    logic [95:0]  hit_count_b = '0;
    wire          ts_valid;
    wire  [39:0]  ts_data;
    wire  [7:0]   err_wrap;
    wire  [7:0]   err_drop;
    wire          ready;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    logic checking = 1'b0;
    logic started_unknown = 1'b0;
    int   samples = 0;
    int   faults = 0;
    int   timestamps = 0;
    int   ready_cycle = -1;

    tdc_partition dut (.*);

    always #CORE_HALF clk = ~clk;

    // Report a fault, the first few in full
    task automatic fault(string text);
        faults++;
        if (faults <= REPORTED)
            $display("xprop: at %0.3f ns %s", $realtime, text);
    endtask

    // Outputs, between clock edges
    always @(negedge clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(ts_valid))
                fault($sformatf("ts_valid is %b", ts_valid));
            if ($isunknown(ready))
                fault($sformatf("ready is %b", ready));
            if ($isunknown(err_wrap))
                fault($sformatf("err_wrap is %b", err_wrap));
            if ($isunknown(err_drop))
                fault($sformatf("err_drop is %b", err_drop));
            if ($isunknown(scan_out))
                fault($sformatf("scan_out is %b", scan_out));
            if (ts_valid === 1'b1) begin
                timestamps++;
                if ($isunknown(ts_data))
                    fault($sformatf("ts_data is %h", ts_data));
            end
            if (ready === 1'b1 && ready_cycle < 0)
                ready_cycle = samples;
        end
    end

    initial begin
        $display("xprop: rst_n low for %0d cycles, then %0d cycles", RESET_CYCLES, RUN_CYCLES);

        // See that the run starts unknown, or the check below proves nothing
        #0.1;
        started_unknown = $isunknown(ts_valid) || $isunknown(ready);
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        $display("xprop: rst_n released at %0.3f ns", $realtime);

        // Let a strobe take effect, then wait for the initial walk
        repeat (4) @(negedge clk);
        epoch_valid = 1'b1;
        repeat (40) @(negedge clk);

        // One hit on the first and the last channel, bin 10
        hit_valid = 8'h81;
        hit_phase[15:0] = 16'h07FF;
        hit_phase[127:112] = 16'h07FF;
        hit_count_a[11:0] = 12'd20;
        hit_count_b[11:0] = 12'd19;
        hit_count_a[95:84] = 12'd20;
        hit_count_b[95:84] = 12'd19;
        @(negedge clk);
        hit_valid = '0;

        repeat (RUN_CYCLES) @(negedge clk);
        checking = 1'b0;
        $display("xprop: %0d samples, ready from sample %0d, %0d timestamps", samples, ready_cycle, timestamps);
        if (!started_unknown)
            $error("xprop: the outputs were known before reset, so the run did not start from X: FAIL");
        else if (faults > 0)
            $error("xprop: %0d unknown values: FAIL", faults);
        else
            $display("xprop: PASS");
        $finish;
    end

endmodule
