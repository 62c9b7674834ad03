// Ring phase decoder

module phase_decoder (
    input  logic        clk,
    input  logic        rst_n,

    // Captured hit
    input  logic        hit_valid,
    input  logic        hit_counted,
    input  logic [15:0] hit_phase,
    input  logic [11:0] hit_count_a,
    input  logic [11:0] hit_count_b,

    // Calibrator read
    input  logic        calibrate_request,
    input  logic [4:0]  calibrate_bin,
    output logic        calibrate_grant,

    // Read port, sampled by the memory on the same edge as the bin register
    output logic        read_enable,
    output logic [4:0]  read_address,

    // Bin register
    output logic        bin_valid,
    output logic        bin_counted,
    output logic [4:0]  bin,
    output logic [11:0] count_a,
    output logic [11:0] count_b
);

    logic [15:0] corrected;
    logic [15:0] differs;
    logic [3:0]  run_length;
    logic [4:0]  decoded_bin;

    // Correct single bubbles in stages 1 to 14
    always_comb begin
        corrected = hit_phase;
        for (int stage = 1; stage < 15; stage++)
            if (hit_phase[stage - 1] == hit_phase[stage + 1])
                corrected[stage] = hit_phase[stage - 1];
    end

    // Find the first stage that differs from stage 0
    assign differs = {1'b1, corrected[15:1] ^ {15{corrected[0]}}};

    always_comb begin
        run_length = 4'd15;
        for (int index = 14; index >= 0; index--)
            if (differs[index])
                run_length = 4'(index);
    end

    assign decoded_bin = {~corrected[0], run_length};

    // Give the slot to a calibrator read when there is no hit
    assign calibrate_grant = calibrate_request & ~hit_valid;
    assign read_enable = hit_valid | calibrate_request;
    assign read_address = hit_valid ? decoded_bin : calibrate_bin;

    // Register the bin and the counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_counted <= 1'b0;
            bin <= '0;
            count_a <= '0;
            count_b <= '0;
        end else begin
            bin_valid <= hit_valid;
            bin_counted <= hit_counted;
            bin <= read_address;
            count_a <= hit_count_a;
            count_b <= hit_count_b;
        end
    end

endmodule
