// ----------------------------------------------------------------------------
// bench.v : block of the back-off and final replay tests
// ----------------------------------------------------------------------------

module bench (din,
    clk,
    dout,
    dout2,
    dout3);
 input din;
 input clk;
 output dout;
 output dout2;
 output dout3;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 BUFx2_ASAP7_75t_R pb (.A(din),
    .Y(n1));
 INVx2_ASAP7_75t_SL u0 (.A(n1),
    .Y(n2));
 INVx2_ASAP7_75t_SL u1 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R ob3 (.A(n2),
    .Y(dout3));
 spec_ram ram0 (.CLK(clk),
    .D(n3),
    .Q(n4));
 INVx2_ASAP7_75t_SL u3 (.A(n4),
    .Y(n5));
 BUFx2_ASAP7_75t_R ob (.A(n5),
    .Y(dout));
 INVx2_ASAP7_75t_SL u5 (.A(n4),
    .Y(n6));
 BUFx2_ASAP7_75t_R ob2 (.A(n6),
    .Y(dout2));
endmodule
