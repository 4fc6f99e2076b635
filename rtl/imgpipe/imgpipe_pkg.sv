// ----------------------------------------------------------------------------
// imgpipe_pkg.sv : sizing functions of the image pipeline
// ----------------------------------------------------------------------------

package imgpipe_pkg;

  function automatic int log2_ceil(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) bits++;
    return bits;
  endfunction

  // entries left at one level of a pairwise adder tree
  function automatic int tree_width(input int terms, input int level);
    int count;
    count = terms;
    for (int step = 0; step < level; step++) count = (count + 1) / 2;
    return count;
  endfunction

  function automatic bit tree_stored(input int level, input int levels, input int reg_every);
    return level > 0 && (level % reg_every == 0 || level == levels);
  endfunction

  function automatic int tree_latency(input int terms, input int reg_every);
    int levels;
    int latency;
    levels  = log2_ceil(terms);
    latency = 0;
    for (int level = 1; level <= levels; level++)
      if (tree_stored(level, levels, reg_every)) latency++;
    return latency;
  endfunction

endpackage
