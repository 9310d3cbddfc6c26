// Configuration crossing

module config_crossing (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic [31:0] fabric_latency,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        snapshot_valid,
  output logic [31:0] snapshot_latency
);

  // After a reset of one side alone the core can still take an acknowledge from before it, up to
  // three core cycles after the acknowledge falls (two synchronizer stages and the take). The
  // fabric therefore keeps the held latency for two fabric cycles (4 ns, more than 3.5 ns)
  // after its acknowledge falls, and also after its own reset.
  localparam int HOLD_CYCLES = 2;

  logic request;
  logic acknowledge;

  // synchronize the request
  logic request_seen;

  bit_synchronizer u_request_sync (
    .clk(fabric_clk),
    .d(request),
    .q(request_seen)
  );

  // answer the request
  logic                   loaded;
  logic [HOLD_CYCLES-2:0] acknowledge_history;
  logic                   quiet;
  logic                   capture;
  logic [31:0]            held_latency;

  assign quiet = !acknowledge && !(|acknowledge_history);
  assign capture = request_seen && !loaded && quiet;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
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
    .clk(fabric_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_latency <= fabric_latency;
  end

  // synchronize the acknowledge
  logic acknowledge_seen;

  bit_synchronizer u_acknowledge_sync (
    .clk(core_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // request again once the acknowledge has fallen
  logic take;

  assign take = request && acknowledge_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      request <= !acknowledge_seen;
      snapshot_valid <= take;
    end
  end

  // Take nothing in reset, so that the output changes only with a pulse.
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(take && !core_reset),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_latency <= held_latency;
  end

endmodule
