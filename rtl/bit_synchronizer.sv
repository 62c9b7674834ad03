// Two-stage bit synchronizer

module bit_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic metastable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            metastable <= 1'b0;
            q <= 1'b0;
        end else begin
            metastable <= d;
            q <= metastable;
        end
    end

endmodule
