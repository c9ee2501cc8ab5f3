`timescale 1ns/1ps

// Cycles from a beat at the lane port to its write at the bank macros, on the RTL
module ahm_latency_tb;

    localparam int LIMIT = 12;
    localparam int RES = 48;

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
        .res_tdata   (),
        .res_tvalid  (),
        .res_tlast   (),
        .res_tready  (1'b1),
        .alarm       (),
        .ring_in     (8'd0),
        .ring_out    (),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    ()
    );

    // Bank writes of each slice, counted at the low macro of every bank
    `define BANK_WRITES(slice) \
        (int'(dut.slice.g_bank[0].u_bank.u_sram_low.u_macro.ce_in & dut.slice.g_bank[0].u_bank.u_sram_low.u_macro.we_in) + \
         int'(dut.slice.g_bank[1].u_bank.u_sram_low.u_macro.ce_in & dut.slice.g_bank[1].u_bank.u_sram_low.u_macro.we_in) + \
         int'(dut.slice.g_bank[2].u_bank.u_sram_low.u_macro.ce_in & dut.slice.g_bank[2].u_bank.u_sram_low.u_macro.we_in) + \
         int'(dut.slice.g_bank[3].u_bank.u_sram_low.u_macro.ce_in & dut.slice.g_bank[3].u_bank.u_sram_low.u_macro.we_in))

    longint cycle = 0;
    bit measuring = 1'b0;
    longint captured [4][$];
    int beats = 0;
    int written = 0;
    int errors = 0;
    int histogram [int];

    // In identity order every beat gives each slice two samples, one for a
    // bank of each pair, and both banks write in one cycle. Writes of one
    // slice come in beat order, so each write cycle takes the oldest beat.
    always @(posedge clk) begin
        int writes [4];
        cycle++;
        writes[0] = `BANK_WRITES(u_slice0);
        writes[1] = `BANK_WRITES(u_slice1);
        writes[2] = `BANK_WRITES(u_slice2);
        writes[3] = `BANK_WRITES(u_slice3);
        if (measuring) begin
            if (lane_tvalid && lane_tready) begin
                beats++;
                for (int slice = 0; slice < 4; slice++) begin
                    captured[slice].push_back(cycle);
                end
            end
            for (int slice = 0; slice < 4; slice++) begin
                if (writes[slice] == 0) continue;
                if (captured[slice].size() == 0) begin
                    errors++;
                    $display("slice %0d writes in cycle %0d with no beat in flight", slice, cycle);
                    continue;
                end
                begin
                    automatic longint latency = cycle - captured[slice].pop_front();
                    written++;
                    histogram[int'(latency)]++;
                    if (writes[slice] != 2) begin
                        errors++;
                        $display("slice %0d writes %0d banks in cycle %0d, 2 expected", slice, writes[slice], cycle);
                    end
                    if (latency > LIMIT) begin
                        errors++;
                        if (errors <= 20) $display("slice %0d: a beat took %0d cycles to its bank write", slice, latency);
                    end
                end
            end
        end
    end

    // Beat j of an RE in identity order: lane l carries antenna 8l+j
    task automatic drive_beat(int beat);
        for (int lane = 0; lane < 8; lane++) begin
            lane_tdata[32*lane +: 32] = {4'd0, 12'($urandom), 4'd0, 12'($urandom)};
            lane_tuser[8*lane +: 8] = {1'b0, 1'($urandom_range(3) == 0), 6'(8*lane + beat)};
        end
        lane_tlast = beat == 7;
        ref_tdata = $urandom;
    endtask

    // Gaps of every length up to three cycles between beats, so that the
    // alignment hold turns on and off
    task automatic send_res(int count, int gap_percent);
        for (int re = 0; re < count; re++) begin
            for (int beat = 0; beat < 8; beat++) begin
                while ($urandom_range(99) < gap_percent) begin
                    lane_tvalid = 1'b0;
                    @(posedge clk);
                    #0.1;
                end
                drive_beat(beat);
                lane_tvalid = 1'b1;
                @(posedge clk);
                while (!lane_tready) @(posedge clk);
                #0.1;
            end
        end
        lane_tvalid = 1'b0;
        lane_tlast = 1'b0;
    endtask

    initial begin
        int waited;
        int longest;
        int shortest;

        #100;
        ring_rst_n = 1'b1;
        #20.3;
        rst_n = 1'b1;
        waited = 0;
        while (lane_tready !== 1'b1 && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (lane_tready !== 1'b1) begin
            $fatal(1, "lane_tready did not rise within 20,000 cycles of reset");
        end
        #0.1;
        measuring = 1'b1;

        // Full rate, then random gaps at the carrier's load and heavier ones
        send_res(8, 0);
        send_res(RES, 30);
        send_res(8, 60);
        repeat (40) @(posedge clk);

        // Results
        longest = 0;
        shortest = 1000;
        foreach (histogram[latency]) begin
            $display("%0d beat writes took %0d cycles", histogram[latency], latency);
            longest = latency > longest ? latency : longest;
            shortest = latency < shortest ? latency : shortest;
        end
        for (int slice = 0; slice < 4; slice++) begin
            if (captured[slice].size() != 0) begin
                errors++;
                $display("slice %0d: %0d beats never written", slice, captured[slice].size());
            end
        end
        if (written != 4 * beats) begin
            errors++;
        end
        if (errors != 0 || beats == 0) begin
            $error("latency: %0d faults in %0d beats, longest %0d cycles (limit %0d)", errors, beats, longest, LIMIT);
        end else begin
            $display("PASS latency: %0d beats in four slices, lane port to bank write %0d to %0d cycles (limit %0d)",
                     beats, shortest, longest, LIMIT);
        end
        $finish;
    end

endmodule
