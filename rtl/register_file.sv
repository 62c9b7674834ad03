// Register file

module register_file #(
    parameter logic       CAL_ENABLE_RESET = 1'b1,
    parameter logic [4:0] WINDOW_EXP_RESET = 5'd10
) (
    input  logic        clk,
    input  logic        rst_n,

    // Access from the APB handshake
    input  logic        access,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        error,

    // Status and error inputs
    input  logic [7:0]  ready,
    input  logic        shot_seen,
    input  logic [63:0] err_drop,

    // Wrap error counters
    output logic        wrap_clear,
    output logic [5:0]  wrap_index,
    input  logic [15:0] wrap_count,

    // Configuration
    output logic        cal_enable,
    output logic [4:0]  window_exp
);

    localparam logic [31:0] ID_VALUE = 32'h7DC0_0001;
    localparam logic [4:0]  WINDOW_EXP_MIN = 5'd5;
    localparam logic [4:0]  WINDOW_EXP_MAX = 5'd20;

    // Word addresses, byte address divided by four
    localparam logic [9:0] ID_WORD = 10'h000;
    localparam logic [9:0] CONTROL_WORD = 10'h001;
    localparam logic [9:0] STATUS_WORD = 10'h002;
    localparam logic [9:0] DROP_LOW_WORD = 10'h004;
    localparam logic [9:0] DROP_HIGH_WORD = 10'h005;
    localparam logic [3:0] WRAP_COUNT_BLOCK = 4'h1;

    logic        id_hit;
    logic        control_hit;
    logic        status_hit;
    logic        drop_low_hit;
    logic        drop_high_hit;
    logic        wrap_hit;
    logic        write_access;
    logic [4:0]  written_exp;
    logic [4:0]  clamped_exp;
    logic [63:0] drop_clear;
    logic [63:0] drop_flags;

    // Decode the word address
    assign id_hit = address == ID_WORD;
    assign control_hit = address == CONTROL_WORD;
    assign status_hit = address == STATUS_WORD;
    assign drop_low_hit = address == DROP_LOW_WORD;
    assign drop_high_hit = address == DROP_HIGH_WORD;
    assign wrap_hit = address[9:6] == WRAP_COUNT_BLOCK;
    assign error = !(id_hit || control_hit || status_hit || drop_low_hit || drop_high_hit || wrap_hit);
    assign write_access = access && write;

    // Clamp the window exponent
    assign written_exp = write_data[12:8];
    always_comb begin
        if (written_exp < WINDOW_EXP_MIN)
            clamped_exp = WINDOW_EXP_MIN;
        else if (written_exp > WINDOW_EXP_MAX)
            clamped_exp = WINDOW_EXP_MAX;
        else
            clamped_exp = written_exp;
    end

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cal_enable <= CAL_ENABLE_RESET;
            window_exp <= WINDOW_EXP_RESET;
        end else if (write_access && control_hit) begin
            cal_enable <= write_data[0];
            window_exp <= clamped_exp;
        end
    end

    // Sticky drop flags, where a new drop wins over the clear
    always_comb begin
        drop_clear = '0;
        if (write_access && drop_low_hit)
            drop_clear[31:0] = write_data;
        if (write_access && drop_high_hit)
            drop_clear[63:32] = write_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            drop_flags <= '0;
        else
            drop_flags <= (drop_flags & ~drop_clear) | err_drop;
    end

    // Clear a wrap counter on any write to it
    assign wrap_clear = write_access && wrap_hit;
    assign wrap_index = address[5:0];

    // Read multiplexer
    always_comb begin
        read_data = '0;
        if (id_hit)
            read_data = ID_VALUE;
        else if (control_hit)
            read_data = {19'd0, window_exp, 7'd0, cal_enable};
        else if (status_hit)
            read_data = {23'd0, shot_seen, ready};
        else if (drop_low_hit)
            read_data = drop_flags[31:0];
        else if (drop_high_hit)
            read_data = drop_flags[63:32];
        else if (wrap_hit)
            read_data = {16'd0, wrap_count};
    end

endmodule
