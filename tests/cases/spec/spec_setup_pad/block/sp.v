// ----------------------------------------------------------------------------
// sp.v : block of the setup pad tests
// ----------------------------------------------------------------------------

module sp (in_p,
    in_s,
    in_w,
    in_c,
    dp,
    dq,
    de,
    ds,
    dw,
    dc);
 input in_p;
 input in_s;
 input in_w;
 input in_c;
 output dp;
 output dq;
 output de;
 output ds;
 output dw;
 output dc;

 wire nP0;
 wire nP1;
 wire nP2;
 wire nP3;
 wire nS0;
 wire nS1;
 wire nW;
 wire nC0;
 wire nC1;

 BUFx2_ASAP7_75t_R pp (.A(in_p),
    .Y(nP0));
 INVx2_ASAP7_75t_R a1 (.A(nP0),
    .Y(nP1));
 BUFx2_ASAP7_75t_R oq (.A(nP1),
    .Y(dq));
 INVx2_ASAP7_75t_R a2 (.A(nP1),
    .Y(nP2));
 BUFx2_ASAP7_75t_R oe (.A(nP2),
    .Y(de));
 INVx2_ASAP7_75t_SL a3 (.A(nP2),
    .Y(nP3));
 BUFx2_ASAP7_75t_R op (.A(nP3),
    .Y(dp));
 BUFx2_ASAP7_75t_R ps (.A(in_s),
    .Y(nS0));
 INVx2_ASAP7_75t_SL s1 (.A(nS0),
    .Y(nS1));
 BUFx2_ASAP7_75t_R os (.A(nS1),
    .Y(ds));
 BUFx2_ASAP7_75t_R pw (.A(in_w),
    .Y(nW));
 BUFx2_ASAP7_75t_R ow (.A(nW),
    .Y(dw));
 BUFx2_ASAP7_75t_R pc (.A(in_c),
    .Y(nC0));
 INVx2_ASAP7_75t_SL c1 (.A(nC0),
    .Y(nC1));
 BUFx2_ASAP7_75t_R oc (.A(nC1),
    .Y(dc));
endmodule
