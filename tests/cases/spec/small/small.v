// ----------------------------------------------------------------------------
// small.v : protected roles and derate test block
// ----------------------------------------------------------------------------

module small (din,
    clk,
    dout,
    dout2);
 input din;
 input clk;
 output dout;
 output dout2;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire cn1;
 wire cn2;

 BUFx2_ASAP7_75t_SL bin (.A(din),
    .Y(n1));
 BUFx4_ASAP7_75t_SL r1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL r2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_SL cb1 (.A(clk),
    .Y(cn1));
 BUFx4_ASAP7_75t_SL cb2 (.A(cn1),
    .Y(cn2));
 spec_ram ram0 (.CLK(cn2),
    .D(n3),
    .Q(n4));
 INVx2_ASAP7_75t_SL i1 (.A(n4),
    .Y(n5));
 BUFx2_ASAP7_75t_SL r3 (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_SL bout (.A(n6),
    .Y(dout));
 INVx2_ASAP7_75t_SL dt1 (.A(n6),
    .Y(dout2));
endmodule
