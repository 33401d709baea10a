module power_case (
  input  logic clk,
  input  logic en,
  input  logic a,
  output logic y
);

  power_unit u_unit (
    .clk (clk),
    .en  (en),
    .a   (a),
    .y   (y)
  );

endmodule
