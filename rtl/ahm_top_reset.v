// Reset synchronizers, core reset stretch and the core reset pipeline
module ahm_top_reset (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    output wire       core_sync_rst_n,
    output wire       ring_sync_rst_n,
    output wire       ring_logic_rst_n,
    output wire       west_rst_n,
    output wire       east_rst_n,
    output wire       stats_rst_n,
    output wire [3:0] slice_rst_n
);

    ahm_reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_sync_rst_n)
    );

    // Ring logic and ring synchronizers each get their own reset
    // synchronizer, so that no synchronized reset is used both ways.
    ahm_reset_sync u_ring_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_logic_rst_n)
    );

    ahm_reset_sync u_ring_crossing_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_sync_rst_n)
    );

    // stretch to 64 cycles after release
    reg [5:0] stretch_count;
    reg       stretch_done;

    always @(posedge clk) begin
        if (!core_sync_rst_n) begin
            stretch_count <= 6'd0;
            stretch_done <= 1'b0;
        end else if (!stretch_done) begin
            stretch_count <= stretch_count + 6'd1;
            stretch_done <= (stretch_count == 6'd63);
        end
    end

    // pipeline, about one stage per 300 um from the west end
    ahm_top_pipe #(.WIDTH(1), .STAGES(1)) u_west_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (west_rst_n)
    );

    ahm_top_pipe #(.WIDTH(1), .STAGES(1)) u_slice0_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (slice_rst_n[0])
    );

    ahm_top_pipe #(.WIDTH(1), .STAGES(2)) u_slice1_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (slice_rst_n[1])
    );

    ahm_top_pipe #(.WIDTH(1), .STAGES(2)) u_slice2_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (slice_rst_n[2])
    );

    ahm_top_pipe #(.WIDTH(1), .STAGES(3)) u_slice3_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (slice_rst_n[3])
    );

    ahm_top_pipe #(.WIDTH(1), .STAGES(3)) u_stats_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (stats_rst_n)
    );

    ahm_top_pipe #(.WIDTH(1), .STAGES(3)) u_east_pipe (
        .clk      (clk),
        .data_in  (stretch_done),
        .data_out (east_rst_n)
    );

endmodule
