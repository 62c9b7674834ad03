// Calibration window counter

module window_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       calibration_ready,
    input  logic       cfg_cal_enable,
    input  logic [4:0] cfg_window_exp,
    input  logic       hit_valid,
    input  logic       walk_start,
    input  logic       walk_end,
    output logic       hit_counted,
    output logic       walk_request,
    output logic [4:0] window_exp
);

    typedef enum logic [1:0] {
        CLOSED,
        OPEN,
        PENDING,
        WALKING
    } window_state_t;

    window_state_t state;
    logic [19:0]   remaining;

    // Count hits only in an open window
    assign hit_counted = hit_valid && state == OPEN;
    assign walk_request = (state == PENDING);

    // Latch W when the window opens and count down to its last hit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CLOSED;
            remaining <= '0;
            window_exp <= '0;
        end else begin
            case (state)
                CLOSED: begin
                    if (calibration_ready && cfg_cal_enable) begin
                        state <= OPEN;
                        window_exp <= cfg_window_exp;
                        remaining <= ~(20'hF_FFFF << cfg_window_exp);
                    end
                end
                OPEN: begin
                    if (hit_counted) begin
                        if (remaining == '0)
                            state <= PENDING;
                        else
                            remaining <= remaining - 20'd1;
                    end
                end
                PENDING: begin
                    if (walk_start)
                        state <= WALKING;
                end
                WALKING: begin
                    if (walk_end)
                        state <= CLOSED;
                end
            endcase
        end
    end

endmodule
