// ----------------------------------------------------------------------------
// imgpipe_tree.sv : pipelined signed adder tree
// ----------------------------------------------------------------------------

module imgpipe_tree
  import imgpipe_pkg::*;
#(
  parameter int TERMS     = 25,
  parameter int WIDTH     = 16,
  parameter int REG_EVERY = 1,
  localparam int LEVELS   = log2_ceil(TERMS),
  localparam int SUM_W    = WIDTH + LEVELS
) (
  input  logic                   clk,
  input  logic [TERMS*WIDTH-1:0] terms,
  output logic [SUM_W-1:0]       sum
);

  logic [TERMS*SUM_W-1:0] level_comb   [LEVELS+1];
  logic [TERMS*SUM_W-1:0] level_stored [LEVELS+1];

  always_comb begin
    logic [TERMS*SUM_W-1:0] source;
    for (int level = 0; level <= LEVELS; level++) begin
      level_comb[level] = '0;
      if (level == 0) begin
        for (int index = 0; index < TERMS; index++)
          level_comb[0][index*SUM_W +: SUM_W] = SUM_W'($signed(terms[index*WIDTH +: WIDTH]));
      end else begin
        source = tree_stored(level - 1, LEVELS, REG_EVERY) ? level_stored[level-1] : level_comb[level-1];
        for (int index = 0; index < tree_width(TERMS, level); index++)
          if (2 * index + 1 < tree_width(TERMS, level - 1))
            level_comb[level][index*SUM_W +: SUM_W] = source[2*index*SUM_W +: SUM_W] + source[(2*index+1)*SUM_W +: SUM_W];
          else
            level_comb[level][index*SUM_W +: SUM_W] = source[2*index*SUM_W +: SUM_W];
      end
    end
  end

  always_ff @(posedge clk)
    for (int level = 1; level <= LEVELS; level++)
      if (tree_stored(level, LEVELS, REG_EVERY)) level_stored[level] <= level_comb[level];

  assign sum = level_stored[LEVELS][SUM_W-1:0];

endmodule
