// Arrival predictor

module arrival_predictor #(
    parameter int CALENDAR_DEPTH = 48
) (
    input  logic                                   clk,
    input  logic                                   reset,
    input  logic                                   scan_en,
    input  logic                                   run,
    input  logic [$clog2(CALENDAR_DEPTH)-1:0]      issue_row,

    input  logic [1:0]                             write_lane_valid,
    input  logic [1:0]                             write_fill,
    input  logic [1:0][9:0]                        write_row,
    input  logic [1:0][4:0]                        write_tag,
    input  logic [1:0][4:0]                        write_id,
    input  logic [1:0][9:0]                        lookup_row,

    output logic [1:0]                             fill_found,
    output logic [1:0]                             fill_booked,
    output logic [1:0][4:0]                        fill_id,
    output logic [1:0][7:0]                        fill_start,
    output logic [1:0]                             duplicate_tag,

    input  logic [1:0]                             broadcast_valid,
    input  logic [1:0][4:0]                        broadcast_id,
    input  logic [1:0][$clog2(CALENDAR_DEPTH)-1:0] broadcast_slot_row,
    input  logic [1:0][7:0]                        broadcast_write_start,

    input  logic                                   issue_fill_valid,
    input  logic [4:0]                             issue_fill_tag
);

    localparam int DEPTH = CALENDAR_DEPTH;
    localparam int ROW_BITS = $clog2(DEPTH);
    localparam logic [7:0] LEAD = 8'd2;

    logic [31:0] entry_valid;
    logic [31:0] entry_youngest;
    logic [31:0] entry_booked;
    logic [31:0][9:0] entry_row;
    logic [31:0][4:0] entry_id;
    logic [31:0][ROW_BITS-1:0] entry_slot_row;

    // Catch bookings not yet in the table
    logic [31:0][1:0] entry_booking;
    logic [31:0] entry_booking_any;

    always_comb begin
        for (int entry = 0; entry < 32; entry++) begin
            for (int slot = 0; slot < 2; slot++) begin
                entry_booking[entry][slot] = broadcast_valid[slot] && !entry_booked[entry]
                                          && broadcast_id[slot] == entry_id[entry];
            end
            entry_booking_any[entry] = entry_booking[entry] != 2'b00;
        end
    end

    // Match the youngest fill of each intake row
    // The match is made a run cycle ahead of the window write and kept in a
    // register. A fill of the beat ahead, written at the end of this cycle,
    // is younger than every entry; an entry taken by that write or freed by
    // an issue drops out.
    logic [1:0] ahead_write;
    logic [1:0][31:0] youngest_match;
    logic [1:0] ahead_found;
    logic [1:0][4:0] ahead_id;
    logic [1:0][4:0] ahead_tag;

    assign ahead_write = (run ? write_lane_valid : 2'b00) & write_fill;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            ahead_found[lane] = 1'b0;
            ahead_id[lane] = '0;
            ahead_tag[lane] = '0;
            for (int older = 0; older < 2; older++) begin
                if (ahead_write[older] && write_row[older] == lookup_row[lane]) begin
                    ahead_found[lane] = 1'b1;
                    ahead_id[lane] = write_id[older];
                    ahead_tag[lane] = write_tag[older];
                end
            end
            for (int entry = 0; entry < 32; entry++) begin
                youngest_match[lane][entry] = entry_valid[entry] && entry_youngest[entry]
                                           && entry_row[entry] == lookup_row[lane]
                                           && !(ahead_write[0] && write_tag[0] == 5'(entry))
                                           && !(ahead_write[1] && write_tag[1] == 5'(entry));
            end
        end
    end

    logic [1:0][31:0] youngest_held;
    logic [1:0] ahead_found_held;
    logic [1:0][4:0] ahead_id_held;
    logic [1:0][4:0] ahead_tag_held;
    logic match_clock;

    clock_gate u_match_gate (
        .clk        (clk),
        .enable     (run),
        .test_enable(scan_en),
        .gated_clk  (match_clock)
    );

    always_ff @(posedge match_clock) begin
        youngest_held <= youngest_match;
        ahead_found_held <= ahead_found;
        ahead_id_held <= ahead_id;
        ahead_tag_held <= ahead_tag;
    end

    // Look up producers at the window write
    // A booked fill has not issued yet, so its slot lies less than one
    // calendar depth ahead of the issue row. Its finish, one slot later,
    // gives a start offset counted from the booking cycle that follows the
    // window write by two run cycles.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [31:0] found;
            logic [ROW_BITS-1:0] slot_row;
            logic [1:0] booking;
            logic [ROW_BITS:0] distance;
            found = youngest_held[lane] & entry_valid;
            fill_found[lane] = ahead_found_held[lane] || found != '0;
            fill_booked[lane] = !ahead_found_held[lane]
                             && (found & (entry_booked | entry_booking_any)) != '0;
            fill_id[lane] = ahead_id_held[lane];
            slot_row = '0;
            booking = '0;
            if (!ahead_found_held[lane]) begin
                for (int entry = 0; entry < 32; entry++) begin
                    if (found[entry]) begin
                        fill_id[lane] = fill_id[lane] | entry_id[entry];
                        slot_row = slot_row | entry_slot_row[entry];
                        booking = booking | entry_booking[entry];
                    end
                end
            end
            distance = (slot_row >= issue_row) ? {1'b0, slot_row} - {1'b0, issue_row}
                                               : {1'b0, slot_row} + (ROW_BITS+1)'(DEPTH) - {1'b0, issue_row};
            if (booking[0]) begin
                fill_start[lane] = broadcast_write_start[0];
            end else if (booking[1]) begin
                fill_start[lane] = broadcast_write_start[1];
            end else if (distance > (ROW_BITS+1)'(3)) begin
                fill_start[lane] = 8'(distance) - 8'd1;
            end else begin
                fill_start[lane] = LEAD;
            end
        end
    end

    // Retire superseded youngest flags
    // A fill written now takes over from the youngest entry of its row found
    // in the intake stage, or from the fill of the beat ahead.
    logic [1:0][31:0] superseded;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            superseded[lane] = youngest_held[lane];
            if (ahead_found_held[lane]) begin
                superseded[lane][ahead_tag_held[lane]] = 1'b1;
            end
        end
    end

    // Detect duplicate tags
    logic [1:0] write_enable;

    assign write_enable = (run ? write_lane_valid : 2'b00) & write_fill;

    assign duplicate_tag[0] = write_enable[0] && entry_valid[write_tag[0]];
    assign duplicate_tag[1] = write_enable[1]
                           && (entry_valid[write_tag[1]] || (write_enable[0] && write_tag[0] == write_tag[1]));

    // Free the entry of an issuing fill
    // A duplicate tag can have replaced the entry, so only the fill booked
    // at the issuing slot frees it.
    logic issue_owner;

    assign issue_owner = issue_fill_valid && entry_booked[issue_fill_tag]
                      && entry_slot_row[issue_fill_tag] == issue_row;

    // Update entries
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic [1:0] take;
        logic [1:0] same_row;
        logic [1:0] booking;
        logic update;
        logic entry_clock;

        assign take[1] = write_enable[1] && write_tag[1] == 5'(entry);
        assign take[0] = write_enable[0] && write_tag[0] == 5'(entry) && !take[1];
        assign booking = run && entry_valid[entry] ? entry_booking[entry] : 2'b00;

        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            assign same_row[lane] = write_enable[lane] && superseded[lane][entry];
        end

        assign update = (take != 2'b00) || (booking != 2'b00);

        always_ff @(posedge clk) begin
            if (reset) begin
                entry_valid[entry] <= 1'b0;
                entry_youngest[entry] <= 1'b0;
                entry_booked[entry] <= 1'b0;
            end else if (take[1]) begin
                entry_valid[entry] <= 1'b1;
                entry_youngest[entry] <= 1'b1;
                entry_booked[entry] <= 1'b0;
            end else if (take[0]) begin
                entry_valid[entry] <= 1'b1;
                entry_youngest[entry] <= !(write_enable[1] && write_row[1] == write_row[0]);
                entry_booked[entry] <= 1'b0;
            end else begin
                if (issue_owner && issue_fill_tag == 5'(entry)) begin
                    entry_valid[entry] <= 1'b0;
                end
                if (same_row != 2'b00) begin
                    entry_youngest[entry] <= 1'b0;
                end
                if (booking != 2'b00) begin
                    entry_booked[entry] <= 1'b1;
                end
            end
        end

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (update),
            .test_enable(scan_en),
            .gated_clk  (entry_clock)
        );

        logic [9:0] row_held;
        logic [4:0] id_held;
        logic [ROW_BITS-1:0] slot_row_held;

        always_ff @(posedge entry_clock) begin
            if (take[1]) begin
                row_held <= write_row[1];
                id_held <= write_id[1];
            end else if (take[0]) begin
                row_held <= write_row[0];
                id_held <= write_id[0];
            end
            if (booking[1]) begin
                slot_row_held <= broadcast_slot_row[1];
            end else begin
                slot_row_held <= broadcast_slot_row[0];
            end
        end

        assign entry_row[entry] = row_held;
        assign entry_id[entry] = id_held;
        assign entry_slot_row[entry] = slot_row_held;
    end

endmodule
