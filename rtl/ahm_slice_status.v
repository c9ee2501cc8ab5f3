// Slice status counters and the bank clear after reset
module ahm_slice_status (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       input_drop,
    input  wire [1:0] collision_drops,
    input  wire [3:0] hazards,

    output wire       clear_request,
    output wire [7:0] clear_row,

    output reg  [7:0] stat_drop_count,
    output reg  [7:0] stat_hazard_count,
    output reg        stat_ready
);

    // Each bank pair takes one clear row every other cycle, so 512 cycles
    // clear both pairs. The last clear write reaches the pins four cycles
    // after it is issued, which is when the banks are ready.
    localparam [9:0] CLEAR_CYCLES = 10'd512;
    localparam [9:0] READY_CYCLE = 10'd516;

    reg [9:0] clear_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_count <= 10'd0;
            stat_ready <= 1'b0;
        end else begin
            if (clear_count != READY_CYCLE) begin
                clear_count <= clear_count + 10'd1;
            end
            stat_ready <= clear_count == READY_CYCLE;
        end
    end

    assign clear_request = clear_count < CLEAR_CYCLES;
    assign clear_row = clear_count[8:1];

    // saturating counters
    wire [1:0] drop_increment = {1'b0, input_drop} + {1'b0, collision_drops[0]} + {1'b0, collision_drops[1]};
    wire [2:0] hazard_increment = {2'd0, hazards[0]} + {2'd0, hazards[1]} + {2'd0, hazards[2]} + {2'd0, hazards[3]};

    wire [8:0] drop_total = {1'b0, stat_drop_count} + {7'd0, drop_increment};
    wire [8:0] hazard_total = {1'b0, stat_hazard_count} + {6'd0, hazard_increment};

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_drop_count <= 8'd0;
            stat_hazard_count <= 8'd0;
        end else begin
            stat_drop_count <= drop_total[8] ? 8'd255 : drop_total[7:0];
            stat_hazard_count <= hazard_total[8] ? 8'd255 : hazard_total[7:0];
        end
    end

endmodule
