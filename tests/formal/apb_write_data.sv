// APB write-data enable miter

module apb_write_data (
    input  logic        clk,
    input  logic        apb_pclk,
    input  logic        rst_n,
    input  logic        apb_presetn,
    input  logic        next_psel,
    input  logic        next_penable,
    input  logic        next_pwrite,
    input  logic [11:0] next_paddr,
    input  logic [31:0] next_pwdata,
    input  logic [31:0] next_read_data,
    input  logic        next_error
);

    logic        clk_started = 1'b0;
    logic        pclk_started = 1'b0;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] reg_read_data;
    logic        reg_error;

    // Drive the APB inputs from apb_pclk flops and the register file's
    // answer from clk flops
    always_ff @(posedge apb_pclk) begin
        pclk_started <= 1'b1;
        apb_psel <= next_psel;
        apb_penable <= next_penable;
        apb_pwrite <= next_pwrite;
        apb_paddr <= next_paddr;
        apb_pwdata <= next_pwdata;
    end

    always_ff @(posedge clk) begin
        clk_started <= 1'b1;
        reg_read_data <= next_read_data;
        reg_error <= next_error;
    end

    // Synchronize both resets as the top does
    logic core_rst_n;
    logic apb_rst_n;

    reset_synchronizer u_reset_sync_core (
        .clk        (clk),
        .reset_in_n (rst_n),
        .rst_n      (core_rst_n)
    );

    reset_synchronizer u_reset_sync_apb (
        .clk        (apb_pclk),
        .reset_in_n (apb_presetn),
        .rst_n      (apb_rst_n)
    );

    // Compare the interface with its mutant
    logic [31:0] apb_prdata [2];
    logic        apb_pready [2];
    logic        apb_pslverr [2];
    logic        reg_access [2];
    logic        reg_write [2];
    logic [9:0]  reg_address [2];
    logic [31:0] reg_write_data [2];

    apb_interface u_original (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata[0]),
        .apb_pready     (apb_pready[0]),
        .apb_pslverr    (apb_pslverr[0]),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_access     (reg_access[0]),
        .reg_write      (reg_write[0]),
        .reg_address    (reg_address[0]),
        .reg_write_data (reg_write_data[0]),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error)
    );

    apb_interface_mutant u_mutant (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata[1]),
        .apb_pready     (apb_pready[1]),
        .apb_pslverr    (apb_pslverr[1]),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_access     (reg_access[1]),
        .reg_write      (reg_write[1]),
        .reg_address    (reg_address[1]),
        .reg_write_data (reg_write_data[1]),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error)
    );

    // Find the rising edges of both clocks
    logic past_clk;
    logic past_pclk;
    logic clk_rise;
    logic pclk_rise;
    logic [12:0] unused_previous;

    assign clk_rise = clk && !past_clk;
    assign pclk_rise = apb_pclk && !past_pclk;

    // Note a clk edge since the last apb_pclk edge
    logic clk_edge_seen;
    logic next_clk_edge_seen;

    always_comb begin
        next_clk_edge_seen = clk_edge_seen;
        if (pclk_rise)
            next_clk_edge_seen = 1'b0;
        else if (clk_rise)
            next_clk_edge_seen = 1'b1;
    end

    // Keep the clocks and the note of the previous step
    previous_step u_previous_step (
        .d ({13'd0, clk, apb_pclk, next_clk_edge_seen}),
        .q ({unused_previous, past_clk, past_pclk, clk_edge_seen})
    );

    // Start with both resets asserted up to the first apb_pclk edge, from any
    // state of both copies. Later resets may come at any time and length.
    always_comb begin
        if (!pclk_started) begin
            assume (!rst_n);
            assume (!apb_presetn);
        end
    end

    // Let apb_pclk be no faster than clk, so that every apb_pclk period
    // holds a rising edge of clk, the one at its end included
`ifndef FAST_APB_CLOCK
    always_comb begin
        if (pclk_rise)
            assume (clk_edge_seen || clk_rise);
    end
`endif

    // Compare the APB outputs, and the core outputs as the register file
    // reads them: the write data only in a write access
    always_comb begin
        if (pclk_started) begin
            assert (apb_prdata[1] == apb_prdata[0]);
            assert (apb_pready[1] == apb_pready[0]);
            assert (apb_pslverr[1] == apb_pslverr[0]);
        end
        if (clk_started) begin
            assert (reg_access[1] == reg_access[0]);
            assert (reg_write[1] == reg_write[0]);
            assert (reg_address[1] == reg_address[0]);
            if (reg_access[0] && reg_write[0])
                assert (reg_write_data[1] == reg_write_data[0]);
        end
    end

    // Reach a write access after the end of an APB reset that came during a
    // transfer
    logic apb_reset_in_transfer = 1'b0;

    always_ff @(posedge apb_pclk) begin
        if (pclk_started && !apb_rst_n && u_original.request)
            apb_reset_in_transfer <= 1'b1;
    end

    always_comb begin
        cover (apb_reset_in_transfer && apb_rst_n && reg_access[0] && reg_write[0] && reg_write_data[0] != '0);
    end

endmodule
