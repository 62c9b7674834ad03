// Bin update unit test

module bin_update_tb;

    typedef enum int {
        IDLE,
        COUNTED_HIT,
        READ_ONLY
    } operation_t;

    logic        clk;
    logic        rst_n;
    logic        read_enable;
    logic [4:0]  read_address;
    logic        hit_counted;
    logic [4:0]  hit_bin;
    logic        calibrate_write;
    logic [4:0]  calibrate_address;
    logic [15:0] calibrate_center;
    logic [15:0] center;
    logic [20:0] window_count;

    // Words as they stand after every write that has landed
    logic [15:0] model_center [32];
    logic [23:0] model_count [32];

    operation_t  p3_operation;
    logic [4:0]  p3_bin;
    int          checks;
    int          failures;

    // Largest count of a bin, a window of 2^20 hits all in one bin
    localparam int LARGEST_COUNT = 1 << 20;
    localparam int FAILURE_LIMIT = 10;

    bin_update dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .hit_counted       (hit_counted),
        .hit_bin           (hit_bin),
        .calibrate_write   (calibrate_write),
        .calibrate_address (calibrate_address),
        .calibrate_center  (calibrate_center),
        .center            (center),
        .window_count      (window_count)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Run one cycle: check the word in P3, then issue the next read and the
    // writes that land at the end of this cycle.
    task automatic cycle(
        input operation_t operation,
        input logic [4:0] bin,
        input logic       write,
        input logic [4:0] write_bin,
        input logic [15:0] write_center
    );
        @(negedge clk);
        #1;
        if (p3_operation != IDLE) begin
            checks++;
            if (center !== model_center[p3_bin] || window_count !== model_count[p3_bin][20:0]) begin
                failures++;
                $error("bin %0d read center %h count %0d, expected %h %0d", p3_bin, center, window_count,
                       model_center[p3_bin], model_count[p3_bin]);
            end
        end

        // Stop after a few failures, because every later count differs too
        if (failures >= FAILURE_LIMIT) begin
            $display("bin update: stopped after %0d failures", failures);
            $display("%0d passed, %0d failed", checks - failures, failures);
            $finish;
        end

        read_enable = (operation != IDLE);
        read_address = bin;
        hit_counted = (p3_operation == COUNTED_HIT);
        hit_bin = p3_bin;
        calibrate_write = write;
        calibrate_address = write_bin;
        calibrate_center = write ? write_center : 16'($urandom);

        if (p3_operation == COUNTED_HIT)
            model_count[p3_bin] = model_count[p3_bin] + 24'd1;
        if (write) begin
            model_center[write_bin] = write_center;
            model_count[write_bin] = '0;
        end

        p3_operation = operation;
        p3_bin = bin;
    endtask

    // Confirm that the bench's own model reached the count it aimed at
    task automatic check_model(input logic [4:0] bin, input logic [23:0] expected);
        checks++;
        if (model_count[bin] !== expected) begin
            failures++;
            $error("bench model of bin %0d holds %0d, expected %0d", bin, model_count[bin], expected);
        end
    endtask

    initial begin
        checks = 0;
        failures = 0;
        rst_n = 1'b0;
        read_enable = 1'b0;
        read_address = '0;
        hit_counted = 1'b0;
        hit_bin = '0;
        calibrate_write = 1'b0;
        calibrate_address = '0;
        calibrate_center = '0;
        p3_operation = IDLE;
        p3_bin = '0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Fill the memory as the initial walk does
        $display("bin update: initial centers");
        for (int bin = 0; bin < 32; bin++)
            cycle(IDLE, '0, 1'b1, 5'(bin), 16'((2 * bin + 1) << 10));
        cycle(IDLE, '0, 1'b0, '0, '0);

        // Back-to-back hits to one bin
        $display("bin update: back-to-back hits to one bin");
        for (int hit = 0; hit < 6; hit++)
            cycle(COUNTED_HIT, 5'd5, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd5, 1'b0, '0, '0);
        cycle(COUNTED_HIT, 5'd5, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);
        cycle(COUNTED_HIT, 5'd5, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd5, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);

        // A count write bypasses the count bits alone
        $display("bin update: bypass under the count mask");
        cycle(COUNTED_HIT, 5'd9, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd9, 1'b0, '0, '0);
        cycle(COUNTED_HIT, 5'd9, 1'b0, '0, '0);
        cycle(COUNTED_HIT, 5'd9, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);

        // A calibrator write bypasses the whole word
        $display("bin update: bypass of a calibrator write");
        cycle(READ_ONLY, 5'd7, 1'b1, 5'd7, 16'hBEEF);
        cycle(COUNTED_HIT, 5'd7, 1'b1, 5'd8, 16'h1234);
        cycle(READ_ONLY, 5'd8, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd7, 1'b1, 5'd8, 16'hFFFF);
        cycle(IDLE, '0, 1'b0, '0, '0);

        // Random traffic over four bins
        $display("bin update: random traffic");
        for (int step = 0; step < 2000; step++) begin
            operation_t operation;
            logic       write;
            operation = operation_t'($urandom_range(2));
            write = (p3_operation != COUNTED_HIT) && ($urandom_range(3) == 0);
            cycle(operation, 5'($urandom_range(3)), write, 5'($urandom_range(3)), 16'($urandom));
        end
        cycle(IDLE, '0, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);

        // Count two bins in turn to the largest count, so that the memory
        // serves every read
        $display("bin update: counts to %0d read from the memory", LARGEST_COUNT);
        for (int hit = 0; hit < LARGEST_COUNT; hit++) begin
            cycle(COUNTED_HIT, 5'd20, 1'b0, '0, '0);
            cycle(COUNTED_HIT, 5'd21, 1'b0, '0, '0);
        end
        cycle(READ_ONLY, 5'd20, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd21, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);
        check_model(5'd20, 24'(LARGEST_COUNT));
        check_model(5'd21, 24'(LARGEST_COUNT));

        // Count one bin back to back, so that the bypass serves every read
        // after the first
        $display("bin update: counts to %0d read from the bypass", LARGEST_COUNT);
        for (int hit = 0; hit < LARGEST_COUNT; hit++)
            cycle(COUNTED_HIT, 5'd22, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd22, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);
        cycle(READ_ONLY, 5'd22, 1'b0, '0, '0);
        cycle(IDLE, '0, 1'b0, '0, '0);
        check_model(5'd22, 24'(LARGEST_COUNT));

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
