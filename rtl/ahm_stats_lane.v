// One reduction lane: sums the 32 records of each antenna from one slice's
// readback bus, field by field. A record arrives as four beats and a field
// that straddles two beats is added when its upper part arrives, so we only
// keep the lower part of such a field. After the last beat of an antenna the
// totals move to a hold register that the metric unit empties at its own pace.
module ahm_stats_lane (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         pass_start,
    input  wire         pass_reading,
    input  wire [1:0]   pass_epoch,

    input  wire         rb_valid,
    input  wire [63:0]  rb_data,
    input  wire         rb_last,
    input  wire [1:0]   rb_epoch,

    output reg          done,

    input  wire         hold_release,
    output reg          hold_ready,
    output reg  [3:0]   hold_antenna,
    output reg  [15:0]  hold_n,
    output reg  [15:0]  hold_n0,
    output reg  [39:0]  hold_p,
    output reg  [39:0]  hold_p0,
    output reg  [27:0]  hold_si,
    output reg  [27:0]  hold_sq,
    output reg  [33:0]  hold_c2r,
    output reg  [33:0]  hold_c2i,
    output reg  [33:0]  hold_xr,
    output reg  [33:0]  hold_xi
);

    // input registers at the partition edge
    reg         beat_valid;
    reg  [63:0] beat_data;
    reg         beat_last;
    reg  [1:0]  beat_epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rb_valid;
        end
    end

    always @(posedge clk) begin
        beat_data <= rb_data;
        beat_last <= rb_last;
        beat_epoch <= rb_epoch;
    end

    // beat position within the page
    reg  [1:0]  beat_index;
    reg  [4:0]  subband;
    reg  [3:0]  antenna;
    reg         first_record;

    wire accept = beat_valid && pass_reading && !pass_start && !done && (beat_epoch == pass_epoch);
    wire last_beat_of_antenna = (subband == 5'd31) && (beat_index == 2'd3);

    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            beat_index <= 2'd0;
            subband <= 5'd0;
            antenna <= 4'd0;
            first_record <= 1'b1;
            done <= 1'b0;
        end else if (accept) begin
            beat_index <= beat_index + 2'd1;
            if (beat_index == 2'd3) begin
                subband <= subband + 5'd1;
                first_record <= (subband == 5'd31);
            end
            if (last_beat_of_antenna) begin
                antenna <= antenna + 4'd1;
            end
            if (beat_last) begin
                done <= 1'b1;
            end
        end
    end

    // record fields by beat
    wire [10:0] field_n = beat_data[10:0];
    wire [10:0] field_n0 = beat_data[21:11];
    wire [34:0] field_p = beat_data[58:24];
    wire [22:0] field_si = beat_data[52:30];
    wire [28:0] field_c2r = beat_data[40:12];
    wire [28:0] field_xr = beat_data[34:6];
    wire [28:0] field_xi = beat_data[63:35];

    reg  [4:0]  low_p0;
    reg  [10:0] low_sq;
    reg  [22:0] low_c2i;

    wire [34:0] field_p0 = {beat_data[29:0], low_p0};
    wire [22:0] field_sq = {beat_data[11:0], low_sq};
    wire [28:0] field_c2i = {beat_data[5:0], low_c2i};

    // accumulators
    reg  [15:0] sum_n;
    reg  [15:0] sum_n0;
    reg  [39:0] sum_p;
    reg  [39:0] sum_p0;
    reg  [27:0] sum_si;
    reg  [27:0] sum_sq;
    reg  [33:0] sum_c2r;
    reg  [33:0] sum_c2i;
    reg  [33:0] sum_xr;
    reg  [33:0] sum_xi;

    // the first record of an antenna replaces the sums instead of adding
    wire [15:0] next_n = (first_record ? 16'd0 : sum_n) + {5'd0, field_n};
    wire [15:0] next_n0 = (first_record ? 16'd0 : sum_n0) + {5'd0, field_n0};
    wire [39:0] next_p = (first_record ? 40'd0 : sum_p) + {5'd0, field_p};
    wire [39:0] next_p0 = (first_record ? 40'd0 : sum_p0) + {5'd0, field_p0};
    wire [27:0] next_si = (first_record ? 28'd0 : sum_si) + {{5{field_si[22]}}, field_si};
    wire [27:0] next_sq = (first_record ? 28'd0 : sum_sq) + {{5{field_sq[22]}}, field_sq};
    wire [33:0] next_c2r = (first_record ? 34'd0 : sum_c2r) + {{5{field_c2r[28]}}, field_c2r};
    wire [33:0] next_c2i = (first_record ? 34'd0 : sum_c2i) + {{5{field_c2i[28]}}, field_c2i};
    wire [33:0] next_xr = (first_record ? 34'd0 : sum_xr) + {{5{field_xr[28]}}, field_xr};
    wire [33:0] next_xi = (first_record ? 34'd0 : sum_xi) + {{5{field_xi[28]}}, field_xi};

    always @(posedge clk) begin
        if (accept) begin
            case (beat_index)
                2'd0: begin
                    sum_n <= next_n;
                    sum_n0 <= next_n0;
                    sum_p <= next_p;
                    low_p0 <= beat_data[63:59];
                end
                2'd1: begin
                    sum_p0 <= next_p0;
                    sum_si <= next_si;
                    low_sq <= beat_data[63:53];
                end
                2'd2: begin
                    sum_sq <= next_sq;
                    sum_c2r <= next_c2r;
                    low_c2i <= beat_data[63:41];
                end
                default: begin
                    sum_c2i <= next_c2i;
                    sum_xr <= next_xr;
                    sum_xi <= next_xi;
                end
            endcase
        end
    end

    // antenna totals for the metric unit
    wire hold_load = accept && last_beat_of_antenna;

    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            hold_ready <= 1'b0;
        end else if (hold_load) begin
            hold_ready <= 1'b1;
        end else if (hold_release) begin
            hold_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (hold_load) begin
            hold_antenna <= antenna;
            hold_n <= sum_n;
            hold_n0 <= sum_n0;
            hold_p <= sum_p;
            hold_p0 <= sum_p0;
            hold_si <= sum_si;
            hold_sq <= sum_sq;
            hold_c2r <= sum_c2r;
            hold_c2i <= next_c2i;
            hold_xr <= next_xr;
            hold_xi <= next_xi;
        end
    end

endmodule
