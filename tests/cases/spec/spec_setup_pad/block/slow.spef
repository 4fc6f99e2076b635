*SPEF "IEEE 1481-1998"
*DESIGN "sp"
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

*D_NET in_s 0.800
*CONN
*P in_s I
*I ps:A I
*CAP
1 in_s:1 0.800
*RES
1 in_s:1 in_s 0.050
2 in_s:1 ps:A 0.050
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

*D_NET in_c 0.800
*CONN
*P in_c I
*I pc:A I
*CAP
1 in_c:1 0.800
*RES
1 in_c:1 in_c 0.050
2 in_c:1 pc:A 0.050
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

*D_NET dq 0.800
*CONN
*I oq:Y O
*P dq O
*CAP
1 dq:1 0.800
*RES
1 dq:1 oq:Y 0.050
2 dq:1 dq 0.050
*END

*D_NET de 0.800
*CONN
*I oe:Y O
*P de O
*CAP
1 de:1 0.800
*RES
1 de:1 oe:Y 0.050
2 de:1 de 0.050
*END

*D_NET ds 0.800
*CONN
*I os:Y O
*P ds O
*CAP
1 ds:1 0.800
*RES
1 ds:1 os:Y 0.050
2 ds:1 ds 0.050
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

*D_NET dc 0.800
*CONN
*I oc:Y O
*P dc O
*CAP
1 dc:1 0.800
*RES
1 dc:1 oc:Y 0.050
2 dc:1 dc 0.050
*END

*D_NET nP0 0.800
*CONN
*I pp:Y O
*I a1:A I
*CAP
1 nP0:1 0.800
*RES
1 nP0:1 pp:Y 0.050
2 nP0:1 a1:A 0.050
*END

*D_NET nP1 0.800
*CONN
*I a1:Y O
*I oq:A I
*I a2:A I
*CAP
1 nP1:1 0.800
*RES
1 nP1:1 a1:Y 0.050
2 nP1:1 oq:A 0.050
3 nP1:1 a2:A 0.050
*END

*D_NET nP2 0.800
*CONN
*I a2:Y O
*I oe:A I
*I a3:A I
*CAP
1 nP2:1 0.800
*RES
1 nP2:1 a2:Y 0.050
2 nP2:1 oe:A 0.050
3 nP2:1 a3:A 0.050
*END

*D_NET nP3 0.800
*CONN
*I a3:Y O
*I op:A I
*CAP
1 nP3:1 0.800
*RES
1 nP3:1 a3:Y 0.050
2 nP3:1 op:A 0.050
*END

*D_NET nS0 0.800
*CONN
*I ps:Y O
*I s1:A I
*CAP
1 nS0:1 0.800
*RES
1 nS0:1 ps:Y 0.050
2 nS0:1 s1:A 0.050
*END

*D_NET nS1 0.800
*CONN
*I s1:Y O
*I os:A I
*CAP
1 nS1:1 0.800
*RES
1 nS1:1 s1:Y 0.050
2 nS1:1 os:A 0.050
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

*D_NET nC0 0.800
*CONN
*I pc:Y O
*I c1:A I
*CAP
1 nC0:1 0.800
*RES
1 nC0:1 pc:Y 0.050
2 nC0:1 c1:A 0.050
*END

*D_NET nC1 0.800
*CONN
*I c1:Y O
*I oc:A I
*CAP
1 nC1:1 0.800
*RES
1 nC1:1 c1:Y 0.050
2 nC1:1 oc:A 0.050
*END
