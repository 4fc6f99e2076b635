*SPEF "IEEE 1481-1998"
*DESIGN "rr"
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

*D_NET in_t 0.800
*CONN
*P in_t I
*I pt:A I
*CAP
1 in_t:1 0.800
*RES
1 in_t:1 in_t 0.050
2 in_t:1 pt:A 0.050
*END

*D_NET in_l 0.800
*CONN
*P in_l I
*I pl:A I
*CAP
1 in_l:1 0.800
*RES
1 in_l:1 in_l 0.050
2 in_l:1 pl:A 0.050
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

*D_NET dt 0.800
*CONN
*I ot:Y O
*P dt O
*CAP
1 dt:1 0.800
*RES
1 dt:1 ot:Y 0.050
2 dt:1 dt 0.050
*END

*D_NET dx 0.800
*CONN
*I ox:Y O
*P dx O
*CAP
1 dx:1 0.800
*RES
1 dx:1 ox:Y 0.050
2 dx:1 dx 0.050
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

*D_NET db 0.800
*CONN
*I od:Y O
*P db O
*CAP
1 db:1 0.800
*RES
1 db:1 od:Y 0.050
2 db:1 db 0.050
*END

*D_NET dl 0.800
*CONN
*I ol:Y O
*P dl O
*CAP
1 dl:1 0.800
*RES
1 dl:1 ol:Y 0.050
2 dl:1 dl 0.050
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

*D_NET nI 0.800
*CONN
*I pt:Y O
*I t1:A I
*CAP
1 nI:1 0.800
*RES
1 nI:1 pt:Y 0.050
2 nI:1 t1:A 0.050
*END

*D_NET nT 0.800
*CONN
*I t1:Y O
*I b1:A I
*I x:A I
*I s:A I
*I b2:A I
*CAP
1 nT:1 0.800
*RES
1 nT:1 t1:Y 0.050
2 nT:1 b1:A 0.050
3 nT:1 x:A 0.050
4 nT:1 s:A 0.050
5 nT:1 b2:A 0.050
*END

*D_NET nB 0.800
*CONN
*I b1:Y O
*I t2:A I
*CAP
1 nB:1 0.800
*RES
1 nB:1 b1:Y 0.050
2 nB:1 t2:A 0.050
*END

*D_NET nE 0.800
*CONN
*I t2:Y O
*I ot:A I
*CAP
1 nE:1 0.800
*RES
1 nE:1 t2:Y 0.050
2 nE:1 ot:A 0.050
*END

*D_NET nX 0.800
*CONN
*I x:Y O
*I ox:A I
*CAP
1 nX:1 0.800
*RES
1 nX:1 x:Y 0.050
2 nX:1 ox:A 0.050
*END

*D_NET nS 0.800
*CONN
*I s:Y O
*I os:A I
*CAP
1 nS:1 0.800
*RES
1 nS:1 s:Y 0.050
2 nS:1 os:A 0.050
*END

*D_NET nD 0.040
*CONN
*I b2:Y O
*I od:A I
*CAP
1 nD:1 0.040
*RES
1 nD:1 b2:Y 0.050
2 nD:1 od:A 0.050
*END

*D_NET nL 0.800
*CONN
*I pl:Y O
*I b4:A I
*CAP
1 nL:1 0.800
*RES
1 nL:1 pl:Y 0.050
2 nL:1 b4:A 0.050
*END

*D_NET nM 0.800
*CONN
*I b4:Y O
*I u:A I
*CAP
1 nM:1 0.800
*RES
1 nM:1 b4:Y 0.050
2 nM:1 u:A 0.050
*END

*D_NET nN 0.800
*CONN
*I u:Y O
*I ol:A I
*CAP
1 nN:1 0.800
*RES
1 nN:1 u:Y 0.050
2 nN:1 ol:A 0.050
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
