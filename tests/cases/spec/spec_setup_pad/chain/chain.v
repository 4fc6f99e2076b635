// ----------------------------------------------------------------------------
// chain.v : long path of the setup pad tests
// ----------------------------------------------------------------------------

module chain (in_p,
    in_w,
    dp,
    d1,
    d2,
    d3,
    d4,
    dw);
 input in_p;
 input in_w;
 output dp;
 output d1;
 output d2;
 output d3;
 output d4;
 output dw;

 wire nP0;
 wire nP1;
 wire nP2;
 wire nP3;
 wire nP4;
 wire nP5;
 wire nW;

 BUFx2_ASAP7_75t_R pp (.A(in_p),
    .Y(nP0));
 INVx2_ASAP7_75t_R k1 (.A(nP0),
    .Y(nP1));
 BUFx2_ASAP7_75t_R o1 (.A(nP1),
    .Y(d1));
 INVx2_ASAP7_75t_R k2 (.A(nP1),
    .Y(nP2));
 BUFx2_ASAP7_75t_R o2 (.A(nP2),
    .Y(d2));
 INVx2_ASAP7_75t_R k3 (.A(nP2),
    .Y(nP3));
 BUFx2_ASAP7_75t_R o3 (.A(nP3),
    .Y(d3));
 INVx2_ASAP7_75t_R k4 (.A(nP3),
    .Y(nP4));
 BUFx2_ASAP7_75t_R o4 (.A(nP4),
    .Y(d4));
 INVx2_ASAP7_75t_R k5 (.A(nP4),
    .Y(nP5));
 BUFx2_ASAP7_75t_R op (.A(nP5),
    .Y(dp));
 BUFx2_ASAP7_75t_R pw (.A(in_w),
    .Y(nW));
 BUFx2_ASAP7_75t_R ow (.A(nW),
    .Y(dw));
endmodule
