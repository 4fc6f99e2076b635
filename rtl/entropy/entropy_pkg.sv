// ----------------------------------------------------------------------------
// entropy_pkg.sv : coder constants and sizing functions
// ----------------------------------------------------------------------------

package entropy_pkg;

  // Probabilities are 11-bit fractions of one, adapted by a 5-bit shift.
  localparam int PROB_BITS = 11;
  localparam int MOVE_BITS = 5;
  localparam int FLUSH_STEPS = 5;

  localparam logic [PROB_BITS-1:0] PROB_HALF = PROB_BITS'(1 << (PROB_BITS - 1));
  localparam logic [PROB_BITS:0]   PROB_ONE  = (PROB_BITS + 1)'(1 << PROB_BITS);

  function automatic int log2_ceil(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) bits++;
    return bits;
  endfunction

  // A lane shifts at most once a coded bit, plus once a flush step, so the
  // run of pending bytes of one block fits in this many bits.
  function automatic int pending_width(input int block_max, input int lanes);
    return log2_ceil(8 * ((block_max + lanes - 1) / lanes) + FLUSH_STEPS + 1);
  endfunction

endpackage
