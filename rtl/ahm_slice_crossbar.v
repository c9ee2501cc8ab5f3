// Update crossbar and phase hold. Banks 0 and 1 take reads in cycles where
// the phase bit is 0, banks 2 and 3 where it is 1. A beat whose antenna bit 0
// differs from the phase on arrival waits one cycle in the hold register, and
// a beat that meets a held beat on the same banks is dropped.
module ahm_slice_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [1:0]   lane_valid,
    input  wire [1:0]   lane_null,
    input  wire [1:0]   lane_clip,
    input  wire [5:0]   lane_antenna,
    input  wire [9:0]   lane_subband,
    input  wire [3:0]   lane_epoch,
    input  wire [243:0] lane_data,

    output reg          phase,
    output wire [1:0]   collision_drops,

    output wire [3:0]   update_valid,
    output wire [15:0]  update_row,
    output wire [3:0]   update_epoch,
    output wire [1:0]   update_null,
    output wire [1:0]   update_clip,
    output wire [243:0] update_data
);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Both lanes of a legal beat share antenna bit 0.
    wire arrival = |lane_valid;
    wire arrival_bit0 = lane_valid[0] ? lane_antenna[0] : lane_antenna[3];

    wire [15:0] lane_row;

    assign lane_row[7:0] = {lane_epoch[0], lane_antenna[2:1], lane_subband[4:0]};
    assign lane_row[15:8] = {lane_epoch[2], lane_antenna[5:4], lane_subband[9:5]};

    // hold register
    reg [1:0] hold_valid;

    wire on_phase = arrival & (arrival_bit0 == phase);
    wire hold_busy = |hold_valid;
    wire hold_load = arrival & ~on_phase;
    wire collision = on_phase & hold_busy;

    assign collision_drops = collision ? lane_valid : 2'b00;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 2'b00;
        end else begin
            hold_valid <= hold_load ? lane_valid : 2'b00;
        end
    end

    wire gated_hold_clk;

    ahm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (gated_hold_clk)
    );

    reg [1:0]   hold_null;
    reg [1:0]   hold_clip;
    reg [15:0]  hold_row;
    reg [3:0]   hold_epoch;
    reg [243:0] hold_data;

    always @(posedge gated_hold_clk) begin
        hold_null <= lane_null;
        hold_clip <= lane_clip;
        hold_row <= lane_row;
        hold_epoch <= lane_epoch;
        hold_data <= lane_data;
    end

    // Whatever leaves in this cycle belongs to the banks of the current phase.
    wire [1:0] leave_valid = hold_busy ? hold_valid : (on_phase ? lane_valid : 2'b00);

    assign update_valid[0] = leave_valid[0] & ~phase;
    assign update_valid[1] = leave_valid[1] & ~phase;
    assign update_valid[2] = leave_valid[0] & phase;
    assign update_valid[3] = leave_valid[1] & phase;

    assign update_row = hold_busy ? hold_row : lane_row;
    assign update_epoch = hold_busy ? hold_epoch : lane_epoch;
    assign update_null = hold_busy ? hold_null : lane_null;
    assign update_clip = hold_busy ? hold_clip : lane_clip;
    assign update_data = hold_busy ? hold_data : lane_data;

endmodule
