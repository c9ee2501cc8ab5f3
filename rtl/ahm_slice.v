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
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

endmodule
