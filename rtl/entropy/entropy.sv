// ----------------------------------------------------------------------------
// entropy.sv : entropy coder test block, top level
// ----------------------------------------------------------------------------

module entropy #(
  parameter int LANES        = 3,
  parameter int TREE_BITS    = 6,
  parameter int CONTEXT_BITS = 0,
  parameter int BLOCK_MAX    = 8192,
  parameter int IN_ADDR_W    = 3,
  parameter int OUT_ADDR_W   = 3,
  parameter int QUEUE_ADDR_W = 2,
  localparam int LANE_W      = LANES > 1 ? entropy_pkg::log2_ceil(LANES) : 1
) (
  input  logic              stream_clk,
  input  logic              code_clk,
  input  logic              stream_rst_n,
  input  logic              code_rst_n,
  input  logic              test_mode,
  input  logic              test_clk,

  input  logic              s_valid,
  input  logic              s_last,
  input  logic [7:0]        s_data,
  output logic              s_ready,

  output logic              m_valid,
  output logic              m_last,
  output logic [LANE_W-1:0] m_lane,
  output logic [7:0]        m_data,
  input  logic              m_ready
);

  // test clock muxes
  logic test_mode_n;
  logic stream_clock, code_clock;

  (* keep, dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_testmode_inv (.A(test_mode), .Y(test_mode_n));

  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_clkmux_stream (
    .A1(stream_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(stream_clock)
  );

  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_clkmux_code (
    .A1(code_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(code_clock)
  );

  // resets
  // A block cut off on either side cannot be finished, so both link resets
  // take both inputs and either reset clears the whole data path.
  logic stream_link_rst_n, code_link_rst_n;

  entropy_rst_sync u_rst_stream_link (
    .clk(stream_clock), .rst_in_n(stream_rst_n && code_rst_n), .rst_out_n(stream_link_rst_n)
  );

  entropy_rst_sync u_rst_code_link (
    .clk(code_clock), .rst_in_n(stream_rst_n && code_rst_n), .rst_out_n(code_link_rst_n)
  );

  // stream to coding
  logic       in_ready_raw, code_up, code_up_seen;
  logic       head_valid, head_ready;
  logic [8:0] head_data;

  entropy_sync u_sync_code_up (
    .clk(stream_clock), .rst_n(stream_link_rst_n), .d(code_up), .q(code_up_seen)
  );

  assign s_ready = in_ready_raw && code_up_seen;

  entropy_fifo #(.WIDTH(9), .ADDR_W(IN_ADDR_W)) u_fifo_in (
    .wr_clk   (stream_clock),
    .wr_rst_n (stream_link_rst_n),
    .wr_valid (s_valid && s_ready),
    .wr_ready (in_ready_raw),
    .wr_data  ({s_last, s_data}),
    .rd_clk   (code_clock),
    .rd_rst_n (code_link_rst_n),
    .rd_valid (head_valid),
    .rd_ready (head_ready),
    .rd_data  (head_data)
  );

  // coding
  logic              result_valid, result_ready;
  logic [LANE_W+8:0] result_data;

  entropy_code #(
    .LANES(LANES), .TREE_BITS(TREE_BITS), .CONTEXT_BITS(CONTEXT_BITS), .BLOCK_MAX(BLOCK_MAX),
    .QUEUE_ADDR_W(QUEUE_ADDR_W)
  ) u_code (
    .clk       (code_clock),
    .rst_n     (code_link_rst_n),
    .in_valid  (head_valid),
    .in_ready  (head_ready),
    .in_data   (head_data),
    .out_valid (result_valid),
    .out_ready (result_ready),
    .out_data  (result_data),
    .link_up   (code_up)
  );

  // coding to stream
  logic              tail_valid, tail_ready;
  logic [LANE_W+8:0] tail_data;

  entropy_fifo #(.WIDTH(LANE_W + 9), .ADDR_W(OUT_ADDR_W)) u_fifo_out (
    .wr_clk   (code_clock),
    .wr_rst_n (code_link_rst_n),
    .wr_valid (result_valid),
    .wr_ready (result_ready),
    .wr_data  (result_data),
    .rd_clk   (stream_clock),
    .rd_rst_n (stream_link_rst_n),
    .rd_valid (tail_valid),
    .rd_ready (tail_ready),
    .rd_data  (tail_data)
  );

  // output register
  assign tail_ready = !m_valid || m_ready;

  always_ff @(posedge stream_clock or negedge stream_link_rst_n)
    if (!stream_link_rst_n) m_valid <= 1'b0;
    else if (tail_ready)    m_valid <= tail_valid;

  always_ff @(posedge stream_clock)
    if (tail_ready && tail_valid) {m_lane, m_last, m_data} <= tail_data;

endmodule
