// Top of the antenna health monitor. Lanes enter port registers at the west
// end, pass the lane crossbar and reach each slice through a transport
// register beside it. Readback buses run east to the statistics partition
// through register stages sized by distance, and results leave through port
// registers at the east end. The configuration ring and its crossings to the
// core run on ring_clk along the north strip.
module ahm_top (
    // clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // uplink samples, west
    input  wire [255:0] lane_tdata,
    input  wire [64:0]  lane_tuser,
    input  wire         lane_tlast,
    input  wire         lane_tvalid,
    output wire         lane_tready,
    input  wire [31:0]  ref_tdata,

    // results and alarms, east
    output wire [63:0]  res_tdata,
    output wire         res_tvalid,
    output wire         res_tlast,
    input  wire         res_tready,
    output wire [63:0]  alarm,

    // configuration ring, north
    input  wire [7:0]   ring_in,
    output wire [7:0]   ring_out,

    // scan
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // resets
    wire       core_sync_rst_n;
    wire       ring_sync_rst_n;
    wire       ring_logic_rst_n;
    wire       west_rst_n;
    wire       east_rst_n;
    wire       stats_rst_n;
    wire [3:0] slice_rst_n;

    ahm_top_reset u_reset (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .core_sync_rst_n  (core_sync_rst_n),
        .ring_sync_rst_n  (ring_sync_rst_n),
        .ring_logic_rst_n (ring_logic_rst_n),
        .west_rst_n       (west_rst_n),
        .east_rst_n       (east_rst_n),
        .stats_rst_n      (stats_rst_n),
        .slice_rst_n      (slice_rst_n)
    );

    // lane ports, cycle 0
    wire         lanes_open;
    wire [3:0]   slice_ready;
    wire         config_refreshed;
    wire         beat_valid;
    wire [191:0] beat_iq;
    wire [64:0]  beat_user;
    wire         beat_last;
    wire [31:0]  beat_ref;
    wire [1:0]   beat_epoch;

    ahm_top_lane_port u_lane_port (
        .clk              (clk),
        .core_rst_n       (core_sync_rst_n),
        .rst_n            (west_rst_n),
        .scan_en          (scan_en),
        .slice_ready      (slice_ready),
        .config_refreshed (config_refreshed),
        .lane_tdata       (lane_tdata),
        .lane_tuser       (lane_tuser),
        .lane_tlast       (lane_tlast),
        .lane_tvalid      (lane_tvalid),
        .ref_tdata        (ref_tdata),
        .ready            (lanes_open),
        .beat_valid       (beat_valid),
        .beat_iq          (beat_iq),
        .beat_user        (beat_user),
        .beat_last        (beat_last),
        .beat_ref         (beat_ref),
        .beat_epoch       (beat_epoch)
    );

    assign lane_tready = lanes_open;

    // lane crossbar, cycle 1
    wire [7:0]  cross_valid;
    wire [95:0] cross_i;
    wire [95:0] cross_q;
    wire [31:0] cross_antenna;
    wire [7:0]  cross_null;
    wire [7:0]  cross_clip;
    wire        cross_beat;
    wire        cross_symbol_end;
    wire        cross_slot_end;
    wire [1:0]  cross_epoch;
    wire [31:0] cross_ref;
    wire [7:0]  top_drop_count;

    ahm_top_crossbar u_crossbar (
        .clk              (clk),
        .rst_n            (west_rst_n),
        .scan_en          (scan_en),
        .beat_valid       (beat_valid),
        .beat_iq          (beat_iq),
        .beat_user        (beat_user),
        .beat_last        (beat_last),
        .beat_ref         (beat_ref),
        .beat_epoch       (beat_epoch),
        .slice_valid      (cross_valid),
        .slice_i          (cross_i),
        .slice_q          (cross_q),
        .slice_antenna    (cross_antenna),
        .slice_null       (cross_null),
        .slice_clip       (cross_clip),
        .slice_beat       (cross_beat),
        .slice_symbol_end (cross_symbol_end),
        .slice_slot_end   (cross_slot_end),
        .slice_epoch      (cross_epoch),
        .slice_ref        (cross_ref),
        .drop_count       (top_drop_count)
    );

    // configuration in the core domain
    wire        commit_request;
    wire [28:0] commit_transfer;
    wire        commit_acknowledge;
    wire        refresh;
    wire [28:0] committed;
    wire [7:0]  subband_width;
    wire        swap;
    wire [1:0]  swap_epoch;
    wire [20:0] swap_config;

    ahm_cdc_commit_core u_commit (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (west_rst_n),
        .request     (commit_request),
        .transfer    (commit_transfer),
        .acknowledge (commit_acknowledge),
        .refresh     (refresh),
        .refreshed   (config_refreshed),
        .committed   (committed)
    );

    ahm_top_config u_config (
        .clk           (clk),
        .rst_n         (west_rst_n),
        .lanes_open    (lanes_open),
        .beat_valid    (beat_valid),
        .beat_slot_end (beat_user[64]),
        .beat_epoch    (beat_epoch),
        .committed     (committed),
        .subband_width (subband_width),
        .swap          (swap),
        .swap_epoch    (swap_epoch),
        .swap_config   (swap_config)
    );

    // slice-side wiring, slice s in the s-th field of each vector
    wire [3:0]   lane_beat;
    wire [7:0]   lane_valid;
    wire [95:0]  lane_i;
    wire [95:0]  lane_q;
    wire [31:0]  lane_antenna;
    wire [7:0]   lane_null;
    wire [7:0]   lane_clip;
    wire [127:0] lane_ref;
    wire [3:0]   lane_symbol_end;
    wire [3:0]   lane_slot_end;
    wire [7:0]   lane_epoch;
    wire [31:0]  slice_subband_width;
    wire [31:0]  stat_drop_count;
    wire [31:0]  stat_hazard_count;
    wire [31:0]  stat_clip_count;
    wire [3:0]   stat_ready;
    wire [3:0]   slice_rb_req;
    wire [7:0]   slice_rb_req_epoch;
    wire [3:0]   rb_valid;
    wire [255:0] rb_data;
    wire [3:0]   rb_last;
    wire [7:0]   rb_epoch;
    wire [3:0]   stats_rb_valid;
    wire [255:0] stats_rb_data;
    wire [3:0]   stats_rb_last;
    wire [7:0]   stats_rb_epoch;
    wire         stats_rb_req;
    wire [1:0]   stats_rb_req_epoch;
    wire [5:0]   status_request;
    wire [5:0]   status_acknowledge;
    wire [99:0]  slice_snapshot;
    genvar       slice;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            // Stages from the west end (reset, ready) and to the statistics
            // partition (readback), about one per 300 um of route.
            localparam integer WEST_STAGES = (slice == 0) ? 1 : ((slice == 3) ? 3 : 2);
            localparam integer EAST_STAGES = (slice == 3) ? 2 : 4 - slice;

            // transport register, cycle 2
            ahm_top_pipe #(.WIDTH(107), .STAGES(1)) u_transport (
                .clk      (clk),
                .data_in  ({subband_width, cross_ref, cross_epoch, cross_slot_end, cross_symbol_end, cross_beat,
                            cross_clip[2*slice +: 2], cross_null[2*slice +: 2], cross_antenna[8*slice +: 8],
                            cross_q[24*slice +: 24], cross_i[24*slice +: 24], cross_valid[2*slice +: 2]}),
                .data_out ({slice_subband_width[8*slice +: 8], lane_ref[32*slice +: 32], lane_epoch[2*slice +: 2],
                            lane_slot_end[slice], lane_symbol_end[slice], lane_beat[slice],
                            lane_clip[2*slice +: 2], lane_null[2*slice +: 2], lane_antenna[8*slice +: 8],
                            lane_q[24*slice +: 24], lane_i[24*slice +: 24], lane_valid[2*slice +: 2]})
            );

            ahm_top_pipe #(.WIDTH(1), .STAGES(WEST_STAGES)) u_ready_pipe (
                .clk      (clk),
                .data_in  (stat_ready[slice]),
                .data_out (slice_ready[slice])
            );

            // readback request and bus
            ahm_top_pipe #(.WIDTH(3), .STAGES(EAST_STAGES)) u_request_pipe (
                .clk      (clk),
                .data_in  ({stats_rb_req_epoch, stats_rb_req}),
                .data_out ({slice_rb_req_epoch[2*slice +: 2], slice_rb_req[slice]})
            );

            ahm_top_pipe #(.WIDTH(68), .STAGES(EAST_STAGES)) u_readback_pipe (
                .clk      (clk),
                .data_in  ({rb_epoch[2*slice +: 2], rb_last[slice], rb_data[64*slice +: 64], rb_valid[slice]}),
                .data_out ({stats_rb_epoch[2*slice +: 2], stats_rb_last[slice], stats_rb_data[64*slice +: 64],
                            stats_rb_valid[slice]})
            );

            // status snapshot for ring node slice+1
            ahm_cdc_status_core #(.WIDTH(25)) u_status (
                .clk         (clk),
                .port_rst_n  (rst_n),
                .rst_n       (slice_rst_n[slice]),
                .status      ({stat_ready[slice], stat_clip_count[8*slice +: 8], stat_hazard_count[8*slice +: 8],
                               stat_drop_count[8*slice +: 8]}),
                .acknowledge (status_acknowledge[slice+1]),
                .request     (status_request[slice+1]),
                .snapshot    (slice_snapshot[25*slice +: 25])
            );
        end
    endgenerate

    // slices, west to east; partition scan chains in floorplan order
    wire [7:0] scan_chain0;
    wire [7:0] scan_chain1;
    wire [7:0] scan_chain2;
    wire [7:0] scan_chain3;
    wire [7:0] scan_chain4;
    wire [7:0] scan_into0;
    wire [7:0] scan_into1;
    wire [7:0] scan_into2;
    wire [7:0] scan_into3;
    wire [7:0] scan_into4;

    // Top chain 7 is kept for the ring_clk flops alone, so each partition's
    // chains 6 and 7 run one after the other on top chain 6.
    assign scan_into0 = {scan_chain0[6], scan_in[6:0]};
    assign scan_into1 = {scan_chain1[6], scan_chain0[7], scan_chain0[5:0]};
    assign scan_into2 = {scan_chain2[6], scan_chain1[7], scan_chain1[5:0]};
    assign scan_into3 = {scan_chain3[6], scan_chain2[7], scan_chain2[5:0]};
    assign scan_into4 = {scan_chain4[6], scan_chain3[7], scan_chain3[5:0]};

    ahm_slice u_slice0 (
        .clk               (clk),
        .rst_n             (slice_rst_n[0]),
        .lane_beat         (lane_beat[0]),
        .lane_valid        (lane_valid[1:0]),
        .lane_i            (lane_i[23:0]),
        .lane_q            (lane_q[23:0]),
        .lane_antenna      (lane_antenna[7:0]),
        .lane_null         (lane_null[1:0]),
        .lane_clip         (lane_clip[1:0]),
        .lane_ref          (lane_ref[31:0]),
        .lane_symbol_end   (lane_symbol_end[0]),
        .lane_slot_end     (lane_slot_end[0]),
        .lane_epoch        (lane_epoch[1:0]),
        .cfg_subband_width (slice_subband_width[7:0]),
        .stat_drop_count   (stat_drop_count[7:0]),
        .stat_hazard_count (stat_hazard_count[7:0]),
        .stat_clip_count   (stat_clip_count[7:0]),
        .stat_ready        (stat_ready[0]),
        .rb_req            (slice_rb_req[0]),
        .rb_req_epoch      (slice_rb_req_epoch[1:0]),
        .rb_valid          (rb_valid[0]),
        .rb_data           (rb_data[63:0]),
        .rb_last           (rb_last[0]),
        .rb_epoch          (rb_epoch[1:0]),
        .scan_en           (scan_en),
        .scan_in           (scan_into0),
        .scan_out          (scan_chain0)
    );

    ahm_slice u_slice1 (
        .clk               (clk),
        .rst_n             (slice_rst_n[1]),
        .lane_beat         (lane_beat[1]),
        .lane_valid        (lane_valid[3:2]),
        .lane_i            (lane_i[47:24]),
        .lane_q            (lane_q[47:24]),
        .lane_antenna      (lane_antenna[15:8]),
        .lane_null         (lane_null[3:2]),
        .lane_clip         (lane_clip[3:2]),
        .lane_ref          (lane_ref[63:32]),
        .lane_symbol_end   (lane_symbol_end[1]),
        .lane_slot_end     (lane_slot_end[1]),
        .lane_epoch        (lane_epoch[3:2]),
        .cfg_subband_width (slice_subband_width[15:8]),
        .stat_drop_count   (stat_drop_count[15:8]),
        .stat_hazard_count (stat_hazard_count[15:8]),
        .stat_clip_count   (stat_clip_count[15:8]),
        .stat_ready        (stat_ready[1]),
        .rb_req            (slice_rb_req[1]),
        .rb_req_epoch      (slice_rb_req_epoch[3:2]),
        .rb_valid          (rb_valid[1]),
        .rb_data           (rb_data[127:64]),
        .rb_last           (rb_last[1]),
        .rb_epoch          (rb_epoch[3:2]),
        .scan_en           (scan_en),
        .scan_in           (scan_into1),
        .scan_out          (scan_chain1)
    );

    ahm_slice u_slice2 (
        .clk               (clk),
        .rst_n             (slice_rst_n[2]),
        .lane_beat         (lane_beat[2]),
        .lane_valid        (lane_valid[5:4]),
        .lane_i            (lane_i[71:48]),
        .lane_q            (lane_q[71:48]),
        .lane_antenna      (lane_antenna[23:16]),
        .lane_null         (lane_null[5:4]),
        .lane_clip         (lane_clip[5:4]),
        .lane_ref          (lane_ref[95:64]),
        .lane_symbol_end   (lane_symbol_end[2]),
        .lane_slot_end     (lane_slot_end[2]),
        .lane_epoch        (lane_epoch[5:4]),
        .cfg_subband_width (slice_subband_width[23:16]),
        .stat_drop_count   (stat_drop_count[23:16]),
        .stat_hazard_count (stat_hazard_count[23:16]),
        .stat_clip_count   (stat_clip_count[23:16]),
        .stat_ready        (stat_ready[2]),
        .rb_req            (slice_rb_req[2]),
        .rb_req_epoch      (slice_rb_req_epoch[5:4]),
        .rb_valid          (rb_valid[2]),
        .rb_data           (rb_data[191:128]),
        .rb_last           (rb_last[2]),
        .rb_epoch          (rb_epoch[5:4]),
        .scan_en           (scan_en),
        .scan_in           (scan_into2),
        .scan_out          (scan_chain2)
    );

    ahm_slice u_slice3 (
        .clk               (clk),
        .rst_n             (slice_rst_n[3]),
        .lane_beat         (lane_beat[3]),
        .lane_valid        (lane_valid[7:6]),
        .lane_i            (lane_i[95:72]),
        .lane_q            (lane_q[95:72]),
        .lane_antenna      (lane_antenna[31:24]),
        .lane_null         (lane_null[7:6]),
        .lane_clip         (lane_clip[7:6]),
        .lane_ref          (lane_ref[127:96]),
        .lane_symbol_end   (lane_symbol_end[3]),
        .lane_slot_end     (lane_slot_end[3]),
        .lane_epoch        (lane_epoch[7:6]),
        .cfg_subband_width (slice_subband_width[31:24]),
        .stat_drop_count   (stat_drop_count[31:24]),
        .stat_hazard_count (stat_hazard_count[31:24]),
        .stat_clip_count   (stat_clip_count[31:24]),
        .stat_ready        (stat_ready[3]),
        .rb_req            (slice_rb_req[3]),
        .rb_req_epoch      (slice_rb_req_epoch[7:6]),
        .rb_valid          (rb_valid[3]),
        .rb_data           (rb_data[255:192]),
        .rb_last           (rb_last[3]),
        .rb_epoch          (rb_epoch[7:6]),
        .scan_en           (scan_en),
        .scan_in           (scan_into3),
        .scan_out          (scan_chain3)
    );

    // swap and configuration of the finished slot, west end to the statistics partition
    wire        stats_swap;
    wire [1:0]  stats_swap_epoch;
    wire [7:0]  stats_outlier_mult;
    wire [7:0]  stats_outlier_floor;
    wire [4:0]  stats_metric_mask;

    ahm_top_pipe #(.WIDTH(24), .STAGES(3)) u_swap_pipe (
        .clk      (clk),
        .data_in  ({swap_config, swap_epoch, swap}),
        .data_out ({stats_metric_mask, stats_outlier_floor, stats_outlier_mult, stats_swap_epoch, stats_swap})
    );

    // statistics partition
    wire [63:0] stats_tdata;
    wire        stats_tvalid;
    wire        stats_tlast;
    wire        stats_tready;
    wire [63:0] stats_alarm;
    wire [7:0]  stat_pass_count;
    wire [7:0]  stat_overrun_count;
    wire [15:0] stat_pass_cycles;
    wire        stat_busy;

    ahm_stats u_stats (
        .clk                (clk),
        .rst_n              (stats_rst_n),
        .cfg_swap           (stats_swap),
        .cfg_swap_epoch     (stats_swap_epoch),
        .cfg_outlier_mult   (stats_outlier_mult),
        .cfg_outlier_floor  (stats_outlier_floor),
        .cfg_metric_mask    (stats_metric_mask),
        .rb_req             (stats_rb_req),
        .rb_req_epoch       (stats_rb_req_epoch),
        .rb0_valid          (stats_rb_valid[0]),
        .rb0_data           (stats_rb_data[63:0]),
        .rb0_last           (stats_rb_last[0]),
        .rb0_epoch          (stats_rb_epoch[1:0]),
        .rb1_valid          (stats_rb_valid[1]),
        .rb1_data           (stats_rb_data[127:64]),
        .rb1_last           (stats_rb_last[1]),
        .rb1_epoch          (stats_rb_epoch[3:2]),
        .rb2_valid          (stats_rb_valid[2]),
        .rb2_data           (stats_rb_data[191:128]),
        .rb2_last           (stats_rb_last[2]),
        .rb2_epoch          (stats_rb_epoch[5:4]),
        .rb3_valid          (stats_rb_valid[3]),
        .rb3_data           (stats_rb_data[255:192]),
        .rb3_last           (stats_rb_last[3]),
        .rb3_epoch          (stats_rb_epoch[7:6]),
        .res_tdata          (stats_tdata),
        .res_tvalid         (stats_tvalid),
        .res_tlast          (stats_tlast),
        .res_tready         (stats_tready),
        .alarm              (stats_alarm),
        .stat_pass_count    (stat_pass_count),
        .stat_overrun_count (stat_overrun_count),
        .stat_pass_cycles   (stat_pass_cycles),
        .stat_busy          (stat_busy),
        .scan_en            (scan_en),
        .scan_in            (scan_into4),
        .scan_out           (scan_chain4)
    );

    // result and alarm ports
    wire result_valid;

    ahm_top_result u_result (
        .clk          (clk),
        .core_rst_n   (core_sync_rst_n),
        .rst_n        (east_rst_n),
        .scan_en      (scan_en),
        .stats_tdata  (stats_tdata),
        .stats_tvalid (stats_tvalid),
        .stats_tlast  (stats_tlast),
        .stats_tready (stats_tready),
        .stats_alarm  (stats_alarm),
        .result_data  (res_tdata),
        .result_valid (result_valid),
        .result_last  (res_tlast),
        .result_ready (res_tready),
        .alarm        (alarm)
    );

    assign res_tvalid = result_valid;

    // status snapshots for ring nodes 0 and 5
    wire [8:0]  top_snapshot;
    wire [32:0] stats_snapshot;

    ahm_cdc_status_core #(.WIDTH(9)) u_top_status (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (west_rst_n),
        .status      ({lanes_open, top_drop_count}),
        .acknowledge (status_acknowledge[0]),
        .request     (status_request[0]),
        .snapshot    (top_snapshot)
    );

    ahm_cdc_status_core #(.WIDTH(33)) u_stats_status (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (east_rst_n),
        .status      ({stat_busy, stat_pass_cycles, stat_overrun_count, stat_pass_count}),
        .acknowledge (status_acknowledge[5]),
        .request     (status_request[5]),
        .snapshot    (stats_snapshot)
    );

    // configuration ring
    ahm_ring u_ring (
        .ring_clk           (ring_clk),
        .sync_rst_n         (ring_sync_rst_n),
        .rst_n              (ring_logic_rst_n),
        .ring_in            (ring_in),
        .ring_out           (ring_out),
        .commit_request     (commit_request),
        .commit_transfer    (commit_transfer),
        .commit_acknowledge (commit_acknowledge),
        .refresh            (refresh),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .top_snapshot       (top_snapshot),
        .slice_snapshot     (slice_snapshot),
        .stats_snapshot     (stats_snapshot)
    );

    // Top-level flops join the chains after the statistics partition in
    // layout, which also drives scan_out.
    assign scan_out = 8'd0;
    wire unused_scan_chain = ^{scan_chain4[7], scan_chain4[5:0], scan_in[7]};

endmodule
