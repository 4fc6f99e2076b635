// ----------------------------------------------------------------------------
// asap7_cells.sv : models of the kit cells in the clock muxes
// ----------------------------------------------------------------------------

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule
