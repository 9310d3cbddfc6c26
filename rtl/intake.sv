// Rename intake

module intake (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 port_reset,
    input  logic                 scan_en,
    input  logic                 run,
    input  logic                 run_next,
    input  logic                 configured,
    input  logic [31:0]          applied_latency,

    input  logic [1:0]           rename_valid,
    input  logic [255:0]         rename_uop,
    output logic                 rename_ready,

    output logic                 payload_write_enable,
    output logic [5:0]           payload_write_address,
    output logic [255:0]         payload_write_data,

    output logic [1:0][9:0]      search_row,
    input  logic [1:0]           search_found,
    input  logic [1:0][7:0]      search_start,

    output logic [1:0]           write_lane_valid,
    output logic [1:0]           write_fill,
    output logic [1:0][9:0]      write_row,
    output logic [1:0][1:0]      write_field,
    output logic [1:0][1:0]      write_duration,
    output logic [1:0][4:0]      write_tag,
    output logic [5:0]           write_pair,
    output logic [1:0][7:0]      write_start,

    input  logic [1:0]           broadcast_valid,
    input  logic [1:0]           issue_lane_valid,
    input  logic [1:0][5:0]      issue_lane_pair,

    output logic                 intake_empty
);

    // Accept beats
    logic accept;
    logic [1:0] accept_lanes;
    logic [1:0] accept_count;

    assign accept = rename_ready && (rename_valid != 2'b00);
    assign accept_lanes = rename_ready ? rename_valid : 2'b00;
    assign accept_count = {1'b0, accept_lanes[0]} + {1'b0, accept_lanes[1]};

    // Allocate payload pairs
    logic [63:0] pair_free;
    logic [5:0] allocate_pair;

    always_comb begin
        allocate_pair = '0;
        for (int pair = 63; pair >= 0; pair--) begin
            if (pair_free[pair]) begin
                allocate_pair = 6'(pair);
            end
        end
    end

    // Register the beat
    logic [1:0] stage1_valid;
    logic [255:0] stage1_uop;
    logic [5:0] stage1_pair;
    logic stage1_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_valid <= '0;
        end else if (accept) begin
            stage1_valid <= rename_valid;
        end else if (run) begin
            stage1_valid <= '0;
        end
    end

    clock_gate u_stage1_gate (
        .clk        (clk),
        .enable     (accept),
        .test_enable(scan_en),
        .gated_clk  (stage1_clock)
    );

    always_ff @(posedge stage1_clock) begin
        stage1_uop <= rename_uop;
        stage1_pair <= allocate_pair;
    end

    assign payload_write_enable = run && (stage1_valid != 2'b00);
    assign payload_write_address = stage1_pair;
    assign payload_write_data = stage1_uop;

    // Decode scheduling fields
    localparam logic [7:0] LEAD = 8'd2;

    logic [1:0] stage1_fill;
    logic [1:0][9:0] stage1_row;
    logic [1:0][1:0] stage1_field;
    logic [1:0][1:0] stage1_duration;
    logic [1:0][4:0] stage1_tag;
    logic [1:0][7:0] stage1_start;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [7:0] latency;
            stage1_fill[lane] = stage1_uop[128*lane];
            stage1_row[lane] = stage1_uop[128*lane+1 +: 10];
            stage1_field[lane] = stage1_uop[128*lane+11 +: 2];
            stage1_duration[lane] = stage1_uop[128*lane+13 +: 2];
            stage1_tag[lane] = stage1_uop[128*lane+15 +: 5];
            // Offsets count from the booking cycle two run cycles after the
            // window write, four after intake, so the predicted landing lies
            // at the class latency less four.
            latency = applied_latency[8*stage1_field[lane] +: 8];
            stage1_start[lane] = LEAD;
            if (stage1_fill[lane]) begin
                if (latency > LEAD + 8'd4) begin
                    stage1_start[lane] = latency - 8'd4;
                end
                if (search_found[lane] && search_start[lane] > stage1_start[lane]) begin
                    stage1_start[lane] = search_start[lane];
                end
            end
        end
    end

    assign search_row = stage1_row;

    // Register the window write
    logic [1:0] stage2_valid;
    logic stage2_clock;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage2_valid <= '0;
        end else if (run) begin
            stage2_valid <= stage1_valid;
        end
    end

    clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     (run && (stage1_valid != 2'b00)),
        .test_enable(scan_en),
        .gated_clk  (stage2_clock)
    );

    always_ff @(posedge stage2_clock) begin
        write_fill <= stage1_fill;
        write_row <= stage1_row;
        write_field <= stage1_field;
        write_duration <= stage1_duration;
        write_tag <= stage1_tag;
        write_pair <= stage1_pair;
        write_start <= stage1_start;
    end

    assign write_lane_valid = stage2_valid;
    assign intake_empty = (stage1_valid == 2'b00) && (stage2_valid == 2'b00);

    // Track pairs still read by a MOPA
    logic [63:0][1:0] pair_outstanding;
    logic [1:0] window_write_mopa;
    logic release_no_mopa;

    assign window_write_mopa = (run ? stage2_valid : 2'b00) & ~write_fill;
    assign release_no_mopa = run && (stage2_valid != 2'b00) && (window_write_mopa == 2'b00);

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 64; pair++) begin
            for (int lane = 0; lane < 2; lane++) begin
                if (reset) begin
                    pair_outstanding[pair][lane] <= 1'b0;
                end else if (window_write_mopa[lane] && write_pair == 6'(pair)) begin
                    pair_outstanding[pair][lane] <= 1'b1;
                end else if (issue_lane_valid[lane] && issue_lane_pair[lane] == 6'(pair)) begin
                    pair_outstanding[pair][lane] <= 1'b0;
                end
            end
        end
    end

    // Find pairs released by this issue
    logic issue_same_pair;
    logic [1:0] issue_release;

    assign issue_same_pair = issue_lane_valid[0] && issue_lane_valid[1]
                          && issue_lane_pair[0] == issue_lane_pair[1];
    assign issue_release[0] = issue_lane_valid[0]
                           && !(pair_outstanding[issue_lane_pair[0]][1] && !issue_same_pair);
    assign issue_release[1] = issue_lane_valid[1] && !issue_same_pair
                           && !pair_outstanding[issue_lane_pair[1]][0];

    // Delay releases to the second run cycle after issue
    // A pair is counted free from the second run cycle after its last MOPA
    // issues. The first stage is applied at the end of the following run
    // cycle, or held in the second stage until the end of a hold.
    logic [1:0] first_release_valid;
    logic [1:0][5:0] first_release_pair;
    logic [1:0] second_release_valid;
    logic [1:0][5:0] second_release_pair;
    logic release_clock;
    logic apply_first;
    logic apply_second;

    clock_gate u_release_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (release_clock)
    );

    always_ff @(posedge release_clock) begin
        if (reset) begin
            first_release_valid <= '0;
            second_release_valid <= '0;
        end else begin
            first_release_valid <= issue_release;
            second_release_valid <= run_next ? 2'b00 : first_release_valid;
        end
    end

    always_ff @(posedge release_clock) begin
        first_release_pair <= issue_lane_pair;
        second_release_pair <= first_release_pair;
    end

    assign apply_first = run && run_next;
    assign apply_second = !run && run_next;

    logic [1:0] release_valid;
    logic [1:0][5:0] release_pair;
    logic [1:0] release_count;

    always_comb begin
        release_valid = '0;
        release_pair = first_release_pair;
        if (apply_first) begin
            release_valid = first_release_valid;
        end else if (apply_second) begin
            release_valid = second_release_valid;
            release_pair = second_release_pair;
        end
    end

    assign release_count = {1'b0, release_valid[0]} + {1'b0, release_valid[1]} + {1'b0, release_no_mopa};

    // Update free pairs
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 64; pair++) begin
            if (reset) begin
                pair_free[pair] <= 1'b1;
            end else if ((release_valid[0] && release_pair[0] == 6'(pair))
                      || (release_valid[1] && release_pair[1] == 6'(pair))
                      || (release_no_mopa && write_pair == 6'(pair))) begin
                pair_free[pair] <= 1'b1;
            end else if (accept && allocate_pair == 6'(pair)) begin
                pair_free[pair] <= 1'b0;
            end
        end
    end

    // Count free pairs
    logic [6:0] pair_free_count;
    logic pair_count_clock;

    clock_gate u_pair_count_gate (
        .clk        (clk),
        .enable     (accept | (release_count != 2'd0) | reset),
        .test_enable(scan_en),
        .gated_clk  (pair_count_clock)
    );

    always_ff @(posedge pair_count_clock) begin
        if (reset) begin
            pair_free_count <= 7'd64;
        end else begin
            pair_free_count <= pair_free_count + {5'd0, release_count} - {6'd0, accept};
        end
    end

    // Count free window entries
    // Entries booked in the last run cycle are held in the broadcast and
    // added to the count at the end of the next run cycle.
    logic [5:0] window_credit;
    logic [1:0] booked_count;
    logic [6:0] window_free;
    logic window_credit_clock;

    assign booked_count = {1'b0, broadcast_valid[0]} + {1'b0, broadcast_valid[1]};
    assign window_free = {1'b0, window_credit} + {5'd0, booked_count};

    clock_gate u_window_credit_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (window_credit_clock)
    );

    always_ff @(posedge window_credit_clock) begin
        if (reset) begin
            window_credit <= 6'd32;
        end else begin
            window_credit <= 6'(window_free - {5'd0, accept_count});
        end
    end

    // Load rename_ready
    // Credits count in run cycles. A hold cycle therefore loads rename_ready from the credit condition of the last run
    // cycle, as that cycle would have loaded it without the hold: the counts have since taken the bookings and the
    // pair releases of that run cycle, which first count two run cycles after it.
    logic window_ok;
    logic payload_ok;
    logic credit_ok;
    logic held_credit_ok;
    logic rename_ready_next;

    assign window_ok = window_free >= 7'd2 + {5'd0, accept_count};
    assign payload_ok = pair_free_count > {6'd0, accept};
    assign credit_ok = run ? (window_ok && payload_ok) : held_credit_ok;
    assign rename_ready_next = !port_reset && configured && run_next && credit_ok;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_credit_ok <= 1'b0;
        end else if (run) begin
            held_credit_ok <= window_ok && payload_ok;
        end
    end

    always_ff @(posedge clk) begin
        rename_ready <= rename_ready_next;
    end

endmodule
