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

endmodule
