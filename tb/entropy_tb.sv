// ----------------------------------------------------------------------------
// entropy_tb.sv : self-checking smoke-test bench of the entropy coder
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef STREAM_NS
`define STREAM_NS 2.6
`endif
`ifndef TEST_NS
`define TEST_NS 2.0
`endif

module entropy_tb;

  localparam int LANES        = 3;
  localparam int TREE_BITS    = 6;
  localparam int CONTEXT_BITS = 0;
  localparam int BLOCK_MAX    = 8192;
  localparam int LANE_W       = 2;
  localparam int PROB_BITS    = 11;
  localparam int MOVE_BITS    = 5;
  localparam int SETS         = 1 << CONTEXT_BITS;
  localparam int LEAVES       = 1 << TREE_BITS;

  // Arrays of queues have a power-of-two size, because Verilator 5.046 pushes
  // into a shared copy when an element of a three-element one is indexed by
  // a variable.
  localparam int SLOTS        = 1 << LANE_W;

  typedef logic [7:0] bytes_t [$];

  // ==========================================================================
  // clocks and resets
  // ==========================================================================

  real code_ns   = 0.95;
  real stream_ns = `STREAM_NS;
  real test_ns   = `TEST_NS;

  logic code_clk = 1'b0, stream_clk = 1'b0, test_clk = 1'b0;
  logic stream_rst_n = 1'b0, code_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // The coding clock starts off the stream clock's edges, so the crossings
  // are not always sampled in one phase.
  initial begin
    #(0.13);
    forever #(code_ns / 2.0) code_clk = !code_clk;
  end
  initial forever #(stream_ns / 2.0) stream_clk = !stream_clk;
  initial forever #(test_ns / 2.0)   test_clk   = !test_clk;

  // The bench drives and samples every port on the falling edge of the clock
  // that the design uses for it, so test mode moves the bench to test_clk.
  wire port_clk = test_mode ? test_clk : stream_clk;

  // ==========================================================================
  // design
  // ==========================================================================

  logic              s_valid = 1'b0, s_last = 1'b0, s_ready;
  logic [7:0]        s_data = '0;
  logic              m_valid, m_last, m_ready = 1'b0;
  logic [LANE_W-1:0] m_lane;
  logic [7:0]        m_data;

  entropy dut (
    .stream_clk, .code_clk, .stream_rst_n, .code_rst_n, .test_mode, .test_clk,
    .s_valid, .s_last, .s_data, .s_ready,
    .m_valid, .m_last, .m_lane, .m_data, .m_ready
  );

  // ==========================================================================
  // bookkeeping
  // ==========================================================================

  int          errors = 0;
  int unsigned seed_state = 32'h1234_5678;
  string       test_name = "blocks";

  function automatic int unsigned random_word();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // reference model
  // ==========================================================================

  function automatic int context_set(input logic [7:0] previous);
    return CONTEXT_BITS > 0 ? int'(previous >> (8 - CONTEXT_BITS)) : 0;
  endfunction

  // The top TREE_BITS bits of a byte walk a tree of models, and each bit
  // below them has one model for its position.
  function automatic int next_node(input int node, input int position, input bit one);
    return position + 1 < TREE_BITS ? 2 * node + int'(one) : LEAVES + position + 1 - TREE_BITS;
  endfunction

  function automatic logic [10:0] adapt(input logic [10:0] prob, input bit one);
    return one ? prob - (prob >> MOVE_BITS) : prob + 11'((12'd2048 - 12'(prob)) >> MOVE_BITS);
  endfunction

  typedef struct {
    logic [32:0] low;
    logic [31:0] range;
    logic [7:0]  cache;
    bit          cache_valid;
    int          pending;
  } coder_t;

  // The top byte of low settles the cache and the 0xFF bytes pending behind
  // it unless it is 0xFF itself. There is no leading byte: the first settled
  // byte becomes the cache.
  function automatic void shift_low(ref coder_t coder, ref bytes_t coded);
    logic [8:0] top;
    top = coder.low[32:24];
    if (top != 9'h0ff) begin
      if (coder.cache_valid) coded.push_back(coder.cache + 8'(top[8]));
      repeat (coder.pending) coded.push_back(top[8] ? 8'h00 : 8'hff);
      coder.cache       = top[7:0];
      coder.cache_valid = 1'b1;
      coder.pending     = 0;
    end else begin
      coder.pending++;
    end
    coder.low = {1'b0, coder.low[23:0], 8'h00};
  endfunction

  // Range coder of one lane, five flush steps at the end
  function automatic bytes_t encode(input bytes_t plain);
    bytes_t      coded;
    coder_t      coder;
    logic [10:0] model [SETS][256];
    logic [7:0]  previous;
    for (int set = 0; set < SETS; set++)
      for (int node = 0; node < 256; node++) model[set][node] = 11'd1024;
    coder = '{low: '0, range: '1, cache: '0, cache_valid: 1'b0, pending: 0};
    previous = '0;
    foreach (plain[index]) begin
      int node;
      int set;
      node = 1;
      set  = context_set(previous);
      for (int position = 0; position < 8; position++) begin
        bit          one;
        logic [10:0] prob;
        logic [31:0] bound;
        one   = plain[index][7 - position];
        prob  = model[set][node];
        bound = (coder.range >> PROB_BITS) * 32'(prob);
        if (one) begin
          coder.low   = coder.low + 33'(bound);
          coder.range = coder.range - bound;
        end else begin
          coder.range = bound;
        end
        model[set][node] = adapt(prob, one);
        node = next_node(node, position, one);
        if (coder.range < 32'h0100_0000) begin
          coder.range = coder.range << 8;
          shift_low(coder, coded);
        end
      end
      previous = plain[index];
    end
    repeat (5) shift_low(coder, coded);
    return coded;
  endfunction

  // Decoder of one lane, which must read no byte past the coded block
  function automatic bit decode(input bytes_t coded, input bytes_t plain);
    logic [10:0] model [SETS][256];
    logic [31:0] range, code, bound;
    logic [7:0]  previous;
    int          next;
    for (int set = 0; set < SETS; set++)
      for (int node = 0; node < 256; node++) model[set][node] = 11'd1024;
    if (coded.size() < 4) return 1'b0;
    code = {coded[0], coded[1], coded[2], coded[3]};
    next = 4;
    range = '1;
    previous = '0;
    for (int index = 0; index < plain.size(); index++) begin
      int         node;
      int         set;
      logic [7:0] value;
      node = 1;
      set = context_set(previous);
      for (int position = 0; position < 8; position++) begin
        logic [10:0] prob;
        bit          one;
        prob  = model[set][node];
        bound = (range >> PROB_BITS) * 32'(prob);
        one   = code >= bound;
        if (one) begin
          code  = code - bound;
          range = range - bound;
        end else begin
          range = bound;
        end
        model[set][node] = adapt(prob, one);
        node  = next_node(node, position, one);
        value = {value[6:0], one};
        if (range < 32'h0100_0000) begin
          if (next >= coded.size()) return 1'b0;
          range = range << 8;
          code  = {code[23:0], coded[next]};
          next++;
        end
      end
      if (value !== plain[index]) return 1'b0;
      previous = plain[index];
    end
    return next == coded.size();
  endfunction

  // ==========================================================================
  // stream source and sink
  // ==========================================================================

  typedef struct packed {
    logic       last;
    logic [7:0] data;
  } item_t;

  item_t  sent_queue [$];
  bytes_t plain_blocks [SLOTS][$];
  bytes_t coded_blocks [SLOTS][$];
  bytes_t arriving [SLOTS];
  int     source_gap  = 0;
  int     sink_stall  = 0;
  bit     source_stop = 1'b0;
  bit     source_hit  = 1'b0;
  bit     sink_hit    = 1'b0;
  int     received    = 0;
  int     blocks_done = 0;
  int     port_cycles = 0;
  longint plain_total = 0;
  longint coded_total = 0;

  // The rate is taken over the last window_bytes bytes queued, counting the
  // cycles on which one of them was offered and those on which it was taken.
  int     window_bytes  = 0;
  int     window_cycles = 0;
  int     window_taken  = 0;

  // Byte i of a block belongs to lane i mod LANES.
  function automatic void queue_block(input bytes_t block);
    bytes_t share [SLOTS];
    for (int index = 0; index < block.size(); index++) begin
      item_t item;
      item.last = index == block.size() - 1;
      item.data = block[index];
      sent_queue.push_back(item);
      share[index % LANES].push_back(block[index]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      plain_blocks[lane].push_back(share[lane]);
      coded_blocks[lane].push_back(encode(share[lane]));
    end
  endfunction

  function automatic int pending_blocks();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) count += coded_blocks[lane].size();
    return count;
  endfunction

  function automatic void forget_blocks();
    for (int lane = 0; lane < LANES; lane++) begin
      plain_blocks[lane].delete();
      coded_blocks[lane].delete();
      arriving[lane].delete();
    end
  endfunction

  // A transfer is decided at a falling edge and happens at the next rising
  // edge, unless a reset is asserted in between (source_hit, sink_hit).
  initial begin
    bit offered, in_window;
    offered   = 1'b0;
    in_window = 1'b0;
    forever begin
      @(negedge port_clk);
      port_cycles++;
      if (in_window) begin
        window_cycles++;
        if (offered) window_taken++;
      end
      if (offered && !source_hit) void'(sent_queue.pop_front());
      source_hit = 1'b0;
      if (source_stop) sent_queue.delete();
      if (sent_queue.size() > 0 && (source_gap == 0 || random_range(1, 100) > source_gap)) begin
        s_valid = 1'b1;
        s_last  = sent_queue[0].last;
        s_data  = sent_queue[0].data;
      end else begin
        s_valid = 1'b0;
        s_last  = 1'(random_word());
        s_data  = 8'(random_word());
      end
      offered   = s_valid && s_ready;
      in_window = s_valid && sent_queue.size() <= window_bytes;
    end
  end

  task automatic finish_lane(input int lane);
    bytes_t want, plain;
    if (coded_blocks[lane].size() == 0) begin
      fail($sformatf("lane %0d closed a block that was never sent", lane));
      arriving[lane].delete();
      return;
    end
    want  = coded_blocks[lane].pop_front();
    plain = plain_blocks[lane].pop_front();
    if (arriving[lane].size() != want.size())
      fail($sformatf("lane %0d block of %0d bytes coded to %0d bytes, expected %0d",
                     lane, plain.size(), arriving[lane].size(), want.size()));
    if (!decode(arriving[lane], plain))
      fail($sformatf("lane %0d block of %0d bytes does not decode", lane, plain.size()));
    plain_total += plain.size();
    coded_total += arriving[lane].size();
    arriving[lane].delete();
    blocks_done++;
  endtask

  initial begin
    bit                took;
    logic [LANE_W-1:0] lane;
    logic              last;
    logic [7:0]        data;
    took = 1'b0;
    forever begin
      @(negedge port_clk);
      if (took && !sink_hit) begin
        int at;
        received++;
        at = arriving[lane].size();
        if (int'(lane) >= LANES)
          fail($sformatf("byte on lane %0d", lane));
        else if (coded_blocks[lane].size() == 0)
          fail($sformatf("unexpected byte %02h on lane %0d", data, lane));
        else if (at >= coded_blocks[lane][0].size() || data !== coded_blocks[lane][0][at])
          fail($sformatf("lane %0d byte %0d: got %02h, expected %02h", lane, at, data,
                         at < coded_blocks[lane][0].size() ? coded_blocks[lane][0][at] : 8'hxx));
        if (int'(lane) < LANES) begin
          arriving[lane].push_back(data);
          if (last) finish_lane(int'(lane));
        end
      end
      sink_hit = 1'b0;
      m_ready = sink_stall == 0 || random_range(1, 100) > sink_stall;
      took    = m_valid && m_ready;
      lane    = m_lane;
      last    = m_last;
      data    = m_data;
    end
  end

  task automatic drain(input int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while ((pending_blocks() > 0 || sent_queue.size() > 0) && cycles < limit_cycles) begin
      @(negedge port_clk);
      cycles++;
    end
    if (pending_blocks() > 0) fail($sformatf("%0d lane blocks never closed", pending_blocks()));
    if (sent_queue.size() > 0) fail($sformatf("%0d input bytes not accepted", sent_queue.size()));
    repeat (8) @(negedge port_clk);
  endtask

  // ==========================================================================
  // block contents
  // ==========================================================================

  typedef enum {RANDOM, TEXT, SKEWED, RAMP, ZEROS, ONES, RUNS, ALTERNATE, ONES_FIRST, ONES_IN_LANE} flavour_t;

  function automatic bytes_t make_block(input int size, input flavour_t flavour);
    bytes_t block;
    string  words;
    words = "the quick brown fox jumps over the lazy dog while a coder counts its bits ";
    for (int index = 0; index < size; index++)
      case (flavour)
        RANDOM:       block.push_back(8'(random_word()));
        TEXT:         block.push_back(8'(words[random_range(0, 5) == 0 ? random_range(0, words.len() - 1) : index % words.len()]));
        SKEWED:       block.push_back(random_range(1, 8) == 1 ? 8'(random_word()) : 8'(random_range(60, 67)));
        RAMP:         block.push_back(8'(index));
        ZEROS:        block.push_back(8'h00);
        ONES:         block.push_back(8'hff);
        ALTERNATE:    block.push_back(index % 2 == 0 ? 8'h00 : 8'hff);
        ONES_FIRST:   block.push_back(index < size * 2 / 3 ? 8'hff : 8'(random_word()));
        ONES_IN_LANE: block.push_back(index % LANES == 0 ? 8'hff : 8'(words[index % words.len()]));
        default:      block.push_back(index % 97 < 70 ? 8'h55 : 8'(random_word()));
      endcase
    return block;
  endfunction

  task automatic send(input int size, input flavour_t flavour);
    queue_block(make_block(size, flavour));
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic hit_stream();
    source_hit = 1'b1;
    sink_hit   = 1'b1;
  endtask

  task automatic start_up();
    stream_rst_n = 1'b0;
    code_rst_n   = 1'b0;
    #(10.3);
    stream_rst_n = 1'b1;
    #(1.7);
    code_rst_n   = 1'b1;
    repeat (2) @(negedge port_clk);
  endtask

  task automatic check_quiet(input string what);
    if (s_ready) fail($sformatf("s_ready high during %s", what));
    if (m_valid) fail($sformatf("m_valid high during %s", what));
  endtask

  // A reset in mid-block drops it on both sides, and the next block is
  // offered in the first cycle after the reset ends.
  task automatic reset_in_traffic(input bit code_side);
    string what;
    what = code_side ? "coding reset" : "stream reset";
    sink_stall = 40;
    send(600, TEXT);
    send(300, RANDOM);
    while (received < 40) @(negedge port_clk);
    if (sent_queue.size() == 0) fail($sformatf("%s not in mid-block", what));
    #(0.37);
    if (code_side) code_rst_n = 1'b0;
    else           stream_rst_n = 1'b0;
    hit_stream();
    source_stop = 1'b1;
    forget_blocks();
    repeat (4) begin
      @(negedge port_clk);
      check_quiet(what);
      hit_stream();
    end
    #(0.61);
    if (code_side) code_rst_n = 1'b1;
    else           stream_rst_n = 1'b1;
    source_stop = 1'b0;
    send(250, SKEWED);
    send(3, RAMP);
    send(180, TEXT);
    drain();
  endtask

  // ==========================================================================
  // tests
  // ==========================================================================

  task automatic test_blocks();
    send(400, TEXT);
    send(257, SKEWED);
    send(200, RANDOM);
    send(1, RAMP);
    send(120, ZEROS);
    send(2, RANDOM);
    send(150, ONES);
    send(300, RUNS);
    send(3, TEXT);
    send(256, RAMP);
    drain();
    $display("FIGURE cycles %0d", port_cycles);
  endtask

  task automatic test_stalls();
    source_gap = 40;
    sink_stall = 60;
    for (int round = 0; round < 3; round++) begin
      send(random_range(100, 300), TEXT);
      send(random_range(1, 9), RANDOM);
      send(random_range(100, 200), SKEWED);
    end
    drain(40000);
    // The output held off for a long time fills every queue and stops the
    // coder, and then the input.
    sink_stall = 97;
    send(500, RANDOM);
    drain(80000);
  endtask

  task automatic test_short();
    sink_stall = 20;
    for (int size = 1; size <= 2 * LANES + 3; size++) send(size, RANDOM);
    for (int round = 0; round < 40; round++) send(random_range(1, 6), flavour_t'(random_range(0, 6)));
    drain();
  endtask

  // Long runs of 0xFF leave many bytes pending, and random data carries
  // into them.
  task automatic test_carry();
    send(3000, ONES);
    send(2000, RANDOM);
    sink_stall = 50;
    send(1500, ONES);
    send(600, RUNS);
    drain(80000);
  endtask

  task automatic test_long();
    sink_stall = 10;
    send(BLOCK_MAX, SKEWED);
    send(BLOCK_MAX, ONES);
    drain(80000);
  endtask

  task automatic test_scan_clock();
    test_mode = 1'b1;
    code_ns   = 5.3;
    start_up();
    sink_stall = 20;
    send(300, TEXT);
    send(5, RANDOM);
    send(200, ONES);
    drain(40000);
  endtask

  // Blocks go back to back with m_ready held high, and the first two fill the
  // pipeline before the window opens. A block of N bytes coded to C bytes is
  // held to the full rate when the lanes keep up, C <= N and no lane has a run
  // of 0xFF, to 0.99 N/C when C > N and no lane has a run, and never to less
  // than N / (N + C). The 1% covers the coded bytes in flight at the two ends
  // of the window.
  task automatic check_rate(input string name, input flavour_t flavour, input int size,
                            input int count);
    longint coded;
    real    rate, coded_share, floor;
    bit     ones_run, keeps_up, full;
    coded = 0;
    window_cycles = 0;
    window_taken  = 0;
    window_bytes  = (count - 2) * size;
    for (int block = 0; block < count; block++) begin
      send(size, flavour);
      if (block >= 2)
        for (int lane = 0; lane < LANES; lane++)
          coded += coded_blocks[lane][coded_blocks[lane].size() - 1].size();
    end
    drain(100000);
    window_bytes = 0;

    coded_share = real'(coded) / real'(count - 2) / real'(size);
    ones_run    = flavour inside {ONES, ONES_FIRST, ONES_IN_LANE};
    keeps_up    = (8 * ((size + LANES - 1) / LANES) + 6) * code_ns <= size * stream_ns;
    full        = keeps_up && !ones_run && coded_share <= 1.0;
    floor       = 1.0 / (1.0 + coded_share);
    if (!ones_run && coded_share > 1.0 && 0.99 / coded_share > floor) floor = 0.99 / coded_share;
    if (full) floor = 1.0;
    rate = window_cycles > 0 ? real'(window_taken) / real'(window_cycles) : 0.0;
    $display("rate of %s, %0d bytes: %0.1f coded bytes a block, rate %0.4f, floor %0.4f",
             name, size, coded_share * size, rate, floor);
    if (window_taken != (count - 2) * size)
      fail($sformatf("rate %s: window took %0d bytes of %0d", name, window_taken, (count - 2) * size));
    if (rate < floor)
      fail($sformatf("rate %s at %0d bytes: %0.4f below its floor of %0.4f", name, size, rate, floor));
  endtask

  task automatic test_rate();
    check_rate("random",       RANDOM,       161,  12);
    check_rate("random",       RANDOM,       8192, 5);
    check_rate("text",         TEXT,         161,  12);
    check_rate("skewed",       SKEWED,       161,  12);
    check_rate("zeros",        ZEROS,        161,  12);
    check_rate("alternate",    ALTERNATE,    161,  12);
    check_rate("ones",         ONES,         148,  12);
    check_rate("ones",         ONES,         161,  12);
    check_rate("ones",         ONES,         8192, 5);
    check_rate("ones_first",   ONES_FIRST,   161,  12);
    check_rate("ones_in_lane", ONES_IN_LANE, 161,  12);
  endtask

  // ==========================================================================
  // main
  // ==========================================================================

  initial begin
    real period;
    int  seed;
    if ($value$plusargs("period_ns=%f", period)) code_ns = period;
    if ($value$plusargs("seed=%d", seed)) seed_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    void'($value$plusargs("test=%s", test_name));
    for (int warm = 0; warm < 8; warm++) void'(random_word());

    if (test_name != "test_mode") start_up();
    case (test_name)
      "blocks":       test_blocks();
      "stalls":       test_stalls();
      "short":        test_short();
      "carry":        test_carry();
      "long":         test_long();
      "stream_reset": reset_in_traffic(1'b0);
      "code_reset":   reset_in_traffic(1'b1);
      "test_mode":    test_scan_clock();
      "rate":         test_rate();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending_blocks() > 0) fail($sformatf("%0d lane blocks never closed", pending_blocks()));
    $display("%s: %0d blocks of %0d bytes coded to %0d bytes, %0d errors",
             test_name, blocks_done, plain_total, coded_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1_000_000.0);
    $display("watchdog: no end after 1 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
