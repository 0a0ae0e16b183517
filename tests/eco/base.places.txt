u_reg_port.control_enable$_DFFE_PP_ 20.000 10.000
u_reg_port._5_ 22.000 10.000
u_reg_port._6_ 18.000 12.000
u_reg_port._7_ 19.000 10.000
u_reg_port._8_ 24.000 12.000
input1 1.000 10.000
input2 1.000 12.000
input3 1.000 14.000
output4 40.000 10.000
output5 40.000 12.000
