// Median engine: finds the median and the median absolute deviation of the
// nine values in each antenna's clamped 3x3 window, metric by metric, and sets
// the outlier flag. The next window is read from the metric macros while the
// current one is worked on. COMPARATORS compare units order the 36 pairs of a
// window over several steps, and the fifth smallest value is the one with at
// most four values below it and at least four others at or below it. The same
// units turn the window into distances from the median for the second round.
module ahm_stats_median #(
    parameter COMPARATORS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pass_start,
    input  wire         start,
    input  wire [7:0]   outlier_mult,
    input  wire [7:0]   outlier_floor,

    output wire         read_valid,
    output wire [1:0]   read_macro,
    output wire [5:0]   read_address,
    input  wire [2:0]   read_done,
    input  wire [19:0]  read_metric01,
    input  wire [19:0]  read_metric23,
    input  wire [9:0]   read_metric4,
    input  wire         read_valid_bit,

    output reg          flag_write,
    output reg  [5:0]   flag_address,
    output reg  [20:0]  flag_data,

    output reg          done
);

    localparam PAIRS = 36;
    localparam PAIR_STEPS = (PAIRS + COMPARATORS - 1) / COMPARATORS;
    localparam DISTANCE_STEPS = (9 + COMPARATORS - 1) / COMPARATORS;

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_WAIT = 3'd1;
    localparam PHASE_PAIRS = 3'd2;
    localparam PHASE_COUNT = 3'd3;
    localparam PHASE_SELECT = 3'd4;
    localparam PHASE_DISTANCE = 3'd5;
    localparam PHASE_PRODUCT = 3'd6;
    localparam PHASE_FLAG = 3'd7;

    // pair p of the window, in the order (0,1) (0,2) .. (0,8) (1,2) .. (7,8)
    function integer pair_first;
        input integer index;
        integer i;
        integer j;
        integer count;
        begin
            pair_first = 0;
            count = 0;
            for (i = 0; i < 9; i = i + 1) begin
                for (j = i + 1; j < 9; j = j + 1) begin
                    if (count == index) begin
                        pair_first = i;
                    end
                    count = count + 1;
                end
            end
        end
    endfunction

    function integer pair_index;
        input integer first;
        input integer second;
        begin
            pair_index = 8 * first - (first * (first - 1)) / 2 + second - first - 1;
        end
    endfunction

    function integer pair_second;
        input integer index;
        integer i;
        integer j;
        integer count;
        begin
            pair_second = 0;
            count = 0;
            for (i = 0; i < 9; i = i + 1) begin
                for (j = i + 1; j < 9; j = j + 1) begin
                    if (count == index) begin
                        pair_second = j;
                    end
                    count = count + 1;
                end
            end
        end
    endfunction

    // work on the current window
    reg  [2:0]  phase;
    reg         deviation_round;
    reg  [2:0]  step;
    reg  [5:0]  antenna;
    reg  [2:0]  metric;
    reg  [3:0]  flags;

    wire [31:0] step_number = {29'd0, step};

    // next window, read ahead
    reg         fetching;
    reg         next_full;
    reg  [5:0]  fetch_antenna;
    reg  [2:0]  fetch_metric;
    reg  [3:0]  issue_count;
    reg  [1:0]  issue_row;
    reg  [1:0]  issue_column;
    reg  [3:0]  return_count;

    // The window centre is clamped to rows and columns 1 to 6, so the
    // antenna's own place in the window moves off the centre at the edges.
    wire [2:0]  fetch_row = fetch_antenna[5:3];
    wire [2:0]  fetch_column = fetch_antenna[2:0];
    wire [2:0]  centre_row = (fetch_row == 3'd0) ? 3'd1 : ((fetch_row == 3'd7) ? 3'd6 : fetch_row);
    wire [2:0]  centre_column = (fetch_column == 3'd0) ? 3'd1 : ((fetch_column == 3'd7) ? 3'd6 : fetch_column);
    wire [1:0]  fetch_own_row = (fetch_row == 3'd0) ? 2'd0 : ((fetch_row == 3'd7) ? 2'd2 : 2'd1);
    wire [1:0]  fetch_own_column = (fetch_column == 3'd0) ? 2'd0 : ((fetch_column == 3'd7) ? 2'd2 : 2'd1);
    wire [3:0]  fetch_own_index = {fetch_own_row, 1'b0} + {2'd0, fetch_own_row} + {2'd0, fetch_own_column};

    wire [2:0]  row = antenna[5:3];
    wire [2:0]  column = antenna[2:0];
    wire [1:0]  own_row = (row == 3'd0) ? 2'd0 : ((row == 3'd7) ? 2'd2 : 2'd1);
    wire [1:0]  own_column = (column == 3'd0) ? 2'd0 : ((column == 3'd7) ? 2'd2 : 2'd1);
    wire [3:0]  own_index = {own_row, 1'b0} + {2'd0, own_row} + {2'd0, own_column};

    wire [2:0]  read_row = centre_row - 3'd1 + {1'b0, issue_row};
    wire [2:0]  read_column = centre_column - 3'd1 + {1'b0, issue_column};

    assign read_valid = fetching && !next_full && (issue_count != 4'd9);
    assign read_macro = fetch_metric[2:1];
    assign read_address = {read_row, read_column};

    // returning values
    wire        macro_done = (read_macro == 2'd0) ? read_done[0] : ((read_macro == 2'd1) ? read_done[1] : read_done[2]);
    wire        return_valid = fetching && !next_full && macro_done;
    reg  [19:0] return_word;

    always @* begin
        case (read_macro)
            2'd0: return_word = read_metric01;
            2'd1: return_word = read_metric23;
            default: return_word = {10'd0, read_metric4};
        endcase
    end

    wire [9:0]  return_value = fetch_metric[0] ? return_word[19:10] : return_word[9:0];

    reg  [89:0] next_window;
    reg         next_own_valid;
    reg  [9:0]  next_own_metric4;

    always @(posedge clk) begin
        if (return_valid) begin
            next_window <= {return_value, next_window[89:10]};
        end
        if (return_valid && (return_count == fetch_own_index) && (fetch_metric == 3'd4)) begin
            next_own_valid <= read_valid_bit;
            next_own_metric4 <= read_metric4;
        end
    end

    // the next window is taken when the current one is finished
    wire        last_item = (antenna == 6'd63) && (metric == 3'd4);
    wire        take = next_full && ((phase == PHASE_WAIT) || ((phase == PHASE_FLAG) && !last_item));

    // window values, later their distances from the median
    reg  [89:0] window;
    reg  [9:0]  median;
    reg  [9:0]  deviation;
    reg         own_valid;
    reg  [9:0]  own_metric4;

    // compare units
    wire [COMPARATORS-1:0]    unit_less;
    wire [COMPARATORS-1:0]    unit_equal;
    wire [10*COMPARATORS-1:0] unit_distance;

    genvar unit;
    generate
        for (unit = 0; unit < COMPARATORS; unit = unit + 1) begin : g_unit
            reg  [9:0] operand_x;
            reg  [9:0] operand_y;
            integer    unit_step;

            always @* begin
                operand_x = 10'd0;
                operand_y = 10'd0;
                if (phase == PHASE_PAIRS) begin
                    for (unit_step = 0; unit_step < PAIR_STEPS; unit_step = unit_step + 1) begin
                        if ((step_number == unit_step) && (unit_step * COMPARATORS + unit < PAIRS)) begin
                            operand_x = window[10 * pair_first(unit_step * COMPARATORS + unit) +: 10];
                            operand_y = window[10 * pair_second(unit_step * COMPARATORS + unit) +: 10];
                        end
                    end
                end else begin
                    for (unit_step = 0; unit_step < DISTANCE_STEPS; unit_step = unit_step + 1) begin
                        if ((step_number == unit_step) && (unit_step * COMPARATORS + unit < 9)) begin
                            operand_x = window[10 * (unit_step * COMPARATORS + unit) +: 10];
                            operand_y = median;
                        end
                    end
                end
            end

            ahm_stats_compare u_compare (
                .value_x  (operand_x),
                .value_y  (operand_y),
                .less     (unit_less[unit]),
                .equal    (unit_equal[unit]),
                .distance (unit_distance[10*unit +: 10])
            );
        end
    endgenerate

    // pair results
    reg  [PAIRS-1:0] pair_less;
    reg  [PAIRS-1:0] pair_equal;
    integer          pair;

    always @(posedge clk) begin
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            if ((phase == PHASE_PAIRS) && (step_number == pair / COMPARATORS)) begin
                pair_less[pair] <= unit_less[pair % COMPARATORS];
                pair_equal[pair] <= unit_equal[pair % COMPARATORS];
            end
        end
    end

    // candidates for the fifth smallest value
    reg  [3:0]  below;
    reg  [3:0]  at_or_below;
    reg  [8:0]  candidate;
    reg  [8:0]  is_median;
    integer     own;
    integer     other;

    always @* begin
        for (own = 0; own < 9; own = own + 1) begin
            below = 4'd0;
            at_or_below = 4'd0;
            for (other = 0; other < 9; other = other + 1) begin
                if (other < own) begin
                    below = below + {3'd0, pair_less[pair_index(other, own)]};
                    at_or_below = at_or_below + {3'd0, pair_less[pair_index(other, own)] || pair_equal[pair_index(other, own)]};
                end else if (other > own) begin
                    below = below + {3'd0, !pair_less[pair_index(own, other)] && !pair_equal[pair_index(own, other)]};
                    at_or_below = at_or_below + {3'd0, !pair_less[pair_index(own, other)]};
                end
            end
            candidate[own] = (below <= 4'd4) && (at_or_below >= 4'd4);
        end
    end

    always @(posedge clk) begin
        if (phase == PHASE_COUNT) begin
            is_median <= candidate;
        end
    end

    // Candidates with the flag set all hold the same value, so the lowest is taken.
    reg  [9:0]  selected;
    integer     choice;

    always @* begin
        selected = window[9:0];
        for (choice = 8; choice >= 0; choice = choice - 1) begin
            if (is_median[choice]) begin
                selected = window[10*choice +: 10];
            end
        end
    end

    // window register
    integer item;

    always @(posedge clk) begin
        if (take) begin
            window <= next_window;
        end else if (phase == PHASE_DISTANCE) begin
            for (item = 0; item < 9; item = item + 1) begin
                if (step_number == item / COMPARATORS) begin
                    window[10*item +: 10] <= unit_distance[10*(item % COMPARATORS) +: 10];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            own_valid <= next_own_valid;
            own_metric4 <= next_own_metric4;
        end
    end

    always @(posedge clk) begin
        if (phase == PHASE_SELECT) begin
            if (deviation_round) begin
                deviation <= selected;
            end else begin
                median <= selected;
            end
        end
    end

    // The flag test d > (mult * mad >> 2) + floor is done as
    // 4 * d > mult * mad + 4 * floor, which is the same for integers. The
    // product is formed from two 4-bit halves of the multiple.
    reg  [13:0] product_low;
    reg  [13:0] product_high;
    reg  [9:0]  own_distance;

    always @(posedge clk) begin
        if (phase == PHASE_PRODUCT) begin
            product_low <= outlier_mult[3:0] * deviation;
            product_high <= outlier_mult[7:4] * deviation;
            own_distance <= window[10*own_index +: 10];
        end
    end

    wire [18:0] threshold = {5'd0, product_low} + {1'b0, product_high, 4'd0} + {9'd0, outlier_floor, 2'd0};
    wire        outlier = ({7'd0, own_distance, 2'd0} > threshold);

    // reading ahead
    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            fetching <= 1'b0;
            next_full <= 1'b0;
        end else if (start) begin
            fetching <= 1'b1;
            next_full <= 1'b0;
            fetch_antenna <= 6'd0;
            fetch_metric <= 3'd0;
            issue_count <= 4'd0;
            issue_row <= 2'd0;
            issue_column <= 2'd0;
            return_count <= 4'd0;
        end else if (take) begin
            next_full <= 1'b0;
            issue_count <= 4'd0;
            issue_row <= 2'd0;
            issue_column <= 2'd0;
            return_count <= 4'd0;
            if (fetch_metric == 3'd4) begin
                fetch_metric <= 3'd0;
                fetch_antenna <= fetch_antenna + 6'd1;
                if (fetch_antenna == 6'd63) begin
                    fetching <= 1'b0;
                end
            end else begin
                fetch_metric <= fetch_metric + 3'd1;
            end
        end else begin
            if (read_valid) begin
                issue_count <= issue_count + 4'd1;
                if (issue_column == 2'd2) begin
                    issue_column <= 2'd0;
                    issue_row <= issue_row + 2'd1;
                end else begin
                    issue_column <= issue_column + 2'd1;
                end
            end
            if (return_valid) begin
                return_count <= return_count + 4'd1;
                if (return_count == 4'd8) begin
                    next_full <= 1'b1;
                end
            end
        end
    end

    // work sequence
    always @(posedge clk) begin
        if (!rst_n || pass_start) begin
            phase <= PHASE_IDLE;
            done <= 1'b0;
            flag_write <= 1'b0;
        end else begin
            done <= 1'b0;
            flag_write <= 1'b0;
            if (take) begin
                antenna <= fetch_antenna;
                metric <= fetch_metric;
                deviation_round <= 1'b0;
                step <= 3'd0;
            end
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        phase <= PHASE_WAIT;
                    end
                end
                PHASE_WAIT: begin
                    if (take) begin
                        phase <= PHASE_PAIRS;
                    end
                end
                PHASE_PAIRS: begin
                    step <= step + 3'd1;
                    if (step_number == PAIR_STEPS - 1) begin
                        phase <= PHASE_COUNT;
                    end
                end
                PHASE_COUNT: begin
                    phase <= PHASE_SELECT;
                end
                PHASE_SELECT: begin
                    step <= 3'd0;
                    if (deviation_round) begin
                        phase <= PHASE_PRODUCT;
                    end else begin
                        phase <= PHASE_DISTANCE;
                    end
                end
                PHASE_DISTANCE: begin
                    step <= step + 3'd1;
                    if (step_number == DISTANCE_STEPS - 1) begin
                        phase <= PHASE_PAIRS;
                        deviation_round <= 1'b1;
                        step <= 3'd0;
                    end
                end
                PHASE_PRODUCT: begin
                    phase <= PHASE_FLAG;
                end
                default: begin
                    // the five flags go into the spare bits of the antenna's word in macro 2
                    if (metric == 3'd4) begin
                        flag_write <= 1'b1;
                        flag_address <= antenna;
                        flag_data <= {own_valid, 5'd0, outlier, flags, own_metric4};
                    end else begin
                        flags[metric[1:0]] <= outlier;
                    end
                    if (last_item) begin
                        phase <= PHASE_IDLE;
                        done <= 1'b1;
                    end else if (take) begin
                        phase <= PHASE_PAIRS;
                    end else begin
                        phase <= PHASE_WAIT;
                    end
                end
            endcase
        end
    end

endmodule
