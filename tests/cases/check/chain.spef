// ----------------------------------------------------------------------------
// chain.spef : chain test design in nanoseconds, picofarads and kilohms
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
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 n2
*3 b1
*4 b2
*5 u\/x\[0\]
*6 i1
*7 din
*8 dout

*PORTS
din I
dout O

// n1 and n2 are the nets of two_nets.spef in these units
*D_NET *1 0.0035
*CONN
*I *3:Y O
*I *4:A I
*I *5:A I
*N *1:1 *C 2.0 2.0
*CAP
1 *3:Y 0.0005
2 *1:1 0.001
3 *4:A 0.0005
4 *5:A 0.001
5 *1:1 *2:1 0.0005
*RES
1 *3:Y *1:1 0.1
2 *1:1 *4:A 0.2
3 *1:1 *5:A 0.3
*END

*D_NET *2 0.0014
*CONN
*I *4:Y O
*I *6:A I
*CAP
1 *4:Y 0.0002
2 *2:1 0.0008
3 *6:A 0.0004
*RES
1 *4:Y *2:1 0.05
2 *2:1 *6:A 0.15
*END

*D_NET *7 0.0008
*CONN
*P *7 I
*I *3:A I
*CAP
1 *7 0.0004
2 *3:A 0.0004
*RES
1 *7 *3:A 0.04
*END

*D_NET *8 0.0006
*CONN
*I *6:Y O
*P *8 O
*CAP
1 *6:Y 0.0003
2 *8 0.0003
*RES
1 *6:Y *8 0.03
*END
