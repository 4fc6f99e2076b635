// ----------------------------------------------------------------------------
// imgpipe_tb.sv : self-checking smoke-test bench of the image pipeline
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef PROC_NS
`define PROC_NS 0.65
`endif
`ifndef REG_NS
`define REG_NS 4.0
`endif
`ifndef TEST_NS
`define TEST_NS 2.0
`endif

module imgpipe_tb;

`ifdef IMGPIPE_CI
  localparam int PIX_W = 8, LANES = 2, WIN = 3, STAGES = 1, COEF_W = 6, FRAC = 4;
`elsif IMGPIPE4
  localparam int PIX_W = 10, LANES = 3, WIN = 5, STAGES = 4, COEF_W = 6, FRAC = 4;
`else
  localparam int PIX_W = 10, LANES = 3, WIN = 5, STAGES = 3, COEF_W = 6, FRAC = 4;
`endif

  localparam int WORD_W    = PIX_W * LANES;
  localparam int TAPS      = WIN * WIN;
  localparam int MAX_LINES = 16;
  localparam int MAX_WORDS = 256;
  localparam int MAX_X     = MAX_WORDS * LANES;
  localparam int PIX_MAX   = (1 << PIX_W) - 1;
  localparam int COEF_MIN  = -(1 << (COEF_W - 1));
  localparam int COEF_MAX  = (1 << (COEF_W - 1)) - 1;

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_LINE   = 8'h02;
  localparam logic [7:0] ADDR_CMD    = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FRAMES = 8'h05;

  // ==========================================================================
  // clocks and resets
  // ==========================================================================

  real pix_ns  = 2.0;
  real proc_ns = `PROC_NS;
  real reg_ns  = `REG_NS;
  real test_ns = `TEST_NS;

  logic pix_clk = 1'b0, proc_clk = 1'b0, reg_clk = 1'b0, test_clk = 1'b0;
  logic pix_rst_n = 1'b0, proc_rst_n = 1'b0, reg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial forever #(pix_ns / 2.0)  pix_clk  = !pix_clk;
  initial forever #(proc_ns / 2.0) proc_clk = !proc_clk;
  initial forever #(reg_ns / 2.0)  reg_clk  = !reg_clk;
  initial forever #(test_ns / 2.0) test_clk = !test_clk;

  // The bench drives and samples every port on the falling edge of the clock
  // that the design uses for it, so test mode moves the bench to test_clk.
  wire stream_clk = test_mode ? test_clk : pix_clk;
  wire bus_clk    = test_mode ? test_clk : reg_clk;

  // ==========================================================================
  // design
  // ==========================================================================

  logic              s_valid = 1'b0, s_sof = 1'b0, s_eol = 1'b0, s_ready;
  logic [WORD_W-1:0] s_data = '0;
  logic              m_valid, m_sof, m_eol, m_ready = 1'b0;
  logic [WORD_W-1:0] m_data;
  logic              reg_en = 1'b0, reg_we = 1'b0, reg_ack;
  logic [7:0]        reg_addr = '0;
  logic [15:0]       reg_wdata = '0, reg_rdata;

`ifdef IMGPIPE_CI
  imgpipe_ci dut (
`elsif IMGPIPE4
  imgpipe4 dut (
`else
  imgpipe dut (
`endif
    .pix_clk, .proc_clk, .reg_clk, .pix_rst_n, .proc_rst_n, .reg_rst_n, .test_mode, .test_clk,
    .s_valid, .s_sof, .s_eol, .s_data, .s_ready,
    .m_valid, .m_sof, .m_eol, .m_data, .m_ready,
    .reg_en, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .reg_ack
  );

  // ==========================================================================
  // bookkeeping
  // ==========================================================================

  int          errors = 0;
  int unsigned seed_state = 32'h1234_5678;
  string       test_name = "frames";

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

  int registers_coef [STAGES][TAPS];
  int registers_bypass;
  int registers_line;
  int applied [STAGES][TAPS];

  int image   [MAX_LINES][MAX_X];
  int result  [MAX_LINES][MAX_X];

  function automatic void reset_registers();
    for (int stage = 0; stage < STAGES; stage++)
      for (int tap = 0; tap < TAPS; tap++) registers_coef[stage][tap] = tap == 0 ? 1 << FRAC : 0;
    registers_bypass = 0;
    registers_line   = 255;
  endfunction

  function automatic void reset_shadow();
    for (int stage = 0; stage < STAGES; stage++)
      for (int tap = 0; tap < TAPS; tap++) applied[stage][tap] = tap == 0 ? 1 << FRAC : 0;
  endfunction

  function automatic void take_shadow();
    for (int stage = 0; stage < STAGES; stage++)
      for (int tap = 0; tap < TAPS; tap++)
        applied[stage][tap] = registers_bypass[stage] ? (tap == 0 ? 1 << FRAC : 0) : registers_coef[stage][tap];
  endfunction

  function automatic int saturate(input int sum);
    int value;
    value = FRAC > 0 ? (sum + (1 << (FRAC - 1))) >>> FRAC : sum;
    return value < 0 ? 0 : value > PIX_MAX ? PIX_MAX : value;
  endfunction

  // output(y, x) is the sum of C[k][j] * input(y - k, x - j), zero outside the frame
  function automatic void model_frame(input int lines, input int words);
    int current [MAX_LINES][MAX_X];
    int width;
    width = words * LANES;
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < width; x++) current[y][x] = image[y][x];
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < width; x++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < WIN; k++)
            for (int j = 0; j < WIN; j++)
              if (y >= k && x >= j) sum += applied[stage][k*WIN + j] * current[y-k][x-j];
          result[y][x] = saturate(sum);
        end
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < width; x++) current[y][x] = result[y][x];
    end
  endfunction

  function automatic void random_image(input int lines, input int words, input int flavour);
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < words * LANES; x++)
        case (flavour)
          0:       image[y][x] = int'(random_word() % (PIX_MAX + 1));
          1:       image[y][x] = (x + 3 * y) % (PIX_MAX + 1);
          default: image[y][x] = random_range(0, 1) * PIX_MAX;
        endcase
  endfunction

  function automatic void random_kernel(input int stage, input int flavour);
    for (int tap = 0; tap < TAPS; tap++)
      case (flavour)
        0:       registers_coef[stage][tap] = random_range(0, (2 << FRAC) / TAPS > 1 ? (2 << FRAC) / TAPS : 1);
        1:       registers_coef[stage][tap] = random_range(-(1 << FRAC) / 8, (1 << FRAC) / 8);
        default: registers_coef[stage][tap] = random_range(COEF_MIN, COEF_MAX);
      endcase
    if (flavour == 1) registers_coef[stage][0] = (1 << FRAC) / 2;
  endfunction

  // ==========================================================================
  // register bus
  // ==========================================================================

  int bus_wait;

  task automatic bus_access(input logic write, input logic [7:0] addr, input logic [15:0] data,
                            output logic [15:0] read_data);
    int waited;
    @(negedge bus_clk);
    reg_en    = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge bus_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no acknowledge for address %02h", addr));
        break;
      end
    end while (!reg_ack);
    bus_wait  = waited;
    read_data = reg_rdata;
    reg_en    = 1'b0;
    reg_we    = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input int data);
    logic [15:0] unused;
    bus_access(1'b1, addr, 16'(data), unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    bus_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %04h, expected %04h", what, addr, data, expected));
  endtask

  function automatic logic [7:0] coef_addr(input int stage, input int tap);
    return 8'(8'h20 + 8'h20 * stage + tap);
  endfunction

  task automatic write_kernels();
    for (int stage = 0; stage < STAGES; stage++)
      for (int tap = 0; tap < TAPS; tap++) reg_write(coef_addr(stage, tap), registers_coef[stage][tap]);
    reg_write(ADDR_CTRL, registers_bypass);
    reg_write(ADDR_LINE, registers_line);
  endtask

  task automatic wait_idle();
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[8] && polls < 2000);
    if (status[8]) fail("update still pending");
  endtask

  task automatic apply(input bit clear = 1'b0);
    reg_write(ADDR_CMD, clear ? 3 : 1);
    take_shadow();
    wait_idle();
  endtask

  task automatic check_status(input int expected_sticky, input string what);
    logic [15:0] status;
    reg_read(ADDR_STATUS, status);
    if (int'(status[2:0]) != expected_sticky)
      fail($sformatf("%s: status %04h, sticky bits expected %0d", what, status, expected_sticky));
  endtask

  // ==========================================================================
  // stream source and sink
  // ==========================================================================

  typedef struct packed {
    logic              sof;
    logic              eol;
    logic [WORD_W-1:0] data;
  } word_t;

  // Icarus takes no queue of structures, so the queues hold plain vectors.
  logic [WORD_W+1:0] sent_queue [$];
  logic [WORD_W+1:0] expected   [$];

  int source_gap    = 0;
  int sink_stall    = 0;
  bit source_stop   = 1'b0;
  bit source_hit    = 1'b0;
  bit sink_hit      = 1'b0;
  bit sink_ignore   = 1'b0;
  int received      = 0;
  int stream_cycles = 0;

  function automatic void queue_frame(input int lines, input int words, input bit check);
    model_frame(lines, words);
    for (int y = 0; y < lines; y++)
      for (int word = 0; word < words; word++) begin
        word_t             in_word, out_word;
        logic [WORD_W-1:0] in_data, out_data;
        for (int lane = 0; lane < LANES; lane++) begin
          in_data[lane*PIX_W +: PIX_W]  = PIX_W'(image[y][word*LANES + lane]);
          out_data[lane*PIX_W +: PIX_W] = PIX_W'(result[y][word*LANES + lane]);
        end
        in_word.sof   = y == 0 && word == 0;
        in_word.eol   = word == words - 1;
        in_word.data  = in_data;
        out_word.sof  = in_word.sof;
        out_word.eol  = in_word.eol;
        out_word.data = out_data;
        sent_queue.push_back(in_word);
        if (check) expected.push_back(out_word);
      end
  endfunction

  // A transfer is decided at a falling edge and happens at the next rising
  // edge, unless a reset is asserted in between (source_hit, sink_hit).
  initial begin
    bit    offered;
    word_t head;
    offered = 1'b0;
    forever begin
      @(negedge stream_clk);
      stream_cycles++;
      if (offered && !source_hit) void'(sent_queue.pop_front());
      source_hit = 1'b0;
      if (source_stop) sent_queue.delete();
      if (sent_queue.size() > 0 && (source_gap == 0 || random_range(1, 100) > source_gap)) begin
        head    = sent_queue[0];
        s_valid = 1'b1;
        s_sof   = head.sof;
        s_eol   = head.eol;
        s_data  = head.data;
      end else begin
        s_valid = 1'b0;
        s_sof   = 1'b0;
        s_eol   = 1'b0;
        s_data  = WORD_W'(random_word());
      end
      offered = s_valid && s_ready;
    end
  end

  initial begin
    bit    took;
    word_t seen;
    took = 1'b0;
    forever begin
      @(negedge stream_clk);
      if (took && !sink_hit && !sink_ignore) begin
        received++;
        if (expected.size() == 0)
          fail($sformatf("unexpected output word %h sof %b eol %b", seen.data, seen.sof, seen.eol));
        else begin
          word_t want;
          want = expected.pop_front();
          if (seen !== want)
            fail($sformatf("output word %0d: got %h sof %b eol %b, expected %h sof %b eol %b",
                           received, seen.data, seen.sof, seen.eol, want.data, want.sof, want.eol));
        end
      end
      sink_hit = 1'b0;
      m_ready = sink_stall == 0 || random_range(1, 100) > sink_stall;
      took    = m_valid && m_ready;
      seen    = {m_sof, m_eol, m_data};
    end
  end

  task automatic drain(input int limit_cycles = 4000);
    int cycles;
    cycles = 0;
    while ((expected.size() > 0 || sent_queue.size() > 0) && cycles < limit_cycles) begin
      @(negedge stream_clk);
      cycles++;
    end
    if (expected.size() > 0) fail($sformatf("%0d output words missing", expected.size()));
    if (sent_queue.size() > 0) fail($sformatf("%0d input words not accepted", sent_queue.size()));
    repeat (8) @(negedge stream_clk);
  endtask

  task automatic send_frame(input int lines, input int words, input int flavour = 0);
    random_image(lines, words, flavour);
    queue_frame(lines, words, 1'b1);
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic hit_stream();
    source_hit = 1'b1;
    sink_hit   = 1'b1;
  endtask

  // Each port is sampled 10 ps ahead of every rising edge of pix_clk, which
  // gives the value that edge acts on in RTL and in a netlist alike.
  bit watch_ports   = 1'b0;
  int watch_after   = 0;
  int watched_edges = 0;

  initial forever begin
    string during;
    @(negedge pix_clk);
    #(pix_ns / 2.0 - 0.01);
    if (watch_ports && (!pix_rst_n || watch_after > 0)) begin
      during = "in";
      if (pix_rst_n) begin
        during = "just after";
        watch_after--;
      end
      watched_edges++;
      if (s_ready) fail($sformatf("s_ready high at a rising edge of pix_clk %s a pixel reset", during));
      if (m_valid) fail($sformatf("m_valid high at a rising edge of pix_clk %s a pixel reset", during));
    end
  end

  task automatic start_up();
    reset_registers();
    reset_shadow();
    pix_rst_n  = 1'b0;
    proc_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(10.3);
    pix_rst_n  = 1'b1;
    #(1.7);
    proc_rst_n = 1'b1;
    #(2.9);
    reg_rst_n  = 1'b1;
    repeat (4) @(negedge bus_clk);
  endtask

  task automatic set_line(input int words);
    registers_line = words - 1;
  endtask

  // ==========================================================================
  // tests
  // ==========================================================================

  task automatic test_frames();
    logic [15:0] data;
    reg_expect(ADDR_ID, {4'(STAGES), 4'(WIN), 4'(LANES), 4'(PIX_W)}, "identity");
    reg_expect(ADDR_LINE, 16'h00ff, "line reset value");
    reg_expect(coef_addr(0, 0), 16'(1 << FRAC), "centre tap reset value");

    // reset kernels pass the image through
    set_line(6);
    write_kernels();
    apply();
    send_frame(5, 6);
    drain();

    for (int frame = 0; frame < 3; frame++) begin
      for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, frame);
      set_line(3 + frame * 4);
      write_kernels();
      apply();
      for (int stage = 0; stage < STAGES; stage++)
        for (int tap = 0; tap < TAPS; tap += 7)
          reg_expect(coef_addr(stage, tap), 16'(registers_coef[stage][tap]), "coefficient read-back");
      send_frame(4 + frame, 3 + frame * 4, frame);
      drain();
    end

    // lines as long as the line buffers
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 1);
    set_line(256);
    write_kernels();
    apply();
    send_frame(3, 256);
    drain(8000);

    check_status(0, "after clean frames");
    reg_write(ADDR_CMD, 0);
    reg_expect(ADDR_STATUS, 16'h0000, "a command with no bit set starts no update");
    reg_read(ADDR_FRAMES, data);
    if (data != 16'd5) fail($sformatf("frame count %0d, expected 5", data));
    $display("FIGURE cycles %0d", stream_cycles);
  endtask

  task automatic test_stalls();
    source_gap = 40;
    sink_stall = 50;
    for (int frame = 0; frame < 3; frame++) begin
      for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, frame == 2 ? 1 : 0);
      registers_bypass = frame == 1 ? 1 : 0;
      set_line(8);
      write_kernels();
      apply();
      send_frame(5, 8);
      send_frame(3, 8);
      drain(20000);
    end
    check_status(0, "after stalled frames");
  endtask

  task automatic test_updates();
    // kernels change between frames while the previous frame is still in flight
    set_line(5);
    sink_stall = 30;
    for (int frame = 0; frame < 4; frame++) begin
      for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, frame % 3);
      registers_bypass = frame == 3 ? (1 << STAGES) - 2 : 0;
      write_kernels();
      while (sent_queue.size() > 0) @(negedge stream_clk);
      apply();
      send_frame(4, 5);
    end
    drain(20000);

    // an update requested in mid-frame waits for the frame, and holds off staged writes
    random_kernel(0, 1);
    write_kernels();
    send_frame(6, 5);
    repeat (4) @(negedge stream_clk);
    reg_write(ADDR_CMD, 1);
    take_shadow();
    reg_write(coef_addr(0, 1), 5);
    if (bus_wait < 5) fail($sformatf("staged write acknowledged after %0d cycles while an update was pending", bus_wait));
    reg_expect(ADDR_STATUS, 16'h0000, "pending still set after the held write");
    registers_coef[0][1] = 5;
    reg_expect(coef_addr(0, 1), 16'd5, "stalled write");
    send_frame(3, 5);
    drain();
    apply();
    send_frame(3, 5);
    drain();
  endtask

  function automatic void push_word(input bit sof, input bit eol);
    word_t word;
    word.sof  = sof;
    word.eol  = eol;
    word.data = WORD_W'({random_word(), random_word()});
    sent_queue.push_back(word);
  endfunction

  task automatic settle();
    while (sent_queue.size() > 0) @(negedge stream_clk);
    repeat (100) @(negedge stream_clk);
  endtask

  task automatic test_errors();
    set_line(4);
    write_kernels();
    apply();
    sink_ignore = 1'b1;

    // a line one word short, then one word long
    for (int word = 0; word < 3; word++) push_word(word == 0, word == 2);
    for (int word = 0; word < 5; word++) push_word(1'b0, word == 4);
    settle();
    check_status(3, "after a short and a long line");

    // start of frame in mid-line
    push_word(1'b1, 1'b0);
    push_word(1'b0, 1'b0);
    push_word(1'b1, 1'b0);
    for (int word = 0; word < 3; word++) push_word(1'b0, word == 2);
    settle();
    check_status(7, "after a misplaced start of frame");

    reg_write(ADDR_CMD, 2);
    wait_idle();
    check_status(0, "after clear");
    sink_ignore = 1'b0;
    send_frame(3, 4);
    drain();
    check_status(0, "after a clean frame");
  endtask

  task automatic test_line_status();
    set_line(3);
    reg_write(ADDR_LINE, registers_line);
    apply(1'b1);

    for (int words = 1; words <= 10; words++) begin
      logic [15:0] want;
      want = words < 3 ? 16'h0002 : words == 3 ? 16'h0000 : 16'h0001;
      reg_expect(ADDR_STATUS, 16'h0000, $sformatf("before a line of %0d words", words));
      send_frame(1, words);
      drain();
      reg_expect(ADDR_STATUS, want,
                 $sformatf("line of %0d words against LINE = 2 (LONG [0], SHORT [1])", words));
      reg_write(ADDR_CMD, 2);
      wait_idle();
    end
  endtask

  task automatic test_pix_reset();
    logic [15:0] data;
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 0);
    set_line(6);
    write_kernels();
    apply();
    sink_stall = 20;
    send_frame(8, 6);
    repeat (24) @(negedge stream_clk);
    if (received == 0 || sent_queue.size() == 0) fail("pixel reset not in mid-frame");
    // The ports close at the fall, so the transfers decided at the last
    // falling edge never happen.
    watch_ports = 1'b1;
    #(0.37);
    pix_rst_n   = 1'b0;
    source_stop = 1'b1;
    hit_stream();
    expected.delete();
    #(0.1);
    if (s_ready || m_valid) fail("pixel port open after the fall of a pixel reset");
    repeat (6) begin
      @(negedge stream_clk);
      if (s_ready || m_valid) fail("pixel port active during pixel reset");
    end
    #(0.51);
    pix_rst_n   = 1'b1;
    watch_after = 3;
    source_stop = 1'b0;
    // offered in the first cycle after the reset ends
    send_frame(6, 6);
    drain();
    reg_read(ADDR_FRAMES, data);
    if (data != 16'd2) fail($sformatf("frame count %0d after a pixel reset, expected 2", data));
    check_status(0, "after a pixel reset");
    if (watched_edges != 9) fail($sformatf("%0d rising edges watched in a pixel reset, expected 9", watched_edges));
    watch_ports = 1'b0;
  endtask

  task automatic test_pix_reset_ports();
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 0);
    set_line(6);
    write_kernels();
    apply();
    watch_ports = 1'b1;

    // one fall in each quarter of the pixel period, counted from a falling edge
    for (int round = 0; round < 4; round++) begin
      real   phase;
      int    start, low_cycles, lines, watched;
      bit    flowing, late, source_taken, sink_took;
      word_t head;

      phase = pix_ns * (0.05 + 0.25 * round + 0.15 * random_range(0, 1000) / 1000.0);
      late  = phase > pix_ns / 2.0;

      // full-rate traffic
      start = received;
      send_frame(12, 6, round % 3);
      for (int cycle = 0; cycle < 200 && received < start + 2 + round; cycle++) @(negedge stream_clk);

      flowing = 1'b0;
      for (int cycle = 0; cycle < 20 && !flowing; cycle++) begin
        @(negedge stream_clk);
        #(0.01);
        source_taken = s_valid && s_ready;
        sink_took    = m_valid && m_ready;
        #(phase - 0.01);
        flowing = s_valid && s_ready && m_valid && m_ready;
      end
      if (!flowing) begin
        fail($sformatf("round %0d: s_ready and m_valid not both high in traffic", round));
        drain();
        continue;
      end

      pix_rst_n = 1'b0;

      // A fall ahead of the rising edge cancels the transfers decided for
      // it. After the edge, a word that moved there is still to be popped
      // and checked, so it stays at the head of its queue.
      if (!late) hit_stream();
      while (sent_queue.size() > (late && source_taken ? 1 : 0)) void'(sent_queue.pop_back());
      while (expected.size() > (late && sink_took ? 1 : 0)) void'(expected.pop_back());

      // new frame, its first word offered from the fall on
      lines = random_range(2, 5);
      send_frame(lines, 6, random_range(0, 2));
      head    = sent_queue[late && source_taken ? 1 : 0];
      s_valid = 1'b1;
      s_sof   = head.sof;
      s_eol   = head.eol;
      s_data  = head.data;

      #(0.01);
      if (s_ready) fail($sformatf("round %0d: s_ready still high after pix_rst_n fell", round));
      if (m_valid) fail($sformatf("round %0d: m_valid still high after pix_rst_n fell", round));

      // Whole periods keep the rise at the phase of the fall, away from edges.
      watched    = watched_edges;
      low_cycles = random_range(6, 9);
      #(pix_ns * low_cycles - 0.01);
      pix_rst_n   = 1'b1;
      watch_after = 3;

      drain();
      if (watched_edges - watched != low_cycles + 3)
        fail($sformatf("round %0d: %0d rising edges watched, expected %0d", round,
                       watched_edges - watched, low_cycles + 3));
    end

    watch_ports = 1'b0;
    check_status(0, "after pixel resets in traffic");
  endtask

  task automatic test_proc_reset();
    logic [15:0] data;
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 0);
    set_line(6);
    write_kernels();
    apply();
    // the output is held off until the input FIFO is full, so the reset finds words in both FIFOs
    sink_stall = 100;
    send_frame(8, 6);
    repeat (60) @(negedge stream_clk);
    if (s_ready || sent_queue.size() == 0) fail("processing reset not with a full input FIFO in mid-frame");
    #(0.29);
    proc_rst_n = 1'b0;
    hit_stream();
    expected.delete();
    repeat (3) begin
      @(negedge stream_clk);
      if (s_ready || m_valid) fail("pixel port active during processing reset");
      hit_stream();
    end
    #(0.43);
    proc_rst_n = 1'b1;
    sink_stall = 0;
    // the rest of the interrupted frame is offered at once and dropped
    while (sent_queue.size() > 0) @(negedge stream_clk);
    reg_read(ADDR_FRAMES, data);
    if (data != 16'd0) fail($sformatf("frame count %0d after a processing reset, expected 0", data));
    // the shadow copy is back at the reset kernel
    reset_shadow();
    send_frame(5, 6);
    drain();
    check_status(2, "lines checked against the reset line length");
    reg_expect(coef_addr(0, 1), 16'(registers_coef[0][1]), "registers kept over a processing reset");
    apply(1'b1);
    send_frame(5, 6);
    drain();
    check_status(0, "after a processing reset");
  endtask

  task automatic test_reg_reset();
    logic [15:0] data;
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 1);
    set_line(6);
    write_kernels();
    apply();
    send_frame(6, 6);
    send_frame(6, 6);
    repeat (10) @(negedge bus_clk);
    #(0.77);
    reg_rst_n = 1'b0;
    // a write during the reset is not acknowledged
    @(negedge bus_clk);
    reg_en    = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDR_LINE;
    reg_wdata = 16'h0011;
    repeat (4) begin
      @(negedge bus_clk);
      if (reg_ack) fail("register write acknowledged during register reset");
    end
    reg_en = 1'b0;
    reg_we = 1'b0;
    #(1.13);
    reg_rst_n = 1'b1;
    reset_registers();
    // read in the first cycle after the reset ends
    reg_expect(ADDR_LINE, 16'h00ff, "line after register reset");
    reg_expect(coef_addr(STAGES - 1, 0), 16'(1 << FRAC), "centre tap after register reset");
    drain();
    reg_read(ADDR_FRAMES, data);
    if (data != 16'd2) fail($sformatf("frame count %0d after a register reset, expected 2", data));
    // the processing domain kept its kernels, and takes new ones
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 0);
    set_line(6);
    write_kernels();
    apply();
    send_frame(4, 6);
    drain();
    check_status(0, "after a register reset");
  endtask

  task automatic test_scan_clock();
    test_mode = 1'b1;
    proc_ns   = 5.3;
    start_up();
    for (int stage = 0; stage < STAGES; stage++) random_kernel(stage, 0);
    set_line(5);
    write_kernels();
    apply();
    sink_stall = 20;
    send_frame(4, 5);
    send_frame(3, 5);
    drain(20000);
    check_status(0, "in test mode");
  endtask

  // ==========================================================================
  // main
  // ==========================================================================

  initial begin
    real   period;
    int    seed;
    if ($value$plusargs("period_ns=%f", period)) pix_ns = period;
    if ($value$plusargs("seed=%d", seed)) seed_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    void'($value$plusargs("test=%s", test_name));
    for (int warm = 0; warm < 8; warm++) void'(random_word());

    if (test_name != "test_mode") start_up();

    // Icarus selects the first item of a case on a string, so the test is
    // chosen by comparisons.
    if      (test_name == "frames")          test_frames();
    else if (test_name == "stalls")          test_stalls();
    else if (test_name == "updates")         test_updates();
    else if (test_name == "errors")          test_errors();
    else if (test_name == "line_status")     test_line_status();
    else if (test_name == "pix_reset")       test_pix_reset();
    else if (test_name == "pix_reset_ports") test_pix_reset_ports();
    else if (test_name == "proc_reset")      test_proc_reset();
    else if (test_name == "reg_reset")       test_reg_reset();
    else if (test_name == "test_mode")       test_scan_clock();
    else                                     fail($sformatf("unknown test %s", test_name));

    if (expected.size() > 0) fail($sformatf("%0d output words never arrived", expected.size()));
    $display("%s: %0d output words checked, %0d errors", test_name, received, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("watchdog: no end after 200 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
