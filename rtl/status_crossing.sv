// Status crossing

module status_crossing (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [66:0] core_status,
  output logic        status_taken,
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        scan_en,
  output logic        report_valid,
  output logic [66:0] report_status
);

  // After a reset of one side alone the fabric can still take an acknowledge from before it, up
  // to three fabric cycles after the acknowledge falls (two synchronizer stages and the take).
  // The core therefore keeps the held status for six core cycles (7.1 ns, more than 6 ns) after
  // its acknowledge falls, and also after its own reset.
  localparam int HOLD_CYCLES = 6;

  logic request;
  logic acknowledge;

  // synchronize the request
  logic request_seen;

  bit_synchronizer u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // answer the request
  logic                   loaded;
  logic [HOLD_CYCLES-2:0] acknowledge_history;
  logic                   quiet;
  logic                   capture;
  logic [66:0]            held_status;

  assign quiet = !acknowledge && !(|acknowledge_history);
  assign capture = request_seen && !loaded && quiet;
  assign status_taken = capture;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loaded <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_history <= '1;
    end else begin
      loaded <= request_seen && (loaded || capture);
      acknowledge <= request_seen && loaded;
      acknowledge_history <= (HOLD_CYCLES-1)'({acknowledge_history, acknowledge});
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_status <= core_status;
  end

  // synchronize the acknowledge
  logic acknowledge_seen;

  bit_synchronizer u_acknowledge_sync (
    .clk(fabric_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // request again once the acknowledge has fallen
  logic take;

  assign take = request && acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      request <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      request <= !acknowledge_seen;
      report_valid <= take;
    end
  end

  // Take nothing in reset, so that the output changes only with a pulse.
  logic report_clk;

  clock_gate u_report_gate (
    .clk(fabric_clk),
    .enable(take && !fabric_reset),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_status <= held_status;
  end

endmodule
