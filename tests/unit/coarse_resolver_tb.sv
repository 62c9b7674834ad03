// Coarse resolver unit test

module coarse_resolver_tb;

    logic [4:0]  bin;
    logic [11:0] count_a;
    logic [11:0] count_b;
    logic [6:0]  epoch;
    logic [17:0] extended_count;
    logic        wrap_error;
    int          checks;
    int          failures;

    coarse_resolver dut (
        .bin            (bin),
        .count_a        (count_a),
        .count_b        (count_b),
        .epoch          (epoch),
        .extended_count (extended_count),
        .wrap_error     (wrap_error)
    );

    // Apply one hit and compare
    task automatic check(
        input logic [4:0]  hit_bin,
        input logic [11:0] a,
        input logic [11:0] b,
        input logic [6:0]  hit_epoch,
        input logic [17:0] expected_count,
        input logic        expected_error,
        input string       name
    );
        bin = hit_bin;
        count_a = a;
        count_b = b;
        epoch = hit_epoch;
        #1;
        checks++;
        if (extended_count !== expected_count || wrap_error !== expected_error) begin
            failures++;
            $error("%s: bin %0d A %h B %h epoch %h gave %h/%b, expected %h/%b", name, hit_bin, a, b,
                   hit_epoch, extended_count, wrap_error, expected_count, expected_error);
        end
    endtask

    // Counts of period k as the front end presents them
    function automatic logic [11:0] count_b_of(input logic [11:0] k, input int hit_bin);
        return (hit_bin < 16) ? k - 12'd1 : k;
    endfunction

    initial begin
        checks = 0;
        failures = 0;

        // Sweep every bin across the count wrap
        $display("resolver: bins across 0xFFE to 0x001");
        for (int k = 12'hFFE; k <= 12'hFFE + 3; k++) begin
            for (int b = 0; b < 32; b++) begin
                logic [11:0] period;
                period = 12'(k);
                check(5'(b), period, count_b_of(period, b), 7'h11, {6'h08, period}, 1'b0, "wrap sweep");
            end
        end

        // Multi-bit carry caught in the unsettled bins
        $display("resolver: carries inside the unsettled bins");
        for (int b = 0; b < 4; b++) begin
            check(5'(b), 12'hFFF, 12'h7FF, 7'h01, {6'h00, 12'h800}, 1'b0, "A mid-carry");
            check(5'(b), 12'h000, 12'h7FF, 7'h01, {6'h00, 12'h800}, 1'b0, "A mid-carry");
            check(5'(b), 12'h8FF, 12'h7FF, 7'h01, {6'h00, 12'h800}, 1'b0, "A mid-carry");
        end
        for (int b = 16; b < 20; b++) begin
            check(5'(b), 12'h800, 12'hFFF, 7'h01, {6'h00, 12'h800}, 1'b0, "B mid-carry");
            check(5'(b), 12'h800, 12'h000, 7'h01, {6'h00, 12'h800}, 1'b0, "B mid-carry");
            check(5'(b), 12'h800, 12'h0FF, 7'h01, {6'h00, 12'h800}, 1'b0, "B mid-carry");
        end

        // Real disagreements in the settled bins
        $display("resolver: disagreements pulse the wrap error");
        check(5'd4, 12'h123, 12'h100, 7'h00, {6'h00, 12'h101}, 1'b1, "disagree");
        check(5'd10, 12'h123, 12'h100, 7'h00, {6'h00, 12'h123}, 1'b1, "disagree");
        check(5'd15, 12'h000, 12'h000, 7'h00, {6'h00, 12'h000}, 1'b1, "disagree");
        check(5'd20, 12'h124, 12'h123, 7'h00, {6'h00, 12'h124}, 1'b1, "disagree");
        check(5'd31, 12'h000, 12'hFFF, 7'h01, {6'h00, 12'hFFF}, 1'b1, "disagree");

        // Epoch extension with the overlap bit
        $display("resolver: epoch extension");
        check(5'd10, 12'h7FF, 12'h7FE, 7'b0000100, {6'd2, 12'h7FF}, 1'b0, "count low half");
        check(5'd10, 12'h800, 12'h7FF, 7'b0000101, {6'd2, 12'h800}, 1'b0, "overlap set");
        check(5'd10, 12'hFFF, 12'hFFE, 7'b0000110, {6'd2, 12'hFFF}, 1'b0, "epoch stepped");
        check(5'd10, 12'hFFF, 12'hFFE, 7'b0000000, {6'd63, 12'hFFF}, 1'b0, "epoch wrapped");
        check(5'd2, 12'h000, 12'hFFF, 7'b0000110, {6'd3, 12'h000}, 1'b0, "count wrapped");

        $display("%0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
