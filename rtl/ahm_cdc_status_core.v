// Core side of a status crossing: snapshot, then hold it while the request is high
module ahm_cdc_status_core #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             port_rst_n,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] status,
    input  wire             acknowledge,
    output reg              request,
    output reg  [WIDTH-1:0] snapshot
);

    wire sync_rst_n;
    wire acknowledge_seen;

    // local synchronizer reset, since this sits beside its partition
    ahm_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (port_rst_n),
        .rst_out_n (sync_rst_n)
    );

    ahm_sync u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (sync_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    wire capture = !request && !acknowledge_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (capture) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // The snapshot has no reset: it must not move while the ring may be
    // copying it, and a core reset can come at any time.
    always @(posedge clk) begin
        if (rst_n && capture) begin
            snapshot <= status;
        end
    end

endmodule
