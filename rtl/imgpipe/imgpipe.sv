// ----------------------------------------------------------------------------
// imgpipe.sv : image pipeline test block, top level
// ----------------------------------------------------------------------------

module imgpipe #(
  parameter int PIX_W      = 10,
  parameter int LANES      = 3,
  parameter int WIN        = 5,
  parameter int STAGES     = 3,
  parameter int COEF_W     = 6,
  parameter int FRAC       = 4,
  parameter int REG_EVERY  = 2,
  parameter int IN_ADDR_W  = 3,
  parameter int OUT_ADDR_W = 5
) (
  input  logic                   pix_clk,
  input  logic                   proc_clk,
  input  logic                   reg_clk,
  input  logic                   pix_rst_n,
  input  logic                   proc_rst_n,
  input  logic                   reg_rst_n,
  input  logic                   test_mode,
  input  logic                   test_clk,

  input  logic                   s_valid,
  input  logic                   s_sof,
  input  logic                   s_eol,
  input  logic [PIX_W*LANES-1:0] s_data,
  output logic                   s_ready,

  output logic                   m_valid,
  output logic                   m_sof,
  output logic                   m_eol,
  output logic [PIX_W*LANES-1:0] m_data,
  input  logic                   m_ready,

  input  logic                   reg_en,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic [15:0]            reg_rdata,
  output logic                   reg_ack
);

  localparam int WORD_W   = PIX_W * LANES;
  localparam int KERNEL_W = WIN * WIN * COEF_W;

  // test clock muxes
  logic test_mode_n;
  logic pix_clock, proc_clock, reg_clock;

  (* keep, dont_touch = "true" *)
  INVx2_ASAP7_75t_R u_testmode_inv (.A(test_mode), .Y(test_mode_n));

  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_clkmux_pix (
    .A1(pix_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(pix_clock)
  );

  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_clkmux_proc (
    .A1(proc_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(proc_clock)
  );

  (* keep, dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_clkmux_reg (
    .A1(reg_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode), .Y(reg_clock)
  );

  // resets
  // A processing reset clears both domains of the link asynchronously, since
  // it also clears every register of the processing domain. A pixel reset
  // keeps the processing domain's kernels, status and frame count, so it
  // reaches each domain only as a synchronous clear behind a synchronizer.
  // Asserted at once, it would change the logic in front of those registers
  // at any point of a processing cycle.
  logic pix_core_rst_n, pix_link_rst_n, pix_link_up, pix_clear;
  logic proc_core_rst_n, proc_link_rst_n, proc_link_up, proc_clear;
  logic reg_core_rst_n;

  imgpipe_rst_sync u_rst_pix_core (
    .clk(pix_clock), .rst_in_n(proc_rst_n), .rst_out_n(pix_core_rst_n)
  );

  imgpipe_rst_sync u_rst_pix_link (
    .clk(pix_clock), .rst_in_n(pix_rst_n && proc_rst_n), .rst_out_n(pix_link_rst_n)
  );

  imgpipe_sync u_sync_pix_link (
    .clk(pix_clock), .rst_n(pix_core_rst_n), .d(pix_link_rst_n), .q(pix_link_up)
  );

  assign pix_clear = !pix_link_up;

  imgpipe_rst_sync u_rst_proc_core (
    .clk(proc_clock), .rst_in_n(proc_rst_n), .rst_out_n(proc_core_rst_n)
  );

  imgpipe_rst_sync u_rst_proc_link (
    .clk(proc_clock), .rst_in_n(pix_rst_n && proc_rst_n), .rst_out_n(proc_link_rst_n)
  );

  imgpipe_sync u_sync_proc_link (
    .clk(proc_clock), .rst_n(proc_core_rst_n), .d(proc_link_rst_n), .q(proc_link_up)
  );

  assign proc_clear = !proc_link_up;

  imgpipe_rst_sync u_rst_reg (
    .clk(reg_clock), .rst_in_n(reg_rst_n), .rst_out_n(reg_core_rst_n)
  );

  // pixel to processing
  logic              in_ready_raw, proc_up, proc_up_seen;
  logic              head_valid, head_ready;
  logic [WORD_W+1:0] head_data;

  imgpipe_sync u_sync_proc_up (
    .clk(pix_clock), .rst_n(pix_core_rst_n), .d(proc_up), .q(proc_up_seen)
  );

  // Both stream ports close at the fall of pix_rst_n through the link reset,
  // which is asserted at once. The write enable keeps the synchronous terms
  // only, so no flop outside the pixel reset sees that edge. What the FIFO
  // takes before the clear is flushed by it.
  logic in_open;

  assign in_open = in_ready_raw && proc_up_seen && !pix_clear;
  assign s_ready = in_open && pix_link_rst_n;

  imgpipe_fifo #(.WIDTH(WORD_W + 2), .ADDR_W(IN_ADDR_W)) u_fifo_in (
    .wr_clk        (pix_clock),
    .wr_rst_n      (pix_core_rst_n),
    .wr_valid      (s_valid && in_open),
    .wr_ready      (in_ready_raw),
    .wr_data       ({s_sof, s_eol, s_data}),
    .wr_count      (),
    .wr_read_count (),
    .rd_clk        (proc_clock),
    .rd_rst_n      (proc_core_rst_n),
    .rd_flush      (proc_clear),
    .rd_valid      (head_valid),
    .rd_ready      (head_ready),
    .rd_data       (head_data)
  );

  // processing
  logic                       result_valid;
  logic [WORD_W+1:0]          result_data;
  logic [OUT_ADDR_W:0]        result_count, result_read_count;
  logic [STAGES*KERNEL_W-1:0] cfg_coef;
  logic [STAGES-1:0]          cfg_bypass;
  logic [7:0]                 cfg_line;
  logic                       cfg_apply, cfg_clear, update_req, update_ack;
  logic [2:0]                 sticky;
  logic [15:0]                frames_gray;

  imgpipe_proc #(
    .PIX_W(PIX_W), .LANES(LANES), .WIN(WIN), .STAGES(STAGES), .COEF_W(COEF_W), .FRAC(FRAC),
    .REG_EVERY(REG_EVERY), .OUT_ADDR_W(OUT_ADDR_W)
  ) u_proc (
    .clk            (proc_clock),
    .core_rst_n     (proc_core_rst_n),
    .link_clear     (proc_clear),
    .in_valid       (head_valid),
    .in_ready       (head_ready),
    .in_data        (head_data),
    .out_valid      (result_valid),
    .out_data       (result_data),
    .out_count      (result_count),
    .out_read_count (result_read_count),
    .link_up        (proc_up),
    .cfg_coef       (cfg_coef),
    .cfg_bypass     (cfg_bypass),
    .cfg_line       (cfg_line),
    .cfg_apply      (cfg_apply),
    .cfg_clear      (cfg_clear),
    .update_req     (update_req),
    .update_ack     (update_ack),
    .sticky         (sticky),
    .frames_gray    (frames_gray)
  );

  // processing to pixel
  // The processing domain issues a word only when this FIFO has room for it,
  // so its write side never sees it full.
  logic              tail_valid, tail_ready;
  logic [WORD_W+1:0] tail_data;

  imgpipe_fifo #(.WIDTH(WORD_W + 2), .ADDR_W(OUT_ADDR_W)) u_fifo_out (
    .wr_clk        (proc_clock),
    .wr_rst_n      (proc_core_rst_n),
    .wr_valid      (result_valid),
    .wr_ready      (),
    .wr_data       (result_data),
    .wr_count      (result_count),
    .wr_read_count (result_read_count),
    .rd_clk        (pix_clock),
    .rd_rst_n      (pix_core_rst_n),
    .rd_flush      (pix_clear),
    .rd_valid      (tail_valid),
    .rd_ready      (tail_ready),
    .rd_data       (tail_data)
  );

  // output register
  logic out_valid;

  assign tail_ready = !out_valid || m_ready;
  assign m_valid    = out_valid && !pix_clear && pix_link_rst_n;

  always_ff @(posedge pix_clock or negedge pix_core_rst_n)
    if (!pix_core_rst_n) out_valid <= 1'b0;
    else if (pix_clear)  out_valid <= 1'b0;
    else if (tail_ready) out_valid <= tail_valid;

  always_ff @(posedge pix_clock)
    if (tail_ready && tail_valid) {m_sof, m_eol, m_data} <= tail_data;

  // registers
  imgpipe_regs #(
    .PIX_W(PIX_W), .LANES(LANES), .WIN(WIN), .STAGES(STAGES), .COEF_W(COEF_W), .FRAC(FRAC)
  ) u_regs (
    .clk         (reg_clock),
    .rst_n       (reg_core_rst_n),
    .reg_en      (reg_en),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .cfg_coef    (cfg_coef),
    .cfg_bypass  (cfg_bypass),
    .cfg_line    (cfg_line),
    .cfg_apply   (cfg_apply),
    .cfg_clear   (cfg_clear),
    .update_req  (update_req),
    .update_ack  (update_ack),
    .sticky      (sticky),
    .frames_gray (frames_gray)
  );

endmodule
