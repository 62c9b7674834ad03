// Phase decoder bin_valid reset miter

module bin_valid_reset (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready,
    input  logic        hit_valid,
    input  logic [15:0] hit_phase,
    input  logic [11:0] hit_count_a,
    input  logic [11:0] hit_count_b,
    input  logic        hit_counted,
    input  logic        calibrate_request,
    input  logic [4:0]  calibrate_bin,
    input  logic [17:0] extended_count,
    input  logic [15:0] center,
    input  logic        wrap_error
);

    logic [1:0] cycle = '0;
    logic       last_rst_n;
    logic       before_last_rst_n;

    // Count the first cycles and keep the last two reset levels
    always_ff @(posedge clk) begin
        if (cycle != 2'd3)
            cycle <= cycle + 1'b1;
        last_rst_n <= rst_n;
        before_last_rst_n <= last_rst_n;
    end

    // Build the original and the mutant channel front from capture to composer
    logic        captured_valid [2];
    logic [15:0] captured_phase [2];
    logic [11:0] captured_count_a [2];
    logic [11:0] captured_count_b [2];
    logic        calibrate_grant [2];
    logic        read_enable [2];
    logic [4:0]  read_address [2];
    logic        bin_valid [2];
    logic        bin_counted [2];
    logic [4:0]  bin [2];
    logic [11:0] bin_count_a [2];
    logic [11:0] bin_count_b [2];
    logic        timestamp_valid [2];
    logic [33:0] timestamp [2];
    logic        err_wrap [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        hit_capture u_hit_capture (
            .clk              (clk),
            .rst_n            (rst_n),
            .ready            (ready),
            .hit_valid        (hit_valid),
            .hit_phase        (hit_phase),
            .hit_count_a      (hit_count_a),
            .hit_count_b      (hit_count_b),
            .captured_valid   (captured_valid[copy]),
            .captured_phase   (captured_phase[copy]),
            .captured_count_a (captured_count_a[copy]),
            .captured_count_b (captured_count_b[copy])
        );

        if (copy == 0) begin : g_original
            phase_decoder u_phase_decoder (
                .clk               (clk),
                .rst_n             (rst_n),
                .hit_valid         (captured_valid[copy]),
                .hit_counted       (hit_counted),
                .hit_phase         (captured_phase[copy]),
                .hit_count_a       (captured_count_a[copy]),
                .hit_count_b       (captured_count_b[copy]),
                .calibrate_request (calibrate_request),
                .calibrate_bin     (calibrate_bin),
                .calibrate_grant   (calibrate_grant[copy]),
                .read_enable       (read_enable[copy]),
                .read_address      (read_address[copy]),
                .bin_valid         (bin_valid[copy]),
                .bin_counted       (bin_counted[copy]),
                .bin               (bin[copy]),
                .count_a           (bin_count_a[copy]),
                .count_b           (bin_count_b[copy])
            );
        end else begin : g_mutant
            phase_decoder_mutant u_phase_decoder (
                .clk               (clk),
                .rst_n             (rst_n),
                .hit_valid         (captured_valid[copy]),
                .hit_counted       (hit_counted),
                .hit_phase         (captured_phase[copy]),
                .hit_count_a       (captured_count_a[copy]),
                .hit_count_b       (captured_count_b[copy]),
                .calibrate_request (calibrate_request),
                .calibrate_bin     (calibrate_bin),
                .calibrate_grant   (calibrate_grant[copy]),
                .read_enable       (read_enable[copy]),
                .read_address      (read_address[copy]),
                .bin_valid         (bin_valid[copy]),
                .bin_counted       (bin_counted[copy]),
                .bin               (bin[copy]),
                .count_a           (bin_count_a[copy]),
                .count_b           (bin_count_b[copy])
            );
        end

        // The resolver and the bin memory feed the composer with data that
        // do not depend on bin_valid, so they are left free
        timestamp_composer u_timestamp_composer (
            .clk             (clk),
            .rst_n           (rst_n),
            .hit_valid       (bin_valid[copy]),
            .extended_count  (extended_count),
            .center          (center),
            .wrap_error      (wrap_error),
            .timestamp_valid (timestamp_valid[copy]),
            .timestamp       (timestamp[copy]),
            .err_wrap        (err_wrap[copy])
        );
    end

    // Hold reset for the first two cycles, from any state of both copies
    always_comb begin
        if (cycle < 2'd2)
            assume (!rst_n);
    end

    // Never end a reset after one cycle, as the top's reset path
    // (synchronizer, south register, row station, pin register) ensures
`ifndef SHORT_RESET
    always_comb begin
        assume (!(rst_n && !last_rst_n && before_last_rst_n));
    end
`endif

    // Compare every output of the decoder that leaves the channel front, and
    // the composer, which is the only reader of bin_valid
    always_comb begin
        if (cycle != 2'd0) begin
            assert (calibrate_grant[1] == calibrate_grant[0]);
            assert (read_enable[1] == read_enable[0]);
            assert (read_address[1] == read_address[0]);
            assert (bin_counted[1] == bin_counted[0]);
            assert (bin[1] == bin[0]);
            assert (bin_count_a[1] == bin_count_a[0]);
            assert (bin_count_b[1] == bin_count_b[0]);
            assert (timestamp_valid[1] == timestamp_valid[0]);
            assert (timestamp[1] == timestamp[0]);
            assert (err_wrap[1] == err_wrap[0]);
        end
    end

    // Reach a reset that starts while a hit stands in the capture register,
    // which sets the mutant's bin_valid inside the reset
    always_comb begin
        cover (cycle == 2'd3 && !rst_n && bin_valid[1] && !bin_valid[0]);
    end

endmodule
