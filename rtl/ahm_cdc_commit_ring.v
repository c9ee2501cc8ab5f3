// Ring side of the configuration commit. A commit starts on a COMMIT write,
// once after ring reset, or while the core asks for a refresh. The shadow
// registers are copied into the transfer register, which stays still while
// the request is high, and the request drops when the core acknowledges.
// A new request waits until the acknowledge is seen low again.
module ahm_cdc_commit_ring (
    input  wire        ring_clk,
    input  wire        sync_rst_n,
    input  wire        rst_n,
    input  wire        commit_write,
    input  wire [28:0] shadow,
    input  wire        acknowledge,
    input  wire        refresh,
    output reg         request,
    output reg  [28:0] transfer,
    output wire        busy
);

    wire acknowledge_seen;
    wire refresh_seen;
    reg  pending;

    ahm_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (sync_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    ahm_sync u_refresh_sync (
        .clk      (ring_clk),
        .rst_n    (sync_rst_n),
        .data_in  (refresh),
        .data_out (refresh_seen)
    );

    wire start = !request && !acknowledge_seen && (pending || commit_write || refresh_seen);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            pending <= 1'b1;
        end else if (start) begin
            request <= 1'b1;
            pending <= 1'b0;
        end else begin
            if (request && acknowledge_seen) begin
                request <= 1'b0;
            end
            if (commit_write) begin
                pending <= 1'b1;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (start) begin
            transfer <= shadow;
        end
    end

    assign busy = pending | request;

endmodule
