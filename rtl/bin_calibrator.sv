// Bin calibrator

module bin_calibrator
    import tdc_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // Window state of the channels
    input  logic [7:0]       walk_request,
    input  logic [7:0][4:0]  window_exp,
    output logic [7:0]       walk_start,
    output logic [7:0]       walk_end,

    // Reads through the P2 slots
    output logic [7:0]       read_request,
    output logic [4:0]       read_bin,
    input  logic [7:0]       read_grant,
    input  logic [7:0][20:0] read_count,

    // Writes through the write ports
    output logic [7:0]       write_enable,
    output logic [4:0]       write_bin,
    output logic [15:0]      write_center,

    output logic             initialized
);

    logic        initializing;
    logic [4:0]  initial_bin;
    logic        walking;
    logic [2:0]  walk_channel;
    logic [4:0]  walk_exp;
    logic [7:0]  pick;
    logic [2:0]  pick_channel;
    logic        reading;
    logic        read_taken;
    logic        granted;
    logic [4:0]  granted_bin;
    logic        sampled;
    logic [4:0]  sampled_bin;
    logic [20:0] sampled_count;
    logic [20:0] prefix;
    logic [21:0] position;
    logic [36:0] scaled;
    logic [15:0] center;
    logic        last_write;

    // Pick the next pending channel after the last one walked
    assign pick = (initialized && !walking) ? round_robin_grant(walk_request, walk_channel) : '0;
    assign pick_channel = channel_index(pick);
    assign walk_start = pick;

    // Issue the reads in bin order
    assign read_request = reading ? (8'd1 << walk_channel) : '0;
    assign read_taken = reading & read_grant[walk_channel];

    // Scale (2P + N) by 2^(15 - W) and saturate at 0xFFFF
    assign position = {prefix, 1'b0} + {1'b0, sampled_count};
    assign scaled = {position, 15'd0} >> walk_exp;
    assign center = (scaled[36:16] != '0) ? 16'hFFFF : scaled[15:0];

    // Walk control
    assign last_write = walking && write_enable != '0 && write_bin == 5'd31;
    assign walk_end = last_write ? write_enable : '0;

    // Start a walk, count its reads and sum its counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
            walk_channel <= '1;
            walk_exp <= '0;
            reading <= 1'b0;
            read_bin <= '0;
            prefix <= '0;
        end else if (pick != '0) begin
            walking <= 1'b1;
            walk_channel <= pick_channel;
            walk_exp <= window_exp[pick_channel];
            reading <= 1'b1;
            read_bin <= '0;
            prefix <= '0;
        end else begin
            if (last_write)
                walking <= 1'b0;
            if (read_taken) begin
                read_bin <= read_bin + 5'd1;
                if (read_bin == 5'd31)
                    reading <= 1'b0;
            end
            if (sampled)
                prefix <= prefix + sampled_count;
        end
    end

    // Follow each read to its data and its write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted <= 1'b0;
            granted_bin <= '0;
            sampled <= 1'b0;
            sampled_bin <= '0;
            sampled_count <= '0;
        end else begin
            granted <= read_taken;
            granted_bin <= read_bin;
            sampled <= granted;
            sampled_bin <= granted_bin;
            sampled_count <= read_count[walk_channel];
        end
    end

    // Write uniform centers to all memories after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            initializing <= 1'b1;
            initial_bin <= '0;
            initialized <= 1'b0;
        end else begin
            if (initializing) begin
                initial_bin <= initial_bin + 5'd1;
                if (initial_bin == 5'd31)
                    initializing <= 1'b0;
            end
            if (!walking && write_enable != '0 && write_bin == 5'd31)
                initialized <= 1'b1;
        end
    end

    // Write stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= '0;
            write_bin <= '0;
            write_center <= '0;
        end else if (initializing) begin
            write_enable <= '1;
            write_bin <= initial_bin;
            write_center <= {initial_bin, 1'b1, 10'd0};
        end else begin
            write_enable <= sampled ? (8'd1 << walk_channel) : '0;
            write_bin <= sampled_bin;
            write_center <= center;
        end
    end

endmodule
