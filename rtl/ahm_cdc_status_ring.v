// Ring side of a status crossing: copy the snapshot when the request is seen
module ahm_cdc_status_ring #(
    parameter WIDTH = 8
) (
    input  wire             ring_clk,
    input  wire             sync_rst_n,
    input  wire             rst_n,
    input  wire             request,
    input  wire [WIDTH-1:0] snapshot,
    output reg              acknowledge,
    output reg  [WIDTH-1:0] status
);

    wire request_seen;

    ahm_sync u_request_sync (
        .clk      (ring_clk),
        .rst_n    (sync_rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            status <= {WIDTH{1'b0}};
        end else if (request_seen && !acknowledge) begin
            acknowledge <= 1'b1;
            status <= snapshot;
        end else if (!request_seen && acknowledge) begin
            acknowledge <= 1'b0;
        end
    end

endmodule
