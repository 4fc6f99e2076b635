// ----------------------------------------------------------------------------
// chain.v : buffer chain test netlist
// ----------------------------------------------------------------------------

module chain (din,
    dout);
 input din;
 output dout;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 BUFx2_ASAP7_75t_R b1 (.A(din),
    .Y(n1));
 BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R \u/x[0]  (.A(n1),
    .Y(n3));
 // inverter at the output
 INVx1_ASAP7_75t_R i1 (.A(n2),
    .Y(dout));
 TIEHIx1_ASAP7_75t_R t1 (.H(n4));
endmodule
