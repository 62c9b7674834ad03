// Spine row station

module spine_station #(
    parameter logic       CAL_ENABLE_RESET = 1'b1,
    parameter logic [4:0] WINDOW_EXP_RESET = 5'd10
) (
    input  logic        clk,

    // Toward the partitions
    input  logic        reset_in_n,
    input  logic [6:0]  epoch_in,
    input  logic        epoch_valid_in,
    input  logic        cal_enable_in,
    input  logic [4:0]  window_exp_in,
    output logic        rst_n,
    output logic [6:0]  epoch,
    output logic        epoch_valid,
    output logic        cal_enable,
    output logic [4:0]  window_exp,

    // Streams north, west at index 0
    input  logic [1:0]  ts_valid_in,
    input  logic [79:0] ts_data_in,
    output logic [1:0]  ts_valid,
    output logic [79:0] ts_data,

    // Errors and status south, west in the low half
    input  logic [15:0] err_wrap_in,
    input  logic [15:0] err_drop_in,
    input  logic [1:0]  ready_in,
    output logic [15:0] err_wrap,
    output logic [15:0] err_drop,
    output logic [1:0]  ready
);

    // Reset stage for the row
    always_ff @(posedge clk) begin
        if (!reset_in_n)
            rst_n <= 1'b0;
        else
            rst_n <= 1'b1;
    end

    // Epoch and configuration taps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            epoch <= '0;
            epoch_valid <= 1'b0;
            cal_enable <= CAL_ENABLE_RESET;
            window_exp <= WINDOW_EXP_RESET;
        end else begin
            epoch <= epoch_in;
            epoch_valid <= epoch_valid_in;
            cal_enable <= cal_enable_in;
            window_exp <= window_exp_in;
        end
    end

    // T1 stream registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ts_valid <= '0;
            ts_data <= '0;
        end else begin
            ts_valid <= ts_valid_in;
            ts_data <= ts_data_in;
        end
    end

    // Error pulses and status going south
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_wrap <= '0;
            err_drop <= '0;
            ready <= '0;
        end else begin
            err_wrap <= err_wrap_in;
            err_drop <= err_drop_in;
            ready <= ready_in;
        end
    end

endmodule
