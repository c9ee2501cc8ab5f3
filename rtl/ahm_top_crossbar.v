// Lane crossbar (cycle 1). Every sample of a beat goes to slice antenna[5:4]:
// the first one of a slice in lane order to its lane 0, the second to its
// lane 1, and any further ones are dropped and counted. Every slice gets the
// beat's markers, epoch and reference even when it has no sample.
module ahm_top_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [191:0] beat_iq,
    input  wire [64:0]  beat_user,
    input  wire         beat_last,
    input  wire [31:0]  beat_ref,
    input  wire [1:0]   beat_epoch,

    output reg  [7:0]   slice_valid,
    output reg  [95:0]  slice_i,
    output reg  [95:0]  slice_q,
    output reg  [31:0]  slice_antenna,
    output reg  [7:0]   slice_null,
    output reg  [7:0]   slice_clip,
    output reg          slice_beat,
    output reg          slice_symbol_end,
    output reg          slice_slot_end,
    output reg  [1:0]   slice_epoch,
    output reg  [31:0]  slice_ref,

    output reg  [7:0]   drop_count
);

    // samples as {clip, null, antenna[3:0], Q, I}
    wire [239:0] sample;
    genvar       lane_index;

    generate
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin : g_sample
            assign sample[30*lane_index +: 30] = {beat_user[8*lane_index+6 +: 2], beat_user[8*lane_index +: 4],
                                                  beat_iq[24*lane_index +: 24]};
        end
    endgenerate

    // Slice lane k of slice s is output slot 2s+k. Each half of the lanes
    // (0-3, 4-7) is resolved by priority mux chains steered straight by the
    // decoded match bits, which keeps prefix logic off the wide selects:
    // from_lane[i] is the first sample of the slice among lanes i to 3 of the
    // half. The count in lanes 0-3 then picks among the halves' results.
    reg [239:0] picked;
    reg [7:0]   slot_valid;
    genvar      slice_index;

    generate
        for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin : g_select
            localparam [1:0] SLICE = slice_index;
            reg [7:0]   match;
            reg [119:0] from_lane_low;
            reg [119:0] from_lane_high;
            reg [29:0]  second_low;
            reg [29:0]  second_high;
            reg         any_low;
            reg         two_low;
            reg         any_high;
            reg         two_high;
            integer     lane;

            always @(*) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    match[lane] = (beat_user[8*lane+4 +: 2] == SLICE);
                end

                // first sample from lane i of the half onwards
                from_lane_low[90 +: 30] = sample[90 +: 30];
                from_lane_high[90 +: 30] = sample[210 +: 30];
                for (lane = 2; lane >= 0; lane = lane - 1) begin
                    from_lane_low[30*lane +: 30] = match[lane] ? sample[30*lane +: 30] : from_lane_low[30*lane+30 +: 30];
                    from_lane_high[30*lane +: 30] = match[lane+4] ? sample[30*lane+120 +: 30] : from_lane_high[30*lane+30 +: 30];
                end

                // second sample of each half
                if (match[0]) begin
                    second_low = from_lane_low[30 +: 30];
                end else if (match[1]) begin
                    second_low = from_lane_low[60 +: 30];
                end else begin
                    second_low = sample[90 +: 30];
                end
                if (match[4]) begin
                    second_high = from_lane_high[30 +: 30];
                end else if (match[5]) begin
                    second_high = from_lane_high[60 +: 30];
                end else begin
                    second_high = sample[210 +: 30];
                end

                any_low = |match[3:0];
                any_high = |match[7:4];
                two_low = (match[0] & |match[3:1]) | (match[1] & |match[3:2]) | (match[2] & match[3]);
                two_high = (match[4] & |match[7:5]) | (match[5] & |match[7:6]) | (match[6] & match[7]);
            end

            // combine the halves
            always @(*) begin
                picked[60*slice_index +: 30] = any_low ? from_lane_low[29:0] : from_lane_high[29:0];
                if (two_low) begin
                    picked[60*slice_index+30 +: 30] = second_low;
                end else if (any_low) begin
                    picked[60*slice_index+30 +: 30] = from_lane_high[29:0];
                end else begin
                    picked[60*slice_index+30 +: 30] = second_high;
                end
                slot_valid[2*slice_index] = any_low | any_high;
                slot_valid[2*slice_index+1] = two_low | (any_low & any_high) | two_high;
            end
        end
    endgenerate

    integer slot;

    // slice lane registers
    wire crossbar_clk;

    ahm_clock_gate u_crossbar_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (crossbar_clk)
    );

    always @(posedge crossbar_clk) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            slice_i[12*slot +: 12] <= picked[30*slot +: 12];
            slice_q[12*slot +: 12] <= picked[30*slot+12 +: 12];
            slice_antenna[4*slot +: 4] <= picked[30*slot+24 +: 4];
            slice_null[slot] <= picked[30*slot+28];
            slice_clip[slot] <= picked[30*slot+29];
        end
        slice_ref <= beat_ref;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_valid <= 8'd0;
            slice_beat <= 1'b0;
            slice_symbol_end <= 1'b0;
            slice_slot_end <= 1'b0;
            slice_epoch <= 2'd0;
        end else begin
            slice_valid <= beat_valid ? slot_valid : 8'd0;
            slice_beat <= beat_valid;
            slice_symbol_end <= beat_valid & beat_last;
            slice_slot_end <= beat_valid & beat_user[64];
            slice_epoch <= beat_epoch;
        end
    end

    // TOP_DROP_COUNT, one cycle behind the slice lane registers
    reg [3:0] placed;
    integer   bit_index;

    always @(*) begin
        placed = 4'd0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            placed = placed + {3'd0, slice_valid[bit_index]};
        end
    end

    wire [3:0] dropped = 4'd8 - placed;
    wire [8:0] drop_sum = {1'b0, drop_count} + {5'd0, dropped};

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= 8'd0;
        end else if (slice_beat) begin
            drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
        end
    end

endmodule
