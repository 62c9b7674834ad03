// Shot time base

module shot_epoch (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       shot_strobe,
    output logic [6:0] epoch,
    output logic       shot_seen
);

    logic        strobe_q;
    logic [17:0] shot_time;

    // Register the strobe at the pin
    always_ff @(posedge clk) begin
        if (!rst_n)
            strobe_q <= 1'b0;
        else
            strobe_q <= shot_strobe;
    end

    // Count cycles since the last strobe
    always_ff @(posedge clk) begin
        if (!rst_n)
            shot_time <= '0;
        else if (strobe_q)
            shot_time <= '0;
        else
            shot_time <= shot_time + 18'd1;
    end

    // Note the first strobe after reset
    always_ff @(posedge clk) begin
        if (!rst_n)
            shot_seen <= 1'b0;
        else if (strobe_q)
            shot_seen <= 1'b1;
    end

    assign epoch = shot_time[17:11];

endmodule
