// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic reset_in_n,
    output logic rst_n
);

    logic stage_n;

    // Assert at once and release after two edges. These are the only
    // flip-flops with an asynchronous reset, and they stay out of the scan
    // chains because the kit has no scan flip-flop with one.
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_n <= 1'b0;
            rst_n <= 1'b0;
        end else begin
            stage_n <= 1'b1;
            rst_n <= stage_n;
        end
    end

endmodule
