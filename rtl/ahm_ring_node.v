// One node of the configuration ring. The node follows the frame position of
// the byte stream (header, address, data) and passes every byte on after one
// cycle. A read frame for this node leaves with the addressed register in
// place of its data byte, and strobes read_strobe as the register is taken;
// a write frame strobes write_strobe while its data byte is at the node
// input, so the register changes as the byte passes.
module ahm_ring_node #(
    parameter NODE = 0
) (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire [7:0]  byte_in,
    input  wire [63:0] registers,
    output reg  [7:0]  byte_out,
    output wire        read_strobe,
    output wire        write_strobe,
    output wire [2:0]  write_address,
    output wire [7:0]  write_data
);

    localparam [1:0] BETWEEN = 2'd0;
    localparam [1:0] ADDRESS = 2'd1;
    localparam [1:0] DATA = 2'd2;
    localparam [5:0] HEADER_NODE = NODE;

    reg [1:0] position;
    reg       selected;
    reg       write;
    reg [7:0] address;

    // registers 0 to 7 exist, others read as zero
    wire       at_data = (position == DATA);
    wire       defined = (address[7:3] == 5'd0);
    wire [7:0] read_value = defined ? registers[8*address[2:0] +: 8] : 8'd0;
    wire       read_hit = at_data && selected && !write;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            position <= BETWEEN;
            selected <= 1'b0;
            write <= 1'b0;
            byte_out <= 8'd0;
        end else begin
            case (position)
                BETWEEN: begin
                    if (byte_in[7]) begin
                        position <= ADDRESS;
                        selected <= (byte_in[5:0] == HEADER_NODE);
                        write <= byte_in[6];
                    end
                end
                ADDRESS: begin
                    position <= DATA;
                end
                default: begin
                    position <= BETWEEN;
                end
            endcase
            byte_out <= read_hit ? read_value : byte_in;
        end
    end

    always @(posedge ring_clk) begin
        if (position == ADDRESS) begin
            address <= byte_in;
        end
    end

    assign read_strobe = read_hit && defined;
    assign write_strobe = at_data && selected && write && defined;
    assign write_address = address[2:0];
    assign write_data = byte_in;

endmodule
