// Phase decoder unit test

module phase_decoder_tb;

    logic        clk;
    logic        rst_n;
    logic        hit_valid;
    logic        hit_counted;
    logic [15:0] hit_phase;
    logic [11:0] hit_count_a;
    logic [11:0] hit_count_b;
    logic        calibrate_request;
    logic [4:0]  calibrate_bin;
    logic        calibrate_grant;
    logic        read_enable;
    logic [4:0]  read_address;
    logic        bin_valid;
    logic        bin_counted;
    logic [4:0]  bin;
    logic [11:0] count_a;
    logic [11:0] count_b;
    int          checks;
    int          failures;

    phase_decoder dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .hit_valid         (hit_valid),
        .hit_counted       (hit_counted),
        .hit_phase         (hit_phase),
        .hit_count_a       (hit_count_a),
        .hit_count_b       (hit_count_b),
        .calibrate_request (calibrate_request),
        .calibrate_bin     (calibrate_bin),
        .calibrate_grant   (calibrate_grant),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .bin_valid         (bin_valid),
        .bin_counted       (bin_counted),
        .bin               (bin),
        .count_a           (count_a),
        .count_b           (count_b)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Ring snapshot of a clean bin
    function automatic logic [15:0] snapshot(input int fine_bin);
        logic [15:0] stages;
        for (int stage = 0; stage < 16; stage++)
            if (fine_bin < 16)
                stages[stage] = (stage <= fine_bin);
            else
                stages[stage] = (stage > fine_bin - 16);
        return stages;
    endfunction

    // Present one hit and check the registered bin
    task automatic decode(input logic [15:0] phase, input int expected, input string name);
        @(negedge clk);
        hit_valid = 1'b1;
        hit_counted = 1'b1;
        hit_phase = phase;
        hit_count_a = 12'(expected * 3);
        hit_count_b = 12'(expected * 5);
        #1;
        checks++;
        if (read_enable !== 1'b1 || read_address !== 5'(expected)) begin
            failures++;
            $error("%s: phase %b read address %0d, expected %0d", name, phase, read_address, expected);
        end
        @(posedge clk);
        #1;
        checks++;
        if (bin_valid !== 1'b1 || bin_counted !== 1'b1 || bin !== 5'(expected)
                || count_a !== 12'(expected * 3) || count_b !== 12'(expected * 5)) begin
            failures++;
            $error("%s: phase %b registered bin %0d, expected %0d", name, phase, bin, expected);
        end
    endtask

    initial begin
        checks = 0;
        failures = 0;
        rst_n = 1'b0;
        hit_valid = 1'b0;
        hit_counted = 1'b0;
        hit_phase = '0;
        hit_count_a = '0;
        hit_count_b = '0;
        calibrate_request = 1'b0;
        calibrate_bin = '0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Every clean bin
        $display("decoder: all 32 bins");
        for (int fine_bin = 0; fine_bin < 32; fine_bin++)
            decode(snapshot(fine_bin), fine_bin, "clean");

        // Every single bubble. A bubble two stages from the edge also makes
        // the stage beside the edge look like a bubble, so the edge moves by
        // one stage toward it.
        $display("decoder: single bubbles");
        for (int fine_bin = 0; fine_bin < 32; fine_bin++) begin
            logic [15:0] clean;
            int          edge_stage;
            int          expected;
            clean = snapshot(fine_bin);
            edge_stage = (fine_bin < 16) ? fine_bin + 1 : fine_bin - 15;
            for (int stage = 1; stage < 15; stage++) begin
                if (clean[stage - 1] == clean[stage + 1]) begin
                    expected = fine_bin;
                    if (stage == edge_stage + 1 && edge_stage <= 14)
                        expected = fine_bin + 1;
                    if (stage == edge_stage - 2 && edge_stage >= 2 && edge_stage <= 15)
                        expected = fine_bin - 1;
                    decode(clean ^ (16'd1 << stage), expected, "bubble");
                end
            end
        end

        // Calibrator reads take the slot only without a hit
        $display("decoder: calibrator slot");
        @(negedge clk);
        hit_valid = 1'b1;
        hit_counted = 1'b0;
        hit_phase = snapshot(9);
        calibrate_request = 1'b1;
        calibrate_bin = 5'd27;
        #1;
        checks++;
        if (calibrate_grant !== 1'b0 || read_address !== 5'd9) begin
            failures++;
            $error("calibrator read took the slot of a hit");
        end
        @(negedge clk);
        hit_valid = 1'b0;
        #1;
        checks++;
        if (calibrate_grant !== 1'b1 || read_enable !== 1'b1 || read_address !== 5'd27) begin
            failures++;
            $error("calibrator read was not granted in a free slot");
        end
        @(posedge clk);
        #1;
        checks++;
        if (bin_valid !== 1'b0 || bin !== 5'd27) begin
            failures++;
            $error("calibrator read registered as a hit");
        end
        @(negedge clk);
        calibrate_request = 1'b0;
        #1;
        checks++;
        if (read_enable !== 1'b0) begin
            failures++;
            $error("read enabled in an idle slot");
        end

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
