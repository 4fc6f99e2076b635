*SPEF "IEEE 1481-1998"
*DESIGN "bench"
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
*I pb:A I
*CAP
1 din:1 0.800
*RES
1 din:1 din 0.050
2 din:1 pb:A 0.050
*END

*D_NET clk 0.800
*CONN
*P clk I
*I ram0:CLK I
*CAP
1 clk:1 0.800
*RES
1 clk:1 clk 0.050
2 clk:1 ram0:CLK 0.050
*END

*D_NET dout 0.800
*CONN
*P dout O
*I ob:Y O
*CAP
1 dout:1 0.800
*RES
1 dout:1 ob:Y 0.050
2 dout:1 dout 0.050
*END

*D_NET dout2 0.800
*CONN
*P dout2 O
*I ob2:Y O
*CAP
1 dout2:1 0.800
*RES
1 dout2:1 ob2:Y 0.050
2 dout2:1 dout2 0.050
*END

*D_NET dout3 0.800
*CONN
*P dout3 O
*I ob3:Y O
*CAP
1 dout3:1 0.800
*RES
1 dout3:1 ob3:Y 0.050
2 dout3:1 dout3 0.050
*END

*D_NET n1 0.800
*CONN
*I pb:Y O
*I u0:A I
*CAP
1 n1:1 0.800
*RES
1 n1:1 pb:Y 0.050
2 n1:1 u0:A 0.050
*END

*D_NET n2 0.500
*CONN
*I u0:Y O
*I u1:A I
*I ob3:A I
*CAP
1 n2:1 0.500
*RES
1 n2:1 u0:Y 0.050
2 n2:1 u1:A 0.050
3 n2:1 ob3:A 0.050
*END

*D_NET n3 7.000
*CONN
*I u1:Y O
*I ram0:D I
*CAP
1 n3:1 7.000
*RES
1 n3:1 u1:Y 0.050
2 n3:1 ram0:D 0.050
*END

*D_NET n4 0.800
*CONN
*I ram0:Q O
*I u3:A I
*I u5:A I
*CAP
1 n4:1 0.800
*RES
1 n4:1 ram0:Q 0.050
2 n4:1 u3:A 0.050
3 n4:1 u5:A 0.050
*END

*D_NET n5 0.800
*CONN
*I u3:Y O
*I ob:A I
*CAP
1 n5:1 0.800
*RES
1 n5:1 u3:Y 0.050
2 n5:1 ob:A 0.050
*END

*D_NET n6 0.800
*CONN
*I u5:Y O
*I ob2:A I
*CAP
1 n6:1 0.800
*RES
1 n6:1 u5:Y 0.050
2 n6:1 ob2:A 0.050
*END
