`timescale 1ns/1ps

// No control output of any level is unknown after reset, in four states
module ahm_reset_tb;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [255:0] lane_tdata = '0;
    logic [64:0]  lane_tuser = '0;
    logic         lane_tlast = 1'b0;
    logic         lane_tvalid = 1'b0;
    wire          lane_tready;
    logic [31:0]  ref_tdata = '0;
    wire  [63:0]  res_tdata;
    wire          res_tvalid;
    wire          res_tlast;
    logic         res_tready = 1'b1;
    wire  [63:0]  alarm;
    logic [7:0]   ring_in = 8'd0;
    wire  [7:0]   ring_out;

    always #0.4715 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    ahm_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .lane_tdata  (lane_tdata),
        .lane_tuser  (lane_tuser),
        .lane_tlast  (lane_tlast),
        .lane_tvalid (lane_tvalid),
        .lane_tready (lane_tready),
        .ref_tdata   (ref_tdata),
        .res_tdata   (res_tdata),
        .res_tvalid  (res_tvalid),
        .res_tlast   (res_tlast),
        .res_tready  (res_tready),
        .alarm       (alarm),
        .ring_in     (ring_in),
        .ring_out    (ring_out),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    ()
    );

    int unknown = 0;
    int samples = 0;
    bit core_checked = 1'b0;
    bit ring_checked = 1'b0;

    `define KNOWN(signal) \
        if ($isunknown(signal)) begin \
            unknown++; \
            if (unknown <= 20) $display("unknown %s = %b, %0d clk cycles after reset", `"signal`", signal, samples); \
        end

    `define SLICE_KNOWN(slice) \
        `KNOWN(dut.slice.stat_drop_count) \
        `KNOWN(dut.slice.stat_hazard_count) \
        `KNOWN(dut.slice.stat_clip_count) \
        `KNOWN(dut.slice.stat_ready) \
        `KNOWN(dut.slice.rb_valid) \
        `KNOWN(dut.slice.rb_last) \
        `KNOWN(dut.slice.rb_epoch)

    // Core outputs, read away from the clock edge
    always @(negedge clk) begin
        if (core_checked) begin
            samples++;
            `KNOWN(lane_tready)
            `KNOWN(res_tvalid)
            `KNOWN(res_tlast)
            `KNOWN(alarm)
            `SLICE_KNOWN(u_slice0)
            `SLICE_KNOWN(u_slice1)
            `SLICE_KNOWN(u_slice2)
            `SLICE_KNOWN(u_slice3)
            `KNOWN(dut.u_stats.rb_req)
            `KNOWN(dut.u_stats.rb_req_epoch)
            `KNOWN(dut.u_stats.res_tvalid)
            `KNOWN(dut.u_stats.res_tlast)
            `KNOWN(dut.u_stats.alarm)
            `KNOWN(dut.u_stats.stat_pass_count)
            `KNOWN(dut.u_stats.stat_overrun_count)
            `KNOWN(dut.u_stats.stat_pass_cycles)
            `KNOWN(dut.u_stats.stat_busy)
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checked) begin
            `KNOWN(ring_out)
        end
    end

    // One RE in identity order: lane l carries antenna 8l+j in beat j
    task automatic send_re(bit slot_end);
        for (int beat = 0; beat < 8; beat++) begin
            for (int lane = 0; lane < 8; lane++) begin
                lane_tdata[32*lane +: 32] = {4'd0, 12'($urandom), 4'd0, 12'($urandom)};
                lane_tuser[8*lane +: 8] = {1'b0, 1'b0, 6'(8*lane + beat)};
            end
            lane_tuser[64] = slot_end && beat == 7;
            lane_tlast = beat == 7;
            ref_tdata = $urandom;
            lane_tvalid = 1'b1;
            @(posedge clk);
            while (!lane_tready) @(posedge clk);
            #0.1;
        end
        lane_tvalid = 1'b0;
        lane_tuser[64] = 1'b0;
        lane_tlast = 1'b0;
    endtask

    initial begin
        int waited;

        // Both resets from the start, the ring's released first
        #100;
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_checked = 1'b1;
        #20.3;
        rst_n = 1'b1;
        core_checked = 1'b1;

        waited = 0;
        while (lane_tready !== 1'b1 && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (lane_tready !== 1'b1) begin
            $error("lane_tready did not rise within 20,000 cycles of reset");
        end
        $display("lane_tready rose %0d cycles after reset", waited);

        // A short slot, so that a statistics pass runs and the results leave
        #0.1;
        for (int re = 0; re < 4; re++) begin
            send_re(re == 3);
        end
        waited = 0;
        while (!(res_tvalid === 1'b1 && res_tlast === 1'b1 && res_tready) && waited < 60000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 60000) begin
            $error("no pass ended within 60,000 cycles of the slot end");
        end else begin
            $display("the pass ended %0d cycles after the slot end", waited);
        end
        repeat (100) @(posedge clk);

        if (unknown != 0) begin
            $error("%0d unknown control outputs after reset", unknown);
        end else if (samples < 1000) begin
            $error("only %0d cycles checked", samples);
        end else begin
            $display("PASS reset: every control output known over %0d cycles after reset", samples);
        end
        $finish;
    end

endmodule
