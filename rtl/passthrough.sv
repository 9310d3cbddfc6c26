// Return bus pass-through

module passthrough (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_control,
  output logic [511:0] out_data,
  output logic [31:0]  out_control
);

  logic [511:0] first_data;
  logic [31:0]  first_control;

  always_ff @(posedge clk) begin
    first_data <= in_data;
    first_control <= in_control;
    out_data <= first_data;
    out_control <= first_control;
  end

endmodule
