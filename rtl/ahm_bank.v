// One accumulator bank of two 256x128 macros, one 256-bit record per row.
// An operation enters on the bank's read slot, its read data is registered
// beside the macros, the add runs in the next cycle and the result is written
// three cycles after the read. Besides updates the bank runs readback reads,
// which write the record back as zero, and the clear writes after reset.
module ahm_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         read_slot,
    input  wire         update_valid,
    input  wire [7:0]   update_row,
    input  wire [1:0]   update_epoch,
    input  wire         update_null,
    input  wire         update_clip,
    input  wire [121:0] update_data,

    input  wire         readback_request,
    input  wire [7:0]   readback_row,
    output wire         readback_grant,

    input  wire         clear_request,
    input  wire [7:0]   clear_row,

    output wire         readback_valid,
    output wire [255:0] read_data,
    output reg          hazard
);

    // operation entering the bank
    wire clear_grant = clear_request & read_slot & ~update_valid & ~readback_request;
    wire enter = update_valid | readback_grant | clear_grant;
    wire enter_read = update_valid | readback_grant;

    assign readback_grant = readback_request & read_slot & ~update_valid;

    wire [7:0] enter_row = update_valid ? update_row : (readback_grant ? readback_row : clear_row);

    // operation flags, cycles 7 to 9
    reg       read_valid;
    reg       read_update;
    reg       read_readback;
    reg       read_issued;
    reg       data_valid;
    reg       data_update;
    reg       data_readback;
    reg       data_issued;
    reg       add_valid;
    reg       add_update;
    reg       add_readback;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_update <= 1'b0;
            read_readback <= 1'b0;
            read_issued <= 1'b0;
            data_valid <= 1'b0;
            data_update <= 1'b0;
            data_readback <= 1'b0;
            data_issued <= 1'b0;
            add_valid <= 1'b0;
            add_update <= 1'b0;
            add_readback <= 1'b0;
        end else begin
            read_valid <= enter;
            read_update <= update_valid;
            read_readback <= readback_grant;
            read_issued <= enter_read;
            data_valid <= read_valid;
            data_update <= read_update;
            data_readback <= read_readback;
            data_issued <= read_issued;
            add_valid <= data_valid;
            add_update <= data_update;
            add_readback <= data_readback;
        end
    end

    // Operations enter only on alternate cycles, so the entry register holds
    // its operation through cycles 7 and 8 and a single copy at the add stage
    // is enough.
    wire gated_enter_clk;

    ahm_clock_gate u_enter_gate (
        .clk         (clk),
        .enable      (enter),
        .test_enable (scan_en),
        .gated_clk   (gated_enter_clk)
    );

    reg [7:0]   entry_row;
    reg [1:0]   entry_epoch;
    reg         entry_null;
    reg         entry_clip;
    reg [121:0] entry_data;

    always @(posedge gated_enter_clk) begin
        entry_row <= enter_row;
        entry_epoch <= update_epoch;
        entry_null <= update_null;
        entry_clip <= update_clip;
        entry_data <= update_data;
    end

    // add stage operands
    wire gated_add_clk;

    ahm_clock_gate u_add_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_add_clk)
    );

    reg [7:0]   add_row;
    reg [1:0]   add_epoch;
    reg         add_null;
    reg         add_clip;
    reg [121:0] add_data;

    always @(posedge gated_add_clk) begin
        add_row <= entry_row;
        add_epoch <= entry_epoch;
        add_null <= entry_null;
        add_clip <= entry_clip;
        add_data <= entry_data;
    end

    // The macro output is undefined after a cycle without chip enable, so the
    // read data register loads only in the cycle after a real read.
    wire gated_read_clk;

    ahm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (data_issued),
        .test_enable (scan_en),
        .gated_clk   (gated_read_clk)
    );

    wire [255:0] macro_read_data;
    reg  [255:0] stored;

    always @(posedge gated_read_clk) begin
        stored <= macro_read_data;
    end

    assign read_data = stored;
    assign readback_valid = add_readback;

    // epoch check and saturation
    wire        epoch_match = stored[23:22] == add_epoch;
    wire [10:0] count = epoch_match ? stored[10:0] : 11'd0;
    wire [10:0] null_count = epoch_match ? stored[21:11] : 11'd0;
    wire [34:0] power_sum = epoch_match ? stored[58:24] : 35'd0;
    wire [34:0] null_power_sum = epoch_match ? stored[93:59] : 35'd0;
    wire [22:0] i_sum = epoch_match ? stored[116:94] : 23'd0;
    wire [22:0] q_sum = epoch_match ? stored[139:117] : 23'd0;
    wire [28:0] square_real_sum = epoch_match ? stored[168:140] : 29'd0;
    wire [28:0] square_imag_sum = epoch_match ? stored[197:169] : 29'd0;
    wire [28:0] cross_real_sum = epoch_match ? stored[226:198] : 29'd0;
    wire [28:0] cross_imag_sum = epoch_match ? stored[255:227] : 29'd0;

    wire add_sample = ~add_null & (count != 11'd2047);
    wire add_null_sample = add_null & (null_count != 11'd2047);

    // update fields
    wire [23:0] power = add_data[23:0];
    wire [11:0] sample_i = add_data[35:24];
    wire [11:0] sample_q = add_data[47:36];
    wire [17:0] square_real = add_data[65:48];
    wire [17:0] square_imag = add_data[83:66];
    wire [18:0] cross_real = add_data[102:84];
    wire [18:0] cross_imag = add_data[121:103];

    wire [34:0] power_term = add_sample ? {11'd0, power} : 35'd0;
    wire [34:0] null_power_term = add_null_sample ? {11'd0, power} : 35'd0;
    wire [22:0] i_term = add_sample ? {{11{sample_i[11]}}, sample_i} : 23'd0;
    wire [22:0] q_term = add_sample ? {{11{sample_q[11]}}, sample_q} : 23'd0;
    wire [28:0] square_real_term = add_sample ? {{11{square_real[17]}}, square_real} : 29'd0;
    wire [28:0] square_imag_term = add_sample ? {{11{square_imag[17]}}, square_imag} : 29'd0;
    wire [28:0] cross_real_term = add_sample ? {{10{cross_real[18]}}, cross_real} : 29'd0;
    wire [28:0] cross_imag_term = add_sample ? {{10{cross_imag[18]}}, cross_imag} : 29'd0;

    wire [255:0] sum;

    assign sum[10:0] = count + {10'd0, add_sample};
    assign sum[21:11] = null_count + {10'd0, add_null_sample};
    assign sum[23:22] = add_epoch;
    assign sum[58:24] = power_sum + power_term;
    assign sum[93:59] = null_power_sum + null_power_term;
    assign sum[116:94] = i_sum + i_term;
    assign sum[139:117] = q_sum + q_term;
    assign sum[168:140] = square_real_sum + square_real_term;
    assign sum[197:169] = square_imag_sum + square_imag_term;
    assign sum[226:198] = cross_real_sum + cross_real_term;
    assign sum[255:227] = cross_imag_sum + cross_imag_term;

    // macro pin registers
    wire gated_write_clk;

    ahm_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (add_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_write_clk)
    );

    reg [255:0] write_data;

    always @(posedge gated_write_clk) begin
        write_data <= add_update ? sum : 256'd0;
    end

    reg       chip_enable;
    reg       write_enable;
    reg [7:0] address;

    // The clip flag is held beside the write enable but not used in this
    // revision. It must survive synthesis because the clipping change gates
    // the write enable with it.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep = "true" *)
    reg       write_clip;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            chip_enable <= 1'b0;
            write_enable <= 1'b0;
            write_clip <= 1'b0;
        end else begin
            chip_enable <= enter_read | add_valid;
            write_enable <= add_valid;
            write_clip <= add_valid & add_update & add_clip;
        end
    end

    always @(posedge clk) begin
        if (add_valid) begin
            address <= add_row;
        end else if (enter) begin
            address <= enter_row;
        end
    end

    ahm_sram_256x128 u_sram_low (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[127:0]),
        .read_data    (macro_read_data[127:0])
    );

    ahm_sram_256x128 u_sram_high (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[255:128]),
        .read_data    (macro_read_data[255:128])
    );

    // A read of the row whose write is still two cycles away reads a stale
    // record. The newer update then overwrites the older one.
    always @(posedge clk) begin
        if (!rst_n) begin
            hazard <= 1'b0;
        end else begin
            hazard <= read_update & add_valid & (entry_row == add_row);
        end
    end

    // read and write never meet
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(enter_read && add_valid));
            assert (!(update_valid && !read_slot));
        end
    end

endmodule
