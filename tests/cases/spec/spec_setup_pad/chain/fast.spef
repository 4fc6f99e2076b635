*SPEF "IEEE 1481-1998"
*DESIGN "chain"
*DATE "-"
*VENDOR "-"
*PROGRAM "-"
*VERSION "-"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET in_p 0.800
*CONN
*P in_p I
*I pp:A I
*CAP
1 in_p:1 0.800
*RES
1 in_p:1 in_p 0.050
2 in_p:1 pp:A 0.050
*END

*D_NET in_w 0.800
*CONN
*P in_w I
*I pw:A I
*CAP
1 in_w:1 0.800
*RES
1 in_w:1 in_w 0.050
2 in_w:1 pw:A 0.050
*END

*D_NET dp 0.800
*CONN
*I op:Y O
*P dp O
*CAP
1 dp:1 0.800
*RES
1 dp:1 op:Y 0.050
2 dp:1 dp 0.050
*END

*D_NET d1 0.800
*CONN
*I o1:Y O
*P d1 O
*CAP
1 d1:1 0.800
*RES
1 d1:1 o1:Y 0.050
2 d1:1 d1 0.050
*END

*D_NET d2 0.800
*CONN
*I o2:Y O
*P d2 O
*CAP
1 d2:1 0.800
*RES
1 d2:1 o2:Y 0.050
2 d2:1 d2 0.050
*END

*D_NET d3 0.800
*CONN
*I o3:Y O
*P d3 O
*CAP
1 d3:1 0.800
*RES
1 d3:1 o3:Y 0.050
2 d3:1 d3 0.050
*END

*D_NET d4 0.800
*CONN
*I o4:Y O
*P d4 O
*CAP
1 d4:1 0.800
*RES
1 d4:1 o4:Y 0.050
2 d4:1 d4 0.050
*END

*D_NET dw 0.800
*CONN
*I ow:Y O
*P dw O
*CAP
1 dw:1 0.800
*RES
1 dw:1 ow:Y 0.050
2 dw:1 dw 0.050
*END

*D_NET nP0 0.800
*CONN
*I pp:Y O
*I k1:A I
*CAP
1 nP0:1 0.800
*RES
1 nP0:1 pp:Y 0.050
2 nP0:1 k1:A 0.050
*END

*D_NET nP1 0.800
*CONN
*I k1:Y O
*I o1:A I
*I k2:A I
*CAP
1 nP1:1 0.800
*RES
1 nP1:1 k1:Y 0.050
2 nP1:1 o1:A 0.050
3 nP1:1 k2:A 0.050
*END

*D_NET nP2 0.800
*CONN
*I k2:Y O
*I o2:A I
*I k3:A I
*CAP
1 nP2:1 0.800
*RES
1 nP2:1 k2:Y 0.050
2 nP2:1 o2:A 0.050
3 nP2:1 k3:A 0.050
*END

*D_NET nP3 0.800
*CONN
*I k3:Y O
*I o3:A I
*I k4:A I
*CAP
1 nP3:1 0.800
*RES
1 nP3:1 k3:Y 0.050
2 nP3:1 o3:A 0.050
3 nP3:1 k4:A 0.050
*END

*D_NET nP4 0.800
*CONN
*I k4:Y O
*I o4:A I
*I k5:A I
*CAP
1 nP4:1 0.800
*RES
1 nP4:1 k4:Y 0.050
2 nP4:1 o4:A 0.050
3 nP4:1 k5:A 0.050
*END

*D_NET nP5 0.800
*CONN
*I k5:Y O
*I op:A I
*CAP
1 nP5:1 0.800
*RES
1 nP5:1 k5:Y 0.050
2 nP5:1 op:A 0.050
*END

*D_NET nW 0.800
*CONN
*I pw:Y O
*I ow:A I
*CAP
1 nW:1 0.800
*RES
1 nW:1 pw:Y 0.050
2 nW:1 ow:A 0.050
*END
