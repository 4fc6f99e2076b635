// ----------------------------------------------------------------------------
// rr.v : block of the reroute floor tests
// ----------------------------------------------------------------------------

module rr (in_t,
    in_l,
    in_w,
    dt,
    dx,
    ds,
    db,
    dl,
    dw);
 input in_t;
 input in_l;
 input in_w;
 output dt;
 output dx;
 output ds;
 output db;
 output dl;
 output dw;

 wire nI;
 wire nT;
 wire nB;
 wire nE;
 wire nX;
 wire nS;
 wire nD;
 wire nL;
 wire nM;
 wire nN;
 wire nW;

 BUFx2_ASAP7_75t_R pt (.A(in_t),
    .Y(nI));
 INVx2_ASAP7_75t_R t1 (.A(nI),
    .Y(nT));
 BUFx2_ASAP7_75t_R b1 (.A(nT),
    .Y(nB));
 INVx2_ASAP7_75t_R t2 (.A(nB),
    .Y(nE));
 BUFx2_ASAP7_75t_R ot (.A(nE),
    .Y(dt));
 INVx4_ASAP7_75t_R x (.A(nT),
    .Y(nX));
 BUFx2_ASAP7_75t_R ox (.A(nX),
    .Y(dx));
 INVx2_ASAP7_75t_SL s (.A(nT),
    .Y(nS));
 BUFx2_ASAP7_75t_R os (.A(nS),
    .Y(ds));
 BUFx4_ASAP7_75t_SL b2 (.A(nT),
    .Y(nD));
 BUFx2_ASAP7_75t_R od (.A(nD),
    .Y(db));
 BUFx2_ASAP7_75t_R pl (.A(in_l),
    .Y(nL));
 BUFx2_ASAP7_75t_R b4 (.A(nL),
    .Y(nM));
 INVx2_ASAP7_75t_R u (.A(nM),
    .Y(nN));
 BUFx2_ASAP7_75t_R ol (.A(nN),
    .Y(dl));
 BUFx2_ASAP7_75t_R pw (.A(in_w),
    .Y(nW));
 BUFx2_ASAP7_75t_R ow (.A(nW),
    .Y(dw));
endmodule
