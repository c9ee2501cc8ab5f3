// Base-2 logarithm with four fractional bits, in two stages
module ahm_stats_log (
    input  wire         clk,
    input  wire [39:0]  value,
    output reg  [9:0]   log_value,
    output reg          is_zero
);

    // leading one
    reg  [5:0]  leading;
    reg  [39:0] value_q;
    reg         zero_q;

    reg  [5:0]  leading_found;
    integer     bit_index;

    always @* begin
        leading_found = 6'd0;
        for (bit_index = 1; bit_index < 40; bit_index = bit_index + 1) begin
            if (value[bit_index]) begin
                leading_found = bit_index[5:0];
            end
        end
    end

    always @(posedge clk) begin
        leading <= leading_found;
        value_q <= value;
        zero_q <= (value == 40'd0);
    end

    // Four bits below the leading one, where bits below bit 0 read as zero.
    // The top padding keeps every shift of the 6-bit position in range.
    wire [66:0] padded = {23'd0, value_q, 4'd0};
    wire [3:0]  fraction = padded[{1'b0, leading} +: 4];

    always @(posedge clk) begin
        log_value <= {leading, fraction};
        is_zero <= zero_q;
    end

endmodule
