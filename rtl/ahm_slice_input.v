// Slice input registers and subband counters. Each kept sample is steered to
// the arithmetic lane of its antenna bit 3, so lane x always feeds the banks
// with a[3] = x. The per-antenna counters give the subband of every sample.
module ahm_slice_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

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
    input  wire [7:0]   cfg_subband_width,

    // beat at the input registers, cycle 3
    output reg          beat,
    output reg  [1:0]   beat_epoch,
    output reg          beat_slot_end,
    output wire         drop,

    // steered samples, cycle 4
    output reg  [1:0]   sample_valid,
    output reg  [23:0]  sample_i,
    output reg  [23:0]  sample_q,
    output reg  [5:0]   sample_antenna,
    output reg  [1:0]   sample_null,
    output reg  [1:0]   sample_clip,
    output reg  [9:0]   sample_subband,
    output reg  [1:0]   sample_epoch,
    output reg  [31:0]  sample_ref
);

    localparam [7:0] WIDTH_LAST_RESET = 8'd102;

    // input registers
    reg  [1:0] valid;
    reg        symbol_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 1'b0;
            valid <= 2'b00;
            symbol_end <= 1'b0;
            beat_slot_end <= 1'b0;
        end else begin
            beat <= lane_beat;
            valid <= lane_beat ? lane_valid : 2'b00;
            symbol_end <= lane_beat & lane_symbol_end;
            beat_slot_end <= lane_beat & lane_slot_end;
        end
    end

    wire gated_input_clk;

    ahm_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (lane_beat),
        .test_enable (scan_en),
        .gated_clk   (gated_input_clk)
    );

    reg [23:0] input_i;
    reg [23:0] input_q;
    reg [7:0]  input_antenna;
    reg [1:0]  input_null;
    reg [1:0]  input_clip;
    reg [31:0] input_ref;

    always @(posedge gated_input_clk) begin
        input_i <= lane_i;
        input_q <= lane_q;
        input_antenna <= lane_antenna;
        input_null <= lane_null;
        input_clip <= lane_clip;
        input_ref <= lane_ref;
        beat_epoch <= lane_epoch;
    end

    // Lane 0 is always kept. Lane 1 is kept only beside a lane-0 sample of
    // the same bit 0 and the other bit 3, so the two never share a bank.
    wire [3:0] antenna0 = input_antenna[3:0];
    wire [3:0] antenna1 = input_antenna[7:4];
    wire pair_legal = (antenna0[0] == antenna1[0]) & (antenna0[3] != antenna1[3]);
    wire keep0 = valid[0];
    wire keep1 = valid[1] & (~valid[0] | pair_legal);

    assign drop = valid[1] & valid[0] & ~pair_legal;

    // steer by antenna bit 3
    wire [1:0] steer_valid;
    wire [1:0] steer_source;

    assign steer_valid[0] = (keep0 & ~antenna0[3]) | (keep1 & ~antenna1[3]);
    assign steer_valid[1] = (keep0 & antenna0[3]) | (keep1 & antenna1[3]);
    assign steer_source[0] = ~(keep0 & ~antenna0[3]);
    assign steer_source[1] = ~(keep0 & antenna0[3]);

    wire [3:0] steer_antenna0 = steer_source[0] ? antenna1 : antenna0;
    wire [3:0] steer_antenna1 = steer_source[1] ? antenna1 : antenna0;

    // subband counters
    reg  [7:0]  width_last;
    wire [79:0] subbands;

    wire restart = symbol_end | beat_slot_end;

    // The width follows the configuration until the first beat after reset, so
    // the copy made after a core reset applies to the first slot. Later it is
    // taken with the slot-end beat at the ports, before the next swap can move it.
    reg started;

    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (lane_beat) begin
            started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            width_last <= WIDTH_LAST_RESET;
        end else if (!started || (lane_beat && lane_slot_end)) begin
            width_last <= (cfg_subband_width == 8'd0) ? 8'd0 : cfg_subband_width - 8'd1;
        end
    end

    genvar antenna;
    generate
        for (antenna = 0; antenna < 16; antenna = antenna + 1) begin : g_counter
            reg [7:0] count;
            reg [4:0] subband;

            wire [3:0] steered = (antenna >= 8) ? steer_antenna1 : steer_antenna0;
            wire hit = steer_valid[antenna / 8] & (steered == antenna);

            always @(posedge clk) begin
                if (!rst_n || restart) begin
                    count <= 8'd0;
                    subband <= 5'd0;
                end else if (hit) begin
                    if (count == width_last) begin
                        count <= 8'd0;
                        if (subband != 5'd31) begin
                            subband <= subband + 5'd1;
                        end
                    end else begin
                        count <= count + 8'd1;
                    end
                end
            end

            assign subbands[5 * antenna +: 5] = subband;
        end
    endgenerate

    // cycle 4 registers
    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 2'b00;
        end else begin
            sample_valid <= steer_valid;
        end
    end

    wire gated_sample_clk;

    ahm_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (|steer_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_sample_clk)
    );

    always @(posedge gated_sample_clk) begin
        sample_i[11:0] <= steer_source[0] ? input_i[23:12] : input_i[11:0];
        sample_i[23:12] <= steer_source[1] ? input_i[23:12] : input_i[11:0];
        sample_q[11:0] <= steer_source[0] ? input_q[23:12] : input_q[11:0];
        sample_q[23:12] <= steer_source[1] ? input_q[23:12] : input_q[11:0];
        sample_antenna[2:0] <= steer_antenna0[2:0];
        sample_antenna[5:3] <= steer_antenna1[2:0];
        sample_null[0] <= steer_source[0] ? input_null[1] : input_null[0];
        sample_null[1] <= steer_source[1] ? input_null[1] : input_null[0];
        sample_clip[0] <= steer_source[0] ? input_clip[1] : input_clip[0];
        sample_clip[1] <= steer_source[1] ? input_clip[1] : input_clip[0];
        sample_subband[4:0] <= subbands[5 * steer_antenna0 +: 5];
        sample_subband[9:5] <= subbands[5 * steer_antenna1 +: 5];
        sample_epoch <= beat_epoch;
        sample_ref <= input_ref;
    end

endmodule
