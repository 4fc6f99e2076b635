// ----------------------------------------------------------------------------
// two_nets.spef : two nets of the chain test design
// ----------------------------------------------------------------------------

*SPEF "IEEE 1481-1998"
*DESIGN "chain"
*DATE "none"
*VENDOR "reclaim tests"
*PROGRAM "written by hand"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 n2
*3 b1
*4 b2
*5 u\/x\[0\]
*6 i1

*PORTS
din I
dout O

// driver b1, two loads through one branch point
*D_NET *1 3.5
*CONN
*I *3:Y O *C 1.0 2.0 *D BUFx2_ASAP7_75t_R
*I *4:A I *C 3.0 2.0 *L 0.5 *D BUFx2_ASAP7_75t_R
*I *5:A I *L 0.6
*N *1:1 *C 2.0 2.0
*CAP
1 *3:Y 0.5
2 *1:1 1.0
3 *4:A 0.5
4 *5:A 1.0
5 *1:1 *2:1 0.5
*RES
1 *3:Y *1:1 100
2 *1:1 *4:A 200
3 *1:1 *5:A 300
*END

*D_NET *2 1.4
*CONN
*I *4:Y O
*I *6:A I
*CAP
1 *4:Y 0.2
2 *2:1 0.8
3 *6:A 0.4
*RES
1 *4:Y *2:1 50
2 *2:1 *6:A 150
*END
