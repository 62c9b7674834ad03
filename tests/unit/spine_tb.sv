// Spine delay bench

module spine_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int CORE_PERIOD = 943;
    localparam int APB_PERIOD = 10000;
    localparam int HISTORY = 4;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic [63:0]   hit_valid = '0;
    logic [1023:0] hit_phase = '0;
    logic [767:0]  hit_count_a = '0;
    logic [767:0]  hit_count_b = '0;
    logic          shot_strobe = 1'b0;
    logic [7:0]    ts_valid;
    logic [319:0]  ts_data;
    logic          apb_pclk = 1'b0;
    logic          apb_presetn = 1'b0;
    logic          apb_psel = 1'b0;
    logic          apb_penable = 1'b0;
    logic          apb_pwrite = 1'b0;
    logic [11:0]   apb_paddr = '0;
    logic [31:0]   apb_pwdata = '0;
    logic [31:0]   apb_prdata;
    logic          apb_pready;
    logic          apb_pslverr;
    logic          scan_en = 1'b0;
    logic [8:0]    scan_in = '0;
    logic [8:0]    scan_out;

    // Partition pins, by partition number
    logic [7:0]       pin_rst_n;
    logic [7:0][6:0]  pin_epoch;
    logic [7:0]       pin_epoch_valid;
    logic [7:0]       pin_cal_enable;
    logic [7:0][4:0]  pin_window_exp;
    logic [7:0]       pin_ts_valid;
    logic [7:0][39:0] pin_ts_data;
    logic [7:0][7:0]  pin_err_wrap;
    logic [7:0][7:0]  pin_err_drop;
    logic [7:0]       pin_ready;

    // Values leaving and entering the south block
    logic [6:0]  south_epoch;
    logic        south_shot_seen;
    logic [17:0] shot_time;
    logic        south_cal_enable;
    logic [4:0]  south_window_exp;
    logic        south_rst_n;
    logic [63:0] counted_wrap;
    logic [63:0] counted_drop;
    logic [7:0]  counted_ready;

    logic [HISTORY-1:0][6:0]  epoch_history;
    logic [HISTORY-1:0]       shot_seen_history;
    logic [HISTORY-1:0]       cal_enable_history;
    logic [HISTORY-1:0][4:0]  window_exp_history;
    logic [HISTORY-1:0]       rst_n_history;
    logic [HISTORY-1:0][7:0]  ts_valid_history;
    logic [HISTORY-1:0][7:0][39:0] ts_data_history;
    logic [HISTORY-1:0][63:0] wrap_history;
    logic [HISTORY-1:0][63:0] drop_history;
    logic [HISTORY-1:0][7:0]  ready_history;

    int          cycle = 0;
    int          strobe_cycle = -1;
    bit          checking = 1'b0;
    bit          resetting = 1'b0;
    bit          traffic = 1'b0;
    int          wrap_total [64];
    logic [63:0] drop_sticky = '0;
    int          stamps = 0;
    int          passed = 0;
    int          failed = 0;

    always #(CORE_PERIOD / 2) clk = !clk;
    initial begin
        #4111;
        forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
    end

    tdc_top dut (.*);

    assign pin_rst_n = {dut.u_partition_e3.rst_n, dut.u_partition_e2.rst_n, dut.u_partition_e1.rst_n, dut.u_partition_e0.rst_n,
                        dut.u_partition_w3.rst_n, dut.u_partition_w2.rst_n, dut.u_partition_w1.rst_n, dut.u_partition_w0.rst_n};
    assign pin_epoch = {dut.u_partition_e3.epoch, dut.u_partition_e2.epoch, dut.u_partition_e1.epoch, dut.u_partition_e0.epoch,
                        dut.u_partition_w3.epoch, dut.u_partition_w2.epoch, dut.u_partition_w1.epoch, dut.u_partition_w0.epoch};
    assign pin_epoch_valid = {dut.u_partition_e3.epoch_valid, dut.u_partition_e2.epoch_valid, dut.u_partition_e1.epoch_valid, dut.u_partition_e0.epoch_valid,
                              dut.u_partition_w3.epoch_valid, dut.u_partition_w2.epoch_valid, dut.u_partition_w1.epoch_valid, dut.u_partition_w0.epoch_valid};
    assign pin_cal_enable = {dut.u_partition_e3.cfg_cal_enable, dut.u_partition_e2.cfg_cal_enable, dut.u_partition_e1.cfg_cal_enable, dut.u_partition_e0.cfg_cal_enable,
                             dut.u_partition_w3.cfg_cal_enable, dut.u_partition_w2.cfg_cal_enable, dut.u_partition_w1.cfg_cal_enable, dut.u_partition_w0.cfg_cal_enable};
    assign pin_window_exp = {dut.u_partition_e3.cfg_window_exp, dut.u_partition_e2.cfg_window_exp, dut.u_partition_e1.cfg_window_exp, dut.u_partition_e0.cfg_window_exp,
                             dut.u_partition_w3.cfg_window_exp, dut.u_partition_w2.cfg_window_exp, dut.u_partition_w1.cfg_window_exp, dut.u_partition_w0.cfg_window_exp};
    assign pin_ts_valid = {dut.u_partition_e3.ts_valid, dut.u_partition_e2.ts_valid, dut.u_partition_e1.ts_valid, dut.u_partition_e0.ts_valid,
                           dut.u_partition_w3.ts_valid, dut.u_partition_w2.ts_valid, dut.u_partition_w1.ts_valid, dut.u_partition_w0.ts_valid};
    assign pin_ts_data = {dut.u_partition_e3.ts_data, dut.u_partition_e2.ts_data, dut.u_partition_e1.ts_data, dut.u_partition_e0.ts_data,
                          dut.u_partition_w3.ts_data, dut.u_partition_w2.ts_data, dut.u_partition_w1.ts_data, dut.u_partition_w0.ts_data};
    assign pin_err_wrap = {dut.u_partition_e3.err_wrap, dut.u_partition_e2.err_wrap, dut.u_partition_e1.err_wrap, dut.u_partition_e0.err_wrap,
                           dut.u_partition_w3.err_wrap, dut.u_partition_w2.err_wrap, dut.u_partition_w1.err_wrap, dut.u_partition_w0.err_wrap};
    assign pin_err_drop = {dut.u_partition_e3.err_drop, dut.u_partition_e2.err_drop, dut.u_partition_e1.err_drop, dut.u_partition_e0.err_drop,
                           dut.u_partition_w3.err_drop, dut.u_partition_w2.err_drop, dut.u_partition_w1.err_drop, dut.u_partition_w0.err_drop};
    assign pin_ready = {dut.u_partition_e3.ready, dut.u_partition_e2.ready, dut.u_partition_e1.ready, dut.u_partition_e0.ready,
                        dut.u_partition_w3.ready, dut.u_partition_w2.ready, dut.u_partition_w1.ready, dut.u_partition_w0.ready};

    assign south_epoch = dut.u_shot_epoch.epoch;
    assign south_shot_seen = dut.u_shot_epoch.shot_seen;
    assign shot_time = dut.u_shot_epoch.shot_time;
    assign south_cal_enable = dut.u_register_file.cal_enable;
    assign south_window_exp = dut.u_register_file.window_exp;
    assign south_rst_n = dut.u_reset_sync_core.rst_n;
    assign counted_wrap = dut.u_wrap_error_counters.err_wrap;
    assign counted_drop = dut.u_register_file.err_drop;
    assign counted_ready = dut.u_register_file.ready;

    // Stop a hung run
    initial begin
        #20ms;
        $display("watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

    // Count failures without flooding the log
    task automatic check(input string name, input logic good);
        if (good) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s in cycle %0d", name, cycle);
        end
    endtask

    // Compare every cycle with the values two cycles earlier
    always @(posedge clk) begin
        int past;
        cycle++;
        past = (cycle - 2) % HISTORY;
        if (shot_strobe)
            strobe_cycle = cycle;
        if (checking || resetting) begin
            for (int p = 0; p < 8; p++)
                check("rst_n at partition", pin_rst_n[p] == rst_n_history[past]);
        end
        if (checking) begin
            for (int p = 0; p < 8; p++) begin
                check("epoch at partition", pin_epoch[p] == epoch_history[past]);
                check("epoch_valid at partition", pin_epoch_valid[p] == shot_seen_history[past]);
                check("cal_enable at partition", pin_cal_enable[p] == cal_enable_history[past]);
                check("window_exp at partition", pin_window_exp[p] == window_exp_history[past]);
            end
            check("stream valid at north pins", ts_valid == ts_valid_history[past]);
            check("stream data at north pins", ts_data == ts_data_history[past]);
            check("wrap errors at counters", counted_wrap == wrap_history[past]);
            check("drop errors at flags", counted_drop == drop_history[past]);
            check("ready at STATUS", counted_ready == ready_history[past]);
            if (strobe_cycle >= 0 && cycle >= strobe_cycle + 2)
                check("shot time since strobe", shot_time == 18'(cycle - strobe_cycle - 2));
        end
        epoch_history[cycle % HISTORY] = south_epoch;
        shot_seen_history[cycle % HISTORY] = south_shot_seen;
        cal_enable_history[cycle % HISTORY] = south_cal_enable;
        window_exp_history[cycle % HISTORY] = south_window_exp;
        rst_n_history[cycle % HISTORY] = south_rst_n;
        ts_valid_history[cycle % HISTORY] = pin_ts_valid;
        ts_data_history[cycle % HISTORY] = pin_ts_data;
        wrap_history[cycle % HISTORY] = pin_err_wrap;
        drop_history[cycle % HISTORY] = pin_err_drop;
        ready_history[cycle % HISTORY] = pin_ready;
        if (checking) begin
            for (int c = 0; c < 64; c++)
                wrap_total[c] += int'(pin_err_wrap[c / 8][c % 8]);
            drop_sticky |= pin_err_drop;
            stamps += $countones(pin_ts_valid);
        end
    end

    // Random raw hits while traffic is on
    always @(posedge clk) begin
        for (int c = 0; c < 64; c++) begin
            hit_valid[c] <= traffic && ($urandom_range(3) == 0);
            hit_phase[16 * c +: 16] <= 16'($urandom);
            hit_count_a[12 * c +: 12] <= 12'($urandom);
            hit_count_b[12 * c +: 12] <= 12'($urandom);
        end
    end

    // Strobe at the pin for one cycle
    task automatic strobe();
        @(posedge clk);
        shot_strobe <= 1'b1;
        @(posedge clk);
        shot_strobe <= 1'b0;
    endtask

    task automatic transfer(
        input  logic        write,
        input  logic [11:0] address,
        input  logic [31:0] write_data,
        output logic [31:0] read_data,
        output logic        error
    );
        int cycles;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write_data;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        cycles = 0;
        do begin
            @(posedge apb_pclk);
            cycles++;
        end while (!apb_pready && cycles < 50);
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
    endtask

    initial begin
        logic [31:0] data;
        logic        error;

        $display("resets");
        #60000;
        apb_presetn <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        repeat (8)
            @(posedge clk);
        checking = 1'b1;

        $display("first strobe and initial walk");
        repeat (40)
            @(posedge clk);
        strobe();
        repeat (10)
            @(posedge clk);
        check("partitions ready", &pin_ready);

        $display("traffic across two epoch steps");
        traffic = 1'b1;
        repeat (3000)
            @(posedge clk);
        transfer(1'b1, 12'h004, 32'h0000_0700, data, error);
        check("CONTROL write", !error);
        repeat (1500)
            @(posedge clk);

        $display("strobe in mid-epoch");
        strobe();
        repeat (600)
            @(posedge clk);
        traffic = 1'b0;
        repeat (20)
            @(posedge clk);
        check("configuration at every partition", pin_cal_enable == '0 && pin_window_exp == {8{5'd7}});
        check("timestamps seen", stamps > 1000);
        check("epoch reached 2", strobe_cycle > 4096);

        $display("wrap counts and drop flags");
        for (int c = 0; c < 64; c++) begin
            transfer(1'b0, 12'h100 + 12'(4 * c), '0, data, error);
            check("WRAP_COUNT matches the pulses at the partition", !error && data == 32'(wrap_total[c]));
            if (data != 32'(wrap_total[c]))
                $display("  channel %0d read %0d, pulses %0d", c, data, wrap_total[c]);
        end
        transfer(1'b0, 12'h010, '0, data, error);
        check("DROP_LOW matches", data == drop_sticky[31:0]);
        transfer(1'b0, 12'h014, '0, data, error);
        check("DROP_HIGH matches", data == drop_sticky[63:32]);
        transfer(1'b0, 12'h008, '0, data, error);
        check("STATUS ready and shot seen", data == 32'h0000_01FF);

        $display("core reset under traffic");
        traffic = 1'b1;
        repeat (200)
            @(posedge clk);
        checking = 1'b0;
        resetting = 1'b1;
        rst_n <= 1'b0;
        begin
            int quiet;
            quiet = 0;
            @(posedge clk);
            while (ts_valid != '0 && quiet < 10) begin
                @(posedge clk);
                quiet++;
            end
            $display("north streams quiet %0d edges after the reset edge", quiet);
            check("streams quiet within three edges", quiet <= 3);
        end
        repeat (60) begin
            @(posedge clk);
            check("streams quiet in reset", ts_valid == '0);
        end
        check("partitions held in reset", pin_rst_n == '0);
        rst_n <= 1'b1;
        repeat (10)
            @(posedge clk);
        check("partitions released together", pin_rst_n == '1);
        traffic = 1'b0;

        if (failed != 0)
            $error("spine bench failed");
        $display("%0d timestamps reached the north pins", stamps);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
