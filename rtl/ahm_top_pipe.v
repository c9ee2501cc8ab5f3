// Register pipeline without reset, for transport across the floorplan
module ahm_top_pipe #(
    parameter WIDTH = 1,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH*STAGES-1:0] chain;

    generate
        if (STAGES == 1) begin : g_single
            always @(posedge clk) begin
                chain <= data_in;
            end
        end else begin : g_shift
            always @(posedge clk) begin
                chain <= {chain[WIDTH*(STAGES-1)-1:0], data_in};
            end
        end
    endgenerate

    assign data_out = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule
