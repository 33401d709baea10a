// Changed netlist of the apply tests: a cone of three gates, an AND and a NOR into an OR, in front of state_4

module eco_apply_case (clk, in0, in1, in2, in3, out0, out1);
  input clk;
  input in0;
  input in1;
  input in2;
  input in3;
  output out0;
  output out1;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire n_and;
  wire n_or;
  wire n_left;
  wire n_right;

  DFFHQNx1_ASAP7_75t_L state_0 (.CLK(clk), .D(in0), .QN(q0));
  DFFHQNx1_ASAP7_75t_L state_1 (.CLK(clk), .D(in1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L state_2 (.CLK(clk), .D(in2), .QN(q2));
  DFFHQNx1_ASAP7_75t_L state_3 (.CLK(clk), .D(in3), .QN(q3));
  AND2x2_ASAP7_75t_L gate_and (.A(q0), .B(q2), .Y(n_left));
  NOR2x1_ASAP7_75t_L gate_nor (.A(q1), .B(q3), .Y(n_right));
  OR2x2_ASAP7_75t_L gate_join (.A(n_left), .B(n_right), .Y(n_and));
  OR2x2_ASAP7_75t_L gate_or (.A(q2), .B(q3), .Y(n_or));
  DFFHQNx1_ASAP7_75t_L state_4 (.CLK(clk), .D(n_and), .QN(out0));
  DFFHQNx1_ASAP7_75t_L state_5 (.CLK(clk), .D(n_or), .QN(out1));
endmodule
