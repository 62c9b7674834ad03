// Coarse count resolver

module coarse_resolver #(
    parameter int RESOLVE_A_FIRST_BIN = tdc_pkg::RESOLVE_A_FIRST_BIN,
    parameter int RESOLVE_B_FIRST_BIN = tdc_pkg::RESOLVE_B_FIRST_BIN,
    parameter int COUNT_B_STEP_BIN = tdc_pkg::COUNT_B_STEP_BIN,
    parameter int CHECK_LOW_FIRST_BIN = tdc_pkg::CHECK_LOW_FIRST_BIN,
    parameter int CHECK_HIGH_FIRST_BIN = tdc_pkg::CHECK_HIGH_FIRST_BIN
) (
    input  logic [4:0]  bin,
    input  logic [11:0] count_a,
    input  logic [11:0] count_b,
    input  logic [6:0]  epoch,
    output logic [17:0] extended_count,
    output logic        wrap_error
);

    logic [11:0] chosen;
    logic [11:0] difference;
    logic [11:0] expected;
    logic        settled;
    logic [5:0]  epoch_high;

    // Choose the count far from its own step
    always_comb begin
        if (int'(bin) < RESOLVE_A_FIRST_BIN)
            chosen = count_b + 12'd1;
        else if (int'(bin) < RESOLVE_B_FIRST_BIN)
            chosen = count_a;
        else
            chosen = count_b;
    end

    // Check the counts where both are settled
    assign difference = count_a - count_b;
    assign expected = (int'(bin) < COUNT_B_STEP_BIN) ? 12'd1 : 12'd0;
    assign settled = (int'(bin) >= CHECK_LOW_FIRST_BIN && int'(bin) < COUNT_B_STEP_BIN)
                  || int'(bin) >= CHECK_HIGH_FIRST_BIN;
    assign wrap_error = settled && difference != expected;

    // Step the epoch back when it has stepped since the hit
    assign epoch_high = (chosen[11] && !epoch[0]) ? epoch[6:1] - 6'd1 : epoch[6:1];
    assign extended_count = {epoch_high, chosen};

endmodule
