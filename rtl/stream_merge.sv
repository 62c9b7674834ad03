// Round-robin stream merge

module stream_merge
    import tdc_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic [2:0]                         partition_id,
    input  logic [CHANNELS-1:0]                head_valid,
    input  logic [CHANNELS-1:0][FIFO_WIDTH-1:0] head,
    output logic [CHANNELS-1:0]                pop,
    output logic                               ts_valid,
    output logic [TIMESTAMP_WIDTH-1:0]         ts_data
);

    logic [CHANNEL_INDEX_WIDTH-1:0] last;
    logic [CHANNEL_INDEX_WIDTH-1:0] granted;
    logic [CHANNEL_NUMBER_WIDTH-1:0] channel_number;
    logic [FIFO_WIDTH-1:0]          granted_head;

    // Grant one head after the last channel granted
    assign pop = round_robin_grant(head_valid, last);
    assign granted = channel_index(pop);
    assign channel_number = {partition_id, granted};

    always_comb begin
        granted_head = '0;
        for (int channel = 0; channel < CHANNELS; channel++)
            if (pop[channel])
                granted_head = granted_head | head[channel];
    end

    // Add the channel number and register the output, zero while idle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= '1;
            ts_valid <= 1'b0;
            ts_data <= '0;
        end else if (head_valid != '0) begin
            last <= granted;
            ts_valid <= 1'b1;
            ts_data <= {channel_number, granted_head};
        end else begin
            ts_valid <= 1'b0;
            ts_data <= '0;
        end
    end

endmodule
