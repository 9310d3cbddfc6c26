// Tile register file

module tile_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   read_valid,
  input  logic [9:0]   read_row_0,
  input  logic [9:0]   read_row_1,
  input  logic         write_valid,
  input  logic [9:0]   write_row,
  input  logic [127:0] write_data,
  output logic [511:0] bank_read_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0] lane0_read;
  logic [BANKS-1:0] lane1_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_access;
  logic [7:0]       access_index [BANKS];

  // decode the access of each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane0_read[bank] = read_valid[0] && (read_row_0[9:8] == 2'(bank));
      lane1_read[bank] = read_valid[1] && (read_row_1[9:8] == 2'(bank));
      bank_write[bank] = write_valid && (write_row[9:8] == 2'(bank));
      bank_access[bank] = lane0_read[bank] || lane1_read[bank] || bank_write[bank];
      access_index[bank] = ({8{lane0_read[bank]}} & read_row_0[7:0])
                         | ({8{lane1_read[bank]}} & read_row_1[7:0])
                         | ({8{bank_write[bank]}} & write_row[7:0]);
    end
  end

  // Check one access per bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if ((^{read_valid, write_valid}) !== 1'bx) begin
        assert (!(lane0_read[bank] && lane1_read[bank]) && !(bank_write[bank] && (lane0_read[bank] || lane1_read[bank])))
          else $error("tile bank %0d has more than one access in one cycle", bank);
      end
    end
  end

  // register the macro controls
  logic [BANKS-1:0] macro_enable;
  logic [BANKS-1:0] macro_write;

  always_ff @(posedge clk) begin
    macro_enable <= bank_access;
    macro_write <= bank_write;
  end

  logic [7:0]   macro_address [BANKS];
  logic [127:0] macro_write_data [BANKS];
  logic [BANKS-1:0] address_clk;
  logic [BANKS-1:0] data_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // register the address on any access
    clock_gate u_address_gate (
      .clk(clk),
      .enable(bank_access[bank]),
      .test_enable(scan_en),
      .gated_clk(address_clk[bank])
    );

    logic [7:0] address;

    always_ff @(posedge address_clk[bank]) begin
      address <= access_index[bank];
    end

    assign macro_address[bank] = address;

    // register the write data on a write
    clock_gate u_data_gate (
      .clk(clk),
      .enable(bank_write[bank]),
      .test_enable(scan_en),
      .gated_clk(data_clk[bank])
    );

    logic [127:0] data;

    always_ff @(posedge data_clk[bank]) begin
      data <= write_data;
    end

    assign macro_write_data[bank] = data;

  end

  // bank 0 macros
  sram_256x64 u_sram_0 (
    .clk(clk),
    .chip_enable(macro_enable[0]),
    .write_enable(macro_write[0]),
    .address(macro_address[0]),
    .write_data(macro_write_data[0][63:0]),
    .read_data(bank_read_data[63:0])
  );

  sram_256x64 u_sram_1 (
    .clk(clk),
    .chip_enable(macro_enable[0]),
    .write_enable(macro_write[0]),
    .address(macro_address[0]),
    .write_data(macro_write_data[0][127:64]),
    .read_data(bank_read_data[127:64])
  );

  // bank 1 macros
  sram_256x64 u_sram_2 (
    .clk(clk),
    .chip_enable(macro_enable[1]),
    .write_enable(macro_write[1]),
    .address(macro_address[1]),
    .write_data(macro_write_data[1][63:0]),
    .read_data(bank_read_data[191:128])
  );

  sram_256x64 u_sram_3 (
    .clk(clk),
    .chip_enable(macro_enable[1]),
    .write_enable(macro_write[1]),
    .address(macro_address[1]),
    .write_data(macro_write_data[1][127:64]),
    .read_data(bank_read_data[255:192])
  );

  // bank 2 macros
  sram_256x64 u_sram_4 (
    .clk(clk),
    .chip_enable(macro_enable[2]),
    .write_enable(macro_write[2]),
    .address(macro_address[2]),
    .write_data(macro_write_data[2][63:0]),
    .read_data(bank_read_data[319:256])
  );

  sram_256x64 u_sram_5 (
    .clk(clk),
    .chip_enable(macro_enable[2]),
    .write_enable(macro_write[2]),
    .address(macro_address[2]),
    .write_data(macro_write_data[2][127:64]),
    .read_data(bank_read_data[383:320])
  );

  // bank 3 macros
  sram_256x64 u_sram_6 (
    .clk(clk),
    .chip_enable(macro_enable[3]),
    .write_enable(macro_write[3]),
    .address(macro_address[3]),
    .write_data(macro_write_data[3][63:0]),
    .read_data(bank_read_data[447:384])
  );

  sram_256x64 u_sram_7 (
    .clk(clk),
    .chip_enable(macro_enable[3]),
    .write_enable(macro_write[3]),
    .address(macro_address[3]),
    .write_data(macro_write_data[3][127:64]),
    .read_data(bank_read_data[511:448])
  );

endmodule
