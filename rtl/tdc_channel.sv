// TDC channel

module tdc_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Partition pin registers
    input  logic        ready,
    input  logic [6:0]  epoch,
    input  logic        cfg_cal_enable,
    input  logic [4:0]  cfg_window_exp,

    // Raw hit
    input  logic        hit_valid,
    input  logic [15:0] hit_phase,
    input  logic [11:0] hit_count_a,
    input  logic [11:0] hit_count_b,

    // Calibrator
    input  logic        calibration_ready,
    output logic        walk_request,
    output logic [4:0]  window_exp,
    input  logic        walk_start,
    input  logic        walk_end,
    input  logic        calibrate_request,
    input  logic [4:0]  calibrate_bin,
    output logic        calibrate_grant,
    output logic [20:0] window_count,
    input  logic        calibrate_write,
    input  logic [4:0]  calibrate_address,
    input  logic [15:0] calibrate_center,

    // Merge
    input  logic        pop,
    output logic        head_valid,
    output logic [33:0] head,

    // Errors
    output logic        err_wrap,
    output logic        err_drop
);

    // P1
    logic        captured_valid;
    logic [15:0] captured_phase;
    logic [11:0] captured_count_a;
    logic [11:0] captured_count_b;
    logic        captured_counted;

    // P2
    logic        read_enable;
    logic [4:0]  read_address;
    logic        bin_valid;
    logic        bin_counted;
    logic [4:0]  bin;
    logic [11:0] bin_count_a;
    logic [11:0] bin_count_b;

    // P3
    logic [17:0] extended_count;
    logic        wrap_error;
    logic [15:0] center;

    // P4
    logic        timestamp_valid;
    logic [33:0] timestamp;

    hit_capture u_hit_capture (
        .clk              (clk),
        .rst_n            (rst_n),
        .ready            (ready),
        .hit_valid        (hit_valid),
        .hit_phase        (hit_phase),
        .hit_count_a      (hit_count_a),
        .hit_count_b      (hit_count_b),
        .captured_valid   (captured_valid),
        .captured_phase   (captured_phase),
        .captured_count_a (captured_count_a),
        .captured_count_b (captured_count_b)
    );

    window_counter u_window_counter (
        .clk               (clk),
        .rst_n             (rst_n),
        .calibration_ready (calibration_ready),
        .cfg_cal_enable    (cfg_cal_enable),
        .cfg_window_exp    (cfg_window_exp),
        .hit_valid         (captured_valid),
        .walk_start        (walk_start),
        .walk_end          (walk_end),
        .hit_counted       (captured_counted),
        .walk_request      (walk_request),
        .window_exp        (window_exp)
    );

    phase_decoder u_phase_decoder (
        .clk               (clk),
        .rst_n             (rst_n),
        .hit_valid         (captured_valid),
        .hit_counted       (captured_counted),
        .hit_phase         (captured_phase),
        .hit_count_a       (captured_count_a),
        .hit_count_b       (captured_count_b),
        .calibrate_request (calibrate_request),
        .calibrate_bin     (calibrate_bin),
        .calibrate_grant   (calibrate_grant),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .bin_valid         (bin_valid),
        .bin_counted       (bin_counted),
        .bin               (bin),
        .count_a           (bin_count_a),
        .count_b           (bin_count_b)
    );

    coarse_resolver u_coarse_resolver (
        .bin            (bin),
        .count_a        (bin_count_a),
        .count_b        (bin_count_b),
        .epoch          (epoch),
        .extended_count (extended_count),
        .wrap_error     (wrap_error)
    );

    bin_update u_bin_update (
        .clk               (clk),
        .rst_n             (rst_n),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .hit_counted       (bin_counted),
        .hit_bin           (bin),
        .calibrate_write   (calibrate_write),
        .calibrate_address (calibrate_address),
        .calibrate_center  (calibrate_center),
        .center            (center),
        .window_count      (window_count)
    );

    timestamp_composer u_timestamp_composer (
        .clk             (clk),
        .rst_n           (rst_n),
        .hit_valid       (bin_valid),
        .extended_count  (extended_count),
        .center          (center),
        .wrap_error      (wrap_error),
        .timestamp_valid (timestamp_valid),
        .timestamp       (timestamp),
        .err_wrap        (err_wrap)
    );

    channel_fifo u_channel_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (timestamp_valid),
        .push_data (timestamp),
        .pop       (pop),
        .not_empty (head_valid),
        .head      (head),
        .overflow  (err_drop)
    );

endmodule
