// APB handshake and register file bench

module apb_register_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int CORE_PERIOD = 943;
    localparam int APB_PERIOD = 10000;
    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS = 12'h008;
    localparam logic [11:0] DROP_LOW_ADDRESS = 12'h010;
    localparam logic [11:0] DROP_HIGH_ADDRESS = 12'h014;
    localparam logic [11:0] WRAP_COUNT_ADDRESS = 12'h100;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic [7:0]  ready = '0;
    logic        shot_seen = 1'b0;
    logic [63:0] err_wrap = '0;
    logic [63:0] err_drop = '0;

    logic        core_rst_n;
    logic        apb_rst_n;
    logic        reg_access;
    logic        reg_write;
    logic [9:0]  reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;
    logic        reg_error;
    logic        wrap_clear;
    logic [5:0]  wrap_index;
    logic [15:0] wrap_count;
    logic        cal_enable;
    logic [4:0]  window_exp;

    logic [4:0]  written [7] = '{5'd0, 5'd4, 5'd5, 5'd12, 5'd20, 5'd21, 5'd31};
    logic [4:0]  stored [7] = '{5'd5, 5'd5, 5'd5, 5'd12, 5'd20, 5'd20, 5'd20};
    logic [11:0] unmapped [5] = '{12'h00C, 12'h018, 12'h0FC, 12'h200, 12'hFFC};

    int passed = 0;
    int failed = 0;
    int fewest_cycles = 1000;
    int most_cycles = 0;
    int longest_after_reset = 0;

    // Clocks with unrelated phases
    always #(CORE_PERIOD / 2) clk = !clk;
    initial begin
        #3217;
        forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
    end

    reset_synchronizer u_reset_sync_core (
        .clk        (clk),
        .reset_in_n (rst_n),
        .rst_n      (core_rst_n)
    );

    reset_synchronizer u_reset_sync_apb (
        .clk        (apb_pclk),
        .reset_in_n (apb_presetn),
        .rst_n      (apb_rst_n)
    );

    apb_interface u_apb_interface (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error)
    );

    register_file u_register_file (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .access     (reg_access),
        .write      (reg_write),
        .address    (reg_address),
        .write_data (reg_write_data),
        .read_data  (reg_read_data),
        .error      (reg_error),
        .ready      (ready),
        .shot_seen  (shot_seen),
        .err_drop   (err_drop),
        .wrap_clear (wrap_clear),
        .wrap_index (wrap_index),
        .wrap_count (wrap_count),
        .cal_enable (cal_enable),
        .window_exp (window_exp)
    );

    wrap_error_counters u_wrap_error_counters (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .err_wrap (err_wrap),
        .clear    (wrap_clear),
        .index    (wrap_index),
        .count    (wrap_count)
    );

    // Stop a hung run
    initial begin
        #200ms;
        $display("watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

    // pready must be low whenever apb_presetn is
    always @(apb_presetn or apb_pready) begin
        #1;
        if (!apb_presetn && apb_pready)
            check("pready low in APB reset", 1'b0);
    end

    task automatic check(input string name, input logic good);
        if (good) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", name, $time);
        end
    endtask

    // Run one transfer from its setup phase and count its access cycles
    task automatic transfer(
        input  logic        write,
        input  logic [11:0] address,
        input  logic [31:0] write_data,
        output logic [31:0] read_data,
        output logic        error,
        output int          cycles
    );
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

    // Transfer while the core runs, tracking the access length
    task automatic normal(
        input  logic        write,
        input  logic [11:0] address,
        input  logic [31:0] write_data,
        output logic [31:0] read_data,
        output logic        error
    );
        int cycles;
        transfer(write, address, write_data, read_data, error, cycles);
        if (cycles < fewest_cycles)
            fewest_cycles = cycles;
        if (cycles > most_cycles)
            most_cycles = cycles;
    endtask

    task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;
        logic        error;
        normal(1'b0, address, '0, data, error);
        check(name, data == expected && !error);
        if (data != expected || error)
            $display("  read 0x%08h error %0d, expected 0x%08h", data, error, expected);
    endtask

    task automatic write_register(input string name, input logic [11:0] address, input logic [31:0] value);
        logic [31:0] data;
        logic        error;
        normal(1'b1, address, value, data, error);
        check(name, !error);
    endtask

    // Pulse error inputs for one core cycle
    task automatic pulse(input logic [63:0] wrap, input logic [63:0] drop);
        @(posedge clk);
        err_wrap <= wrap;
        err_drop <= drop;
        @(posedge clk);
        err_wrap <= '0;
        err_drop <= '0;
    endtask

    // Start a write and pulse errors in the core cycle of its access
    task automatic write_with_pulse(
        input logic [11:0] address,
        input logic [31:0] value,
        input logic [63:0] wrap,
        input logic [63:0] drop
    );
        logic [31:0] data;
        logic        error;
        fork
            normal(1'b1, address, value, data, error);
            begin
                @(posedge reg_access);
                err_wrap <= wrap;
                err_drop <= drop;
                @(posedge clk);
                err_wrap <= '0;
                err_drop <= '0;
            end
        join
        check("write beside a pulse", !error);
    endtask

    task automatic reset_core(input int length);
        rst_n <= 1'b0;
        #(length);
        rst_n <= 1'b1;
    endtask

    initial begin
        logic [31:0] data;
        logic        error;
        int          cycles;

        $display("resets");
        #60000;
        rst_n <= 1'b1;
        apb_presetn <= 1'b1;
        repeat (5)
            @(posedge apb_pclk);

        $display("identification and reset values");
        expect_read("ID", ID_ADDRESS, 32'h7DC0_0001);
        expect_read("CONTROL reset", CONTROL_ADDRESS, 32'h0000_0A01);
        expect_read("STATUS reset", STATUS_ADDRESS, 32'h0000_0000);
        expect_read("DROP_LOW reset", DROP_LOW_ADDRESS, 32'h0);
        expect_read("WRAP_COUNT 63 reset", WRAP_COUNT_ADDRESS + 12'd252, 32'h0);
        check("configuration reset", cal_enable && window_exp == 5'd10);

        $display("window exponent clamp");
        for (int i = 0; i < 7; i++) begin
            write_register("CONTROL write", CONTROL_ADDRESS, {19'd0, written[i], 8'd0});
            expect_read("CONTROL clamp", CONTROL_ADDRESS, {19'd0, stored[i], 8'd0});
            check("window_exp output", window_exp == stored[i] && !cal_enable);
        end
        write_register("CONTROL all ones", CONTROL_ADDRESS, 32'hFFFF_FFFF);
        expect_read("CONTROL unused bits", CONTROL_ADDRESS, 32'h0000_1401);
        expect_read("byte address bits ignored", CONTROL_ADDRESS + 12'd3, 32'h0000_1401);
        write_register("ID is read only", ID_ADDRESS, 32'h0);
        expect_read("ID unchanged", ID_ADDRESS, 32'h7DC0_0001);

        $display("status");
        ready <= 8'hA5;
        shot_seen <= 1'b1;
        repeat (3)
            @(posedge clk);
        expect_read("STATUS", STATUS_ADDRESS, 32'h0000_01A5);
        write_register("STATUS is read only", STATUS_ADDRESS, 32'h0);
        expect_read("STATUS unchanged", STATUS_ADDRESS, 32'h0000_01A5);

        $display("unmapped addresses");
        for (int i = 0; i < 5; i++) begin
            normal(1'b0, unmapped[i], '0, data, error);
            check("unmapped read", error && data == '0);
            normal(1'b1, unmapped[i], 32'h0, data, error);
            check("unmapped write", error && data == '0);
        end
        expect_read("CONTROL after unmapped writes", CONTROL_ADDRESS, 32'h0000_1401);

        $display("drop flags");
        pulse(64'h0000_0000_0000_0000, 64'h8000_0001_0000_0003);
        pulse(64'h0, 64'h0000_0000_8000_0000);
        expect_read("DROP_LOW", DROP_LOW_ADDRESS, 32'h8000_0003);
        expect_read("DROP_HIGH", DROP_HIGH_ADDRESS, 32'h8000_0001);
        write_register("DROP_LOW clear one", DROP_LOW_ADDRESS, 32'h0000_0001);
        expect_read("DROP_LOW partly cleared", DROP_LOW_ADDRESS, 32'h8000_0002);
        write_with_pulse(DROP_HIGH_ADDRESS, 32'hFFFF_FFFF, 64'h0, 64'h0000_0002_0000_0000);
        expect_read("drop beside clear stays set", DROP_HIGH_ADDRESS, 32'h0000_0002);
        write_register("DROP_HIGH clear", DROP_HIGH_ADDRESS, 32'hFFFF_FFFF);
        expect_read("DROP_HIGH cleared", DROP_HIGH_ADDRESS, 32'h0);
        expect_read("DROP_LOW kept", DROP_LOW_ADDRESS, 32'h8000_0002);

        $display("wrap counters");
        repeat (3)
            pulse(64'h8000_0000_0000_0001, 64'h0);
        pulse(64'h0000_0000_0000_0001, 64'h0);
        expect_read("WRAP_COUNT 0", WRAP_COUNT_ADDRESS, 32'd4);
        expect_read("WRAP_COUNT 63", WRAP_COUNT_ADDRESS + 12'd252, 32'd3);
        expect_read("WRAP_COUNT 1 idle", WRAP_COUNT_ADDRESS + 12'd4, 32'd0);
        write_register("WRAP_COUNT 0 clear", WRAP_COUNT_ADDRESS, 32'h1234_5678);
        expect_read("WRAP_COUNT 0 cleared", WRAP_COUNT_ADDRESS, 32'd0);
        expect_read("WRAP_COUNT 63 kept", WRAP_COUNT_ADDRESS + 12'd252, 32'd3);
        write_with_pulse(WRAP_COUNT_ADDRESS + 12'd252, 32'h0, 64'h8000_0000_0000_0000, 64'h0);
        expect_read("clear beside error reads 1", WRAP_COUNT_ADDRESS + 12'd252, 32'd1);

        $display("wrap counter saturation");
        @(posedge clk);
        err_wrap <= 64'h0000_0000_0001_0000;
        repeat (65540)
            @(posedge clk);
        err_wrap <= '0;
        expect_read("WRAP_COUNT 16 saturated", WRAP_COUNT_ADDRESS + 12'd64, 32'h0000_FFFF);
        expect_read("WRAP_COUNT 15 idle", WRAP_COUNT_ADDRESS + 12'd60, 32'd0);

        $display("back-to-back transfers");
        begin
            logic [31:0] first;
            logic [31:0] second;
            logic        first_error;
            logic        second_error;
            normal(1'b0, ID_ADDRESS, '0, first, first_error);
            normal(1'b0, CONTROL_ADDRESS, '0, second, second_error);
            check("back-to-back reads", first == 32'h7DC0_0001 && second == 32'h0000_1401 && !first_error && !second_error);
        end

        $display("core reset while idle");
        write_register("CONTROL before core reset", CONTROL_ADDRESS, 32'h0000_0E00);
        fork
            reset_core(50000);
            begin
                repeat (3)
                    @(posedge apb_pclk);
                transfer(1'b1, CONTROL_ADDRESS, 32'h0000_0701, data, error, cycles);
                check("transfer in core reset is refused", error && cycles == 1);
                transfer(1'b0, ID_ADDRESS, '0, data, error, cycles);
                check("read in core reset is refused", error && cycles == 1 && data == '0);
            end
        join
        repeat (4)
            @(posedge apb_pclk);
        expect_read("CONTROL back to reset", CONTROL_ADDRESS, 32'h0000_0A01);
        expect_read("STATUS shot seen kept outside", STATUS_ADDRESS, 32'h0000_01A5);

        $display("first access after core reset");
        reset_core(50000);
        transfer(1'b0, ID_ADDRESS, '0, data, error, cycles);
        check("first read after core reset", error ? data == '0 : data == 32'h7DC0_0001);
        expect_read("ID after core reset", ID_ADDRESS, 32'h7DC0_0001);

        $display("core reset during transfers");
        for (int offset = 0; offset < 80; offset++) begin
            fork
                begin
                    transfer(1'b0, ID_ADDRESS, '0, data, error, cycles);
                    check("read cut by core reset", (error && data == '0) || (!error && data == 32'h7DC0_0001));
                    check("read cut by core reset ends", cycles < 10);
                end
                begin
                    #(offset * 997);
                    reset_core(50000);
                end
            join
            repeat (4)
                @(posedge apb_pclk);
            write_register("write after cut", CONTROL_ADDRESS, 32'h0000_0600);
            fork
                begin
                    transfer(1'b1, CONTROL_ADDRESS, 32'h0000_0F00, data, error, cycles);
                    check("write cut by core reset ends", cycles < 10);
                end
                begin
                    #(offset * 997);
                    reset_core(50000);
                end
            join
            repeat (4)
                @(posedge apb_pclk);
            expect_read("CONTROL reset after cut write", CONTROL_ADDRESS, 32'h0000_0A01);
        end

        $display("APB reset during transfers");
        for (int offset = 0; offset < 60; offset++) begin
            fork
                begin
                    transfer(1'b0, ID_ADDRESS, '0, data, error, cycles);
                end
                begin
                    #(offset * 1009);
                    apb_presetn <= 1'b0;
                    #40000;
                    apb_presetn <= 1'b1;
                end
            join_any
            disable fork;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            wait (apb_presetn);
            @(posedge apb_pclk);
            transfer(1'b0, CONTROL_ADDRESS, '0, data, error, cycles);
            check("first access after APB reset", data == 32'h0000_0A01 && !error);
            if (cycles > longest_after_reset)
                longest_after_reset = cycles;
            expect_read("ID after APB reset", ID_ADDRESS, 32'h7DC0_0001);
        end

        $display("psel during APB reset");
        apb_presetn <= 1'b0;
        apb_psel <= 1'b1;
        repeat (6) begin
            @(posedge apb_pclk);
            check("no pready in APB reset", !apb_pready);
        end
        apb_psel <= 1'b0;
        apb_presetn <= 1'b1;
        repeat (3)
            @(posedge apb_pclk);
        expect_read("ID after APB reset", ID_ADDRESS, 32'h7DC0_0001);

        $display("access phase took %0d to %0d cycles, %0d right after an APB reset", fewest_cycles, most_cycles, longest_after_reset);
        check("access length", fewest_cycles >= 4 && most_cycles <= 6);
        if (failed != 0)
            $error("unit bench failed");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
