// Wrap error counters

module wrap_error_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] err_wrap,
    input  logic        clear,
    input  logic [5:0]  index,
    output logic [15:0] count
);

    logic [63:0][15:0] counters;

    for (genvar c = 0; c < 64; c++) begin : g_channel

        logic        clear_this;
        logic        full;
        logic [15:0] value;

        assign clear_this = clear && (index == 6'(c));
        assign full = &value;

        // Clear, then count the error of the same cycle
        always_ff @(posedge clk) begin
            if (!rst_n)
                value <= '0;
            else if (clear_this)
                value <= {15'd0, err_wrap[c]};
            else if (err_wrap[c] && !full)
                value <= value + 16'd1;
        end

        assign counters[c] = value;

    end

    // Register the read port to keep the 64-way select out of the response path
    always_ff @(posedge clk) begin
        if (!rst_n)
            count <= '0;
        else
            count <= counters[index];
    end

endmodule
