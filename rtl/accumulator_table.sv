// Accumulator bank table

module accumulator_table (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             run,

    input  logic [1:0]       write_lane_valid,
    input  logic [1:0]       write_fill,
    input  logic [1:0][1:0]  write_bank,
    input  logic [1:0][4:0]  write_id,

    output logic [1:0]       previous_waiting,
    output logic [1:0]       previous_booked,
    output logic [1:0][4:0]  previous_id,
    output logic [1:0][7:0]  previous_start,

    input  logic [1:0]       broadcast_valid,
    input  logic [1:0][4:0]  broadcast_id,
    input  logic [1:0][7:0]  broadcast_write_start
);

    localparam logic [7:0] LEAD = 8'd2;

    // Hold bank state
    // A booked bank keeps the start offset that its finish sets for the next
    // MOPA on it, counted from the booking cycle two run cycles after a
    // window write in the current cycle. The offset counts down in every run
    // cycle and saturates at the lead.
    logic [3:0] bank_waiting;
    logic [3:0] bank_booked;
    logic [3:0][4:0] bank_id;
    logic [3:0][7:0] bank_start;
    logic [3:0][1:0] bank_booking;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int slot = 0; slot < 2; slot++) begin
                bank_booking[bank][slot] = bank_waiting[bank] && broadcast_valid[slot]
                                        && broadcast_id[slot] == bank_id[bank];
            end
        end
    end

    // Look up the youngest MOPA of each bank
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [1:0] booking;
            booking = bank_booking[write_bank[lane]];
            previous_id[lane] = bank_id[write_bank[lane]];
            if (booking[0]) begin
                previous_waiting[lane] = 1'b0;
                previous_booked[lane] = 1'b1;
                previous_start[lane] = broadcast_write_start[0];
            end else if (booking[1]) begin
                previous_waiting[lane] = 1'b0;
                previous_booked[lane] = 1'b1;
                previous_start[lane] = broadcast_write_start[1];
            end else begin
                previous_waiting[lane] = bank_waiting[write_bank[lane]];
                previous_booked[lane] = bank_booked[write_bank[lane]];
                previous_start[lane] = bank_start[write_bank[lane]];
            end
        end
    end

    logic [1:0] write_enable;

    assign write_enable = (run ? write_lane_valid : 2'b00) & ~write_fill;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [1:0] take;
        logic [1:0] booking;
        logic id_clock;
        logic start_clock;

        assign take[1] = write_enable[1] && write_bank[1] == 2'(bank);
        assign take[0] = write_enable[0] && write_bank[0] == 2'(bank) && !take[1];
        assign booking = run ? bank_booking[bank] : 2'b00;

        always_ff @(posedge clk) begin
            if (reset) begin
                bank_waiting[bank] <= 1'b0;
                bank_booked[bank] <= 1'b0;
            end else if (take != 2'b00) begin
                bank_waiting[bank] <= 1'b1;
                bank_booked[bank] <= 1'b0;
            end else if (booking != 2'b00) begin
                bank_waiting[bank] <= 1'b0;
                bank_booked[bank] <= 1'b1;
            end
        end

        clock_gate u_id_gate (
            .clk        (clk),
            .enable     (take != 2'b00),
            .test_enable(scan_en),
            .gated_clk  (id_clock)
        );

        logic [4:0] id_held;

        always_ff @(posedge id_clock) begin
            id_held <= take[1] ? write_id[1] : write_id[0];
        end

        assign bank_id[bank] = id_held;

        // Count the start offset down
        // A booking of the last cycle is one run cycle older than the
        // offsets of the table, so it is taken one lower.
        clock_gate u_start_gate (
            .clk        (clk),
            .enable     (run && (bank_booked[bank] || booking != 2'b00)),
            .test_enable(scan_en),
            .gated_clk  (start_clock)
        );

        logic [7:0] start_held;

        always_ff @(posedge start_clock) begin
            if (booking[1]) begin
                start_held <= (broadcast_write_start[1] > LEAD) ? broadcast_write_start[1] - 8'd1 : LEAD;
            end else if (booking[0]) begin
                start_held <= (broadcast_write_start[0] > LEAD) ? broadcast_write_start[0] - 8'd1 : LEAD;
            end else begin
                start_held <= (start_held > LEAD) ? start_held - 8'd1 : LEAD;
            end
        end

        assign bank_start[bank] = start_held;
    end

endmodule
