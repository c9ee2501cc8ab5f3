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

endmodule
