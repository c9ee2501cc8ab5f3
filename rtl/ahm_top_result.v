// Result and alarm port registers, with a skid buffer on the result stream
module ahm_top_result (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [63:0] stats_tdata,
    input  wire        stats_tvalid,
    input  wire        stats_tlast,
    output wire        stats_tready,
    input  wire [63:0] stats_alarm,

    output reg  [63:0] result_data,
    output reg         result_valid,
    output reg         result_last,
    input  wire        result_ready,
    output reg  [63:0] alarm
);

    reg        skid_valid;
    reg [63:0] skid_data;
    reg        skid_last;

    wire output_free = !result_valid || result_ready;
    wire output_load = output_free && (skid_valid || stats_tvalid);
    wire skid_load = !output_free && !skid_valid && stats_tvalid;

    assign stats_tready = !skid_valid;

    // The synchronized core reset closes the port at the first edge after
    // rst_n falls. The partition's words keep coming until the pipelined
    // reset gets here a few cycles later, so closing holds the port shut
    // until then, and rst_n holds it until a new pass offers its first word.
    reg closing;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            closing <= 1'b1;
        end else if (!rst_n) begin
            closing <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !core_rst_n || closing) begin
            result_valid <= 1'b0;
            result_last <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_free) begin
                result_valid <= skid_valid || stats_tvalid;
                result_last <= skid_valid ? skid_last : (stats_tvalid && stats_tlast);
                skid_valid <= 1'b0;
            end else if (skid_load) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // The wide groups load through clock gates, so that res_tready, which
    // arrives late, drives three gate enables instead of some 200 muxes.
    wire output_clk;
    wire skid_clk;
    wire alarm_clk;
    wire alarm_load = result_valid && result_ready && result_last;

    ahm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    ahm_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    ahm_clock_gate u_alarm_gate (
        .clk         (clk),
        .enable      (alarm_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (alarm_clk)
    );

    always @(posedge output_clk) begin
        result_data <= skid_valid ? skid_data : stats_tdata;
    end

    always @(posedge skid_clk) begin
        skid_data <= stats_tdata;
        skid_last <= stats_tlast;
    end

    // The partition loads its alarm with its own last transfer, which comes
    // at least one cycle before the port's, so the new vector is ready here.
    always @(posedge alarm_clk) begin
        if (!rst_n) begin
            alarm <= 64'd0;
        end else begin
            alarm <= stats_alarm;
        end
    end

endmodule
