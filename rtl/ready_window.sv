// Ready window

module ready_window #(
    parameter int CALENDAR_DEPTH = 48
) (
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   scan_en,
    input  logic                                   run,

    input  logic [1:0]                             write_lane_valid,
    input  logic [1:0]                             write_fill,
    input  logic [1:0][9:0]                        write_row,
    input  logic [1:0][1:0]                        write_field,
    input  logic [1:0][1:0]                        write_duration,
    input  logic [1:0][4:0]                        write_tag,
    input  logic [5:0]                             write_pair,
    input  logic [1:0][7:0]                        write_start,
    output logic [1:0][4:0]                        write_id,
    input  logic [1:0][9:0]                        lookup_row,

    input  logic [1:0]                             fill_found,
    input  logic [1:0]                             fill_booked,
    input  logic [1:0][4:0]                        fill_id,
    input  logic [1:0][7:0]                        fill_start,
    input  logic [1:0]                             previous_waiting,
    input  logic [1:0]                             previous_booked,
    input  logic [1:0][4:0]                        previous_id,
    input  logic [1:0][7:0]                        previous_start,

    output logic [1:0]                             select_valid,
    output logic [1:0]                             select_fill,
    output logic [1:0][$clog2(CALENDAR_DEPTH)-1:0] select_offset,
    output logic [1:0][9:0]                        select_row,
    output logic [1:0][1:0]                        select_field,
    output logic [1:0][1:0]                        select_duration,
    output logic [1:0][4:0]                        select_tag,
    output logic [1:0][5:0]                        select_pair,

    input  logic [1:0]                             book_success,
    input  logic [1:0][$clog2(CALENDAR_DEPTH)-1:0] book_slot_row,
    input  logic [1:0][7:0]                        book_start,
    input  logic [1:0][7:0]                        book_write_start,

    output logic [1:0]                             broadcast_valid,
    output logic [1:0][4:0]                        broadcast_id,
    output logic [1:0][$clog2(CALENDAR_DEPTH)-1:0] broadcast_slot_row,
    output logic [1:0][7:0]                        broadcast_write_start,

    output logic                                   window_empty
);

    localparam int OFFSET_BITS = $clog2(CALENDAR_DEPTH);
    localparam logic [7:0] LEAD = 8'd2;
    localparam logic [7:0] HORIZON = 8'(CALENDAR_DEPTH);

    // Take the later of two offsets
    function automatic logic [7:0] later(input logic [7:0] first, input logic [7:0] second);
        later = (second > first) ? second : first;
    endfunction

    // Hold entry state
    // An entry keeps the earliest slot it may take as an offset from the
    // booking cycle that follows a selection in the current cycle. The
    // offset saturates at the lead, below which every bound gives the same
    // slot, and counts down in every run cycle.
    logic [31:0] entry_valid;
    logic [31:0] entry_lane;
    logic [31:0] entry_fill;
    logic [31:0][9:0] entry_row;
    logic [31:0][1:0] entry_field;
    logic [31:0][1:0] entry_duration;
    logic [31:0][4:0] entry_tag;
    logic [31:0][5:0] entry_pair;
    logic [31:0][7:0] entry_start;
    logic [31:0][31:0] entry_wait;

    assign window_empty = (entry_valid == '0);

    // Apply the last cycle's bookings
    logic [1:0][9:0] broadcast_row;
    logic [1:0][7:0] broadcast_start;
    logic [1:0][31:0] broadcast_onehot;
    logic [31:0] broadcast_mask;

    assign broadcast_mask = broadcast_onehot[0] | broadcast_onehot[1];


    // Allocate free entries
    logic [31:0] free_first;
    logic [31:0] free_second;
    logic [4:0] free_first_id;
    logic [4:0] free_second_id;

    always_comb begin
        free_first = '0;
        free_second = '0;
        free_first_id = '0;
        free_second_id = '0;
        for (int entry = 31; entry >= 0; entry--) begin
            if (!entry_valid[entry]) begin
                free_second = free_first;
                free_second_id = free_first_id;
                free_first = 32'd1 << entry;
                free_first_id = 5'(entry);
            end
        end
    end

    logic [1:0] write_enable;
    logic [1:0][31:0] write_onehot;

    assign write_id[0] = free_first_id;
    assign write_id[1] = write_lane_valid[0] ? free_second_id : free_first_id;
    assign write_enable = run ? write_lane_valid : 2'b00;
    assign write_onehot[0] = write_enable[0] ? free_first : 32'd0;
    assign write_onehot[1] = write_enable[1] ? (write_lane_valid[0] ? free_second : free_first) : 32'd0;

    // Match rows a cycle ahead
    // The compare is made a run cycle ahead of the window write and kept in
    // a register. Entries written at the end of this cycle are matched
    // against the beat ahead; entries booked by then drop out by their valid
    // bits at the window write.
    logic [1:0][31:0] row_match;
    logic [1:0][31:0] row_match_held;
    logic row_match_clock;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int entry = 0; entry < 32; entry++) begin
                row_match[lane][entry] = (entry_valid[entry] && entry_row[entry] == lookup_row[lane])
                                      || (write_onehot[0][entry] && write_row[0] == lookup_row[lane])
                                      || (write_onehot[1][entry] && write_row[1] == lookup_row[lane]);
            end
        end
    end

    clock_gate u_row_match_gate (
        .clk        (clk),
        .enable     (run),
        .test_enable(scan_en),
        .gated_clk  (row_match_clock)
    );

    always_ff @(posedge row_match_clock) begin
        row_match_held <= row_match;
    end

    // Form waits and offsets of new entries
    // New entries become eligible in the next cycle, so their offsets count
    // from the booking cycle after that.
    logic [1:0][31:0] new_wait;
    logic [1:0][7:0] new_start;
    logic lane1_after_lane0;

    assign lane1_after_lane0 = write_lane_valid[0]
                            && (write_fill[1] || write_fill[0]
                                ? write_row[0] == write_row[1]
                                : write_field[0] == write_field[1]);

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [7:0] producer_start;
            logic [7:0] previous_booked_start;
            logic [1:0][7:0] booking_start;
            producer_start = (fill_found[lane] && fill_booked[lane]) ? fill_start[lane] : LEAD;
            previous_booked_start = previous_booked[lane] ? previous_start[lane] : LEAD;
            new_wait[lane] = '0;
            if (write_fill[lane]) begin
                // Older micro-ops of the row still in the window, and the
                // bookings of the last cycle
                new_wait[lane] = row_match_held[lane] & entry_valid;
                for (int slot = 0; slot < 2; slot++) begin
                    booking_start[slot] = (broadcast_valid[slot] && broadcast_row[slot] == write_row[lane])
                                        ? broadcast_write_start[slot] : LEAD;
                end
                new_start[lane] = later(later(write_start[lane], producer_start),
                                        later(booking_start[0], booking_start[1]));
            end else begin
                // Producer fill and previous MOPA on the accumulator bank
                booking_start = '0;
                if (fill_found[lane] && !fill_booked[lane]) begin
                    new_wait[lane][fill_id[lane]] = 1'b1;
                end
                if (previous_waiting[lane]) begin
                    new_wait[lane][previous_id[lane]] = 1'b1;
                end
                new_wait[lane] = new_wait[lane] & entry_valid;
                new_start[lane] = later(producer_start, previous_booked_start);
            end
        end
        if (lane1_after_lane0) begin
            new_wait[1] = new_wait[1] | free_first;
        end
    end

    // Find eligible entries
    // Each term of the start offset is tested against the horizon on its
    // own, so that eligibility does not wait for their maximum.
    logic [31:0][1:0] broadcast_hit;
    logic [31:0][7:0] merged_start;
    logic [31:0] waits_left;
    logic [1:0][31:0] pick_onehot;
    logic [31:0] picked;
    logic [31:0] eligible;

    assign picked = pick_onehot[0] | pick_onehot[1];

    always_comb begin
        for (int entry = 0; entry < 32; entry++) begin
            merged_start[entry] = entry_start[entry];
            for (int slot = 0; slot < 2; slot++) begin
                broadcast_hit[entry][slot] = (entry_wait[entry] & broadcast_onehot[slot]) != '0;
                if (broadcast_hit[entry][slot]) begin
                    merged_start[entry] = later(merged_start[entry], broadcast_start[slot]);
                end
            end
            waits_left[entry] = (entry_wait[entry] & ~broadcast_mask) != '0;
            eligible[entry] = entry_valid[entry] && !picked[entry] && !waits_left[entry]
                           && entry_start[entry] < HORIZON
                           && (!broadcast_hit[entry][0] || broadcast_start[0] < HORIZON)
                           && (!broadcast_hit[entry][1] || broadcast_start[1] < HORIZON);
        end
    end

    // Track age order
    // One bit per pair of entries, set when the lower-numbered entry is the
    // older one. Lane 1 of a beat is written after lane 0.
    logic [31:0][31:0] older;

    for (genvar first = 0; first < 32; first++) begin : g_age_row
        assign older[first][first] = 1'b0;
        for (genvar second = first + 1; second < 32; second++) begin : g_age_pair
            logic first_older;

            always_ff @(posedge clk) begin
                if (write_onehot[1][second]) begin
                    first_older <= 1'b1;
                end else if (write_onehot[1][first]) begin
                    first_older <= 1'b0;
                end else if (write_onehot[0][second]) begin
                    first_older <= 1'b1;
                end else if (write_onehot[0][first]) begin
                    first_older <= 1'b0;
                end
            end

            assign older[second][first] = first_older;
            assign older[first][second] = !first_older;
        end
    end

    // Select the oldest eligible entry per lane
    logic [1:0][31:0] select_onehot;
    logic [1:0][4:0] select_id;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [31:0] candidates;
            candidates = eligible & (lane == 1 ? entry_lane : ~entry_lane);
            for (int entry = 0; entry < 32; entry++) begin
                select_onehot[lane][entry] = candidates[entry] && (candidates & older[entry]) == '0;
            end
            select_valid[lane] = candidates != '0;
            select_id[lane] = '0;
            select_fill[lane] = 1'b0;
            select_row[lane] = '0;
            select_field[lane] = '0;
            select_duration[lane] = '0;
            select_tag[lane] = '0;
            select_pair[lane] = '0;
            select_offset[lane] = '0;
            for (int entry = 0; entry < 32; entry++) begin
                if (select_onehot[lane][entry]) begin
                    select_id[lane] = select_id[lane] | 5'(entry);
                    select_fill[lane] = select_fill[lane] | entry_fill[entry];
                    select_row[lane] = select_row[lane] | entry_row[entry];
                    select_field[lane] = select_field[lane] | entry_field[entry];
                    select_duration[lane] = select_duration[lane] | entry_duration[entry];
                    select_tag[lane] = select_tag[lane] | entry_tag[entry];
                    select_pair[lane] = select_pair[lane] | entry_pair[entry];
                    select_offset[lane] = select_offset[lane] | merged_start[entry][OFFSET_BITS-1:0];
                end
            end
        end
    end

    // Hold the picks being booked
    logic [1:0] pick_valid;
    logic [1:0][4:0] pick_id;
    logic [1:0][9:0] pick_row;
    logic pick_clock;

    clock_gate u_pick_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (pick_clock)
    );

    always_ff @(posedge pick_clock) begin
        if (reset) begin
            pick_valid <= '0;
            pick_onehot <= '0;
        end else begin
            pick_valid <= select_valid;
            pick_onehot <= select_onehot;
        end
    end

    always_ff @(posedge pick_clock) begin
        pick_id <= select_id;
        pick_row <= select_row;
    end

    // Register bookings for broadcast
    always_ff @(posedge pick_clock) begin
        if (reset) begin
            broadcast_valid <= '0;
            broadcast_onehot <= '0;
        end else begin
            broadcast_valid <= pick_valid & book_success;
            broadcast_onehot[0] <= book_success[0] ? pick_onehot[0] : 32'd0;
            broadcast_onehot[1] <= book_success[1] ? pick_onehot[1] : 32'd0;
        end
    end

    always_ff @(posedge pick_clock) begin
        broadcast_id <= pick_id;
        broadcast_slot_row <= book_slot_row;
        broadcast_start <= book_start;
        broadcast_write_start <= book_write_start;
        broadcast_row <= pick_row;
    end

    // Update entries
    logic [31:0] booked;

    assign booked = (book_success[0] ? pick_onehot[0] : 32'd0) | (book_success[1] ? pick_onehot[1] : 32'd0);

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 32; entry++) begin
            if (reset) begin
                entry_valid[entry] <= 1'b0;
            end else if (write_onehot[0][entry] || write_onehot[1][entry]) begin
                entry_valid[entry] <= 1'b1;
            end else if (run && booked[entry]) begin
                entry_valid[entry] <= 1'b0;
            end
        end
    end

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic written;
        logic merge;
        logic count_down;
        logic field_clock;
        logic wait_clock;
        logic start_clock;

        assign written = write_onehot[0][entry] || write_onehot[1][entry];
        assign merge = run && entry_valid[entry] && (entry_wait[entry] & broadcast_mask) != '0;
        assign count_down = run && entry_valid[entry];

        clock_gate u_field_gate (
            .clk        (clk),
            .enable     (written),
            .test_enable(scan_en),
            .gated_clk  (field_clock)
        );

        logic lane_held;
        logic fill_held;
        logic [9:0] row_held;
        logic [1:0] field_held;
        logic [1:0] duration_held;
        logic [4:0] tag_held;
        logic [5:0] pair_held;

        always_ff @(posedge field_clock) begin
            if (write_onehot[1][entry]) begin
                lane_held <= 1'b1;
                fill_held <= write_fill[1];
                row_held <= write_row[1];
                field_held <= write_field[1];
                duration_held <= write_duration[1];
                tag_held <= write_tag[1];
            end else begin
                lane_held <= 1'b0;
                fill_held <= write_fill[0];
                row_held <= write_row[0];
                field_held <= write_field[0];
                duration_held <= write_duration[0];
                tag_held <= write_tag[0];
            end
            pair_held <= write_pair;
        end

        assign entry_lane[entry] = lane_held;
        assign entry_fill[entry] = fill_held;
        assign entry_row[entry] = row_held;
        assign entry_field[entry] = field_held;
        assign entry_duration[entry] = duration_held;
        assign entry_tag[entry] = tag_held;
        assign entry_pair[entry] = pair_held;

        clock_gate u_wait_gate (
            .clk        (clk),
            .enable     (written | merge),
            .test_enable(scan_en),
            .gated_clk  (wait_clock)
        );

        logic [31:0] wait_held;

        always_ff @(posedge wait_clock) begin
            if (write_onehot[1][entry]) begin
                wait_held <= new_wait[1];
            end else if (write_onehot[0][entry]) begin
                wait_held <= new_wait[0];
            end else begin
                wait_held <= wait_held & ~broadcast_mask;
            end
        end

        assign entry_wait[entry] = wait_held;

        clock_gate u_start_gate (
            .clk        (clk),
            .enable     (written | count_down),
            .test_enable(scan_en),
            .gated_clk  (start_clock)
        );

        logic [7:0] start_held;

        always_ff @(posedge start_clock) begin
            if (write_onehot[1][entry]) begin
                start_held <= new_start[1];
            end else if (write_onehot[0][entry]) begin
                start_held <= new_start[0];
            end else if (merged_start[entry] > LEAD) begin
                start_held <= merged_start[entry] - 8'd1;
            end else begin
                start_held <= LEAD;
            end
        end

        assign entry_start[entry] = start_held;
    end

endmodule
