module ahm_stats #(
    parameter MEDIAN_COMPARATORS = 16
) (
    input  wire         clk,
    input  wire         rst_n,

    // configuration and swap, from the top
    input  wire         cfg_swap,
    input  wire [1:0]   cfg_swap_epoch,
    input  wire [7:0]   cfg_outlier_mult,
    input  wire [7:0]   cfg_outlier_floor,
    input  wire [4:0]   cfg_metric_mask,

    // readback request to the slices
    output wire         rb_req,
    output wire [1:0]   rb_req_epoch,

    // readback from the slices, west edge
    input  wire         rb0_valid,
    input  wire [63:0]  rb0_data,
    input  wire         rb0_last,
    input  wire [1:0]   rb0_epoch,
    input  wire         rb1_valid,
    input  wire [63:0]  rb1_data,
    input  wire         rb1_last,
    input  wire [1:0]   rb1_epoch,
    input  wire         rb2_valid,
    input  wire [63:0]  rb2_data,
    input  wire         rb2_last,
    input  wire [1:0]   rb2_epoch,
    input  wire         rb3_valid,
    input  wire [63:0]  rb3_data,
    input  wire         rb3_last,
    input  wire [1:0]   rb3_epoch,

    // results, east edge
    output wire [63:0]  res_tdata,
    output wire         res_tvalid,
    output wire         res_tlast,
    input  wire         res_tready,
    output wire [63:0]  alarm,

    // status
    output wire [7:0]   stat_pass_count,
    output wire [7:0]   stat_overrun_count,
    output wire [15:0]  stat_pass_cycles,
    output wire         stat_busy,

    // scan
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // pass control
    wire         pass_start;
    wire         pass_reading;
    wire [1:0]   pass_epoch;
    wire [7:0]   outlier_mult;
    wire [7:0]   outlier_floor;
    wire [4:0]   metric_mask;
    wire         median_start;
    wire         stream_start;
    wire         clock_enable;
    wire [3:0]   lanes_done;
    wire         metric_busy;
    wire         median_done;
    wire         stream_last_offered;
    wire         stream_finished;

    ahm_stats_pass u_pass (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cfg_swap             (cfg_swap),
        .cfg_swap_epoch       (cfg_swap_epoch),
        .cfg_outlier_mult     (cfg_outlier_mult),
        .cfg_outlier_floor    (cfg_outlier_floor),
        .cfg_metric_mask      (cfg_metric_mask),
        .lanes_done           (lanes_done),
        .metric_busy          (metric_busy),
        .median_done          (median_done),
        .stream_last_offered  (stream_last_offered),
        .stream_finished      (stream_finished),
        .pass_start           (pass_start),
        .pass_reading         (pass_reading),
        .pass_epoch           (pass_epoch),
        .outlier_mult         (outlier_mult),
        .outlier_floor        (outlier_floor),
        .metric_mask          (metric_mask),
        .median_start         (median_start),
        .stream_start         (stream_start),
        .clock_enable         (clock_enable),
        .rb_req               (rb_req),
        .rb_req_epoch         (rb_req_epoch),
        .stat_pass_count      (stat_pass_count),
        .stat_overrun_count   (stat_overrun_count),
        .stat_pass_cycles     (stat_pass_cycles),
        .stat_busy            (stat_busy)
    );

    // reduction lanes, one per slice
    wire [3:0]   rb_valid = {rb3_valid, rb2_valid, rb1_valid, rb0_valid};
    wire [255:0] rb_data = {rb3_data, rb2_data, rb1_data, rb0_data};
    wire [3:0]   rb_last = {rb3_last, rb2_last, rb1_last, rb0_last};
    wire [7:0]   rb_epoch = {rb3_epoch, rb2_epoch, rb1_epoch, rb0_epoch};

    wire [3:0]   hold_ready;
    wire [3:0]   hold_release;
    wire [15:0]  hold_antenna;
    wire [63:0]  hold_n;
    wire [63:0]  hold_n0;
    wire [159:0] hold_p;
    wire [159:0] hold_p0;
    wire [111:0] hold_si;
    wire [111:0] hold_sq;
    wire [135:0] hold_c2r;
    wire [135:0] hold_c2i;
    wire [135:0] hold_xr;
    wire [135:0] hold_xi;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            ahm_stats_lane u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .pass_start   (pass_start),
                .pass_reading (pass_reading),
                .pass_epoch   (pass_epoch),
                .rb_valid     (rb_valid[lane]),
                .rb_data      (rb_data[64*lane +: 64]),
                .rb_last      (rb_last[lane]),
                .rb_epoch     (rb_epoch[2*lane +: 2]),
                .done         (lanes_done[lane]),
                .hold_release (hold_release[lane]),
                .hold_ready   (hold_ready[lane]),
                .hold_antenna (hold_antenna[4*lane +: 4]),
                .hold_n       (hold_n[16*lane +: 16]),
                .hold_n0      (hold_n0[16*lane +: 16]),
                .hold_p       (hold_p[40*lane +: 40]),
                .hold_p0      (hold_p0[40*lane +: 40]),
                .hold_si      (hold_si[28*lane +: 28]),
                .hold_sq      (hold_sq[28*lane +: 28]),
                .hold_c2r     (hold_c2r[34*lane +: 34]),
                .hold_c2i     (hold_c2i[34*lane +: 34]),
                .hold_xr      (hold_xr[34*lane +: 34]),
                .hold_xi      (hold_xi[34*lane +: 34])
            );
        end
    endgenerate

    // metrics
    wire         metric_write;
    wire [5:0]   metric_address;
    wire [20:0]  metric_data0;
    wire [20:0]  metric_data1;
    wire [20:0]  metric_data2;

    ahm_stats_metric u_metric (
        .clk           (clk),
        .rst_n         (rst_n),
        .pass_start    (pass_start),
        .hold_ready    (hold_ready),
        .hold_release  (hold_release),
        .hold_antenna  (hold_antenna),
        .hold_n        (hold_n),
        .hold_n0       (hold_n0),
        .hold_p        (hold_p),
        .hold_p0       (hold_p0),
        .hold_si       (hold_si),
        .hold_sq       (hold_sq),
        .hold_c2r      (hold_c2r),
        .hold_c2i      (hold_c2i),
        .hold_xr       (hold_xr),
        .hold_xi       (hold_xi),
        .busy          (metric_busy),
        .write_valid   (metric_write),
        .write_address (metric_address),
        .write_data0   (metric_data0),
        .write_data1   (metric_data1),
        .write_data2   (metric_data2)
    );

    // metric macros
    wire         median_read;
    wire [1:0]   median_macro;
    wire [5:0]   median_address;
    wire         flag_write;
    wire [5:0]   flag_address;
    wire [20:0]  flag_data;
    wire         stream_read;
    wire [5:0]   stream_address;
    wire [2:0]   read_done;
    wire [19:0]  read_metric01;
    wire [19:0]  read_metric23;
    wire [9:0]   read_metric4;
    wire [4:0]   read_flags;
    wire         read_valid_bit;

    ahm_stats_memory u_memory (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clock_enable   (clock_enable),
        .metric_write   (metric_write),
        .metric_address (metric_address),
        .metric_data0   (metric_data0),
        .metric_data1   (metric_data1),
        .metric_data2   (metric_data2),
        .median_read    (median_read),
        .median_macro   (median_macro),
        .median_address (median_address),
        .flag_write     (flag_write),
        .flag_address   (flag_address),
        .flag_data      (flag_data),
        .stream_read    (stream_read),
        .stream_address (stream_address),
        .read_done      (read_done),
        .read_metric01  (read_metric01),
        .read_metric23  (read_metric23),
        .read_metric4   (read_metric4),
        .read_flags     (read_flags),
        .read_valid     (read_valid_bit)
    );

    // median engine and outlier flags
    ahm_stats_median #(
        .COMPARATORS (MEDIAN_COMPARATORS)
    ) u_median (
        .clk           (clk),
        .rst_n         (rst_n),
        .pass_start    (pass_start),
        .start         (median_start),
        .outlier_mult  (outlier_mult),
        .outlier_floor (outlier_floor),
        .read_valid    (median_read),
        .read_macro    (median_macro),
        .read_address  (median_address),
        .read_done      (read_done),
        .read_metric01  (read_metric01),
        .read_metric23  (read_metric23),
        .read_metric4   (read_metric4),
        .read_valid_bit (read_valid_bit),
        .flag_write    (flag_write),
        .flag_address  (flag_address),
        .flag_data     (flag_data),
        .done          (median_done)
    );

    // result stream and alarm
    ahm_stats_stream u_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .pass_start    (pass_start),
        .start         (stream_start),
        .pass_epoch    (pass_epoch),
        .metric_mask   (metric_mask),
        .read_valid    (stream_read),
        .read_address  (stream_address),
        .read_done      (read_done[0]),
        .read_metric01  (read_metric01),
        .read_metric23  (read_metric23),
        .read_metric4   (read_metric4),
        .read_flags     (read_flags),
        .read_valid_bit (read_valid_bit),
        .res_tdata     (res_tdata),
        .res_tvalid    (res_tvalid),
        .res_tlast     (res_tlast),
        .res_tready    (res_tready),
        .alarm         (alarm),
        .last_offered  (stream_last_offered),
        .finished      (stream_finished)
    );

    // Scan chains are stitched in layout, so the RTL ties the outputs low.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 8'd0;

endmodule
