// Bin memory

module bin_memory (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [39:0] read_data,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [39:0] write_data,
    input  logic [39:0] write_mask
);

    logic [45:0] sram_read_data;
    logic        unused_read_bits;

    // Bits 45:40 are never written
    fakeregfile_32x46 u_sram (
        .rdata_out (sram_read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  ({6'b0, write_data}),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  ({6'b0, write_mask}),
        .rclk      (clk),
        .wclk      (clk)
    );

    assign read_data = sram_read_data[39:0];
    assign unused_read_bits = &{1'b0, sram_read_data[45:40]};

endmodule
