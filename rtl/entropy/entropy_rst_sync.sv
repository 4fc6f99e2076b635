// ----------------------------------------------------------------------------
// entropy_rst_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module entropy_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end

  assign rst_out_n = sync;

endmodule
