// Bin read, count and write-back

module bin_update (
    input  logic        clk,
    input  logic        rst_n,

    // Read issued in P2
    input  logic        read_enable,
    input  logic [4:0]  read_address,

    // Hit in P3
    input  logic        hit_counted,
    input  logic [4:0]  hit_bin,

    // Calibrator write
    input  logic        calibrate_write,
    input  logic [4:0]  calibrate_address,
    input  logic [15:0] calibrate_center,

    // Word read in P3
    output logic [15:0] center,
    output logic [20:0] window_count
);

    logic        write_enable;
    logic [4:0]  write_address;
    logic [39:0] write_data;
    logic [39:0] write_mask;
    logic [39:0] memory_data;
    logic [23:0] count;
    logic [23:0] low_ones;
    logic [23:0] count_next;
    logic        address_match;
    logic [39:0] bypass_data;
    logic        bypass_count;
    logic        bypass_center;

    // Write port, driven in P3
    assign write_enable = hit_counted | calibrate_write;
    assign write_address = calibrate_write ? calibrate_address : hit_bin;
    assign write_data = {calibrate_center, calibrate_write ? 24'd0 : count_next};
    assign write_mask = {{16{calibrate_write}}, 24'hFF_FFFF};

    bin_memory u_bin_memory (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (memory_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    // Decode the bypass select one cycle ahead, because the memory does not
    // see a write that lands on the edge of its read.
    assign address_match = read_enable & write_enable & (read_address == write_address);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bypass_data <= '0;
            bypass_count <= 1'b0;
            bypass_center <= 1'b0;
        end else begin
            bypass_data <= write_data;
            bypass_count <= address_match;
            bypass_center <= address_match & calibrate_write;
        end
    end

    // Merge the bypass under its mask
    assign count = bypass_count ? bypass_data[23:0] : memory_data[23:0];
    assign center = bypass_center ? bypass_data[39:24] : memory_data[39:24];

    // Increment through a parallel prefix of the low bits, because the
    // increment sits in the read-modify-write loop behind the memory access.
    always_comb begin
        low_ones = count;
        for (int span = 1; span < 24; span = span * 2)
            for (int index = 23; index >= span; index--)
                low_ones[index] = low_ones[index] & low_ones[index - span];
    end

    assign count_next = count ^ {low_ones[22:0], 1'b1};

    // A window never holds more than 2^20 counts
    assign window_count = count[20:0];

endmodule
