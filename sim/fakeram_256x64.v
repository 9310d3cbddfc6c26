// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  // A write replaces the whole word. Read data is unknown after a cycle without a read, so that
  // a consumer that samples it at the wrong cycle sees X in a four-state simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      memory[addr_in] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
