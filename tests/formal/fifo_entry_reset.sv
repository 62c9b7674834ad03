// FIFO entry reset miter

module fifo_entry_reset (
    input  logic        clk,
    input  logic        next_rst_n,
    input  logic        next_push,
    input  logic [33:0] next_push_data,
    input  logic        next_pop
);

    // Stop at elaboration on a tree of another depth. The invariants are
    // written for 8 entries, and at 6 or fewer the patched copy has no entry 6
    // and equals the original.
    if (tdc_pkg::FIFO_DEPTH != 8) begin : g_depth_check
        $error("fifo_entry_reset is written for FIFO_DEPTH 8, not %0d", tdc_pkg::FIFO_DEPTH);
    end

    logic        started = 1'b0;
    logic        rst_n;
    logic        push;
    logic [33:0] push_data;
    logic        pop;

    logic        original_not_empty;
    logic [33:0] original_head;
    logic        original_overflow;
    logic        mutant_not_empty;
    logic [33:0] mutant_head;
    logic        mutant_overflow;

    // Drive the inputs from clk flops, as the channel and the merge do
    always_ff @(posedge clk) begin
        started <= 1'b1;
        rst_n <= next_rst_n;
        push <= next_push;
        push_data <= next_push_data;
        pop <= next_pop;
    end

    // Compare the FIFO with its mutant, both in the functional mode
    channel_fifo u_original (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .push      (push),
        .push_data (push_data),
        .pop       (pop),
        .not_empty (original_not_empty),
        .head      (original_head),
        .overflow  (original_overflow)
    );

    channel_fifo_mutant u_mutant (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .push      (push),
        .push_data (push_data),
        .pop       (pop),
        .not_empty (mutant_not_empty),
        .head      (mutant_head),
        .overflow  (mutant_overflow)
    );

    // Reset at the first edge, from any state of both copies
    always_comb begin
        if (!started)
            assume (!rst_n);
    end

    // Pop only a non-empty FIFO, since the merge grants only a set head_valid
`ifndef POP_WHEN_EMPTY
    always_comb begin
        assume (!pop || original_not_empty);
    end
`endif

    // Compare what the merge reads, which takes a head only as it pops it
    always_comb begin
        if (started) begin
            assert (mutant_not_empty == original_not_empty);
            assert (mutant_overflow == original_overflow);
            if (pop)
                assert (mutant_head == original_head);
        end
    end

    // Hold equal pointers and fill, one-hot pointers that stand fill
    // entries apart, and equal occupied entries, so that the proof is
    // inductive. Without the pop assumption the fill can wrap, so these go.
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [3:0]  fill;
    logic [2:0]  read_index;
    logic [15:0] read_pointer_twice;

    assign write_pointer = u_original.write_pointer;
    assign read_pointer = u_original.read_pointer;
    assign fill = u_original.fill;
    assign read_pointer_twice = {read_pointer, read_pointer};

    always_comb begin
        read_index = '0;
        for (int index = 0; index < 8; index++)
            if (read_pointer[index])
                read_index = read_index | 3'(index);
    end

`ifndef POP_WHEN_EMPTY
    always_comb begin
        if (started) begin
            assert (u_mutant.write_pointer == write_pointer);
            assert (u_mutant.read_pointer == read_pointer);
            assert (u_mutant.fill == fill);
            assert ($countones(read_pointer) == 1);
            assert (fill <= 4'd8);
            assert (write_pointer == read_pointer_twice[8 - fill[2:0] +: 8]);
        end
    end

    for (genvar index = 0; index < 8; index++) begin : g_entry_check
        logic [2:0] offset;

        assign offset = 3'(index) - read_index;

        always_comb begin
            if (started && {1'b0, offset} < fill)
                assert (u_mutant.g_entry[index].data == u_original.g_entry[index].data);
        end
    end
`endif

    // Reach a pop of entry 6 after the copies held different data there
    logic entry_differed = 1'b0;

    always_ff @(posedge clk) begin
        if (started && u_mutant.g_entry[6].data != u_original.g_entry[6].data)
            entry_differed <= 1'b1;
    end

    always_comb begin
        cover (entry_differed && pop && read_pointer[6] && original_head != '0);
    end

endmodule
