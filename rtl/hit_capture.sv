// Raw hit capture

module hit_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready,
    input  logic        hit_valid,
    input  logic [15:0] hit_phase,
    input  logic [11:0] hit_count_a,
    input  logic [11:0] hit_count_b,
    output logic        captured_valid,
    output logic [15:0] captured_phase,
    output logic [11:0] captured_count_a,
    output logic [11:0] captured_count_b
);

    // Register the hit at the pins, gated by ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            captured_valid <= 1'b0;
            captured_phase <= '0;
            captured_count_a <= '0;
            captured_count_b <= '0;
        end else begin
            captured_valid <= hit_valid & ready;
            captured_phase <= hit_phase;
            captured_count_a <= hit_count_a;
            captured_count_b <= hit_count_b;
        end
    end

endmodule
