// North output bank

module output_bank (
    input  logic           clk,
    input  logic           rst_n,
    input  logic [7:0]     ts_valid_in,
    input  logic [319:0]   ts_data_in,
    output logic [7:0]     ts_valid,
    output logic [319:0]   ts_data
);

    // Register every stream at the north edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ts_valid <= '0;
            ts_data <= '0;
        end else begin
            ts_valid <= ts_valid_in;
            ts_data <= ts_data_in;
        end
    end

endmodule
