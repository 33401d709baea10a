module power_case (clk,
    en,
    a,
    y);
 input clk;
 input en;
 input a;
 output y;

 wire clknet_0_clk;
 wire gclk;
 wire en_buffered;
 wire a_buffered;
 wire held;
 wire sum;
 wire data_n;
 wire tie_low;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_unit.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(en_buffered),
    .SE(tie_low),
    .GCLK(gclk));
 DFFHQNx1_ASAP7_75t_L \u_unit.data$_DFF_P_  (.CLK(gclk),
    .D(held),
    .QN(data_n));
 NAND2xp5_ASAP7_75t_SL _1_ (.A(a_buffered),
    .B(data_n),
    .Y(sum));
 BUFx2_ASAP7_75t_L hold1 (.A(sum),
    .Y(held));
 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(a_buffered));
 BUFx2_ASAP7_75t_L input2 (.A(en),
    .Y(en_buffered));
 BUFx2_ASAP7_75t_L output3 (.A(data_n),
    .Y(y));
 TIELOx1_ASAP7_75t_L tie1 (.L(tie_low));
endmodule
