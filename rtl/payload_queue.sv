// Payload queue

module payload_queue (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [1:0]   read_enable,
  input  logic [5:0]   read_address_0,
  input  logic [5:0]   read_address_1,
  output logic [127:0] read_data_0,
  output logic [127:0] read_data_1
);

  // The read is delayed by three stages so that the macro output arrives in the cycle before the
  // engine port flops. The stages run freely, which costs less than a clock gate per stage.
  localparam int STAGES = 3;

  logic [1:0] enable_stage [STAGES];
  logic [5:0] address_0_stage [STAGES];
  logic [5:0] address_1_stage [STAGES];

  // delay the read request
  always_ff @(posedge clk) begin
    enable_stage[0] <= read_enable;
    address_0_stage[0] <= read_address_0;
    address_1_stage[0] <= read_address_1;
    for (int stage = 1; stage < STAGES; stage++) begin
      enable_stage[stage] <= enable_stage[stage - 1];
      address_0_stage[stage] <= address_0_stage[stage - 1];
      address_1_stage[stage] <= address_1_stage[stage - 1];
    end
  end

  // lane 0 macros
  sram_64x64_2clk u_sram_0 (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[63:0]),
    .read_clk(clk),
    .read_enable(enable_stage[STAGES - 1][0]),
    .read_address(address_0_stage[STAGES - 1]),
    .read_data(read_data_0[63:0])
  );

  sram_64x64_2clk u_sram_1 (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[127:64]),
    .read_clk(clk),
    .read_enable(enable_stage[STAGES - 1][0]),
    .read_address(address_0_stage[STAGES - 1]),
    .read_data(read_data_0[127:64])
  );

  // lane 1 macros
  sram_64x64_2clk u_sram_2 (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[191:128]),
    .read_clk(clk),
    .read_enable(enable_stage[STAGES - 1][1]),
    .read_address(address_1_stage[STAGES - 1]),
    .read_data(read_data_1[63:0])
  );

  sram_64x64_2clk u_sram_3 (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[255:192]),
    .read_clk(clk),
    .read_enable(enable_stage[STAGES - 1][1]),
    .read_address(address_1_stage[STAGES - 1]),
    .read_data(read_data_1[127:64])
  );

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
