// Metric macros with registered pins and their clock gate
module ahm_stats_memory (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clock_enable,

    // words from the metric unit, one to each macro
    input  wire         metric_write,
    input  wire [5:0]   metric_address,
    input  wire [20:0]  metric_data0,
    input  wire [20:0]  metric_data1,
    input  wire [20:0]  metric_data2,

    // median engine reads of one macro, and its flag writes to macro 2
    input  wire         median_read,
    input  wire [1:0]   median_macro,
    input  wire [5:0]   median_address,
    input  wire         flag_write,
    input  wire [5:0]   flag_address,
    input  wire [20:0]  flag_data,

    // result stream reads of all three
    input  wire         stream_read,
    input  wire [5:0]   stream_address,

    output reg  [2:0]   read_done,
    output reg  [19:0]  read_metric01,
    output reg  [19:0]  read_metric23,
    output reg  [9:0]   read_metric4,
    output reg  [4:0]   read_flags,
    output reg          read_valid
);

    wire gated_clk;

    ahm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // requests by macro, which the pass phases keep apart
    wire [2:0] request_enable;
    wire [2:0] request_write;

    assign request_enable[0] = metric_write || stream_read || (median_read && (median_macro == 2'd0));
    assign request_enable[1] = metric_write || stream_read || (median_read && (median_macro == 2'd1));
    assign request_enable[2] = metric_write || stream_read || (median_read && (median_macro == 2'd2)) || flag_write;
    assign request_write[0] = metric_write;
    assign request_write[1] = metric_write;
    assign request_write[2] = metric_write || flag_write;

    wire [5:0] shared_address = metric_write ? metric_address : (stream_read ? stream_address : median_address);
    wire [5:0] macro2_address = flag_write ? flag_address : shared_address;
    wire [20:0] macro2_data = flag_write ? flag_data : metric_data2;

    // macro input registers
    reg  [2:0]  chip_enable;
    reg  [2:0]  write_enable;
    reg  [5:0]  address0;
    reg  [5:0]  address1;
    reg  [5:0]  address2;
    reg  [20:0] write_data0;
    reg  [20:0] write_data1;
    reg  [20:0] write_data2;

    always @(posedge clk) begin
        if (!rst_n) begin
            chip_enable <= 3'd0;
            write_enable <= 3'd0;
        end else begin
            chip_enable <= request_enable;
            write_enable <= request_write;
        end
    end

    always @(posedge clk) begin
        if (request_enable[0]) begin
            address0 <= shared_address;
            write_data0 <= metric_data0;
        end
        if (request_enable[1]) begin
            address1 <= shared_address;
            write_data1 <= metric_data1;
        end
        if (request_enable[2]) begin
            address2 <= macro2_address;
            write_data2 <= macro2_data;
        end
    end

    // The valid copies in macros 0 and 1 and the spare bits of macro 2 are
    // written but never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] macro_data0;
    wire [20:0] macro_data1;
    wire [20:0] macro_data2;
    /* verilator lint_on UNUSEDSIGNAL */

    ahm_sram_64x21 u_metric0 (
        .clk          (gated_clk),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_enable[0]),
        .address      (address0),
        .write_data   (write_data0),
        .read_data    (macro_data0)
    );

    ahm_sram_64x21 u_metric1 (
        .clk          (gated_clk),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_enable[1]),
        .address      (address1),
        .write_data   (write_data1),
        .read_data    (macro_data1)
    );

    ahm_sram_64x21 u_metric2 (
        .clk          (gated_clk),
        .chip_enable  (chip_enable[2]),
        .write_enable (write_enable[2]),
        .address      (address2),
        .write_data   (write_data2),
        .read_data    (macro_data2)
    );

    // read data is held only in the cycle after a read, so it is captured then
    reg  [2:0]  read_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 3'd0;
            read_done <= 3'd0;
        end else begin
            read_pending <= chip_enable & ~write_enable;
            read_done <= read_pending;
        end
    end

    always @(posedge clk) begin
        if (read_pending[0]) begin
            read_metric01 <= macro_data0[19:0];
        end
        if (read_pending[1]) begin
            read_metric23 <= macro_data1[19:0];
        end
        if (read_pending[2]) begin
            read_metric4 <= macro_data2[9:0];
            read_flags <= macro_data2[14:10];
            read_valid <= macro_data2[20];
        end
    end

endmodule
