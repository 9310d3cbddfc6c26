// Landing buffer

module landing_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_accept,
  input  logic [4:0]   load_tag,
  input  logic [127:0] load_data,
  input  logic         read_valid,
  input  logic [4:0]   read_tag,
  output logic [127:0] read_data,
  output logic [31:0]  full,
  output logic         duplicate_landing,
  output logic         release_valid,
  output logic [4:0]   release_tag
);

  localparam int ENTRIES = 32;

  // decode landing and read
  logic [ENTRIES-1:0] landing;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_read;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      landing[entry] = load_accept && (load_tag == 5'(entry));
      entry_read[entry] = read_valid && (read_tag == 5'(entry));
    end
  end

  // A landing on an entry that is full in this cycle is dropped, also when the entry is being
  // read for its FILL write in the same cycle.
  assign entry_write = landing & ~full;

  // update the full flags
  always_ff @(posedge clk) begin
    if (reset) begin
      full <= '0;
    end else begin
      full <= (full & ~entry_read) | entry_write;
    end
  end

  // flag a dropped landing
  always_ff @(posedge clk) begin
    duplicate_landing <= |(landing & full);
  end

  // write the entry data
  logic [127:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= load_data;
    end

    assign entry_data[entry] = data;
  end

  // read for the FILL write
  assign read_data = entry_data[read_tag];

  // release the tag
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= read_valid;
    end
  end

  logic release_clk;

  clock_gate u_release_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_tag <= read_tag;
  end

endmodule
