// TDC partition, eight channels

module tdc_partition (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   partition_id,
    input  logic [6:0]   epoch,
    input  logic         epoch_valid,
    input  logic         cfg_cal_enable,
    input  logic [4:0]   cfg_window_exp,

    // Raw hits
    input  logic [7:0]   hit_valid,
    input  logic [127:0] hit_phase,
    input  logic [95:0]  hit_count_a,
    input  logic [95:0]  hit_count_b,

    // Stream and status
    output logic         ts_valid,
    output logic [39:0]  ts_data,
    output logic [7:0]   err_wrap,
    output logic [7:0]   err_drop,
    output logic         ready,

    // Scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic             reset_n;
    logic [2:0]       partition_id_q;
    logic [6:0]       epoch_q;
    logic             cfg_cal_enable_q;
    logic [4:0]       cfg_window_exp_q;
    logic             initialized;

    logic [7:0]       walk_request;
    logic [7:0][4:0]  window_exp;
    logic [7:0]       walk_start;
    logic [7:0]       walk_end;
    logic [7:0]       calibrate_request;
    logic [4:0]       calibrate_bin;
    logic [7:0]       calibrate_grant;
    logic [7:0][20:0] window_count;
    logic [7:0]       calibrate_write;
    logic [4:0]       calibrate_address;
    logic [15:0]      calibrate_center;

    logic [7:0]       pop;
    logic [7:0]       head_valid;
    logic [7:0][33:0] head;
    logic             unused_scan_in;

    // Pin registers
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            partition_id_q <= '0;
            epoch_q <= '0;
            cfg_cal_enable_q <= 1'b0;
            cfg_window_exp_q <= '0;
            ready <= 1'b0;
        end else begin
            partition_id_q <= partition_id;
            epoch_q <= epoch;
            cfg_cal_enable_q <= cfg_cal_enable;
            cfg_window_exp_q <= cfg_window_exp;
            ready <= initialized & epoch_valid;
        end
    end

    // Channels
    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
        tdc_channel u_channel (
            .clk               (clk),
            .rst_n             (reset_n),
            .scan_en           (scan_en),
            .ready             (ready),
            .epoch             (epoch_q),
            .cfg_cal_enable    (cfg_cal_enable_q),
            .cfg_window_exp    (cfg_window_exp_q),
            .hit_valid         (hit_valid[channel]),
            .hit_phase         (hit_phase[16 * channel +: 16]),
            .hit_count_a       (hit_count_a[12 * channel +: 12]),
            .hit_count_b       (hit_count_b[12 * channel +: 12]),
            .calibration_ready (initialized),
            .walk_request      (walk_request[channel]),
            .window_exp        (window_exp[channel]),
            .walk_start        (walk_start[channel]),
            .walk_end          (walk_end[channel]),
            .calibrate_request (calibrate_request[channel]),
            .calibrate_bin     (calibrate_bin),
            .calibrate_grant   (calibrate_grant[channel]),
            .window_count      (window_count[channel]),
            .calibrate_write   (calibrate_write[channel]),
            .calibrate_address (calibrate_address),
            .calibrate_center  (calibrate_center),
            .pop               (pop[channel]),
            .head_valid        (head_valid[channel]),
            .head              (head[channel]),
            .err_wrap          (err_wrap[channel]),
            .err_drop          (err_drop[channel])
        );
    end

    bin_calibrator u_calibrator (
        .clk          (clk),
        .rst_n        (reset_n),
        .walk_request (walk_request),
        .window_exp   (window_exp),
        .walk_start   (walk_start),
        .walk_end     (walk_end),
        .read_request (calibrate_request),
        .read_bin     (calibrate_bin),
        .read_grant   (calibrate_grant),
        .read_count   (window_count),
        .write_enable (calibrate_write),
        .write_bin    (calibrate_address),
        .write_center (calibrate_center),
        .initialized  (initialized)
    );

    stream_merge u_stream_merge (
        .clk          (clk),
        .rst_n        (reset_n),
        .partition_id (partition_id_q),
        .head_valid   (head_valid),
        .head         (head),
        .pop          (pop),
        .ts_valid     (ts_valid),
        .ts_data      (ts_data)
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;
    assign unused_scan_in = &{1'b0, scan_in};

endmodule
