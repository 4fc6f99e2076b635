// ----------------------------------------------------------------------------
// entropy_lane.sv : adaptive binary range coder over a bit tree
// ----------------------------------------------------------------------------

module entropy_lane
  import entropy_pkg::*;
#(
  parameter int TREE_BITS    = 6,
  parameter int CONTEXT_BITS = 0,
  parameter int PENDING_W    = 16,
  parameter int QUEUE_ADDR_W = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  // items from the dispatcher
  input  logic       item_valid,
  input  logic       item_has_byte,
  input  logic       item_last,
  input  logic [7:0] item_byte,
  output logic       item_ready,

  // coded bytes to the merge
  output logic       out_valid,
  output logic       out_last,
  output logic [7:0] out_byte,
  input  logic       out_ready
);

  localparam int LEAVES      = 1 << TREE_BITS;
  localparam int MODELS      = LEAVES - 1 + 8 - TREE_BITS;
  localparam int NODE_W      = log2_ceil(MODELS + 1);
  localparam int SETS        = 1 << CONTEXT_BITS;
  localparam int SET_W       = CONTEXT_BITS > 0 ? CONTEXT_BITS : 1;
  localparam int QUEUE_DEPTH = 1 << QUEUE_ADDR_W;

  // The whole lane moves on together, and holds while the emitter has no room
  // for another release.
  logic advance;

  // The context models power up at random, so they are cleared in the first
  // cycle after reset as well as at every flush.
  logic started;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) started <= 1'b0;
    else        started <= 1'b1;

  // ==========================================================================
  // item buffer
  // ==========================================================================

  logic       buffer_valid, buffer_has_byte, buffer_last;
  logic [7:0] buffer_byte;
  logic       take;

  assign item_ready = !buffer_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                           buffer_valid <= 1'b0;
    else if (item_valid && !buffer_valid) buffer_valid <= 1'b1;
    else if (advance && take)             buffer_valid <= 1'b0;

  always_ff @(posedge clk)
    if (item_valid && !buffer_valid) begin
      buffer_has_byte <= item_has_byte;
      buffer_last     <= item_last;
      buffer_byte     <= item_byte;
    end

  // ==========================================================================
  // bit sequence and model read
  // ==========================================================================

  // A byte is coded most significant bit first, each bit with a model of its
  // own. The top TREE_BITS bits walk a binary tree of models, the node of
  // each being reached by the bits above it (1 at the root), and each bit
  // below them has one model for its position (nodes LEAVES and up).
  // CONTEXT_BITS of the lane's previous byte pick one of SETS such trees.
  logic              coding, flushing, current_last;
  logic [7:0]        bits, current, history;
  logic [NODE_W-1:0] node;
  logic [2:0]        position, flush_step;
  logic              byte_end, flush_end;

  assign byte_end  = coding && position == 3'd7;
  assign flush_end = flushing && flush_step == 3'(FLUSH_STEPS - 1);
  assign take      = buffer_valid && (!coding && !flushing || byte_end && !current_last || flush_end);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      coding   <= 1'b0;
      flushing <= 1'b0;
    end else if (advance) begin
      if (take) begin
        coding   <= buffer_has_byte;
        flushing <= !buffer_has_byte;
      end else begin
        if (byte_end)  coding   <= 1'b0;
        if (byte_end)  flushing <= current_last;
        if (flush_end) flushing <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (advance) begin
      position   <= coding && !take ? position + 1'b1 : '0;
      flush_step <= flushing && !take ? flush_step + 1'b1 : '0;
      if (take) begin
        bits         <= buffer_byte;
        current      <= buffer_byte;
        node         <= NODE_W'(1);
        current_last <= buffer_last;
      end else begin
        bits <= bits << 1;
        if (int'(position) + 1 < TREE_BITS) node <= {node[NODE_W-2:0], bits[7]};
        else                                node <= NODE_W'(LEAVES + int'(position) + 1 - TREE_BITS);
      end
    end

  always_ff @(posedge clk)
    if (!started)                                 history <= '0;
    else if (advance && take && !buffer_has_byte) history <= '0;
    else if (advance && byte_end)                 history <= current_last ? '0 : current;

  logic [PROB_BITS-1:0] model [SETS][1:MODELS];
  logic [SET_W-1:0]     op_set;
  logic [PROB_BITS-1:0] op_prob;

  assign op_set = CONTEXT_BITS > 0 ? history[7 -: SET_W] : '0;

  always_comb begin
    op_prob = '0;
    for (int set = 0; set < SETS; set++)
      for (int index = 1; index <= MODELS; index++)
        op_prob |= {PROB_BITS{int'(op_set) == set && int'(node) == index}} & model[set][index];
  end

  // ==========================================================================
  // range step
  // ==========================================================================

  logic                 code_valid, code_flush, code_final, code_bit;
  logic [SET_W-1:0]     code_set;
  logic [NODE_W-1:0]    code_node;
  logic [PROB_BITS-1:0] code_prob, code_scale;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_flush <= 1'b0;
    end else if (advance) begin
      code_valid <= coding;
      code_flush <= flushing;
    end

  // The part of the range that a bit keeps is scaled by the probability of
  // that bit, chosen here so that the step below has one multiply.
  always_ff @(posedge clk)
    if (advance) begin
      code_final <= flush_end;
      code_bit   <= bits[7];
      code_set   <= op_set;
      code_node  <= node;
      code_prob  <= op_prob;
      code_scale <= bits[7] ? PROB_BITS'(PROB_ONE - op_prob) : op_prob;
    end

  // A 1 keeps the upper part of the range, range - (range >> 11) * prob,
  // which is (range >> 11) * (2048 - prob) plus the low 11 bits of range.
  logic [31:0] range, product;
  logic        renormalize;

  assign product     = range[31:PROB_BITS] * code_scale + (code_bit ? 32'(range[PROB_BITS-1:0]) : 32'd0);
  assign renormalize = product[31:24] == '0;

  always_ff @(posedge clk)
    if (!started || advance && code_flush) range <= '1;
    else if (advance && code_valid)        range <= renormalize ? product << 8 : product;

  // model update
  logic [PROB_BITS-1:0] updated;

  assign updated = code_bit ? code_prob - (code_prob >> MOVE_BITS)
                            : code_prob + PROB_BITS'((PROB_ONE - code_prob) >> MOVE_BITS);

  logic clear, write;

  assign clear = !started || advance && code_flush;
  assign write = advance && code_valid;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar index = 1; index <= MODELS; index++) begin : g_node
      always_ff @(posedge clk)
        if (clear)
          model[set][index] <= PROB_HALF;
        else if (write && int'(code_set) == set && int'(code_node) == index)
          model[set][index] <= updated;
    end
  end

  // ==========================================================================
  // low end and byte release
  // ==========================================================================

  logic        low_valid, low_shift, low_bit, low_final;
  logic [31:0] low_before, low_after;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       low_valid <= 1'b0;
    else if (advance) low_valid <= code_valid || code_flush;

  always_ff @(posedge clk)
    if (advance) begin
      low_shift  <= code_flush || renormalize;
      low_bit    <= code_valid && code_bit;
      low_final  <= code_flush && code_final;
      low_before <= range;
      low_after  <= product;
    end

  // The top byte of low may still take a carry. A byte below 0xFF settles the
  // cached byte and the 0xFF bytes pending behind it, and a carry turns those
  // into one more and 0x00. The leading byte of a block is always 0 and is
  // never sent.
  logic [32:0]          low, sum;
  logic [8:0]           top;
  logic                 settle;
  logic [7:0]           cache;
  logic                 cache_valid;
  logic [PENDING_W-1:0] pending;

  assign sum    = low + 33'(low_bit ? low_before : '0) - 33'(low_bit ? low_after : '0);
  assign top    = sum[32:24];
  assign settle = low_shift && top != 9'h0ff;

  always_ff @(posedge clk)
    if (!started) begin
      low         <= '0;
      cache_valid <= 1'b0;
      pending     <= '0;
    end else if (advance && low_valid) begin
      low <= low_shift ? {1'b0, sum[23:0], 8'h00} : sum;
      if (settle) begin
        cache       <= top[7:0];
        cache_valid <= !low_final;
        pending     <= '0;
      end else if (low_shift) begin
        pending     <= pending + 1'b1;
      end
    end

  // ==========================================================================
  // emitter
  // ==========================================================================

  // A release becomes a job: the cached byte, if any, and the pending run.
  // Two jobs are held, so the lane stops only when both are still being
  // written out, and advance comes straight from a flip-flop.
  logic [1:0]           jobs;
  logic                 job_head, job_tail;
  logic                 job_first_valid [2];
  logic                 job_last [2];
  logic [7:0]           job_first [2];
  logic [7:0]           job_fill [2];
  logic [PENDING_W-1:0] job_count [2];
  logic                 job_start, job_one_left, job_done;
  logic                 emit, queue_full;

  assign advance      = !jobs[1];
  assign job_start    = advance && low_valid && settle && (cache_valid || pending != '0);
  assign emit         = jobs != '0 && !queue_full;
  assign job_one_left = job_first_valid[job_head] ? job_count[job_head] == '0
                                                  : job_count[job_head] == PENDING_W'(1);
  assign job_done     = emit && job_one_left;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      jobs     <= '0;
      job_head <= 1'b0;
      job_tail <= 1'b0;
    end else begin
      jobs <= jobs + 2'(job_start) - 2'(job_done);
      if (job_start) job_tail <= !job_tail;
      if (job_done)  job_head <= !job_head;
    end

  // A job is started only in a free slot, so the slot being written out is
  // never the one being loaded.
  always_ff @(posedge clk) begin
    if (job_start) begin
      job_first_valid[job_tail] <= cache_valid;
      job_first[job_tail]       <= cache + 8'(top[8]);
      job_count[job_tail]       <= pending;
      job_fill[job_tail]        <= top[8] ? 8'h00 : 8'hff;
      job_last[job_tail]        <= low_final;
    end
    if (emit) begin
      if (job_first_valid[job_head]) job_first_valid[job_head] <= 1'b0;
      else                           job_count[job_head]       <= job_count[job_head] - 1'b1;
    end
  end

  // ==========================================================================
  // byte queue
  // ==========================================================================

  logic [8:0]              queue [QUEUE_DEPTH];
  logic [QUEUE_ADDR_W:0]   queue_count;
  logic [QUEUE_ADDR_W-1:0] queue_head, queue_tail;
  logic                    pop;

  assign queue_full = queue_count == (QUEUE_ADDR_W + 1)'(QUEUE_DEPTH);
  assign out_valid  = queue_count != '0;
  assign pop        = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + (QUEUE_ADDR_W + 1)'(emit) - (QUEUE_ADDR_W + 1)'(pop);
      if (emit) queue_tail <= queue_tail + 1'b1;
      if (pop)  queue_head <= queue_head + 1'b1;
    end

  always_ff @(posedge clk)
    if (emit)
      queue[queue_tail] <= {job_last[job_head] && job_one_left,
                            job_first_valid[job_head] ? job_first[job_head] : job_fill[job_head]};

  assign {out_last, out_byte} = queue[queue_head];

endmodule
