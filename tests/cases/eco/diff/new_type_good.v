// Changed netlist: an AND-OR gate, which a spare takes, in front of state_4

module eco_diff_case (clk, in0, in1, in2, in3, in4, in5);
  input clk;
  input in0;
  input in1;
  input in2;
  input in3;
  input in4;
  input in5;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire q6;
  wire q7;
  wire q8;
  wire q9;
  wire n_and;
  wire n_or;
  wire n_east;
  wire n_far;

  DFFHQNx1_ASAP7_75t_L state_0 (.CLK(clk), .D(in0), .QN(q0));
  DFFHQNx1_ASAP7_75t_L state_1 (.CLK(clk), .D(in1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L state_2 (.CLK(clk), .D(in2), .QN(q2));
  DFFHQNx1_ASAP7_75t_L state_3 (.CLK(clk), .D(in3), .QN(q3));
  AO21x1_ASAP7_75t_L west_and (.A1(q0), .A2(q1), .B(q2), .Y(n_and));
  OR2x2_ASAP7_75t_L west_or (.A(q2), .B(q3), .Y(n_or));
  DFFHQNx1_ASAP7_75t_L state_4 (.CLK(clk), .D(n_and), .QN(q4));
  DFFHQNx1_ASAP7_75t_L state_5 (.CLK(clk), .D(n_or), .QN(q5));

  DFFHQNx1_ASAP7_75t_L state_6 (.CLK(clk), .D(in4), .QN(q6));
  DFFHQNx1_ASAP7_75t_L state_7 (.CLK(clk), .D(in5), .QN(q7));
  AND2x2_ASAP7_75t_L east_and (.A(q6), .B(q7), .Y(n_east));
  DFFHQNx1_ASAP7_75t_L state_8 (.CLK(clk), .D(n_east), .QN(q8));

  NOR2x1_ASAP7_75t_L west_far (.A(q2), .B(q3), .Y(n_far));
  DFFHQNx1_ASAP7_75t_L state_9 (.CLK(clk), .D(n_far), .QN(q9));
endmodule
