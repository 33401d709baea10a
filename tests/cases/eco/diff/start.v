// Start of the comparison tests: west and east registers, one beside the east module fed from the west, a spare module near each and a reserve gate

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
  wire spare_control_tie_0_low;
  wire spare_control_tie_1_low;
  wire spare_result_tie_0_low;
  wire reserve_tie_0_low;

  DFFHQNx1_ASAP7_75t_L state_0 (.CLK(clk), .D(in0), .QN(q0));
  DFFHQNx1_ASAP7_75t_L state_1 (.CLK(clk), .D(in1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L state_2 (.CLK(clk), .D(in2), .QN(q2));
  DFFHQNx1_ASAP7_75t_L state_3 (.CLK(clk), .D(in3), .QN(q3));
  AND2x2_ASAP7_75t_L west_and (.A(q0), .B(q1), .Y(n_and));
  OR2x2_ASAP7_75t_L west_or (.A(q2), .B(q3), .Y(n_or));
  DFFHQNx1_ASAP7_75t_L state_4 (.CLK(clk), .D(n_and), .QN(q4));
  DFFHQNx1_ASAP7_75t_L state_5 (.CLK(clk), .D(n_or), .QN(q5));

  DFFHQNx1_ASAP7_75t_L state_6 (.CLK(clk), .D(in4), .QN(q6));
  DFFHQNx1_ASAP7_75t_L state_7 (.CLK(clk), .D(in5), .QN(q7));
  AND2x2_ASAP7_75t_L east_and (.A(q6), .B(q7), .Y(n_east));
  DFFHQNx1_ASAP7_75t_L state_8 (.CLK(clk), .D(n_east), .QN(q8));

  NOR2x1_ASAP7_75t_L west_far (.A(q2), .B(q3), .Y(n_far));
  DFFHQNx1_ASAP7_75t_L state_9 (.CLK(clk), .D(n_far), .QN(q9));

  TIELOx1_ASAP7_75t_L spare_control_tie_0 (.L(spare_control_tie_0_low));
  TIELOx1_ASAP7_75t_L spare_control_tie_1 (.L(spare_control_tie_1_low));
  INVx2_ASAP7_75t_L spare_control_0 (.A(spare_control_tie_0_low));
  INVx2_ASAP7_75t_L spare_control_1 (.A(spare_control_tie_0_low));
  BUFx4_ASAP7_75t_L spare_control_2 (.A(spare_control_tie_0_low));
  NAND2x1_ASAP7_75t_L spare_control_3 (.A(spare_control_tie_0_low), .B(spare_control_tie_0_low));
  NOR2x1_ASAP7_75t_L spare_control_4 (.A(spare_control_tie_0_low), .B(spare_control_tie_0_low));
  AND2x2_ASAP7_75t_L spare_control_5 (.A(spare_control_tie_0_low), .B(spare_control_tie_0_low));
  OR2x2_ASAP7_75t_L spare_control_6 (.A(spare_control_tie_0_low), .B(spare_control_tie_0_low));
  AO21x1_ASAP7_75t_L spare_control_7 (.A1(spare_control_tie_1_low), .A2(spare_control_tie_1_low), .B(spare_control_tie_1_low));
  AO33x2_ASAP7_75t_L spare_control_8 (.A1(spare_control_tie_1_low), .A2(spare_control_tie_1_low), .A3(spare_control_tie_1_low), .B1(spare_control_tie_1_low), .B2(spare_control_tie_1_low), .B3(spare_control_tie_1_low));

  TIELOx1_ASAP7_75t_L spare_result_tie_0 (.L(spare_result_tie_0_low));
  INVx2_ASAP7_75t_L spare_result_0 (.A(spare_result_tie_0_low));
  BUFx4_ASAP7_75t_L spare_result_1 (.A(spare_result_tie_0_low));
  XOR2x1_ASAP7_75t_L spare_result_2 (.A(spare_result_tie_0_low), .B(spare_result_tie_0_low));

  TIELOx1_ASAP7_75t_L reserve_tie_0 (.L(reserve_tie_0_low));
  MAJx2_ASAP7_75t_L reserve_0 (.A(reserve_tie_0_low), .B(reserve_tie_0_low), .C(reserve_tie_0_low));
endmodule
