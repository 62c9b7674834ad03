// TDC partition package

package tdc_pkg;

    // Sizes
    // The FIFO depth may be 2 to 8. Depth 8 brings the partition nearest its
    // planned size at the first synthesis.
    localparam int FIFO_DEPTH = 8;
    localparam int CHANNELS = 8;
    localparam int CHANNEL_INDEX_WIDTH = 3;

    // Resolver bin boundaries, set by the front end's latch phases
    localparam int RESOLVE_A_FIRST_BIN = 8;
    localparam int RESOLVE_B_FIRST_BIN = 24;
    localparam int COUNT_B_STEP_BIN = 16;
    localparam int CHECK_LOW_FIRST_BIN = 4;
    localparam int CHECK_HIGH_FIRST_BIN = 20;

    // Timestamp fields
    localparam int TIMESTAMP_WIDTH = 40;
    localparam int CHANNEL_NUMBER_WIDTH = 6;
    localparam int COARSE_WIDTH = 18;
    localparam int FINE_WIDTH = 16;

    // FIFO entries leave out the channel number, which the merge adds
    localparam int FIFO_WIDTH = COARSE_WIDTH + FINE_WIDTH;

    // Grant the first request after the last grant
    function automatic logic [CHANNELS-1:0] round_robin_grant(
        input logic [CHANNELS-1:0] request,
        input logic [CHANNEL_INDEX_WIDTH-1:0] last
    );
        logic [CHANNELS-1:0] after_last;
        logic [CHANNELS-1:0] masked;
        for (int index = 0; index < CHANNELS; index++)
            after_last[index] = (index > int'(last));
        masked = request & after_last;
        if (masked != '0)
            return masked & (~masked + 1'b1);
        return request & (~request + 1'b1);
    endfunction

    // Encode a one-hot channel vector
    function automatic logic [CHANNEL_INDEX_WIDTH-1:0] channel_index(
        input logic [CHANNELS-1:0] one_hot
    );
        logic [CHANNEL_INDEX_WIDTH-1:0] index;
        index = '0;
        for (int channel = 0; channel < CHANNELS; channel++)
            if (one_hot[channel])
                index = index | CHANNEL_INDEX_WIDTH'(channel);
        return index;
    endfunction

endpackage
