module ahm_slice (
    input  wire         clk,
    input  wire         rst_n,

    // lanes from the top, north edge
    input  wire         lane_beat,
    input  wire [1:0]   lane_valid,
    input  wire [23:0]  lane_i,
    input  wire [23:0]  lane_q,
    input  wire [7:0]   lane_antenna,
    input  wire [1:0]   lane_null,
    input  wire [1:0]   lane_clip,
    input  wire [31:0]  lane_ref,
    input  wire         lane_symbol_end,
    input  wire         lane_slot_end,
    input  wire [1:0]   lane_epoch,

    // configuration and status, north edge
    input  wire [7:0]   cfg_subband_width,
    output wire [7:0]   stat_drop_count,
    output wire [7:0]   stat_hazard_count,
    output wire [7:0]   stat_clip_count,
    output wire         stat_ready,

    // readback, south edge
    input  wire         rb_req,
    input  wire [1:0]   rb_req_epoch,
    output wire         rb_valid,
    output wire [63:0]  rb_data,
    output wire         rb_last,
    output wire [1:0]   rb_epoch,

    // scan
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // input registers and subband counters, cycle 3
    wire        beat;
    wire [1:0]  beat_epoch;
    wire        beat_slot_end;
    wire        input_drop;
    wire [1:0]  sample_valid;
    wire [23:0] sample_i;
    wire [23:0] sample_q;
    wire [5:0]  sample_antenna;
    wire [1:0]  sample_null;
    wire [1:0]  sample_clip;
    wire [9:0]  sample_subband;
    wire [1:0]  sample_epoch;
    wire [31:0] sample_ref;

    ahm_slice_input u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .lane_beat         (lane_beat),
        .lane_valid        (lane_valid),
        .lane_i            (lane_i),
        .lane_q            (lane_q),
        .lane_antenna      (lane_antenna),
        .lane_null         (lane_null),
        .lane_clip         (lane_clip),
        .lane_ref          (lane_ref),
        .lane_symbol_end   (lane_symbol_end),
        .lane_slot_end     (lane_slot_end),
        .lane_epoch        (lane_epoch),
        .cfg_subband_width (cfg_subband_width),
        .beat              (beat),
        .beat_epoch        (beat_epoch),
        .beat_slot_end     (beat_slot_end),
        .drop              (input_drop),
        .sample_valid      (sample_valid),
        .sample_i          (sample_i),
        .sample_q          (sample_q),
        .sample_antenna    (sample_antenna),
        .sample_null       (sample_null),
        .sample_clip       (sample_clip),
        .sample_subband    (sample_subband),
        .sample_epoch      (sample_epoch),
        .sample_ref        (sample_ref)
    );

    // lane arithmetic, cycles 4 and 5
    wire [1:0]   lane_update_valid;
    wire [1:0]   lane_update_null;
    wire [1:0]   lane_update_clip;
    wire [5:0]   lane_update_antenna;
    wire [9:0]   lane_update_subband;
    wire [3:0]   lane_update_epoch;
    wire [243:0] lane_update_data;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            ahm_slice_lane u_lane (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .in_valid    (sample_valid[lane]),
                .in_i        (sample_i[12 * lane +: 12]),
                .in_q        (sample_q[12 * lane +: 12]),
                .in_ref_i    (sample_ref[15:0]),
                .in_ref_q    (sample_ref[31:16]),
                .in_null     (sample_null[lane]),
                .in_clip     (sample_clip[lane]),
                .in_antenna  (sample_antenna[3 * lane +: 3]),
                .in_subband  (sample_subband[5 * lane +: 5]),
                .in_epoch    (sample_epoch),
                .out_valid   (lane_update_valid[lane]),
                .out_null    (lane_update_null[lane]),
                .out_clip    (lane_update_clip[lane]),
                .out_antenna (lane_update_antenna[3 * lane +: 3]),
                .out_subband (lane_update_subband[5 * lane +: 5]),
                .out_epoch   (lane_update_epoch[2 * lane +: 2]),
                .out_data    (lane_update_data[122 * lane +: 122])
            );
        end
    endgenerate

    // update crossbar and phase hold, cycle 6
    wire         phase;
    wire [1:0]   collision_drops;
    wire [3:0]   update_valid;
    wire [15:0]  update_row;
    wire [3:0]   update_epoch;
    wire [1:0]   update_null;
    wire [1:0]   update_clip;
    wire [243:0] update_data;

    ahm_slice_crossbar u_crossbar (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .lane_valid      (lane_update_valid),
        .lane_null       (lane_update_null),
        .lane_clip       (lane_update_clip),
        .lane_antenna    (lane_update_antenna),
        .lane_subband    (lane_update_subband),
        .lane_epoch      (lane_update_epoch),
        .lane_data       (lane_update_data),
        .phase           (phase),
        .collision_drops (collision_drops),
        .update_valid    (update_valid),
        .update_row      (update_row),
        .update_epoch    (update_epoch),
        .update_null     (update_null),
        .update_clip     (update_clip),
        .update_data     (update_data)
    );

    // banks, cycles 7 to 10
    wire [3:0]    readback_request;
    wire [7:0]    readback_row;
    wire [3:0]    readback_grant;
    wire [3:0]    readback_valid;
    wire [1023:0] read_data;
    wire [3:0]    hazards;
    wire          clear_request;
    wire [7:0]    clear_row;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam integer LANE = bank % 2;

            ahm_bank u_bank (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .read_slot        (phase == (bank >= 2)),
                .update_valid     (update_valid[bank]),
                .update_row       (update_row[8 * LANE +: 8]),
                .update_epoch     (update_epoch[2 * LANE +: 2]),
                .update_null      (update_null[LANE]),
                .update_clip      (update_clip[LANE]),
                .update_data      (update_data[122 * LANE +: 122]),
                .readback_request (readback_request[bank]),
                .readback_row     (readback_row),
                .readback_grant   (readback_grant[bank]),
                .clear_request    (clear_request),
                .clear_row        (clear_row),
                .readback_valid   (readback_valid[bank]),
                .read_data        (read_data[256 * bank +: 256]),
                .hazard           (hazards[bank])
            );
        end
    endgenerate

    // readback
    ahm_slice_readback u_readback (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .rb_req        (rb_req),
        .rb_req_epoch  (rb_req_epoch),
        .rb_valid      (rb_valid),
        .rb_data       (rb_data),
        .rb_last       (rb_last),
        .rb_epoch      (rb_epoch),
        .beat          (beat),
        .beat_epoch    (beat_epoch),
        .beat_slot_end (beat_slot_end),
        .bank_request  (readback_request),
        .bank_row      (readback_row),
        .bank_grant    (readback_grant),
        .bank_valid    (readback_valid),
        .bank_data     (read_data)
    );

    // status
    ahm_slice_status u_status (
        .clk               (clk),
        .rst_n             (rst_n),
        .input_drop        (input_drop),
        .collision_drops   (collision_drops),
        .hazards           (hazards),
        .clear_request     (clear_request),
        .clear_row         (clear_row),
        .stat_drop_count   (stat_drop_count),
        .stat_hazard_count (stat_hazard_count),
        .stat_ready        (stat_ready)
    );

    // Clipped samples are counted only in the clipping revision.
    assign stat_clip_count = 8'd0;

    // Scan chains are stitched in layout.
    assign scan_out = 8'd0;

endmodule
