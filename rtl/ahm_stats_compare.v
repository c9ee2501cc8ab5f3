// One compare unit of the median engine: order and distance of two values
module ahm_stats_compare (
    input  wire [9:0] value_x,
    input  wire [9:0] value_y,
    output wire       less,
    output wire       equal,
    output wire [9:0] distance
);

    wire [10:0] x_minus_y = {1'b0, value_x} - {1'b0, value_y};
    wire [9:0]  y_minus_x = value_y - value_x;

    assign less = x_minus_y[10];
    assign equal = (value_x == value_y);
    assign distance = less ? y_minus_x : x_minus_y[9:0];

endmodule
