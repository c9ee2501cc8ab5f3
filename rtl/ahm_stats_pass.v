// Pass control of the statistics partition. A swap starts the pass of the
// finished slot, aborts a pass that has not reached its result stream, or
// waits behind a stream in progress, where a later swap replaces it. Per page
// we count the passes in a row that were aborted or dropped, and a slot that
// starts on a page with two such passes is unclean, so its pass only cleans
// the page. A pass clears its page's count once it can no longer be aborted,
// which is when its stream starts or, for an unclean pass, when its readback
// is done.
module ahm_stats_pass (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cfg_swap,
    input  wire [1:0]   cfg_swap_epoch,
    input  wire [7:0]   cfg_outlier_mult,
    input  wire [7:0]   cfg_outlier_floor,
    input  wire [4:0]   cfg_metric_mask,

    input  wire [3:0]   lanes_done,
    input  wire         metric_busy,
    input  wire         median_done,
    input  wire         stream_last_offered,
    input  wire         stream_finished,

    output reg          pass_start,
    output wire         pass_reading,
    output reg  [1:0]   pass_epoch,
    output reg  [7:0]   outlier_mult,
    output reg  [7:0]   outlier_floor,
    output reg  [4:0]   metric_mask,
    output reg          median_start,
    output reg          stream_start,
    output reg          clock_enable,

    output reg          rb_req,
    output reg  [1:0]   rb_req_epoch,

    output reg  [7:0]   stat_pass_count,
    output reg  [7:0]   stat_overrun_count,
    output reg  [15:0]  stat_pass_cycles,
    output reg          stat_busy
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_READ = 2'd1;
    localparam STATE_MEDIAN = 2'd2;
    localparam STATE_STREAM = 2'd3;

    function [15:0] cycles_plus_one;
        input [15:0] cycles;
        begin
            cycles_plus_one = (cycles == 16'hffff) ? cycles : cycles + 16'd1;
        end
    endfunction

    // swap and its configuration, registered at the edge
    reg         swap;
    reg  [1:0]  swap_epoch;
    reg  [7:0]  swap_mult;
    reg  [7:0]  swap_floor;
    reg  [4:0]  swap_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            swap <= 1'b0;
        end else begin
            swap <= cfg_swap;
        end
    end

    always @(posedge clk) begin
        swap_epoch <= cfg_swap_epoch;
        swap_mult <= cfg_outlier_mult;
        swap_floor <= cfg_outlier_floor;
        swap_mask <= cfg_metric_mask;
    end

    // running and waiting pass
    reg  [1:0]  state;
    reg         pass_unclean;
    reg  [15:0] pass_cycles;
    reg         waiting;
    reg  [1:0]  waiting_epoch;
    reg         waiting_unclean;
    reg  [7:0]  waiting_mult;
    reg  [7:0]  waiting_floor;
    reg  [4:0]  waiting_mask;
    reg  [15:0] waiting_cycles;

    assign pass_reading = (state == STATE_READ);

    // the lanes clear their done flags at the end of the first cycle of a pass
    wire all_done = (&lanes_done) && !pass_start;
    wire abort_running = swap && ((state == STATE_READ) || (state == STATE_MEDIAN));
    wire drop_waiting = swap && waiting;
    wire unclean_end = !swap && (state == STATE_READ) && all_done && pass_unclean;
    wire stream_begins = !swap && (state == STATE_MEDIAN) && median_done;
    wire overrun = abort_running || drop_waiting || unclean_end;

    // epoch alias guard
    reg  [1:0]  alias_count0;
    reg  [1:0]  alias_count1;
    reg         slot_unclean;

    wire        clear = unclean_end || stream_begins;
    wire        increment_page = abort_running ? pass_epoch[0] : waiting_epoch[0];
    wire        increment = abort_running || drop_waiting;
    reg  [1:0]  alias_next0;
    reg  [1:0]  alias_next1;

    always @* begin
        alias_next0 = alias_count0;
        alias_next1 = alias_count1;
        if (clear && !pass_epoch[0]) begin
            alias_next0 = 2'd0;
        end else if (increment && !increment_page && (alias_count0 != 2'd2)) begin
            alias_next0 = alias_count0 + 2'd1;
        end
        if (clear && pass_epoch[0]) begin
            alias_next1 = 2'd0;
        end else if (increment && increment_page && (alias_count1 != 2'd2)) begin
            alias_next1 = alias_count1 + 2'd1;
        end
    end

    // the page that the new slot writes is the other one
    wire active_page_count_full = swap_epoch[0] ? (alias_next0 == 2'd2) : (alias_next1 == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            alias_count0 <= 2'd0;
            alias_count1 <= 2'd0;
            slot_unclean <= 1'b0;
        end else begin
            alias_count0 <= alias_next0;
            alias_count1 <= alias_next1;
            if (swap) begin
                slot_unclean <= active_page_count_full;
            end
        end
    end

    // pass sequence
    // the stream reports its end only while the pass is in the stream state
    wire stream_ends = stream_finished;
    wire start_new = swap && (state != STATE_STREAM || stream_ends);
    wire start_waiting = !swap && stream_ends && waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            waiting <= 1'b0;
            pass_start <= 1'b0;
            median_start <= 1'b0;
            stream_start <= 1'b0;
            rb_req <= 1'b0;
            rb_req_epoch <= 2'd0;
            pass_epoch <= 2'd0;
            pass_unclean <= 1'b0;
        end else begin
            pass_start <= 1'b0;
            median_start <= 1'b0;
            stream_start <= 1'b0;
            rb_req <= 1'b0;
            if (start_new) begin
                state <= STATE_READ;
                waiting <= 1'b0;
                pass_start <= 1'b1;
                rb_req <= 1'b1;
                rb_req_epoch <= swap_epoch;
                pass_epoch <= swap_epoch;
                pass_unclean <= slot_unclean;
            end else if (swap) begin
                waiting <= 1'b1;
                waiting_epoch <= swap_epoch;
                waiting_unclean <= slot_unclean;
            end else if (start_waiting) begin
                state <= STATE_READ;
                waiting <= 1'b0;
                pass_start <= 1'b1;
                rb_req <= 1'b1;
                rb_req_epoch <= waiting_epoch;
                pass_epoch <= waiting_epoch;
                pass_unclean <= waiting_unclean;
            end else begin
                case (state)
                    STATE_READ: begin
                        if (unclean_end) begin
                            state <= STATE_IDLE;
                        end else if (all_done && !metric_busy) begin
                            state <= STATE_MEDIAN;
                            median_start <= 1'b1;
                        end
                    end
                    STATE_MEDIAN: begin
                        if (stream_begins) begin
                            state <= STATE_STREAM;
                            stream_start <= 1'b1;
                        end
                    end
                    STATE_STREAM: begin
                        if (stream_ends) begin
                            state <= STATE_IDLE;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // configuration of each pass
    always @(posedge clk) begin
        if (start_new) begin
            outlier_mult <= swap_mult;
            outlier_floor <= swap_floor;
            metric_mask <= swap_mask;
        end else if (swap) begin
            waiting_mult <= swap_mult;
            waiting_floor <= swap_floor;
            waiting_mask <= swap_mask;
        end else if (start_waiting) begin
            outlier_mult <= waiting_mult;
            outlier_floor <= waiting_floor;
            metric_mask <= waiting_mask;
        end
    end

    // Pass length counts from the cycle of cfg_swap at the port, one cycle
    // before the registered swap, hence the start value of two.
    always @(posedge clk) begin
        if (start_new) begin
            pass_cycles <= 16'd2;
        end else if (start_waiting) begin
            pass_cycles <= cycles_plus_one(waiting_cycles);
        end else begin
            pass_cycles <= cycles_plus_one(pass_cycles);
        end
        if (swap) begin
            waiting_cycles <= 16'd2;
        end else begin
            waiting_cycles <= cycles_plus_one(waiting_cycles);
        end
    end

    // status
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_pass_count <= 8'd0;
            stat_overrun_count <= 8'd0;
            stat_pass_cycles <= 16'd0;
            stat_busy <= 1'b0;
            clock_enable <= 1'b0;
        end else begin
            if (stream_ends && (stat_pass_count != 8'hff)) begin
                stat_pass_count <= stat_pass_count + 8'd1;
            end
            if (overrun && (stat_overrun_count != 8'hff)) begin
                stat_overrun_count <= stat_overrun_count + 8'd1;
            end
            if (stream_last_offered) begin
                stat_pass_cycles <= pass_cycles;
            end
            stat_busy <= (state != STATE_IDLE) || waiting;
            clock_enable <= (state != STATE_IDLE);
        end
    end

endmodule
