// Issue control

module issue_control #(
    parameter int CALENDAR_DEPTH = 48
) (
    input  logic                              clk,
    input  logic                              reset,
    input  logic                              scan_en,

    input  logic                              next_fill_valid,
    input  logic [4:0]                        next_fill_tag,
    input  logic [31:0]                       landing_full,
    output logic                              run,
    output logic                              run_next,
    output logic [$clog2(CALENDAR_DEPTH)-1:0] issue_row,

    input  logic                              snapshot_valid,
    input  logic [31:0]                       snapshot_latency,
    input  logic                              pipeline_empty,
    input  logic                              rename_ready,
    output logic                              configured,
    output logic [31:0]                       applied_latency,

    input  logic                              duplicate_landing,
    input  logic [1:0]                        duplicate_tag,
    input  logic                              status_taken,
    output logic [66:0]                       core_status
);

    localparam int ROW_BITS = $clog2(CALENDAR_DEPTH);
    localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(CALENDAR_DEPTH - 1);

    // Decide run or hold
    // The slot that issues next holds while its fill data has not landed by
    // the end of this cycle.
    assign run_next = !(next_fill_valid && !landing_full[next_fill_tag]);

    always_ff @(posedge clk) begin
        if (reset) begin
            run <= 1'b1;
        end else begin
            run <= run_next;
        end
    end

    // Advance the issue row
    logic time_clock;

    clock_gate u_time_gate (
        .clk        (clk),
        .enable     (run | reset),
        .test_enable(scan_en),
        .gated_clk  (time_clock)
    );

    always_ff @(posedge time_clock) begin
        if (reset) begin
            issue_row <= '0;
        end else begin
            issue_row <= (issue_row == LAST_ROW) ? '0 : issue_row + 1'b1;
        end
    end

    // Apply the configuration
    logic has_config;
    logic pending;
    logic apply;
    logic config_clock;

    assign apply = pending && run && pipeline_empty && !rename_ready;
    assign configured = has_config && !pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            has_config <= 1'b0;
            pending <= 1'b0;
        end else if (apply) begin
            has_config <= 1'b1;
            pending <= 1'b0;
        end else if (snapshot_valid) begin
            pending <= !has_config || (snapshot_latency != applied_latency);
        end
    end

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (apply | reset),
        .test_enable(scan_en),
        .gated_clk  (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (reset) begin
            applied_latency <= '0;
        end else begin
            applied_latency <= snapshot_latency;
        end
    end

    // Count late fills
    logic [15:0] late_count;
    logic late_event;
    logic late_clock;

    logic late_fill;

    // The count stops at 65,535; the sticky bit takes every late fill from its event flag below.
    assign late_fill = run && !run_next;
    assign late_event = late_fill && (late_count != 16'hffff);

    clock_gate u_late_gate (
        .clk        (clk),
        .enable     (late_event | reset),
        .test_enable(scan_en),
        .gated_clk  (late_clock)
    );

    always_ff @(posedge late_clock) begin
        if (reset) begin
            late_count <= '0;
        end else begin
            late_count <= late_count + 16'd1;
        end
    end

    // Count duplicate events
    logic [15:0] duplicate_count;
    logic [1:0] duplicate_events;
    logic [16:0] duplicate_sum;
    logic duplicate_clock;

    assign duplicate_events = {1'b0, duplicate_landing} + {1'b0, duplicate_tag[0]} + {1'b0, duplicate_tag[1]};
    assign duplicate_sum = {1'b0, duplicate_count} + {15'd0, duplicate_events};

    clock_gate u_duplicate_gate (
        .clk        (clk),
        .enable     ((duplicate_events != 2'd0) | reset),
        .test_enable(scan_en),
        .gated_clk  (duplicate_clock)
    );

    always_ff @(posedge duplicate_clock) begin
        if (reset) begin
            duplicate_count <= '0;
        end else if (duplicate_sum[16]) begin
            duplicate_count <= 16'hffff;
        end else begin
            duplicate_count <= duplicate_sum[15:0];
        end
    end

    // Flag events since the status crossing last took the report
    // A flag is set by each event and cleared when the crossing takes the report, unless an event comes in that cycle,
    // so every event reaches the sticky bits however far the counts have gone.
    logic late_flag;
    logic duplicate_flag;

    always_ff @(posedge clk) begin
        if (reset) begin
            late_flag <= 1'b0;
            duplicate_flag <= 1'b0;
        end else begin
            late_flag <= late_fill || (late_flag && !status_taken);
            duplicate_flag <= (duplicate_events != 2'd0) || (duplicate_flag && !status_taken);
        end
    end

    // The report carries whether the core holds an applied configuration, so that an applied latency of 0 can be told
    // from the reset value.
    assign core_status = {configured, duplicate_flag, late_flag, duplicate_count, late_count, applied_latency};

endmodule
