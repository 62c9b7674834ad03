// Top outputs after reset

`timescale 1ns/1ps

module xprop_top_tb;

    localparam realtime CORE_HALF = 0.4715;
    localparam realtime APB_HALF = 5.0;
    localparam realtime RESET_LENGTH = 50.0;
    localparam int RUN_CYCLES = 400;
    localparam int REPORTED = 10;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic [63:0]   hit_valid = '0;
    logic [1023:0] hit_phase = '0;
    logic [767:0]  hit_count_a = '0;
    logic [767:0]  hit_count_b = '0;
    logic          shot_strobe = 1'b0;
    wire  [7:0]    ts_valid;
    wire  [319:0]  ts_data;
    logic          apb_pclk = 1'b0;
    logic          apb_presetn = 1'b0;
    logic          apb_psel = 1'b0;
    logic          apb_penable = 1'b0;
    logic          apb_pwrite = 1'b0;
    logic [11:0]   apb_paddr = '0;
    logic [31:0]   apb_pwdata = '0;
    wire  [31:0]   apb_prdata;
    wire           apb_pready;
    wire           apb_pslverr;
    logic          scan_en = 1'b0;
    logic [8:0]    scan_in = '0;
    wire  [8:0]    scan_out;

    logic checking = 1'b0;
    logic started_unknown = 1'b0;
    int   core_samples = 0;
    int   apb_samples = 0;
    int   faults = 0;
    int   timestamps = 0;
    int   transfers = 0;

    tdc_top dut (.*);

    always #CORE_HALF clk = ~clk;
    always #APB_HALF apb_pclk = ~apb_pclk;

    // Report a fault, the first few in full
    task automatic fault(string text);
        faults++;
        if (faults <= REPORTED)
            $display("xprop: at %0.3f ns %s", $realtime, text);
    endtask

    // Core outputs, between clock edges
    always @(negedge clk) begin
        if (checking) begin
            core_samples++;
            if ($isunknown(ts_valid))
                fault($sformatf("ts_valid is %b", ts_valid));
            if ($isunknown(scan_out))
                fault($sformatf("scan_out is %b", scan_out));
            for (int stream = 0; stream < 8; stream++) begin
                if (ts_valid[stream] === 1'b0 && ts_data[40*stream +: 40] !== '0)
                    fault($sformatf("ts_data of stream %0d is %h while ts_valid is 0", stream, ts_data[40*stream +: 40]));
                if (ts_valid[stream] === 1'b1) begin
                    timestamps++;
                    if ($isunknown(ts_data[40*stream +: 40]))
                        fault($sformatf("ts_data of stream %0d is %h", stream, ts_data[40*stream +: 40]));
                end
            end
        end
    end

    // APB outputs, between clock edges
    always @(negedge apb_pclk) begin
        if (checking) begin
            apb_samples++;
            if ($isunknown(apb_pready))
                fault($sformatf("apb_pready is %b", apb_pready));
            if ($isunknown(apb_pslverr))
                fault($sformatf("apb_pslverr is %b", apb_pslverr));
            if (apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
                fault($sformatf("apb_prdata is %h with apb_pready", apb_prdata));
        end
    end

    // Read one register over APB
    task automatic apb_read(logic [11:0] address);
        int waited;
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_paddr = address;
        apb_pwrite = 1'b0;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1 && waited < 20) begin
            @(negedge apb_pclk);
            waited++;
        end
        if (apb_pready === 1'b1)
            transfers++;
        $display("xprop: read of 0x%03h gave %h, pslverr %b, after %0d wait cycles", address, apb_prdata, apb_pslverr, waited);
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    initial begin
        $display("xprop: both resets low for %0.1f ns, then %0d core cycles", RESET_LENGTH, RUN_CYCLES);

        // See that the run starts unknown, or the check below proves nothing
        #0.1;
        started_unknown = $isunknown(ts_valid) || $isunknown(apb_pready);
        #(RESET_LENGTH - 0.1);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        checking = 1'b1;
        $display("xprop: resets released at %0.1f ns", $realtime);

        // Start a shot once the initial walk is over, then read STATUS
        repeat (60) @(negedge clk);
        shot_strobe = 1'b1;
        @(negedge clk);
        shot_strobe = 1'b0;
        repeat (10) @(negedge clk);
        apb_read(12'h008);

        // One hit on the first and the last channel, bin 10
        @(negedge clk);
        hit_valid[0] = 1'b1;
        hit_valid[63] = 1'b1;
        hit_phase[15:0] = 16'h07FF;
        hit_phase[1023:1008] = 16'h07FF;
        hit_count_a[11:0] = 12'd20;
        hit_count_b[11:0] = 12'd19;
        hit_count_a[767:756] = 12'd20;
        hit_count_b[767:756] = 12'd19;
        @(negedge clk);
        hit_valid = '0;
        apb_read(12'h000);

        repeat (RUN_CYCLES) @(negedge clk);
        checking = 1'b0;
        $display("xprop: %0d core and %0d APB samples, %0d timestamps, %0d transfers", core_samples, apb_samples, timestamps, transfers);
        if (!started_unknown)
            $error("xprop: the outputs were known before reset, so the run did not start from X: FAIL");
        else if (faults > 0)
            $error("xprop: %0d unknown or wrong values: FAIL", faults);
        else
            $display("xprop: PASS");
        $finish;
    end

endmodule
