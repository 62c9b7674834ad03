// Channel timestamp FIFO

module channel_fifo #(
    parameter int DEPTH = tdc_pkg::FIFO_DEPTH,
    parameter int WIDTH = tdc_pkg::FIFO_WIDTH
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             not_empty,
    output logic [WIDTH-1:0] head,
    output logic             overflow
);

    localparam int FILL_WIDTH = $clog2(DEPTH + 1);

    logic [DEPTH-1:0]            write_pointer;
    logic [DEPTH-1:0]            read_pointer;
    logic [FILL_WIDTH-1:0]       fill;
    logic                        full;
    logic                        accept;
    logic [DEPTH-1:0]            entry_clock;
    logic [WIDTH-1:0]            entry [DEPTH];

    // A full FIFO takes a write in the cycle its head is popped
    assign full = (fill == FILL_WIDTH'(DEPTH));
    assign not_empty = (fill != '0);
    assign accept = push & (~full | pop);

    // Advance the pointers and the fill level
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= DEPTH'(1);
            read_pointer <= DEPTH'(1);
            fill <= '0;
            overflow <= 1'b0;
        end else begin
            if (accept)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            if (accept && !pop)
                fill <= fill + 1'b1;
            else if (pop && !accept)
                fill <= fill - 1'b1;
            overflow <= push & ~accept;
        end
    end

    // Gate each entry's clock, open in reset so that the entries clear
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic [WIDTH-1:0] data;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (~rst_n | (accept & write_pointer[index])),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[index])
        );

        always_ff @(posedge entry_clock[index]) begin
            if (!rst_n)
                data <= '0;
            else
                data <= push_data;
        end

        assign entry[index] = data;
    end

    // Select the head
    always_comb begin
        head = '0;
        for (int index = 0; index < DEPTH; index++)
            if (read_pointer[index])
                head = head | entry[index];
    end

endmodule
