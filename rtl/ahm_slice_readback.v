// Readback of the idle page. A request is served once the input has moved to
// the next epoch and the last beat of the requested slot is written. Records
// are read one at a time, antenna-major, in read slots that updates leave
// free, and each leaves as four 64-bit beats while its bank writes it to zero.
module ahm_slice_readback (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           rb_req,
    input  wire [1:0]     rb_req_epoch,
    output reg            rb_valid,
    output reg  [63:0]    rb_data,
    output reg            rb_last,
    output reg  [1:0]     rb_epoch,

    input  wire           beat,
    input  wire [1:0]     beat_epoch,
    input  wire           beat_slot_end,

    output wire [3:0]     bank_request,
    output wire [7:0]     bank_row,
    input  wire [3:0]     bank_grant,
    input  wire [3:0]     bank_valid,
    input  wire [1023:0]  bank_data
);

    // The last beat of a slot writes its banks at most eight cycles after it
    // reaches the input registers. A grant after the drain count runs out
    // reads at the pins after that write.
    localparam [3:0] DRAIN_CYCLES = 4'd7;

    // input epoch and drain
    reg [1:0] input_epoch;
    reg [3:0] drain;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_epoch <= 2'd0;
            drain <= 4'd0;
        end else begin
            if (beat) begin
                input_epoch <= beat_slot_end ? beat_epoch + 2'd1 : beat_epoch;
            end
            if (beat && beat_slot_end) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != 4'd0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    // pass control
    reg       pending;
    reg       active;
    reg [1:0] pass_epoch;
    reg [3:0] antenna;
    reg [4:0] subband;
    reg       outstanding;
    reg       outstanding_live;
    reg       outstanding_last;

    wire busy = pending | active | outstanding_live | rb_valid;
    wire fresh_request = rb_req & ~((pending | active) & (rb_req_epoch == pass_epoch));
    wire page_returns = beat & (beat_epoch == pass_epoch + 2'd2);
    wire stop = busy & page_returns;
    wire start = pending & ~page_returns & (input_epoch == pass_epoch + 2'd1) & (drain == 4'd0);

    wire issue = active & ~outstanding & ~page_returns;
    wire grant = |bank_grant;
    wire final_record = (antenna == 4'd15) & (subband == 5'd31);

    assign bank_request[0] = issue & ~antenna[0] & ~antenna[3];
    assign bank_request[1] = issue & ~antenna[0] & antenna[3];
    assign bank_request[2] = issue & antenna[0] & ~antenna[3];
    assign bank_request[3] = issue & antenna[0] & antenna[3];
    assign bank_row = {pass_epoch[0], antenna[2:1], subband};

    wire arrival = |bank_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active <= 1'b0;
            pass_epoch <= 2'd0;
            antenna <= 4'd0;
            subband <= 5'd0;
            outstanding <= 1'b0;
            outstanding_live <= 1'b0;
            outstanding_last <= 1'b0;
        end else begin
            if (grant) begin
                outstanding <= 1'b1;
                outstanding_live <= 1'b1;
                outstanding_last <= final_record;
                {antenna, subband} <= {antenna, subband} + 9'd1;
                if (final_record) begin
                    active <= 1'b0;
                end
            end else if (arrival) begin
                outstanding <= 1'b0;
                outstanding_live <= 1'b0;
            end

            if (start) begin
                pending <= 1'b0;
                active <= 1'b1;
            end

            if (fresh_request) begin
                pending <= 1'b1;
                active <= 1'b0;
                pass_epoch <= rb_req_epoch;
                antenna <= 4'd0;
                subband <= 5'd0;
                outstanding_live <= 1'b0;
            end else if (stop) begin
                pending <= 1'b0;
                active <= 1'b0;
                outstanding_live <= 1'b0;
            end
        end
    end

    // record select and epoch check
    reg [255:0] record;

    always @(*) begin
        record = 256'd0;
        if (bank_valid[0]) begin
            record = bank_data[255:0];
        end
        if (bank_valid[1]) begin
            record = bank_data[511:256];
        end
        if (bank_valid[2]) begin
            record = bank_data[767:512];
        end
        if (bank_valid[3]) begin
            record = bank_data[1023:768];
        end
    end

    wire load = arrival & outstanding_live & ~fresh_request & ~stop;
    wire [255:0] checked = (record[23:22] == pass_epoch) ? record : 256'd0;

    // output beats
    reg [1:0] beats_left;
    reg       record_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
            rb_last <= 1'b0;
            rb_epoch <= 2'd0;
            beats_left <= 2'd0;
            record_last <= 1'b0;
        end else begin
            rb_epoch <= pass_epoch;
            if (fresh_request || stop) begin
                rb_valid <= 1'b0;
                rb_last <= 1'b0;
                beats_left <= 2'd0;
            end else if (load) begin
                rb_valid <= 1'b1;
                rb_last <= 1'b0;
                beats_left <= 2'd3;
                record_last <= outstanding_last;
            end else if (beats_left != 2'd0) begin
                rb_valid <= 1'b1;
                rb_last <= record_last & (beats_left == 2'd1);
                beats_left <= beats_left - 2'd1;
            end else begin
                rb_valid <= 1'b0;
                rb_last <= 1'b0;
            end
        end
    end

    wire gated_beat_clk;

    ahm_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load | (beats_left != 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (gated_beat_clk)
    );

    reg [191:0] remainder;

    always @(posedge gated_beat_clk) begin
        if (load) begin
            rb_data <= checked[63:0];
            remainder <= checked[255:64];
        end else begin
            rb_data <= remainder[63:0];
            remainder <= {64'd0, remainder[191:64]};
        end
    end

endmodule
