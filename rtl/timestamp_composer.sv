// Timestamp composer

module timestamp_composer
    import tdc_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    hit_valid,
    input  logic [COARSE_WIDTH-1:0] extended_count,
    input  logic [FINE_WIDTH-1:0]   center,
    input  logic                    wrap_error,
    output logic                    timestamp_valid,
    output logic [FIFO_WIDTH-1:0]   timestamp,
    output logic                    err_wrap
);

    // Register the timestamp and the wrap error at the end of P3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timestamp_valid <= 1'b0;
            timestamp <= '0;
            err_wrap <= 1'b0;
        end else begin
            timestamp_valid <= hit_valid;
            timestamp <= {extended_count, center};
            err_wrap <= hit_valid & wrap_error;
        end
    end

endmodule
