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

    // field-wise add
    // The adders take both registers straight. The epoch check and the 2047
    // limit only choose among the old field, the sum, the update and zero
    // at the end, which keeps them off the carry chains.
    wire [10:0] count = stored[10:0];
    wire [10:0] null_count = stored[21:11];

    wire [23:0] power = add_data[23:0];
    wire [11:0] sample_i = add_data[35:24];
    wire [11:0] sample_q = add_data[47:36];
    wire [17:0] square_real = add_data[65:48];
    wire [17:0] square_imag = add_data[83:66];
    wire [18:0] cross_real = add_data[102:84];
    wire [18:0] cross_imag = add_data[121:103];

    wire [255:0] update;

    assign update[10:0] = 11'd1;
    assign update[21:11] = 11'd1;
    assign update[23:22] = 2'b00;
    assign update[58:24] = {11'd0, power};
    assign update[93:59] = {11'd0, power};
    assign update[116:94] = {{11{sample_i[11]}}, sample_i};
    assign update[139:117] = {{11{sample_q[11]}}, sample_q};
    assign update[168:140] = {{11{square_real[17]}}, square_real};
    assign update[197:169] = {{11{square_imag[17]}}, square_imag};
    assign update[226:198] = {{10{cross_real[18]}}, cross_real};
    assign update[255:227] = {{10{cross_imag[18]}}, cross_imag};

    wire [255:0] sum;

    assign sum[10:0] = count + 11'd1;
    assign sum[21:11] = null_count + 11'd1;
    assign sum[23:22] = 2'b00;
    assign sum[58:24] = stored[58:24] + update[58:24];
    assign sum[93:59] = stored[93:59] + update[93:59];
    assign sum[116:94] = stored[116:94] + update[116:94];
    assign sum[139:117] = stored[139:117] + update[139:117];
    assign sum[168:140] = stored[168:140] + update[168:140];
    assign sum[197:169] = stored[197:169] + update[197:169];
    assign sum[226:198] = stored[226:198] + update[226:198];
    assign sum[255:227] = stored[255:227] + update[255:227];

    // choice per field group
    wire epoch_match = stored[23:22] == add_epoch;
    wire sample_full = count == 11'd2047;
    wire null_full = null_count == 11'd2047;

    wire sample_keep = epoch_match & (add_null | sample_full);
    wire sample_add = epoch_match & ~add_null & ~sample_full;
    wire sample_new = ~epoch_match & ~add_null;
    wire null_keep = epoch_match & (~add_null | null_full);
    wire null_add = epoch_match & add_null & ~null_full;
    wire null_new = ~epoch_match & add_null;

    // N, P and the six signed sums follow non-null samples, N0 and P0 null ones
    localparam [255:0] SAMPLE_FIELDS = 256'hffffffffffffffffffffffffffffffffffffffffc000000007ffffffff0007ff;
    localparam [255:0] NULL_FIELDS = 256'h00000000000000000000000000000000000000003ffffffff8000000003ff800;

    wire [255:0] keep_mask = ({256{sample_keep}} & SAMPLE_FIELDS) | ({256{null_keep}} & NULL_FIELDS);
    wire [255:0] add_mask = ({256{sample_add}} & SAMPLE_FIELDS) | ({256{null_add}} & NULL_FIELDS);
    wire [255:0] new_mask = ({256{sample_new}} & SAMPLE_FIELDS) | ({256{null_new}} & NULL_FIELDS);

    wire [255:0] fields = (keep_mask & stored) | (add_mask & sum) | (new_mask & update);
    wire [255:0] result = fields | {232'd0, add_epoch, 22'd0};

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
        write_data <= add_update ? result : 256'd0;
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

    // Read and write never meet. The checks wait until rst_n has been high for
    // five edges, because before the first reset reaches the bank its
    // pipeline holds whatever the flops powered up with.
    property after_reset(check);
        @(posedge clk) (rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)) |-> check;
    endproperty

    assert property (after_reset(!(enter_read && add_valid)));
    assert property (after_reset(!(update_valid && !read_slot)));

endmodule
