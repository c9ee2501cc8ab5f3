// Magnitude estimate max(|a|, |b|) + min(|a|, |b|) / 2 in three stages
module ahm_stats_magnitude (
    input  wire         clk,
    input  wire [40:0]  operand_a,
    input  wire [34:0]  operand_b,
    output reg  [39:0]  magnitude
);

    // absolute values
    reg  [39:0] abs_a;
    reg  [33:0] abs_b;

    wire [39:0] negated_a = 40'd0 - operand_a[39:0];
    wire [33:0] negated_b = 34'd0 - operand_b[33:0];

    always @(posedge clk) begin
        abs_a <= operand_a[40] ? negated_a : operand_a[39:0];
        abs_b <= operand_b[34] ? negated_b : operand_b[33:0];
    end

    // larger and half the smaller
    reg  [39:0] larger;
    reg  [32:0] smaller_half;

    wire a_larger = (abs_a >= {6'd0, abs_b});

    always @(posedge clk) begin
        larger <= a_larger ? abs_a : {6'd0, abs_b};
        smaller_half <= a_larger ? abs_b[33:1] : abs_a[33:1];
    end

    // sum
    always @(posedge clk) begin
        magnitude <= larger + {7'd0, smaller_half};
    end

endmodule
