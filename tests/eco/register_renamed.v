// expect: ^flop u_reg_port\.control_small_batch\$_DFFE_PP_ 
// expect-absent: control_enable|_20_
module yalu_eco_case(reg_clk, reg_write, reg_wdata, reg_rdata);
  input reg_clk;
  wire reg_clk;
  input reg_write;
  wire reg_write;
  input [1:0] reg_wdata;
  wire [1:0] reg_wdata;
  output [1:0] reg_rdata;
  wire [1:0] reg_rdata;
  wire \u_reg_port._0_ ;
  wire \u_reg_port._1_ ;
  wire \u_reg_port._3_ ;
  wire \u_reg_port._10_ ;
  wire \u_reg_port._11_ ;
  wire \u_reg_port._12_ ;
  wire \u_reg_port.control_small_batch ;
  DFFHQNx1_ASAP7_75t_L \u_reg_port._20_  (
    .CLK(reg_clk),
    .D(\u_reg_port._1_ ),
    .QN(\u_reg_port._0_ )
  );
  INVx1_ASAP7_75t_L \u_reg_port._5_  (
    .A(\u_reg_port._0_ ),
    .Y(reg_rdata[0])
  );
  INVx1_ASAP7_75t_L \u_reg_port._6_  (
    .A(reg_write),
    .Y(\u_reg_port._3_ )
  );
  AO22x1_ASAP7_75t_L \u_reg_port._7_  (
    .A1(reg_write),
    .A2(reg_wdata[0]),
    .B1(\u_reg_port._3_ ),
    .B2(reg_rdata[0]),
    .Y(\u_reg_port._1_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_reg_port.control_small_batch$_DFFE_PP_  (
    .CLK(reg_clk),
    .D(\u_reg_port._11_ ),
    .QN(\u_reg_port._10_ )
  );
  INVx1_ASAP7_75t_L \u_reg_port._12_  (
    .A(\u_reg_port._10_ ),
    .Y(\u_reg_port.control_small_batch )
  );
  AO22x1_ASAP7_75t_L \u_reg_port._13_  (
    .A1(reg_write),
    .A2(reg_wdata[1]),
    .B1(\u_reg_port._3_ ),
    .B2(\u_reg_port.control_small_batch ),
    .Y(\u_reg_port._11_ )
  );
  TIELOx1_ASAP7_75t_L \u_reg_port._14_  (
    .L(reg_rdata[1])
  );
endmodule
