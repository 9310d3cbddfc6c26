// Tile issue prescheduler

module tile_prescheduler #(
    parameter int CALENDAR_DEPTH = 48
) (
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic [1:0]   rename_valid,
    input  logic [255:0] rename_uop,
    output logic         rename_ready,

    input  logic         load_valid,
    input  logic [4:0]   load_tag,
    input  logic [127:0] load_data,
    output logic         load_ready,
    output logic         load_release_valid,
    output logic [4:0]   load_release_tag,

    output logic [1:0]   engine_valid,
    output logic [255:0] engine_uop,
    output logic [255:0] engine_operand,

    input  logic [511:0] pass_in_data,
    input  logic [31:0]  pass_in_control,
    output logic [511:0] pass_out_data,
    output logic [31:0]  pass_out_control,

    input  logic         ahb_hsel,
    input  logic [31:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_irq
);

    localparam int ROW_BITS = $clog2(CALENDAR_DEPTH);

    // Tie off the scan ports
    // The chains are stitched in the layout.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] scan_in_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_in_unused = scan_in;
    assign scan_out = '0;

    // Pipeline the core reset
    logic reset_stage;
    logic core_reset;
    logic port_reset;

    always_ff @(posedge core_clk) begin
        reset_stage <= !core_rst_n;
        core_reset <= reset_stage;
    end

    // The port flops, the landing buffer and the engine pipeline take the
    // reset from its first sampled edge, so that no port event follows it.
    assign port_reset = !core_rst_n || reset_stage || core_reset;

    always_ff @(posedge core_clk) begin
        load_ready <= !port_reset;
    end

    // Control run, issue row and configuration
    logic run;
    logic run_next;
    logic issue_enable;
    logic [ROW_BITS-1:0] issue_row;
    logic configured;
    logic [31:0] applied_latency;
    logic snapshot_valid;
    logic [31:0] snapshot_latency;
    logic pipeline_empty;
    logic intake_empty;
    logic window_empty;
    logic calendar_empty;
    logic next_fill_valid;
    logic [4:0] next_fill_tag;
    logic [31:0] landing_full;
    logic duplicate_landing;
    logic [1:0] duplicate_tag;
    logic [66:0] core_status;
    logic status_taken;

    assign issue_enable = run && !reset_stage && !core_reset;
    assign pipeline_empty = intake_empty && window_empty && calendar_empty;

    issue_control #(
        .CALENDAR_DEPTH(CALENDAR_DEPTH)
    ) u_issue_control (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .next_fill_valid  (next_fill_valid),
        .next_fill_tag    (next_fill_tag),
        .landing_full     (landing_full),
        .run              (run),
        .run_next         (run_next),
        .issue_row        (issue_row),
        .snapshot_valid   (snapshot_valid),
        .snapshot_latency (snapshot_latency),
        .pipeline_empty   (pipeline_empty),
        .rename_ready     (rename_ready),
        .configured       (configured),
        .applied_latency  (applied_latency),
        .duplicate_landing(duplicate_landing),
        .duplicate_tag    (duplicate_tag),
        .status_taken     (status_taken),
        .core_status      (core_status)
    );

    // Take rename beats
    logic payload_write_enable;
    logic [5:0] payload_write_address;
    logic [255:0] payload_write_data;
    logic [1:0][9:0] search_row;
    logic [1:0] search_found;
    logic [1:0][7:0] search_start;
    logic [1:0] write_lane_valid;
    logic [1:0] write_fill;
    logic [1:0][9:0] write_row;
    logic [1:0][1:0] write_field;
    logic [1:0][1:0] write_duration;
    logic [1:0][4:0] write_tag;
    logic [5:0] write_pair;
    logic [1:0][7:0] write_start;
    logic [1:0][4:0] write_id;
    logic [1:0] broadcast_valid;
    logic [1:0][4:0] broadcast_id;
    logic [1:0][ROW_BITS-1:0] broadcast_slot_row;
    logic [1:0][7:0] broadcast_write_start;
    logic [1:0] issue_lane_valid;
    logic [1:0][9:0] issue_lane_row;
    logic [1:0][5:0] issue_lane_pair;
    logic issue_write_valid;
    logic [4:0] issue_write_tag;
    logic [9:0] issue_write_row;

    intake u_intake (
        .clk                  (core_clk),
        .reset                (core_reset),
        .port_reset           (port_reset),
        .scan_en              (scan_en),
        .run                  (run),
        .run_next             (run_next),
        .configured           (configured),
        .applied_latency      (applied_latency),
        .rename_valid         (rename_valid),
        .rename_uop           (rename_uop),
        .rename_ready         (rename_ready),
        .payload_write_enable (payload_write_enable),
        .payload_write_address(payload_write_address),
        .payload_write_data   (payload_write_data),
        .search_row           (search_row),
        .search_found         (search_found),
        .search_start         (search_start),
        .write_lane_valid     (write_lane_valid),
        .write_fill           (write_fill),
        .write_row            (write_row),
        .write_field          (write_field),
        .write_duration       (write_duration),
        .write_tag            (write_tag),
        .write_pair           (write_pair),
        .write_start          (write_start),
        .broadcast_valid      (broadcast_valid),
        .issue_lane_valid     (issue_lane_valid),
        .issue_lane_pair      (issue_lane_pair),
        .intake_empty         (intake_empty)
    );

    // Find producers and predecessors
    logic [1:0] fill_found;
    logic [1:0] fill_booked;
    logic [1:0][4:0] fill_id;
    logic [1:0][7:0] fill_start;
    logic [1:0] previous_waiting;
    logic [1:0] previous_booked;
    logic [1:0][4:0] previous_id;
    logic [1:0][7:0] previous_start;

    arrival_predictor #(
        .CALENDAR_DEPTH(CALENDAR_DEPTH)
    ) u_arrival_predictor (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .run               (run),
        .issue_row         (issue_row),
        .write_lane_valid  (write_lane_valid),
        .write_fill        (write_fill),
        .write_row         (write_row),
        .write_tag         (write_tag),
        .write_id          (write_id),
        .lookup_row        (search_row),
        .fill_found        (fill_found),
        .fill_booked       (fill_booked),
        .fill_id           (fill_id),
        .fill_start        (fill_start),
        .duplicate_tag     (duplicate_tag),
        .broadcast_valid   (broadcast_valid),
        .broadcast_id      (broadcast_id),
        .broadcast_slot_row(broadcast_slot_row),
        .broadcast_write_start(broadcast_write_start),
        .issue_fill_valid  (issue_write_valid),
        .issue_fill_tag    (issue_write_tag)
    );

    accumulator_table u_accumulator_table (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .run             (run),
        .write_lane_valid(write_lane_valid),
        .write_fill      (write_fill),
        .write_bank      (write_field),
        .write_id        (write_id),
        .previous_waiting(previous_waiting),
        .previous_booked (previous_booked),
        .previous_id     (previous_id),
        .previous_start  (previous_start),
        .broadcast_valid (broadcast_valid),
        .broadcast_id    (broadcast_id),
        .broadcast_write_start(broadcast_write_start)
    );

    // Hold waiting micro-ops
    logic [1:0] select_valid;
    logic [1:0] select_fill;
    logic [1:0][ROW_BITS-1:0] select_offset;
    logic [1:0][9:0] select_row;
    logic [1:0][1:0] select_field;
    logic [1:0][1:0] select_duration;
    logic [1:0][4:0] select_tag;
    logic [1:0][5:0] select_pair;
    logic [1:0] book_success;
    logic [1:0][ROW_BITS-1:0] book_slot_row;
    logic [1:0][7:0] book_start;
    logic [1:0][7:0] book_write_start;

    ready_window #(
        .CALENDAR_DEPTH(CALENDAR_DEPTH)
    ) u_ready_window (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .run                (run),
        .write_lane_valid   (write_lane_valid),
        .write_fill         (write_fill),
        .write_row          (write_row),
        .write_field        (write_field),
        .write_duration     (write_duration),
        .write_tag          (write_tag),
        .write_pair         (write_pair),
        .write_start        (write_start),
        .write_id           (write_id),
        .lookup_row         (search_row),
        .fill_found         (fill_found),
        .fill_booked        (fill_booked),
        .fill_id            (fill_id),
        .fill_start         (fill_start),
        .previous_waiting   (previous_waiting),
        .previous_booked    (previous_booked),
        .previous_id        (previous_id),
        .previous_start     (previous_start),
        .select_valid       (select_valid),
        .select_fill        (select_fill),
        .select_offset      (select_offset),
        .select_row         (select_row),
        .select_field       (select_field),
        .select_duration    (select_duration),
        .select_tag         (select_tag),
        .select_pair        (select_pair),
        .book_success       (book_success),
        .book_slot_row      (book_slot_row),
        .book_start         (book_start),
        .book_write_start   (book_write_start),
        .broadcast_valid    (broadcast_valid),
        .broadcast_id       (broadcast_id),
        .broadcast_slot_row (broadcast_slot_row),
        .broadcast_write_start(broadcast_write_start),
        .window_empty       (window_empty)
    );

    // Book and issue slots
    slot_calendar #(
        .CALENDAR_DEPTH(CALENDAR_DEPTH)
    ) u_slot_calendar (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .run              (run),
        .issue_enable     (issue_enable),
        .issue_row        (issue_row),
        .select_valid     (select_valid),
        .select_fill      (select_fill),
        .select_offset    (select_offset),
        .select_row       (select_row),
        .select_field     (select_field),
        .select_duration  (select_duration),
        .select_tag       (select_tag),
        .select_pair      (select_pair),
        .book_success     (book_success),
        .book_slot_row    (book_slot_row),
        .book_start       (book_start),
        .book_write_start (book_write_start),
        .search_row       (search_row),
        .search_found     (search_found),
        .search_start     (search_start),
        .next_fill_valid  (next_fill_valid),
        .next_fill_tag    (next_fill_tag),
        .issue_lane_valid (issue_lane_valid),
        .issue_lane_row   (issue_lane_row),
        .issue_lane_pair  (issue_lane_pair),
        .issue_write_valid(issue_write_valid),
        .issue_write_tag  (issue_write_tag),
        .issue_write_row  (issue_write_row),
        .calendar_empty   (calendar_empty)
    );

    // Queue payloads
    logic [127:0] payload_data_0;
    logic [127:0] payload_data_1;

    payload_queue u_payload_queue (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (payload_write_enable),
        .write_address (payload_write_address),
        .write_data    (payload_write_data),
        .read_enable   (issue_lane_valid),
        .read_address_0(issue_lane_pair[0]),
        .read_address_1(issue_lane_pair[1]),
        .read_data_0   (payload_data_0),
        .read_data_1   (payload_data_1)
    );

    // Hold landed tile rows
    logic [127:0] landing_data;
    logic load_accept;

    assign load_accept = load_valid && load_ready;

    landing_buffer u_landing_buffer (
        .clk              (core_clk),
        .reset            (port_reset),
        .scan_en          (scan_en),
        .load_accept      (load_accept),
        .load_tag         (load_tag),
        .load_data        (load_data),
        .read_valid       (issue_write_valid),
        .read_tag         (issue_write_tag),
        .read_data        (landing_data),
        .full             (landing_full),
        .duplicate_landing(duplicate_landing),
        .release_valid    (load_release_valid),
        .release_tag      (load_release_tag)
    );

    // Read and write tile rows
    logic [511:0] bank_read_data;

    tile_regfile u_tile_regfile (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .read_valid    (issue_lane_valid),
        .read_row_0    (issue_lane_row[0]),
        .read_row_1    (issue_lane_row[1]),
        .write_valid   (issue_write_valid),
        .write_row     (issue_write_row),
        .write_data    (landing_data),
        .bank_read_data(bank_read_data)
    );

    // Drive the engine port
    operand_crossbar u_operand_crossbar (
        .clk           (core_clk),
        .reset         (port_reset),
        .scan_en       (scan_en),
        .issue_valid   (issue_lane_valid),
        .issue_bank_0  (issue_lane_row[0][9:8]),
        .issue_bank_1  (issue_lane_row[1][9:8]),
        .bank_read_data(bank_read_data),
        .payload_data_0(payload_data_0),
        .payload_data_1(payload_data_1),
        .engine_valid  (engine_valid),
        .engine_uop    (engine_uop),
        .engine_operand(engine_operand)
    );

    // Pass the return bus through
    passthrough u_passthrough (
        .clk        (core_clk),
        .in_data    (pass_in_data),
        .in_control (pass_in_control),
        .out_data   (pass_out_data),
        .out_control(pass_out_control)
    );

    // Cross to the fabric registers
    logic fabric_reset;
    logic [31:0] fabric_latency;
    logic report_valid;
    logic [66:0] report_status;

    assign fabric_reset = !fabric_rst_n;

    ahb_registers #(
        .CALENDAR_DEPTH(CALENDAR_DEPTH)
    ) u_ahb_registers (
        .clk          (fabric_clk),
        .reset        (fabric_reset),
        .scan_en      (scan_en),
        .hsel         (ahb_hsel),
        .haddr        (ahb_haddr),
        .htrans       (ahb_htrans),
        .hwrite       (ahb_hwrite),
        .hsize        (ahb_hsize),
        .hburst       (ahb_hburst),
        .hprot        (ahb_hprot),
        .hwdata       (ahb_hwdata),
        .hready       (ahb_hready),
        .hreadyout    (ahb_hreadyout),
        .hresp        (ahb_hresp),
        .hrdata       (ahb_hrdata),
        .latency      (fabric_latency),
        .report_valid (report_valid),
        .report_status(report_status),
        .irq          (ahb_irq)
    );

    config_crossing u_config_crossing (
        .fabric_clk      (fabric_clk),
        .fabric_reset    (fabric_reset),
        .fabric_latency  (fabric_latency),
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .snapshot_valid  (snapshot_valid),
        .snapshot_latency(snapshot_latency)
    );

    status_crossing u_status_crossing (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .core_status  (core_status),
        .status_taken (status_taken),
        .fabric_clk   (fabric_clk),
        .fabric_reset (fabric_reset),
        .scan_en      (scan_en),
        .report_valid (report_valid),
        .report_status(report_status)
    );

endmodule
