// Metric unit: turns one antenna's totals into the five log-domain metrics.
// It takes the lanes' hold registers in turn and feeds their seven logarithm
// operands, one a cycle, through one magnitude and one log pipeline. The
// metrics of an antenna are formed when its last logarithm comes out, then
// written to the three metric macros at the antenna's address.
module ahm_stats_metric (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pass_start,

    input  wire [3:0]   hold_ready,
    output reg  [3:0]   hold_release,
    input  wire [15:0]  hold_antenna,
    input  wire [63:0]  hold_n,
    input  wire [63:0]  hold_n0,
    input  wire [159:0] hold_p,
    input  wire [159:0] hold_p0,
    input  wire [111:0] hold_si,
    input  wire [111:0] hold_sq,
    input  wire [135:0] hold_c2r,
    input  wire [135:0] hold_c2i,
    input  wire [135:0] hold_xr,
    input  wire [135:0] hold_xi,

    output wire         busy,

    output reg          write_valid,
    output reg  [5:0]   write_address,
    output reg  [20:0]  write_data0,
    output reg  [20:0]  write_data1,
    output reg  [20:0]  write_data2
);

    // operand steps, in the order the logarithms come out
    localparam STEP_P = 3'd0;
    localparam STEP_N = 3'd1;
    localparam STEP_P0 = 3'd2;
    localparam STEP_N0 = 3'd3;
    localparam STEP_C2 = 3'd4;
    localparam STEP_DC = 3'd5;
    localparam STEP_XC = 3'd6;

    // lane choice
    reg         issuing;
    reg  [1:0]  lane;
    reg  [2:0]  step;

    wire        any_ready = |hold_ready;
    reg  [1:0]  first_ready;

    always @* begin
        if (hold_ready[0]) begin
            first_ready = 2'd0;
        end else if (hold_ready[1]) begin
            first_ready = 2'd1;
        end else if (hold_ready[2]) begin
            first_ready = 2'd2;
        end else begin
            first_ready = 2'd3;
        end
    end

    // A lane is released after its last operand and is not chosen again in
    // that cycle, because its ready flag falls only at the next edge.
    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            issuing <= 1'b0;
            lane <= 2'd0;
            step <= 3'd0;
            hold_release <= 4'd0;
        end else begin
            hold_release <= 4'd0;
            if (issuing) begin
                step <= step + 3'd1;
                if (step == STEP_XC) begin
                    issuing <= 1'b0;
                    hold_release[lane] <= 1'b1;
                end
            end else if (any_ready && (hold_release == 4'd0)) begin
                issuing <= 1'b1;
                lane <= first_ready;
                step <= 3'd0;
            end
        end
    end

    // operand selection
    wire [15:0] lane_n = hold_n[16*lane +: 16];
    wire [15:0] lane_n0 = hold_n0[16*lane +: 16];
    wire [39:0] lane_p = hold_p[40*lane +: 40];
    wire [39:0] lane_p0 = hold_p0[40*lane +: 40];
    wire [27:0] lane_si = hold_si[28*lane +: 28];
    wire [27:0] lane_sq = hold_sq[28*lane +: 28];
    wire [33:0] lane_c2r = hold_c2r[34*lane +: 34];
    wire [33:0] lane_c2i = hold_c2i[34*lane +: 34];
    wire [33:0] lane_xr = hold_xr[34*lane +: 34];
    wire [33:0] lane_xi = hold_xi[34*lane +: 34];

    reg  [40:0] select_a;
    reg  [34:0] select_b;

    always @* begin
        select_b = 35'd0;
        case (step)
            STEP_P: begin
                select_a = {1'b0, lane_p};
            end
            STEP_N: begin
                select_a = {25'd0, lane_n};
            end
            STEP_P0: begin
                select_a = {1'b0, lane_p0};
            end
            STEP_N0: begin
                select_a = {25'd0, lane_n0};
            end
            STEP_C2: begin
                select_a = {{7{lane_c2r[33]}}, lane_c2r};
                select_b = {lane_c2i[33], lane_c2i};
            end
            STEP_DC: begin
                select_a = {{13{lane_si[27]}}, lane_si};
                select_b = {{7{lane_sq[27]}}, lane_sq};
            end
            default: begin
                select_a = {{7{lane_xr[33]}}, lane_xr};
                select_b = {lane_xi[33], lane_xi};
            end
        endcase
    end

    reg  [40:0] operand_a;
    reg  [34:0] operand_b;

    always @(posedge clk) begin
        operand_a <= select_a;
        operand_b <= select_b;
    end

    // magnitude and logarithm
    wire [39:0] magnitude;
    wire [9:0]  log_value;
    wire        log_zero;

    ahm_stats_magnitude u_magnitude (
        .clk       (clk),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .magnitude (magnitude)
    );

    ahm_stats_log u_log (
        .clk       (clk),
        .value     (magnitude),
        .log_value (log_value),
        .is_zero   (log_zero)
    );

    // The tag travels six cycles beside the data, through the operand
    // register, three magnitude stages and two log stages.
    localparam DEPTH = 6;

    reg  [DEPTH-1:0] tag_valid;
    reg  [3*DEPTH-1:0] tag_step;
    reg  [6*DEPTH-1:0] tag_antenna;

    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            tag_valid <= {DEPTH{1'b0}};
        end else begin
            tag_valid <= {tag_valid[DEPTH-2:0], issuing};
        end
    end

    always @(posedge clk) begin
        tag_step <= {tag_step[3*DEPTH-4:0], step};
        tag_antenna <= {tag_antenna[6*DEPTH-7:0], lane, hold_antenna[4*lane +: 4]};
    end

    wire       out_valid = tag_valid[DEPTH-1];
    wire [2:0] out_step = tag_step[3*DEPTH-1 -: 3];
    wire [5:0] out_antenna = tag_antenna[6*DEPTH-1 -: 6];

    // logarithms of one antenna
    reg  [9:0]  log_p;
    reg  [9:0]  log_n;
    reg  [9:0]  log_p0;
    reg  [9:0]  log_n0;
    reg  [9:0]  log_c2;
    reg  [9:0]  log_dc;
    reg         zero_p;
    reg         zero_n;
    reg         zero_n0;
    reg         zero_c2;
    reg         zero_dc;

    always @(posedge clk) begin
        if (out_valid) begin
            case (out_step)
                STEP_P: begin
                    log_p <= log_value;
                    zero_p <= log_zero;
                end
                STEP_N: begin
                    log_n <= log_value;
                    zero_n <= log_zero;
                end
                STEP_P0: begin
                    log_p0 <= log_value;
                end
                STEP_N0: begin
                    log_n0 <= log_value;
                    zero_n0 <= log_zero;
                end
                STEP_C2: begin
                    log_c2 <= log_value;
                    zero_c2 <= log_zero;
                end
                STEP_DC: begin
                    log_dc <= log_value;
                    zero_dc <= log_zero;
                end
                default: begin
                end
            endcase
        end
    end

    // metric sums, signed, with the last logarithm taken straight from the pipe
    wire        sums_load = out_valid && (out_step == STEP_XC);

    reg         sums_valid;
    reg  [5:0]  sums_antenna;
    reg  [11:0] sum_power;
    reg  [11:0] sum_noise;
    reg  [11:0] sum_image;
    reg  [11:0] sum_dc;
    reg  [11:0] sum_correlation;
    reg  [4:0]  metric_enable;

    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            sums_valid <= 1'b0;
        end else begin
            sums_valid <= sums_load;
        end
    end

    always @(posedge clk) begin
        if (sums_load) begin
            sums_antenna <= out_antenna;
            sum_power <= {2'd0, log_p} - {2'd0, log_n};
            sum_noise <= {2'd0, log_p0} - {2'd0, log_n0};
            sum_image <= {2'd0, log_c2} + 12'd608 - {2'd0, log_p};
            sum_dc <= {1'b0, log_dc, 1'b0} + 12'd512 - {2'd0, log_n} - {2'd0, log_p};
            sum_correlation <= {2'd0, log_value} + 12'd672 - {2'd0, log_p};
            metric_enable[0] <= !zero_n;
            metric_enable[1] <= !zero_n0;
            metric_enable[2] <= !zero_p && !zero_c2;
            metric_enable[3] <= !zero_n && !zero_dc;
            metric_enable[4] <= !zero_p && !log_zero;
        end
    end

    // clamp to 0..1023 and pack the macro words
    function [9:0] clamp;
        input [11:0] sum;
        input        enable;
        begin
            if (!enable || sum[11]) begin
                clamp = 10'd0;
            end else if (sum[10]) begin
                clamp = 10'd1023;
            end else begin
                clamp = sum[9:0];
            end
        end
    endfunction

    wire antenna_valid = metric_enable[0];

    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= sums_valid;
        end
    end

    always @(posedge clk) begin
        if (sums_valid) begin
            write_address <= sums_antenna;
            write_data0 <= {antenna_valid, clamp(sum_noise, metric_enable[1]), clamp(sum_power, metric_enable[0])};
            write_data1 <= {antenna_valid, clamp(sum_dc, metric_enable[3]), clamp(sum_image, metric_enable[2])};
            write_data2 <= {antenna_valid, 10'd0, clamp(sum_correlation, metric_enable[4])};
        end
    end

    assign busy = any_ready || issuing || (|tag_valid) || sums_valid || write_valid;

endmodule
