*SPEF "ieee 1481-1999"
*DESIGN "takeback_direction"
*VENDOR "abutfix tests"
*PROGRAM "abutfix tests"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk_root
*2 clk_launch
*3 clk_trunk
*4 clk_capture
*5 d_1
*6 d_2
*7 away_net
*8 toward_net
*9 shuffle_net
*10 root_net
*20 clock_root
*21 launch_leaf
*22 capture_trunk
*23 capture_leaf
*24 launch_reg
*25 data_buffer
*26 capture_reg
*27 away
*28 toward
*29 shuffle
*30 root
*31 away_driver
*32 toward_driver
*33 shuffle_driver
*34 root_driver


*D_NET *1 0.004600
*CONN
*I *20:Y O *D BUFx4_ASAP7_75t_R
*I *21:A I *L 0.0006
*I *22:A I *L 0.0006
*CAP
1 *1:1 0.004000
2 *1:1 *10:1 0.000600
*RES
1 *20:Y *1:1 4.0
2 *1:1 *21:A 4.0
3 *1:1 *22:A 4.0
*END

*D_NET *2 0.001200
*CONN
*I *21:Y O *D BUFx2_ASAP7_75t_R
*I *24:CLK I *L 0.0006
*CAP
1 *2:1 0.001200
*RES
1 *21:Y *2:1 4.0
2 *2:1 *24:CLK 4.0
*END

*D_NET *3 0.002000
*CONN
*I *22:Y O *D BUFx2_ASAP7_75t_R
*I *23:A I *L 0.0006
*CAP
1 *3:1 0.002000
*RES
1 *22:Y *3:1 4.0
2 *3:1 *23:A 4.0
*END

*D_NET *4 0.001200
*CONN
*I *23:Y O *D BUFx2_ASAP7_75t_R
*I *26:CLK I *L 0.0006
*CAP
1 *4:1 0.001200
*RES
1 *23:Y *4:1 4.0
2 *4:1 *26:CLK 4.0
*END

*D_NET *5 0.003200
*CONN
*I *24:QN O *D DFFHQNx1_ASAP7_75t_R
*I *25:A I *L 0.0006
*CAP
1 *5:1 0.003000
2 *5:1 *7:1 0.000200
*RES
1 *24:QN *5:1 4.0
2 *5:1 *25:A 4.0
*END

*D_NET *6 0.003950
*CONN
*I *25:Y O *D BUFx2_ASAP7_75t_R
*I *26:D I *L 0.0006
*CAP
1 *6:1 0.003000
2 *6:1 *8:1 0.000500
3 *6:1 *9:1 0.000450
*RES
1 *25:Y *6:1 4.0
2 *6:1 *26:D 4.0
*END

*D_NET *7 0.002700
*CONN
*I *31:Y O *D BUFx2_ASAP7_75t_R
*I *27:A I *L 0.0006
*CAP
1 *7:1 0.002500
2 *7:1 *5:1 0.000200
*RES
1 *31:Y *7:1 4.0
2 *7:1 *27:A 4.0
*END

*D_NET *8 0.003000
*CONN
*I *32:Y O *D BUFx2_ASAP7_75t_R
*I *28:A I *L 0.0006
*CAP
1 *8:1 0.002500
2 *8:1 *6:1 0.000500
*RES
1 *32:Y *8:1 4.0
2 *8:1 *28:A 4.0
*END

*D_NET *9 0.002950
*CONN
*I *33:Y O *D BUFx2_ASAP7_75t_R
*I *29:A I *L 0.0006
*CAP
1 *9:1 0.002500
2 *9:1 *6:1 0.000450
*RES
1 *33:Y *9:1 4.0
2 *9:1 *29:A 4.0
*END

*D_NET *10 0.003100
*CONN
*I *34:Y O *D BUFx2_ASAP7_75t_R
*I *30:A I *L 0.0006
*CAP
1 *10:1 0.002500
2 *10:1 *1:1 0.000600
*RES
1 *34:Y *10:1 4.0
2 *10:1 *30:A 4.0
*END
