`timescale 1ns/1ps

// Scan shift through every chain of a level's final netlist
module ahm_scan_tb;

    localparam int CHAINS = 8;
    localparam int LENGTH [CHAINS] = `SCAN_LENGTHS;
    localparam logic [CHAINS-1:0] INVERTS = `SCAN_INVERTS;
    localparam int TAIL = 128;

    logic       clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    // shift clock, 100 MHz
    always #5 clk = ~clk;

    // Only the clocks and scan ports are driven. The functional inputs float,
    // which a scan flop ignores while scan_en is high.
    `SCAN_DUT u_dut (
        .clk        (clk),
`ifdef SCAN_RING_CLK
        .ring_clk   (clk),
        .ring_rst_n (1'b1),
`endif
        .rst_n      (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int longest;
    int cycles;
    logic pattern [CHAINS][$];
    logic seen [CHAINS][$];
    int checked [CHAINS];
    int errors [CHAINS];

    // Length and polarity that the chain shows, for a failure report
    function automatic string behaviour(int chain);
        for (int lag = 1; lag < cycles - TAIL; lag++) begin
            for (int invert = 0; invert < 2; invert++) begin
                bit match = 1'b1;
                for (int u = cycles - TAIL; u < cycles; u++) begin
                    if (seen[chain][u] !== (pattern[chain][u - lag + 1] ^ invert[0])) begin
                        match = 1'b0;
                        break;
                    end
                end
                if (match) begin
                    return $sformatf("behaves as %0d flops, %s", lag, invert ? "inverting" : "not inverting");
                end
            end
        end
        return "matches no length";
    endfunction

    initial begin
        longest = 0;
        foreach (LENGTH[chain]) begin
            longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
        end
        cycles = longest + TAIL;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int t = 0; t < cycles; t++) begin
                pattern[chain].push_back(logic'($urandom_range(1)));
            end
        end

        // Drive at the falling edge and read the output of the rising edge
        // before it, so edge u shows the bit driven LENGTH - 1 edges earlier.
        for (int t = 0; t <= cycles; t++) begin
            @(negedge clk);
            if (t > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    automatic int u = t - 1;
                    seen[chain].push_back(scan_out[chain]);
                    if (u >= LENGTH[chain] - 1) begin
                        checked[chain]++;
                        if (scan_out[chain] !== (pattern[chain][u - LENGTH[chain] + 1] ^ INVERTS[chain])) begin
                            errors[chain]++;
                        end
                    end
                end
            end
            if (t < cycles) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_in[chain] = pattern[chain][t];
                end
            end
        end

        // Results
        begin
            automatic int failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (errors[chain] != 0 || checked[chain] < TAIL) begin
                    failed++;
                    $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong; it %s",
                             chain, LENGTH[chain], errors[chain], checked[chain], behaviour(chain));
                end else begin
                    $display("chain %0d: %0d flops%s, %0d bits shifted through",
                             chain, LENGTH[chain], INVERTS[chain] ? ", inverting" : "", checked[chain]);
                end
            end
            if (failed != 0) begin
                $error("scan shift of %s: %0d of %0d chains fail", `SCAN_NAME, failed, CHAINS);
            end else begin
                $display("PASS scan shift of %s: %0d chains, %0d cycles at 10 ns", `SCAN_NAME, CHAINS, cycles);
            end
        end
        $finish;
    end

endmodule
