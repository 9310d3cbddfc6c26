// Operand crossbar

module operand_crossbar (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   issue_valid,
  input  logic [1:0]   issue_bank_0,
  input  logic [1:0]   issue_bank_1,
  input  logic [511:0] bank_read_data,
  input  logic [127:0] payload_data_0,
  input  logic [127:0] payload_data_1,
  output logic [1:0]   engine_valid,
  output logic [255:0] engine_uop,
  output logic [255:0] engine_operand
);

  localparam int BANKS = 4;
  localparam int LANES = 2;

  // delay the issue (stage k holds cycle c + k + 1)
  logic [1:0] valid_stage [4];
  logic [1:0] bank_0_stage [3];
  logic [1:0] bank_1_stage [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        valid_stage[stage] <= '0;
      end
    end else begin
      valid_stage[0] <= issue_valid;
      for (int stage = 1; stage < 4; stage++) begin
        valid_stage[stage] <= valid_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_0_stage[0] <= issue_bank_0;
    bank_1_stage[0] <= issue_bank_1;
    for (int stage = 1; stage < 3; stage++) begin
      bank_0_stage[stage] <= bank_0_stage[stage - 1];
      bank_1_stage[stage] <= bank_1_stage[stage - 1];
    end
  end

  // capture the banks being read (cycle c + 3)
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_clk;
  logic [127:0]     bank_output [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = (valid_stage[1][0] && (bank_0_stage[1] == 2'(bank)))
                     || (valid_stage[1][1] && (bank_1_stage[1] == 2'(bank)));
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    clock_gate u_gate (
      .clk(clk),
      .enable(bank_read[bank]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[bank])
    );

    logic [127:0] data;

    always_ff @(posedge bank_clk[bank]) begin
      data <= bank_read_data[128*bank +: 128];
    end

    assign bank_output[bank] = data;
  end

  // select each lane's bank (cycle c + 4)
  logic [1:0]       lane_bank [LANES];
  logic [LANES-1:0] crossbar_clk;
  logic [LANES-1:0] engine_clk;
  logic [127:0]     crossbar_data [LANES];
  logic [127:0]     payload_data [LANES];
  logic [127:0]     lane_uop [LANES];
  logic [127:0]     lane_operand [LANES];

  assign lane_bank[0] = bank_0_stage[2];
  assign lane_bank[1] = bank_1_stage[2];
  assign payload_data[0] = payload_data_0;
  assign payload_data[1] = payload_data_1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_crossbar_gate (
      .clk(clk),
      .enable(valid_stage[2][lane]),
      .test_enable(scan_en),
      .gated_clk(crossbar_clk[lane])
    );

    logic [127:0] selected;

    always_ff @(posedge crossbar_clk[lane]) begin
      selected <= bank_output[lane_bank[lane]];
    end

    assign crossbar_data[lane] = selected;

    // An issue that the reset cancels must not reach the idle port either, so the engine
    // flops load only out of reset.
    clock_gate u_engine_gate (
      .clk(clk),
      .enable(valid_stage[3][lane] && !reset),
      .test_enable(scan_en),
      .gated_clk(engine_clk[lane])
    );

    logic [127:0] uop;
    logic [127:0] operand;

    always_ff @(posedge engine_clk[lane]) begin
      uop <= payload_data[lane];
      operand <= crossbar_data[lane];
    end

    assign lane_uop[lane] = uop;
    assign lane_operand[lane] = operand;
  end

  // drive the engine port (cycle c + 5)
  assign engine_uop = {lane_uop[1], lane_uop[0]};
  assign engine_operand = {lane_operand[1], lane_operand[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= valid_stage[3];
    end
  end

endmodule
