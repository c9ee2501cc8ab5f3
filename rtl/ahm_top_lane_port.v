// Lane and reference port registers (cycle 0), lane_tready and the slot epoch
module ahm_top_lane_port (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   slice_ready,
    input  wire         config_refreshed,

    input  wire [255:0] lane_tdata,
    input  wire [64:0]  lane_tuser,
    input  wire         lane_tlast,
    input  wire         lane_tvalid,
    input  wire [31:0]  ref_tdata,

    output reg          ready,
    output reg          beat_valid,
    output reg  [191:0] beat_iq,
    output reg  [64:0]  beat_user,
    output reg          beat_last,
    output reg  [31:0]  beat_ref,
    output reg  [1:0]   beat_epoch
);

    wire       capture = lane_tvalid & ready;
    wire       capture_clk;
    reg  [1:0] epoch_count;
    integer    lane;

    ahm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // beat registers
    always @(posedge capture_clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            beat_iq[24*lane +: 12] <= lane_tdata[32*lane +: 12];
            beat_iq[24*lane+12 +: 12] <= lane_tdata[32*lane+16 +: 12];
        end
        beat_user <= lane_tuser;
        beat_last <= lane_tlast;
        beat_ref <= ref_tdata;
    end

    // ready drives lane_tready. The synchronized core reset clears it at the
    // first edge after rst_n falls, before the pipelined reset arrives, so
    // that no pulse of rst_n, however short, reopens the port early.
    always @(posedge clk) begin
        if (!rst_n || !core_rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= &slice_ready & config_refreshed;
        end
    end

    // Outside a beat, beat_epoch already shows the epoch of the next beat,
    // so it steps right after a slot-end beat.
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_epoch <= 2'd0;
            epoch_count <= 2'd0;
        end else begin
            beat_valid <= capture;
            beat_epoch <= epoch_count;
            if (capture && lane_tuser[64]) begin
                epoch_count <= epoch_count + 2'd1;
            end
        end
    end

    // bits 15:12 and 31:28 of each lane carry nothing
    genvar index;
    wire [63:0] unused_lane_bits;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_unused
            assign unused_lane_bits[8*index +: 8] = {lane_tdata[32*index+28 +: 4], lane_tdata[32*index+12 +: 4]};
        end
    endgenerate

endmodule
