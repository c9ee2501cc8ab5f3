// Result stream: reads each antenna's three macro words and offers them as
// one AXI4-Stream word, antenna 0 first, with one read in flight at a time.
// The alarm bits are collected as words come from the macros and the alarm
// vector is loaded with the last transfer, so res_tready reaches only the
// output and alarm registers. The pass control hears of the last transfer one
// cycle later.
module ahm_stats_stream (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pass_start,
    input  wire         start,
    input  wire [1:0]   pass_epoch,
    input  wire [4:0]   metric_mask,

    output wire         read_valid,
    output wire [5:0]   read_address,
    input  wire         read_done,
    input  wire [19:0]  read_metric01,
    input  wire [19:0]  read_metric23,
    input  wire [9:0]   read_metric4,
    input  wire [4:0]   read_flags,
    input  wire         read_valid_bit,

    output reg  [63:0]  res_tdata,
    output reg          res_tvalid,
    output reg          res_tlast,
    input  wire         res_tready,
    output reg  [63:0]  alarm,

    output wire         last_offered,
    output reg          finished
);

    reg         active;
    reg  [6:0]  next_read;
    reg         in_flight;
    reg         held;
    reg         last_seen;

    wire        data_arrived = read_done && in_flight;
    wire        data_ready = data_arrived || held;
    wire        output_free = !res_tvalid || res_tready;
    wire        load = data_ready && output_free;
    wire        transfer = res_tvalid && res_tready;
    wire        more = !next_read[6];
    wire        last_transfer = transfer && res_tlast;

    assign read_valid = active && more && !in_flight && !held;
    assign read_address = next_read[5:0];

    // the word being loaded is the one read last
    wire [5:0]  word_antenna = next_read[5:0] - 6'd1;

    // first cycle in which the last word is offered
    assign last_offered = res_tvalid && res_tlast && !last_seen;

    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            active <= 1'b0;
            next_read <= 7'd0;
            in_flight <= 1'b0;
            held <= 1'b0;
            last_seen <= 1'b0;
            finished <= 1'b0;
        end else begin
            finished <= last_transfer;
            if (start) begin
                active <= 1'b1;
                next_read <= 7'd0;
                last_seen <= 1'b0;
            end else if (read_valid) begin
                next_read <= next_read + 7'd1;
            end
            if (last_offered) begin
                last_seen <= 1'b1;
            end
            if (last_transfer) begin
                active <= 1'b0;
            end
            if (read_valid) begin
                in_flight <= 1'b1;
            end else if (data_arrived) begin
                in_flight <= 1'b0;
            end
            held <= data_ready && !load;
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            res_tvalid <= 1'b0;
            res_tlast <= 1'b0;
        end else if (load) begin
            res_tvalid <= 1'b1;
            res_tlast <= (word_antenna == 6'd63);
        end else if (transfer) begin
            res_tvalid <= 1'b0;
            res_tlast <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            res_tdata <= {pass_epoch, word_antenna, read_valid_bit, read_flags, read_metric4, read_metric23, read_metric01};
        end
    end

    // alarm bits in antenna order
    reg  [63:0] alarm_pending;

    always @(posedge clk) begin
        if (data_arrived) begin
            alarm_pending <= {|(read_flags & metric_mask), alarm_pending[63:1]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            alarm <= 64'd0;
        end else if (last_transfer) begin
            alarm <= alarm_pending;
        end
    end

endmodule
