// TDC calibration top

module tdc_top (
    input  logic          clk,
    input  logic          rst_n,

    // Raw hits
    input  logic [63:0]   hit_valid,
    input  logic [1023:0] hit_phase,
    input  logic [767:0]  hit_count_a,
    input  logic [767:0]  hit_count_b,
    input  logic          shot_strobe,

    // Timestamps
    output logic [7:0]    ts_valid,
    output logic [319:0]  ts_data,

    // APB
    input  logic          apb_pclk,
    input  logic          apb_presetn,
    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,

    // Scan
    input  logic          scan_en,
    input  logic [8:0]    scan_in,
    output logic [8:0]    scan_out
);

    localparam logic       CAL_ENABLE_RESET = 1'b1;
    localparam logic [4:0] WINDOW_EXP_RESET = 5'd10;

    // Resets
    logic core_rst_n;
    logic apb_rst_n;

    // South block
    logic [6:0]  epoch;
    logic        shot_seen;
    logic        cal_enable;
    logic [4:0]  window_exp;
    logic        reg_access;
    logic        reg_write;
    logic [9:0]  reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;
    logic        reg_error;
    logic        wrap_clear;
    logic [5:0]  wrap_index;
    logic [15:0] wrap_count;

    // South register
    logic        south_rst_n;
    logic [6:0]  south_epoch;
    logic        south_epoch_valid;
    logic        south_cal_enable;
    logic [4:0]  south_window_exp;
    logic [63:0] south_err_wrap;
    logic [63:0] south_err_drop;
    logic [7:0]  south_ready;
    logic [63:0] station_err_wrap;
    logic [63:0] station_err_drop;
    logic [7:0]  station_ready;

    // Rows, numbered 1 to 4 from the north
    logic [4:1]       row_rst_n;
    logic [4:1][6:0]  row_epoch;
    logic [4:1]       row_epoch_valid;
    logic [4:1]       row_cal_enable;
    logic [4:1][4:0]  row_window_exp;
    logic [4:1][1:0]  row_ts_valid;
    logic [4:1][79:0] row_ts_data;
    logic [4:1][15:0] row_err_wrap;
    logic [4:1][15:0] row_err_drop;
    logic [4:1][1:0]  row_ready;

    // Partitions, numbered 0 to 7
    logic [7:0]       partition_ts_valid;
    logic [7:0][39:0] partition_ts_data;
    logic [7:0][7:0]  partition_err_wrap;
    logic [7:0][7:0]  partition_err_drop;
    logic [7:0]       partition_ready;

    // North bank inputs
    logic [7:0]       bank_ts_valid;
    logic [7:0][39:0] bank_ts_data;

    // Scan chains 0 to 7, north through the west column and south through the east
    logic [8:0][7:0]  scan_link;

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

    shot_epoch u_shot_epoch (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .shot_strobe (shot_strobe),
        .epoch       (epoch),
        .shot_seen   (shot_seen)
    );

    apb_interface u_apb_interface (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_access     (reg_access),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error)
    );

    register_file #(
        .CAL_ENABLE_RESET (CAL_ENABLE_RESET),
        .WINDOW_EXP_RESET (WINDOW_EXP_RESET)
    ) u_register_file (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .access     (reg_access),
        .write      (reg_write),
        .address    (reg_address),
        .write_data (reg_write_data),
        .read_data  (reg_read_data),
        .error      (reg_error),
        .ready      (south_ready),
        .shot_seen  (shot_seen),
        .err_drop   (south_err_drop),
        .wrap_clear (wrap_clear),
        .wrap_index (wrap_index),
        .wrap_count (wrap_count),
        .cal_enable (cal_enable),
        .window_exp (window_exp)
    );

    wrap_error_counters u_wrap_error_counters (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .err_wrap (south_err_wrap),
        .clear    (wrap_clear),
        .index    (wrap_index),
        .count    (wrap_count)
    );

    // Order the row outputs by channel
    assign station_err_wrap = {row_err_wrap[4][15:8], row_err_wrap[3][15:8], row_err_wrap[2][15:8], row_err_wrap[1][15:8],
                               row_err_wrap[4][7:0], row_err_wrap[3][7:0], row_err_wrap[2][7:0], row_err_wrap[1][7:0]};
    assign station_err_drop = {row_err_drop[4][15:8], row_err_drop[3][15:8], row_err_drop[2][15:8], row_err_drop[1][15:8],
                               row_err_drop[4][7:0], row_err_drop[3][7:0], row_err_drop[2][7:0], row_err_drop[1][7:0]};
    assign station_ready = {row_ready[4][1], row_ready[3][1], row_ready[2][1], row_ready[1][1],
                            row_ready[4][0], row_ready[3][0], row_ready[2][0], row_ready[1][0]};

    // South register, one stage in each direction
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            south_rst_n <= 1'b0;
            south_epoch <= '0;
            south_epoch_valid <= 1'b0;
            south_cal_enable <= CAL_ENABLE_RESET;
            south_window_exp <= WINDOW_EXP_RESET;
            south_err_wrap <= '0;
            south_err_drop <= '0;
            south_ready <= '0;
        end else begin
            south_rst_n <= 1'b1;
            south_epoch <= epoch;
            south_epoch_valid <= shot_seen;
            south_cal_enable <= cal_enable;
            south_window_exp <= window_exp;
            south_err_wrap <= station_err_wrap;
            south_err_drop <= station_err_drop;
            south_ready <= station_ready;
        end
    end

    spine_station #(
        .CAL_ENABLE_RESET (CAL_ENABLE_RESET),
        .WINDOW_EXP_RESET (WINDOW_EXP_RESET)
    ) u_station_row1 (
        .clk            (clk),
        .reset_in_n     (south_rst_n),
        .epoch_in       (south_epoch),
        .epoch_valid_in (south_epoch_valid),
        .cal_enable_in  (south_cal_enable),
        .window_exp_in  (south_window_exp),
        .rst_n          (row_rst_n[1]),
        .epoch          (row_epoch[1]),
        .epoch_valid    (row_epoch_valid[1]),
        .cal_enable     (row_cal_enable[1]),
        .window_exp     (row_window_exp[1]),
        .ts_valid_in    ({partition_ts_valid[4], partition_ts_valid[0]}),
        .ts_data_in     ({partition_ts_data[4], partition_ts_data[0]}),
        .ts_valid       (row_ts_valid[1]),
        .ts_data        (row_ts_data[1]),
        .err_wrap_in    ({partition_err_wrap[4], partition_err_wrap[0]}),
        .err_drop_in    ({partition_err_drop[4], partition_err_drop[0]}),
        .ready_in       ({partition_ready[4], partition_ready[0]}),
        .err_wrap       (row_err_wrap[1]),
        .err_drop       (row_err_drop[1]),
        .ready          (row_ready[1])
    );

    spine_station #(
        .CAL_ENABLE_RESET (CAL_ENABLE_RESET),
        .WINDOW_EXP_RESET (WINDOW_EXP_RESET)
    ) u_station_row2 (
        .clk            (clk),
        .reset_in_n     (south_rst_n),
        .epoch_in       (south_epoch),
        .epoch_valid_in (south_epoch_valid),
        .cal_enable_in  (south_cal_enable),
        .window_exp_in  (south_window_exp),
        .rst_n          (row_rst_n[2]),
        .epoch          (row_epoch[2]),
        .epoch_valid    (row_epoch_valid[2]),
        .cal_enable     (row_cal_enable[2]),
        .window_exp     (row_window_exp[2]),
        .ts_valid_in    ({partition_ts_valid[5], partition_ts_valid[1]}),
        .ts_data_in     ({partition_ts_data[5], partition_ts_data[1]}),
        .ts_valid       (row_ts_valid[2]),
        .ts_data        (row_ts_data[2]),
        .err_wrap_in    ({partition_err_wrap[5], partition_err_wrap[1]}),
        .err_drop_in    ({partition_err_drop[5], partition_err_drop[1]}),
        .ready_in       ({partition_ready[5], partition_ready[1]}),
        .err_wrap       (row_err_wrap[2]),
        .err_drop       (row_err_drop[2]),
        .ready          (row_ready[2])
    );

    spine_station #(
        .CAL_ENABLE_RESET (CAL_ENABLE_RESET),
        .WINDOW_EXP_RESET (WINDOW_EXP_RESET)
    ) u_station_row3 (
        .clk            (clk),
        .reset_in_n     (south_rst_n),
        .epoch_in       (south_epoch),
        .epoch_valid_in (south_epoch_valid),
        .cal_enable_in  (south_cal_enable),
        .window_exp_in  (south_window_exp),
        .rst_n          (row_rst_n[3]),
        .epoch          (row_epoch[3]),
        .epoch_valid    (row_epoch_valid[3]),
        .cal_enable     (row_cal_enable[3]),
        .window_exp     (row_window_exp[3]),
        .ts_valid_in    ({partition_ts_valid[6], partition_ts_valid[2]}),
        .ts_data_in     ({partition_ts_data[6], partition_ts_data[2]}),
        .ts_valid       (row_ts_valid[3]),
        .ts_data        (row_ts_data[3]),
        .err_wrap_in    ({partition_err_wrap[6], partition_err_wrap[2]}),
        .err_drop_in    ({partition_err_drop[6], partition_err_drop[2]}),
        .ready_in       ({partition_ready[6], partition_ready[2]}),
        .err_wrap       (row_err_wrap[3]),
        .err_drop       (row_err_drop[3]),
        .ready          (row_ready[3])
    );

    spine_station #(
        .CAL_ENABLE_RESET (CAL_ENABLE_RESET),
        .WINDOW_EXP_RESET (WINDOW_EXP_RESET)
    ) u_station_row4 (
        .clk            (clk),
        .reset_in_n     (south_rst_n),
        .epoch_in       (south_epoch),
        .epoch_valid_in (south_epoch_valid),
        .cal_enable_in  (south_cal_enable),
        .window_exp_in  (south_window_exp),
        .rst_n          (row_rst_n[4]),
        .epoch          (row_epoch[4]),
        .epoch_valid    (row_epoch_valid[4]),
        .cal_enable     (row_cal_enable[4]),
        .window_exp     (row_window_exp[4]),
        .ts_valid_in    ({partition_ts_valid[7], partition_ts_valid[3]}),
        .ts_data_in     ({partition_ts_data[7], partition_ts_data[3]}),
        .ts_valid       (row_ts_valid[4]),
        .ts_data        (row_ts_data[4]),
        .err_wrap_in    ({partition_err_wrap[7], partition_err_wrap[3]}),
        .err_drop_in    ({partition_err_drop[7], partition_err_drop[3]}),
        .ready_in       ({partition_ready[7], partition_ready[3]}),
        .err_wrap       (row_err_wrap[4]),
        .err_drop       (row_err_drop[4]),
        .ready          (row_ready[4])
    );

    tdc_partition u_partition_w0 (
        .clk            (clk),
        .rst_n          (row_rst_n[1]),
        .partition_id   (3'd0),
        .epoch          (row_epoch[1]),
        .epoch_valid    (row_epoch_valid[1]),
        .cfg_cal_enable (row_cal_enable[1]),
        .cfg_window_exp (row_window_exp[1]),
        .hit_valid      (hit_valid[7:0]),
        .hit_phase      (hit_phase[127:0]),
        .hit_count_a    (hit_count_a[95:0]),
        .hit_count_b    (hit_count_b[95:0]),
        .ts_valid       (partition_ts_valid[0]),
        .ts_data        (partition_ts_data[0]),
        .err_wrap       (partition_err_wrap[0]),
        .err_drop       (partition_err_drop[0]),
        .ready          (partition_ready[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[3]),
        .scan_out       (scan_link[4])
    );

    tdc_partition u_partition_w1 (
        .clk            (clk),
        .rst_n          (row_rst_n[2]),
        .partition_id   (3'd1),
        .epoch          (row_epoch[2]),
        .epoch_valid    (row_epoch_valid[2]),
        .cfg_cal_enable (row_cal_enable[2]),
        .cfg_window_exp (row_window_exp[2]),
        .hit_valid      (hit_valid[15:8]),
        .hit_phase      (hit_phase[255:128]),
        .hit_count_a    (hit_count_a[191:96]),
        .hit_count_b    (hit_count_b[191:96]),
        .ts_valid       (partition_ts_valid[1]),
        .ts_data        (partition_ts_data[1]),
        .err_wrap       (partition_err_wrap[1]),
        .err_drop       (partition_err_drop[1]),
        .ready          (partition_ready[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[2]),
        .scan_out       (scan_link[3])
    );

    tdc_partition u_partition_w2 (
        .clk            (clk),
        .rst_n          (row_rst_n[3]),
        .partition_id   (3'd2),
        .epoch          (row_epoch[3]),
        .epoch_valid    (row_epoch_valid[3]),
        .cfg_cal_enable (row_cal_enable[3]),
        .cfg_window_exp (row_window_exp[3]),
        .hit_valid      (hit_valid[23:16]),
        .hit_phase      (hit_phase[383:256]),
        .hit_count_a    (hit_count_a[287:192]),
        .hit_count_b    (hit_count_b[287:192]),
        .ts_valid       (partition_ts_valid[2]),
        .ts_data        (partition_ts_data[2]),
        .err_wrap       (partition_err_wrap[2]),
        .err_drop       (partition_err_drop[2]),
        .ready          (partition_ready[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[1]),
        .scan_out       (scan_link[2])
    );

    tdc_partition u_partition_w3 (
        .clk            (clk),
        .rst_n          (row_rst_n[4]),
        .partition_id   (3'd3),
        .epoch          (row_epoch[4]),
        .epoch_valid    (row_epoch_valid[4]),
        .cfg_cal_enable (row_cal_enable[4]),
        .cfg_window_exp (row_window_exp[4]),
        .hit_valid      (hit_valid[31:24]),
        .hit_phase      (hit_phase[511:384]),
        .hit_count_a    (hit_count_a[383:288]),
        .hit_count_b    (hit_count_b[383:288]),
        .ts_valid       (partition_ts_valid[3]),
        .ts_data        (partition_ts_data[3]),
        .err_wrap       (partition_err_wrap[3]),
        .err_drop       (partition_err_drop[3]),
        .ready          (partition_ready[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[0]),
        .scan_out       (scan_link[1])
    );

    tdc_partition u_partition_e0 (
        .clk            (clk),
        .rst_n          (row_rst_n[1]),
        .partition_id   (3'd4),
        .epoch          (row_epoch[1]),
        .epoch_valid    (row_epoch_valid[1]),
        .cfg_cal_enable (row_cal_enable[1]),
        .cfg_window_exp (row_window_exp[1]),
        .hit_valid      (hit_valid[39:32]),
        .hit_phase      (hit_phase[639:512]),
        .hit_count_a    (hit_count_a[479:384]),
        .hit_count_b    (hit_count_b[479:384]),
        .ts_valid       (partition_ts_valid[4]),
        .ts_data        (partition_ts_data[4]),
        .err_wrap       (partition_err_wrap[4]),
        .err_drop       (partition_err_drop[4]),
        .ready          (partition_ready[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[4]),
        .scan_out       (scan_link[5])
    );

    tdc_partition u_partition_e1 (
        .clk            (clk),
        .rst_n          (row_rst_n[2]),
        .partition_id   (3'd5),
        .epoch          (row_epoch[2]),
        .epoch_valid    (row_epoch_valid[2]),
        .cfg_cal_enable (row_cal_enable[2]),
        .cfg_window_exp (row_window_exp[2]),
        .hit_valid      (hit_valid[47:40]),
        .hit_phase      (hit_phase[767:640]),
        .hit_count_a    (hit_count_a[575:480]),
        .hit_count_b    (hit_count_b[575:480]),
        .ts_valid       (partition_ts_valid[5]),
        .ts_data        (partition_ts_data[5]),
        .err_wrap       (partition_err_wrap[5]),
        .err_drop       (partition_err_drop[5]),
        .ready          (partition_ready[5]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[5]),
        .scan_out       (scan_link[6])
    );

    tdc_partition u_partition_e2 (
        .clk            (clk),
        .rst_n          (row_rst_n[3]),
        .partition_id   (3'd6),
        .epoch          (row_epoch[3]),
        .epoch_valid    (row_epoch_valid[3]),
        .cfg_cal_enable (row_cal_enable[3]),
        .cfg_window_exp (row_window_exp[3]),
        .hit_valid      (hit_valid[55:48]),
        .hit_phase      (hit_phase[895:768]),
        .hit_count_a    (hit_count_a[671:576]),
        .hit_count_b    (hit_count_b[671:576]),
        .ts_valid       (partition_ts_valid[6]),
        .ts_data        (partition_ts_data[6]),
        .err_wrap       (partition_err_wrap[6]),
        .err_drop       (partition_err_drop[6]),
        .ready          (partition_ready[6]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[6]),
        .scan_out       (scan_link[7])
    );

    tdc_partition u_partition_e3 (
        .clk            (clk),
        .rst_n          (row_rst_n[4]),
        .partition_id   (3'd7),
        .epoch          (row_epoch[4]),
        .epoch_valid    (row_epoch_valid[4]),
        .cfg_cal_enable (row_cal_enable[4]),
        .cfg_window_exp (row_window_exp[4]),
        .hit_valid      (hit_valid[63:56]),
        .hit_phase      (hit_phase[1023:896]),
        .hit_count_a    (hit_count_a[767:672]),
        .hit_count_b    (hit_count_b[767:672]),
        .ts_valid       (partition_ts_valid[7]),
        .ts_data        (partition_ts_data[7]),
        .err_wrap       (partition_err_wrap[7]),
        .err_drop       (partition_err_drop[7]),
        .ready          (partition_ready[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[7]),
        .scan_out       (scan_link[8])
    );

    // Streams by partition number
    assign bank_ts_valid = {row_ts_valid[4][1], row_ts_valid[3][1], row_ts_valid[2][1], row_ts_valid[1][1],
                            row_ts_valid[4][0], row_ts_valid[3][0], row_ts_valid[2][0], row_ts_valid[1][0]};
    assign bank_ts_data = {row_ts_data[4][79:40], row_ts_data[3][79:40], row_ts_data[2][79:40], row_ts_data[1][79:40],
                           row_ts_data[4][39:0], row_ts_data[3][39:0], row_ts_data[2][39:0], row_ts_data[1][39:0]};

    output_bank u_output_bank (
        .clk         (clk),
        .rst_n       (row_rst_n[1]),
        .ts_valid_in (bank_ts_valid),
        .ts_data_in  (bank_ts_data),
        .ts_valid    (ts_valid),
        .ts_data     (ts_data)
    );

    // Scan chains, stitched in the layout
    // Chain 8 is tied low like the partitions' outputs. A wire from scan_in[8]
    // would leave a port-to-port path that no half-period budget can meet.
    assign scan_link[0] = scan_in[7:0];
    assign scan_out[7:0] = scan_link[8];
    assign scan_out[8] = 1'b0;

endmodule
