// Active configuration, switched at each swap, and the swap to the statistics partition
module ahm_top_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lanes_open,
    input  wire        beat_valid,
    input  wire        beat_slot_end,
    input  wire [1:0]  beat_epoch,
    input  wire [28:0] committed,
    output reg  [7:0]  subband_width,
    output reg         swap,
    output reg  [1:0]  swap_epoch,
    output reg  [20:0] swap_config
);

    // {METRIC_MASK, OUTLIER_FLOOR, OUTLIER_MULT} of the running slot
    reg  [20:0] stats_config;
    wire        slot_end = beat_valid & beat_slot_end;

    // Until the lanes open no slot has begun, so the committed values are
    // taken at once rather than at a swap.
    always @(posedge clk) begin
        if (!rst_n) begin
            subband_width <= 8'd0;
            stats_config <= 21'd0;
            swap <= 1'b0;
            swap_epoch <= 2'd0;
            swap_config <= 21'd0;
        end else begin
            swap <= slot_end;
            if (slot_end) begin
                swap_epoch <= beat_epoch;
                swap_config <= stats_config;
            end
            if (slot_end || !lanes_open) begin
                subband_width <= committed[7:0];
                stats_config <= committed[28:8];
            end
        end
    end

endmodule
