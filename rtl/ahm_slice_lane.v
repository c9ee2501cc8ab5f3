// One lane of sample arithmetic. Cycle 4 multiplies against the split halves
// of one operand, adding the two reference products of each cross term as it
// goes, and cycle 5 joins the halves into power, the complex square and the
// product with the conjugate reference.
module ahm_slice_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [11:0]  in_i,
    input  wire [11:0]  in_q,
    input  wire [15:0]  in_ref_i,
    input  wire [15:0]  in_ref_q,
    input  wire         in_null,
    input  wire         in_clip,
    input  wire [2:0]   in_antenna,
    input  wire [4:0]   in_subband,
    input  wire [1:0]   in_epoch,

    output reg          out_valid,
    output reg          out_null,
    output reg          out_clip,
    output reg  [2:0]   out_antenna,
    output reg  [4:0]   out_subband,
    output reg  [1:0]   out_epoch,
    output wire [121:0] out_data
);

    // cycle 4 partial products
    wire signed [11:0] sample_i = in_i;
    wire signed [11:0] sample_q = in_q;

    wire signed [5:0] i_high = in_i[11:6];
    wire signed [6:0] i_low = {1'b0, in_i[5:0]};
    wire signed [5:0] q_high = in_q[11:6];
    wire signed [6:0] q_low = {1'b0, in_q[5:0]};

    wire signed [7:0] ref_i_high = in_ref_i[15:8];
    wire signed [8:0] ref_i_low = {1'b0, in_ref_i[7:0]};
    wire signed [7:0] ref_q_high = in_ref_q[15:8];
    wire signed [8:0] ref_q_low = {1'b0, in_ref_q[7:0]};

    wire signed [17:0] ii_high = sample_i * i_high;
    wire signed [17:0] ii_low = sample_i * i_low;
    wire signed [17:0] qq_high = sample_q * q_high;
    wire signed [17:0] qq_low = sample_q * q_low;
    wire signed [17:0] iq_high = sample_i * q_high;
    wire signed [17:0] iq_low = sample_i * q_low;

    wire signed [20:0] cross_real_high = sample_i * ref_i_high + sample_q * ref_q_high;
    wire signed [20:0] cross_real_low = sample_i * ref_i_low + sample_q * ref_q_low;
    wire signed [20:0] cross_imag_high = sample_q * ref_i_high - sample_i * ref_q_high;
    wire signed [20:0] cross_imag_low = sample_q * ref_i_low - sample_i * ref_q_low;

    // cycle 5 registers
    reg        product_valid;
    reg        product_null;
    reg        product_clip;
    reg [2:0]  product_antenna;
    reg [4:0]  product_subband;
    reg [1:0]  product_epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
        end
    end

    wire gated_product_clk;

    ahm_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_product_clk)
    );

    reg signed [11:0] product_i;
    reg signed [11:0] product_q;
    reg signed [17:0] ii_high_reg;
    reg signed [17:0] ii_low_reg;
    reg signed [17:0] qq_high_reg;
    reg signed [17:0] qq_low_reg;
    reg signed [17:0] iq_high_reg;
    reg signed [17:0] iq_low_reg;
    reg signed [20:0] cross_real_high_reg;
    reg signed [20:0] cross_real_low_reg;
    reg signed [20:0] cross_imag_high_reg;
    reg signed [20:0] cross_imag_low_reg;

    always @(posedge gated_product_clk) begin
        product_null <= in_null;
        product_clip <= in_clip;
        product_antenna <= in_antenna;
        product_subband <= in_subband;
        product_epoch <= in_epoch;
        product_i <= sample_i;
        product_q <= sample_q;
        ii_high_reg <= ii_high;
        ii_low_reg <= ii_low;
        qq_high_reg <= qq_high;
        qq_low_reg <= qq_low;
        iq_high_reg <= iq_high;
        iq_low_reg <= iq_low;
        cross_real_high_reg <= cross_real_high;
        cross_real_low_reg <= cross_real_low;
        cross_imag_high_reg <= cross_imag_high;
        cross_imag_low_reg <= cross_imag_low;
    end

    // cycle 5 sums
    wire [23:0] ii_low_wide = {{6{ii_low_reg[17]}}, ii_low_reg};
    wire [23:0] qq_low_wide = {{6{qq_low_reg[17]}}, qq_low_reg};
    wire [23:0] iq_low_wide = {{6{iq_low_reg[17]}}, iq_low_reg};
    wire [28:0] cross_real_low_wide = {{8{cross_real_low_reg[20]}}, cross_real_low_reg};
    wire [28:0] cross_imag_low_wide = {{8{cross_imag_low_reg[20]}}, cross_imag_low_reg};

    wire [17:0] square_high = ii_high_reg + qq_high_reg;
    wire [17:0] square_difference_high = ii_high_reg - qq_high_reg;

    // Every result fits the width of its sum, so the sums wrap safely. The
    // low bits only carry into the kept ones.
    wire [23:0] power_full = {square_high, 6'd0} + ii_low_wide + qq_low_wide;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] square_real_full = {square_difference_high, 6'd0} + ii_low_wide - qq_low_wide;
    wire [23:0] square_imag_full = {iq_high_reg, 6'd0} + iq_low_wide;
    wire [28:0] cross_real_full = {cross_real_high_reg, 8'd0} + cross_real_low_wide;
    wire [28:0] cross_imag_full = {cross_imag_high_reg, 8'd0} + cross_imag_low_wide;
    /* verilator lint_on UNUSEDSIGNAL */

    // cycle 6 registers
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= product_valid;
        end
    end

    wire gated_update_clk;

    ahm_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_update_clk)
    );

    reg [23:0] power;
    reg [11:0] update_i;
    reg [11:0] update_q;
    reg [17:0] square_real;
    reg [17:0] square_imag;
    reg [18:0] cross_real;
    reg [18:0] cross_imag;

    always @(posedge gated_update_clk) begin
        out_null <= product_null;
        out_clip <= product_clip;
        out_antenna <= product_antenna;
        out_subband <= product_subband;
        out_epoch <= product_epoch;
        power <= power_full;
        update_i <= product_i;
        update_q <= product_q;
        square_real <= square_real_full[23:6];
        square_imag <= square_imag_full[23:6];
        cross_real <= cross_real_full[28:10];
        cross_imag <= cross_imag_full[28:10];
    end

    assign out_data = {cross_imag, cross_real, square_imag, square_real, update_q, update_i, power};

endmodule
