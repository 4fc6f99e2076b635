*SPEF "IEEE 1481-1998"
*DESIGN "small"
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

*D_NET din 0.800
*CONN
*P din I
*I bin:A I
*CAP
1 din:1 0.800
*RES
1 din:1 din 0.050
2 din:1 bin:A 0.050
*END

*D_NET clk 0.800
*CONN
*P clk I
*I cb1:A I
*CAP
1 clk:1 0.800
*RES
1 clk:1 clk 0.050
2 clk:1 cb1:A 0.050
*END

*D_NET dout 0.800
*CONN
*I bout:Y O
*P dout O
*CAP
1 dout:1 0.800
*RES
1 dout:1 bout:Y 0.050
2 dout:1 dout 0.050
*END

*D_NET dout2 0.800
*CONN
*I dt1:Y O
*P dout2 O
*CAP
1 dout2:1 0.800
*RES
1 dout2:1 dt1:Y 0.050
2 dout2:1 dout2 0.050
*END

*D_NET n1 0.800
*CONN
*I bin:Y O
*I r1:A I
*CAP
1 n1:1 0.800
*RES
1 n1:1 bin:Y 0.050
2 n1:1 r1:A 0.050
*END

*D_NET n2 0.800
*CONN
*I r1:Y O
*I r2:A I
*CAP
1 n2:1 0.800
*RES
1 n2:1 r1:Y 0.050
2 n2:1 r2:A 0.050
*END

*D_NET n3 0.800
*CONN
*I r2:Y O
*I ram0:D I
*CAP
1 n3:1 0.800
*RES
1 n3:1 r2:Y 0.050
2 n3:1 ram0:D 0.050
*END

*D_NET n4 0.800
*CONN
*I ram0:Q O
*I i1:A I
*CAP
1 n4:1 0.800
*RES
1 n4:1 ram0:Q 0.050
2 n4:1 i1:A 0.050
*END

*D_NET n5 0.800
*CONN
*I i1:Y O
*I r3:A I
*CAP
1 n5:1 0.800
*RES
1 n5:1 i1:Y 0.050
2 n5:1 r3:A 0.050
*END

*D_NET n6 0.800
*CONN
*I r3:Y O
*I bout:A I
*I dt1:A I
*CAP
1 n6:1 0.800
*RES
1 n6:1 r3:Y 0.050
2 n6:1 bout:A 0.050
3 n6:1 dt1:A 0.050
*END

*D_NET cn1 0.800
*CONN
*I cb1:Y O
*I cb2:A I
*CAP
1 cn1:1 0.800
*RES
1 cn1:1 cb1:Y 0.050
2 cn1:1 cb2:A 0.050
*END

*D_NET cn2 0.800
*CONN
*I cb2:Y O
*I ram0:CLK I
*CAP
1 cn2:1 0.800
*RES
1 cn2:1 cb2:Y 0.050
2 cn2:1 ram0:CLK 0.050
*END
