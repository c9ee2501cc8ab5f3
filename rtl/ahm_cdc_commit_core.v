// Core side of the configuration commit. The core copies the transfer
// register when the synchronized request rises and acknowledges. After core
// reset it holds a refresh request until a copy is made, and a request that
// is already high when reset ends is acknowledged without a copy, so the
// copy that ends the refresh always holds shadow values read after reset.
module ahm_cdc_commit_core (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        rst_n,
    input  wire        request,
    input  wire [28:0] transfer,
    output reg         acknowledge,
    output reg         refresh,
    output reg         refreshed,
    output reg  [28:0] committed
);

    wire sync_rst_n;
    wire request_seen;
    reg  armed;

    ahm_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (port_rst_n),
        .rst_out_n (sync_rst_n)
    );

    ahm_sync u_request_sync (
        .clk      (clk),
        .rst_n    (sync_rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    wire copy = request_seen && !acknowledge && armed;

    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            armed <= 1'b0;
            refresh <= 1'b0;
            refreshed <= 1'b0;
        end else begin
            if (request_seen && !acknowledge) begin
                acknowledge <= 1'b1;
            end else if (!request_seen && acknowledge) begin
                acknowledge <= 1'b0;
            end
            if (!request_seen) begin
                armed <= 1'b1;
            end
            if (copy) begin
                refreshed <= 1'b1;
            end
            refresh <= !refreshed && !copy;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            committed <= 29'd0;
        end else if (copy) begin
            committed <= transfer;
        end
    end

endmodule
