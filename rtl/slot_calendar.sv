// Slot calendar

module slot_calendar #(
    parameter int CALENDAR_DEPTH = 48
) (
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   scan_en,
    input  logic                                   run,
    input  logic                                   issue_enable,
    input  logic [$clog2(CALENDAR_DEPTH)-1:0]      issue_row,

    input  logic [1:0]                             select_valid,
    input  logic [1:0]                             select_fill,
    input  logic [1:0][$clog2(CALENDAR_DEPTH)-1:0] select_offset,
    input  logic [1:0][9:0]                        select_row,
    input  logic [1:0][1:0]                        select_field,
    input  logic [1:0][1:0]                        select_duration,
    input  logic [1:0][4:0]                        select_tag,
    input  logic [1:0][5:0]                        select_pair,
    output logic [1:0]                             book_success,
    output logic [1:0][$clog2(CALENDAR_DEPTH)-1:0] book_slot_row,
    output logic [1:0][7:0]                        book_start,
    output logic [1:0][7:0]                        book_write_start,

    input  logic [1:0][9:0]                        search_row,
    output logic [1:0]                             search_found,
    output logic [1:0][7:0]                        search_start,

    output logic                                   next_fill_valid,
    output logic [4:0]                             next_fill_tag,
    output logic [1:0]                             issue_lane_valid,
    output logic [1:0][9:0]                        issue_lane_row,
    output logic [1:0][5:0]                        issue_lane_pair,
    output logic                                   issue_write_valid,
    output logic [4:0]                             issue_write_tag,
    output logic [9:0]                             issue_write_row,

    output logic                                   calendar_empty
);

    localparam int DEPTH = CALENDAR_DEPTH;
    localparam int ROW_BITS = $clog2(DEPTH);
    localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(DEPTH - 1);

    // Hold row contents
    logic [1:0][DEPTH-1:0] lane_valid;
    logic [1:0][DEPTH-1:0][9:0] lane_source;
    logic [1:0][DEPTH-1:0][5:0] lane_pair;
    logic [1:0][DEPTH-1:0][1:0] lane_duration;
    logic [DEPTH-1:0] write_valid;
    logic [DEPTH-1:0][4:0] write_tag;
    logic [DEPTH-1:0][9:0] write_row;
    logic [DEPTH-1:0][3:0] bank_busy;
    logic [DEPTH-1:0][3:0] accumulator_busy;

    assign calendar_empty = (lane_valid == '0) && (write_valid == '0);

    // Register picks for booking
    logic [1:0] book_valid;
    logic [1:0][ROW_BITS-1:0] book_offset;
    logic [1:0][3:0] book_bank;
    logic [1:0] book_fill;
    logic [1:0][9:0] book_row;
    logic [1:0][1:0] book_field;
    logic [1:0][1:0] book_duration;
    logic [1:0][4:0] book_tag;
    logic [1:0][5:0] book_pair;
    logic book_conflict;
    logic book_clock;

    clock_gate u_book_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (book_clock)
    );

    always_ff @(posedge book_clock) begin
        if (reset) begin
            book_valid <= '0;
            book_conflict <= 1'b0;
        end else begin
            book_valid <= select_valid;
            book_conflict <= select_valid[0] && select_valid[1]
                          && (select_row[0][9:8] == select_row[1][9:8] || (select_fill[0] && select_fill[1]));
        end
    end

    always_ff @(posedge book_clock) begin
        book_offset <= select_offset;
        book_fill <= select_fill;
        book_row <= select_row;
        book_field <= select_field;
        book_duration <= select_duration;
        book_tag <= select_tag;
        book_pair <= select_pair;
        for (int lane = 0; lane < 2; lane++) begin
            book_bank[lane] <= 4'b0001 << select_row[lane][9:8];
        end
    end

    // Track the slot offset of each row
    // Rows are searched from the start offset up to the horizon in two
    // ascending parts: first the rows from the issue row to the top, then
    // the rows below it, which lie one calendar depth later. Both depend on
    // the issue row alone, so they are registered a cycle ahead to keep
    // them out of the booking loop.
    logic [ROW_BITS-1:0] next_row;
    logic [DEPTH-1:0] after_issue_row;
    logic [DEPTH-1:0][ROW_BITS-1:0] row_offset;
    logic [DEPTH-1:0] next_after_issue_row;
    logic [DEPTH-1:0][ROW_BITS-1:0] next_row_offset;
    logic row_offset_clock;

    assign next_row = (issue_row == LAST_ROW) ? '0 : issue_row + 1'b1;

    always_comb begin
        for (int row = 0; row < DEPTH; row++) begin
            next_after_issue_row[row] = ROW_BITS'(row) >= next_row;
            next_row_offset[row] = next_after_issue_row[row] ? ROW_BITS'(row) - next_row
                                                             : ROW_BITS'(row + DEPTH) - next_row;
        end
    end

    clock_gate u_row_offset_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (row_offset_clock)
    );

    always_ff @(posedge row_offset_clock) begin
        for (int row = 0; row < DEPTH; row++) begin
            if (reset) begin
                after_issue_row[row] <= 1'b1;
                row_offset[row] <= ROW_BITS'(row);
            end else begin
                after_issue_row[row] <= next_after_issue_row[row];
                row_offset[row] <= next_row_offset[row];
            end
        end
    end

    // Find free rows for each pick
    logic [1:0][DEPTH-1:0] free_row;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int row = 0; row < DEPTH; row++) begin
                free_row[lane][row] = book_valid[lane] && row_offset[row] >= book_offset[lane]
                                   && (bank_busy[row] & book_bank[lane]) == 4'b0000
                                   && !(book_fill[lane] ? write_valid[row] : lane_valid[lane][row]);
            end
        end
    end

    // Find the first and second free row
    // Parallel prefix counts, saturated at two, of the free rows below each
    // row. Lane 0 needs only the first.
    logic [1:0][1:0][DEPTH-1:0] candidate;
    logic [1:0][1:0][DEPTH-1:0] first_choice;
    logic [1:0][1:0] has_one;
    logic [1:0][DEPTH-1:0] lane1_second_choice;
    logic [1:0] lane1_has_two;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            candidate[lane][0] = free_row[lane] & after_issue_row;
            candidate[lane][1] = free_row[lane] & ~after_issue_row;
            for (int part = 0; part < 2; part++) begin
                logic [DEPTH-1:0] one;
                logic [DEPTH-1:0] two;
                logic [DEPTH-1:0] next_one;
                logic [DEPTH-1:0] next_two;
                logic [DEPTH-1:0] below_one;
                logic [DEPTH-1:0] below_two;
                one = candidate[lane][part];
                two = '0;
                for (int distance = 1; distance < DEPTH; distance = distance * 2) begin
                    next_one = one;
                    next_two = two;
                    for (int row = distance; row < DEPTH; row++) begin
                        next_two[row] = two[row] | two[row-distance] | (one[row] & one[row-distance]);
                        next_one[row] = one[row] | one[row-distance];
                    end
                    one = next_one;
                    two = next_two;
                end
                below_one = {one[DEPTH-2:0], 1'b0};
                below_two = {two[DEPTH-2:0], 1'b0};
                first_choice[lane][part] = candidate[lane][part] & ~below_one;
                has_one[lane][part] = one[DEPTH-1];
                if (lane == 1) begin
                    lane1_second_choice[part] = candidate[lane][part] & below_one & ~below_two;
                    lane1_has_two[part] = two[DEPTH-1];
                end
            end
        end
    end

    // Choose the booked rows
    // Lane 1 takes its second free row when lane 0 books its first one and
    // the two picks clash on a bank or on the write entry.
    logic [1:0][DEPTH-1:0] booked_row;
    logic [DEPTH-1:0] lane1_first;
    logic [DEPTH-1:0] lane1_second;
    logic lane1_first_found;
    logic lane1_second_found;
    logic lane1_takes_second;

    always_comb begin
        booked_row[0] = has_one[0][0] ? first_choice[0][0] : first_choice[0][1];
        book_success[0] = has_one[0][0] || has_one[0][1];

        lane1_first = has_one[1][0] ? first_choice[1][0] : first_choice[1][1];
        lane1_first_found = has_one[1][0] || has_one[1][1];
        if (lane1_has_two[0]) begin
            lane1_second = lane1_second_choice[0];
        end else if (has_one[1][0]) begin
            lane1_second = first_choice[1][1];
        end else begin
            lane1_second = lane1_second_choice[1];
        end
        lane1_second_found = lane1_has_two[0] || (has_one[1][0] && has_one[1][1]) || lane1_has_two[1];

        lane1_takes_second = book_conflict && (booked_row[0] & lane1_first) != '0;
        booked_row[1] = lane1_takes_second ? lane1_second : lane1_first;
        book_success[1] = lane1_takes_second ? lane1_second_found : lane1_first_found;
    end

    // Report the booked slots
    // A booking at slot offset j with span s lets a dependant start at
    // offset j + s - 2 from the booking cycle that follows the next
    // selection, and one less for a dependant written to the window in the
    // next cycle.
    function automatic logic [ROW_BITS-1:0] row_index(input logic [DEPTH-1:0] onehot);
        row_index = '0;
        for (int row = 0; row < DEPTH; row++) begin
            if (onehot[row]) begin
                row_index = row_index | ROW_BITS'(row);
            end
        end
    endfunction

    function automatic logic [ROW_BITS-1:0] slot_offset(input logic [DEPTH-1:0] onehot,
                                                        input logic [DEPTH-1:0][ROW_BITS-1:0] offsets);
        slot_offset = '0;
        for (int row = 0; row < DEPTH; row++) begin
            if (onehot[row]) begin
                slot_offset = slot_offset | offsets[row];
            end
        end
    endfunction

    function automatic logic [7:0] dependant_start(input logic [ROW_BITS-1:0] offset, input logic [2:0] span,
                                                   input logic [2:0] less);
        logic [8:0] sum;
        sum = {{(9-ROW_BITS){1'b0}}, offset} + {6'd0, span} - {6'd0, less};
        dependant_start = ($signed(sum) < $signed(9'd2)) ? 8'd2 : sum[7:0];
    endfunction

    logic [1:0][2:0] book_span;
    logic [ROW_BITS-1:0] lane0_offset;
    logic [ROW_BITS-1:0] lane1_first_offset;
    logic [ROW_BITS-1:0] lane1_second_offset;

    assign book_span[0] = book_fill[0] ? 3'd1 : {1'b0, book_duration[0]} + 3'd1;
    assign book_span[1] = book_fill[1] ? 3'd1 : {1'b0, book_duration[1]} + 3'd1;

    assign lane0_offset = slot_offset(booked_row[0], row_offset);
    assign lane1_first_offset = slot_offset(lane1_first, row_offset);
    assign lane1_second_offset = slot_offset(lane1_second, row_offset);

    assign book_slot_row[0] = row_index(booked_row[0]);
    assign book_slot_row[1] = lane1_takes_second ? row_index(lane1_second) : row_index(lane1_first);

    assign book_start[0] = dependant_start(lane0_offset, book_span[0], 3'd2);
    assign book_start[1] = lane1_takes_second ? dependant_start(lane1_second_offset, book_span[1], 3'd2)
                                              : dependant_start(lane1_first_offset, book_span[1], 3'd2);
    assign book_write_start[0] = dependant_start(lane0_offset, book_span[0], 3'd3);
    assign book_write_start[1] = lane1_takes_second ? dependant_start(lane1_second_offset, book_span[1], 3'd3)
                                                    : dependant_start(lane1_first_offset, book_span[1], 3'd3);

    // Mark accumulator banks
    // Marks stop short of the rows at offsets 0 to 2, which a span running
    // past the horizon would otherwise wrap onto.
    logic [DEPTH-1:0] near_issue;
    logic [1:0][DEPTH-1:0] accumulator_mark;

    always_comb begin
        for (int row = 0; row < DEPTH; row++) begin
            near_issue[row] = ROW_BITS'(row) == issue_row
                           || ROW_BITS'((row + DEPTH - 1) % DEPTH) == issue_row
                           || ROW_BITS'((row + DEPTH - 2) % DEPTH) == issue_row;
        end
        for (int lane = 0; lane < 2; lane++) begin
            for (int row = 0; row < DEPTH; row++) begin
                accumulator_mark[lane][row] = booked_row[lane][row]
                    || (!near_issue[row]
                        && ((booked_row[lane][(row + DEPTH - 1) % DEPTH] && book_duration[lane] >= 2'd1)
                         || (booked_row[lane][(row + DEPTH - 2) % DEPTH] && book_duration[lane] >= 2'd2)
                         || (booked_row[lane][(row + DEPTH - 3) % DEPTH] && book_duration[lane] == 2'd3)));
                accumulator_mark[lane][row] = accumulator_mark[lane][row] && !book_fill[lane];
            end
        end
    end

    // Update rows
    logic [DEPTH-1:0] clear_row;
    logic [1:0][DEPTH-1:0] lane_book;
    logic [DEPTH-1:0] write_book;
    logic [DEPTH-1:0] write_from_lane0;

    always_comb begin
        for (int row = 0; row < DEPTH; row++) begin
            clear_row[row] = run && ROW_BITS'(row) == issue_row;
            for (int lane = 0; lane < 2; lane++) begin
                lane_book[lane][row] = run && booked_row[lane][row] && !book_fill[lane];
            end
            write_from_lane0[row] = booked_row[0][row] && book_fill[0];
            write_book[row] = run && (write_from_lane0[row] || (booked_row[1][row] && book_fill[1]));
        end
    end

    always_ff @(posedge clk) begin
        for (int row = 0; row < DEPTH; row++) begin
            if (reset || clear_row[row]) begin
                lane_valid[0][row] <= 1'b0;
                lane_valid[1][row] <= 1'b0;
                write_valid[row] <= 1'b0;
                bank_busy[row] <= 4'b0000;
                accumulator_busy[row] <= 4'b0000;
            end else if (run) begin
                lane_valid[0][row] <= lane_valid[0][row] | booked_row[0][row] & !book_fill[0];
                lane_valid[1][row] <= lane_valid[1][row] | booked_row[1][row] & !book_fill[1];
                write_valid[row] <= write_valid[row] | (booked_row[0][row] & book_fill[0])
                                                     | (booked_row[1][row] & book_fill[1]);
                bank_busy[row] <= bank_busy[row] | (booked_row[0][row] ? book_bank[0] : 4'b0000)
                                                 | (booked_row[1][row] ? book_bank[1] : 4'b0000);
                accumulator_busy[row] <= accumulator_busy[row]
                                       | (accumulator_mark[0][row] ? 4'b0001 << book_field[0] : 4'b0000)
                                       | (accumulator_mark[1][row] ? 4'b0001 << book_field[1] : 4'b0000);
            end
        end
    end

    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            logic lane_clock;

            clock_gate u_lane_gate (
                .clk        (clk),
                .enable     (lane_book[lane][row]),
                .test_enable(scan_en),
                .gated_clk  (lane_clock)
            );

            logic [9:0] source_held;
            logic [5:0] pair_held;
            logic [1:0] duration_held;

            always_ff @(posedge lane_clock) begin
                source_held <= book_row[lane];
                pair_held <= book_pair[lane];
                duration_held <= book_duration[lane];
            end

            assign lane_source[lane][row] = source_held;
            assign lane_pair[lane][row] = pair_held;
            assign lane_duration[lane][row] = duration_held;
        end

        logic write_clock;

        clock_gate u_write_gate (
            .clk        (clk),
            .enable     (write_book[row]),
            .test_enable(scan_en),
            .gated_clk  (write_clock)
        );

        logic [4:0] tag_held;
        logic [9:0] row_held;

        always_ff @(posedge write_clock) begin
            tag_held <= write_from_lane0[row] ? book_tag[0] : book_tag[1];
            row_held <= write_from_lane0[row] ? book_row[0] : book_row[1];
        end

        assign write_tag[row] = tag_held;
        assign write_row[row] = row_held;
    end

    // Check bookings
    always_ff @(posedge clk) begin
        if (!reset && run) begin
            for (int row = 0; row < DEPTH; row++) begin
                assert (!(write_book[row] && write_valid[row]))
                    else $error("slot row %0d booked with a second fill", row);
                assert (!(booked_row[0][row] && book_fill[0] && booked_row[1][row] && book_fill[1]))
                    else $error("slot row %0d booked with two fills in one cycle", row);
                for (int lane = 0; lane < 2; lane++) begin
                    assert (!(accumulator_mark[lane][row] && accumulator_busy[row][book_field[lane]]))
                        else $error("accumulator bank %0d already busy at slot row %0d", book_field[lane], row);
                end
                assert (!(accumulator_mark[0][row] && accumulator_mark[1][row] && book_field[0] == book_field[1]))
                    else $error("accumulator bank %0d booked twice at slot row %0d", book_field[0], row);
            end
        end
    end

    // Search booked readers of a row
    // Each match gives its finish position, row plus duration. Matches at or
    // above the issue row and below it are kept apart, since the rows below
    // the issue row lie one calendar depth later. The result is the start
    // offset it sets for a fill written to the window in the next run cycle,
    // counted from the booking cycle after that.
    localparam int SPAN_BITS = $clog2(DEPTH + 4);
    localparam int SPAN_SIZE = 1 << SPAN_BITS;

    function automatic logic [SPAN_BITS:0] highest(input logic [SPAN_SIZE-1:0] bits);
        logic [SPAN_SIZE-1:0] found;
        logic [SPAN_SIZE-1:0][SPAN_BITS-1:0] index;
        for (int position = 0; position < SPAN_SIZE; position++) begin
            found[position] = bits[position];
            index[position] = SPAN_BITS'(position);
        end
        for (int width = SPAN_SIZE / 2; width >= 1; width = width / 2) begin
            for (int position = 0; position < width; position++) begin
                index[position] = found[2*position+1] ? index[2*position+1] : index[2*position];
                found[position] = found[2*position] | found[2*position+1];
            end
        end
        highest = {found[0], index[0]};
    endfunction

    always_comb begin
        for (int search = 0; search < 2; search++) begin
            logic [SPAN_SIZE-1:0] after_issue;
            logic [SPAN_SIZE-1:0] before_issue;
            logic [SPAN_BITS:0] after_highest;
            logic [SPAN_BITS:0] before_highest;
            logic [SPAN_BITS+1:0] distance;
            logic [SPAN_BITS+1:0] start;
            after_issue = '0;
            before_issue = '0;
            for (int row = 0; row < DEPTH; row++) begin
                for (int lane = 0; lane < 2; lane++) begin
                    for (int duration = 0; duration < 4; duration++) begin
                        if (lane_valid[lane][row] && lane_source[lane][row] == search_row[search]
                                && lane_duration[lane][row] == 2'(duration)) begin
                            if (ROW_BITS'(row) >= issue_row) begin
                                after_issue[row + duration + 1] = 1'b1;
                            end else begin
                                before_issue[row + duration + 1] = 1'b1;
                            end
                        end
                    end
                end
            end
            after_highest = highest(after_issue);
            before_highest = highest(before_issue);
            distance = '0;
            if (after_highest[SPAN_BITS]) begin
                distance = {2'b00, after_highest[SPAN_BITS-1:0]};
            end
            if (before_highest[SPAN_BITS]
                    && {2'b00, before_highest[SPAN_BITS-1:0]} + (SPAN_BITS+2)'(DEPTH) > distance) begin
                distance = {2'b00, before_highest[SPAN_BITS-1:0]} + (SPAN_BITS+2)'(DEPTH);
            end
            search_found[search] = after_highest[SPAN_BITS] || before_highest[SPAN_BITS];
            start = distance - {{(SPAN_BITS+2-ROW_BITS){1'b0}}, issue_row} - (SPAN_BITS+2)'(3);
            if ($signed(start) < $signed((SPAN_BITS+2)'(2))) begin
                search_start[search] = 8'd2;
            end else begin
                search_start[search] = 8'(start);
            end
        end
    end

    // Prefetch the issue register
    // Loaded with the next row one cycle ahead of its issue; no booking
    // writes that row in the same cycle.
    logic [1:0] issue_lane_valid_held;
    logic issue_write_valid_held;
    logic issue_clock;

    clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        if (reset) begin
            issue_lane_valid_held <= '0;
            issue_write_valid_held <= 1'b0;
        end else begin
            issue_lane_valid_held[0] <= lane_valid[0][next_row];
            issue_lane_valid_held[1] <= lane_valid[1][next_row];
            issue_write_valid_held <= write_valid[next_row];
        end
    end

    always_ff @(posedge issue_clock) begin
        issue_lane_row[0] <= lane_source[0][next_row];
        issue_lane_row[1] <= lane_source[1][next_row];
        issue_lane_pair[0] <= lane_pair[0][next_row];
        issue_lane_pair[1] <= lane_pair[1][next_row];
        issue_write_tag <= write_tag[next_row];
        issue_write_row <= write_row[next_row];
    end

    assign issue_lane_valid = issue_enable ? issue_lane_valid_held : 2'b00;
    assign issue_write_valid = issue_enable && issue_write_valid_held;

    // Report the fill of the next slot
    assign next_fill_valid = run ? write_valid[next_row] : issue_write_valid_held;
    assign next_fill_tag = run ? write_tag[next_row] : issue_write_tag;

endmodule
