// Configuration ring in the ring_clk domain. The sampled input byte passes
// nodes 0 to 5 and leaves from node 5's register. Node 0 holds the shadow
// configuration and the commit, nodes 1 to 4 the slice status and node 5 the
// statistics status, each status copied from the core by its own handshake.
module ahm_ring (
    input  wire         ring_clk,
    input  wire         sync_rst_n,
    input  wire         rst_n,
    input  wire [7:0]   ring_in,
    output wire [7:0]   ring_out,

    // configuration crossing
    output wire         commit_request,
    output wire [28:0]  commit_transfer,
    input  wire         commit_acknowledge,
    input  wire         refresh,

    // status crossings: node 0 top, nodes 1 to 4 slices, node 5 statistics
    input  wire [5:0]   status_request,
    output wire [5:0]   status_acknowledge,
    input  wire [8:0]   top_snapshot,
    input  wire [99:0]  slice_snapshot,
    input  wire [32:0]  stats_snapshot
);

    localparam [7:0] ID = 8'h4D;

    // input sample
    reg [7:0] ring_sample;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_sample <= 8'd0;
        end else begin
            ring_sample <= ring_in;
        end
    end

    // status copies
    wire [8:0]  top_status;
    wire [99:0] slice_status;
    wire [32:0] stats_status;
    reg  [7:0]  pass_cycles_high;

    ahm_cdc_status_ring #(.WIDTH(9)) u_top_status (
        .ring_clk    (ring_clk),
        .sync_rst_n  (sync_rst_n),
        .rst_n       (rst_n),
        .request     (status_request[0]),
        .snapshot    (top_snapshot),
        .acknowledge (status_acknowledge[0]),
        .status      (top_status)
    );

    genvar slice;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_status
            ahm_cdc_status_ring #(.WIDTH(25)) u_slice_status (
                .ring_clk    (ring_clk),
                .sync_rst_n  (sync_rst_n),
                .rst_n       (rst_n),
                .request     (status_request[slice+1]),
                .snapshot    (slice_snapshot[25*slice +: 25]),
                .acknowledge (status_acknowledge[slice+1]),
                .status      (slice_status[25*slice +: 25])
            );
        end
    endgenerate

    ahm_cdc_status_ring #(.WIDTH(33)) u_stats_status (
        .ring_clk    (ring_clk),
        .sync_rst_n  (sync_rst_n),
        .rst_n       (rst_n),
        .request     (status_request[5]),
        .snapshot    (stats_snapshot),
        .acknowledge (status_acknowledge[5]),
        .status      (stats_status)
    );

    // node 0 shadow registers
    reg  [7:0] subband_width;
    reg  [7:0] outlier_mult;
    reg  [7:0] outlier_floor;
    reg  [4:0] metric_mask;
    wire       commit_busy;
    wire       config_write;
    wire [2:0] config_address;
    wire [7:0] config_data;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            subband_width <= 8'd103;
            outlier_mult <= 8'd12;
            outlier_floor <= 8'd16;
            metric_mask <= 5'h1F;
        end else if (config_write) begin
            case (config_address)
                3'd1: subband_width <= config_data;
                3'd2: outlier_mult <= config_data;
                3'd3: outlier_floor <= config_data;
                3'd4: metric_mask <= config_data[4:0];
                default: ;
            endcase
        end
    end

    ahm_cdc_commit_ring u_commit (
        .ring_clk     (ring_clk),
        .sync_rst_n   (sync_rst_n),
        .rst_n        (rst_n),
        .commit_write (config_write && config_address == 3'd5),
        .shadow       ({metric_mask, outlier_floor, outlier_mult, subband_width}),
        .acknowledge  (commit_acknowledge),
        .refresh      (refresh),
        .request      (commit_request),
        .transfer     (commit_transfer),
        .busy         (commit_busy)
    );

    // register maps, register k in bits 8k+7:8k
    wire [383:0] node_registers;

    assign node_registers[63:0] = {6'd0, stats_status[32], top_status[8], top_status[7:0], 7'd0, commit_busy,
                                   3'd0, metric_mask, outlier_floor, outlier_mult, subband_width, ID};

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_map
            assign node_registers[64*(slice+1) +: 64] = {32'd0, 7'd0, slice_status[25*slice+24],
                                                         slice_status[25*slice +: 24]};
        end
    endgenerate

    assign node_registers[383:320] = {32'd0, pass_cycles_high, stats_status[23:0]};

    // nodes
    wire [55:0] node_byte;
    wire [5:0]  read_strobe;
    wire [5:0]  write_strobe;
    wire [17:0] write_address;
    wire [47:0] write_data;
    genvar      node;

    assign node_byte[7:0] = ring_sample;

    generate
        for (node = 0; node < 6; node = node + 1) begin : g_node
            ahm_ring_node #(.NODE(node)) u_node (
                .ring_clk      (ring_clk),
                .rst_n         (rst_n),
                .byte_in       (node_byte[8*node +: 8]),
                .registers     (node_registers[64*node +: 64]),
                .byte_out      (node_byte[8*node+8 +: 8]),
                .read_strobe   (read_strobe[node]),
                .write_strobe  (write_strobe[node]),
                .write_address (write_address[3*node +: 3]),
                .write_data    (write_data[8*node +: 8])
            );
        end
    endgenerate

    // A read of PASS_CYCLES_LO takes the high byte of the same copy, which
    // the next read of PASS_CYCLES_HI returns.
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            pass_cycles_high <= 8'd0;
        end else if (read_strobe[5] && write_address[17:15] == 3'd2) begin
            pass_cycles_high <= stats_status[31:24];
        end
    end

    assign ring_out = node_byte[55:48];
    assign config_write = write_strobe[0];
    assign config_address = write_address[2:0];
    assign config_data = write_data[7:0];

    // nodes 1 to 5 have no writable register, and only node 5 latches a read
    wire unused_node_writes = ^{write_strobe[5:1], write_address[14:3], write_data[47:8], read_strobe[4:0]};

endmodule
