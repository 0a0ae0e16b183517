module yalu_eco_case (reg_clk,
    reg_write,
    reg_rdata,
    reg_wdata);
 input reg_clk;
 input reg_write;
 output [1:0] reg_rdata;
 input [1:0] reg_wdata;

 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;

 DFFHQNx1_ASAP7_75t_L \u_reg_port.control_enable$_DFFE_PP_  (.CLK(reg_clk),
    .D(_1_),
    .QN(_0_));
 INVx1_ASAP7_75t_L \u_reg_port._5_  (.A(_0_),
    .Y(net4));
 INVx1_ASAP7_75t_L \u_reg_port._6_  (.A(net3),
    .Y(_3_));
 AO22x1_ASAP7_75t_L \u_reg_port._7_  (.A1(net3),
    .A2(net1),
    .B1(_3_),
    .B2(net4),
    .Y(_1_));
 TIELOx1_ASAP7_75t_L \u_reg_port._8_  (.L(net5));
 BUFx4_ASAP7_75t_R input1 (.A(reg_wdata[0]),
    .Y(net1));
 BUFx4_ASAP7_75t_R input2 (.A(reg_wdata[1]),
    .Y(net2));
 BUFx4_ASAP7_75t_R input3 (.A(reg_write),
    .Y(net3));
 BUFx4_ASAP7_75t_R output4 (.A(net4),
    .Y(reg_rdata[0]));
 BUFx4_ASAP7_75t_R output5 (.A(net5),
    .Y(reg_rdata[1]));
endmodule
