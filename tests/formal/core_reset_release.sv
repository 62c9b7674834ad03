// Core reset synchronizer first-stage reset miter

module core_reset_release (
    input  logic clk,
    input  logic reset_in_n
);

    logic original_rst_n;
    logic mutant_rst_n;

    // Compare the synchronizer with its mutant on one clock and one
    // asynchronous reset, which may change at any step
    reset_synchronizer u_original (
        .clk        (clk),
        .reset_in_n (reset_in_n),
        .rst_n      (original_rst_n)
    );

    reset_synchronizer_mutant u_mutant (
        .clk        (clk),
        .reset_in_n (reset_in_n),
        .rst_n      (mutant_rst_n)
    );

    // Count the first clk edges, find each rising edge and keep the mutant's
    // last output
    logic [1:0]  edges = '0;
    logic        started;
    logic        past_clk;
    logic        past_mutant_rst_n;
    logic        clk_rise;
    logic [13:0] unused_previous;

    always_ff @(posedge clk) begin
        if (edges != 2'd3)
            edges <= edges + 1'b1;
    end

    assign started = (edges != 2'd0);

    previous_step u_previous_step (
        .d ({14'd0, clk, mutant_rst_n}),
        .q ({unused_previous, past_clk, past_mutant_rst_n})
    );

    assign clk_rise = clk && !past_clk;

    // Start in reset, from any state of both copies
    always_comb begin
        if (!started)
            assume (!reset_in_n);
    end

    always_comb begin
`ifndef SAME_EDGE
        // Assert both at once, never release the original first, and release
        // the original at the latest one clk edge after the mutant
        if (!reset_in_n)
            assert (!original_rst_n && !mutant_rst_n);
        assert (!original_rst_n || mutant_rst_n);
        if (started && clk_rise && reset_in_n)
            assert (original_rst_n || !past_mutant_rst_n);
`else
        // Release both at the same edge
        assert (original_rst_n == mutant_rst_n);
`endif
    end

    // Pass the synchronized reset through the south register, the row station
    // and the partition's pin register, which are plain clk flops in the RTL.
    // A one-cycle reset pulse at the partition shows as 1, 0, 1 along them,
    // which the original must never make. The mutant can, so the check runs
    // on it once to see it fail.
    logic [2:0] reset_stages;
    logic       checked_rst_n;

`ifndef MUTANT_PULSE
    assign checked_rst_n = original_rst_n;
`else
    assign checked_rst_n = mutant_rst_n;
`endif

    always_ff @(posedge clk) begin
        reset_stages <= {reset_stages[1:0], checked_rst_n};
    end

    always_comb begin
        if (edges == 2'd3)
            assert (!(reset_stages[2] && !reset_stages[1] && reset_stages[0]));
    end

    // Reach a release of the mutant one edge ahead of the original
    always_comb begin
        cover (started && mutant_rst_n && !original_rst_n);
    end

endmodule
