// ----------------------------------------------------------------------------
// imgpipe4.sv : image pipeline with a fourth processing stage
// ----------------------------------------------------------------------------

module imgpipe4 (
  input  logic        pix_clk,
  input  logic        proc_clk,
  input  logic        reg_clk,
  input  logic        pix_rst_n,
  input  logic        proc_rst_n,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        test_clk,

  input  logic        s_valid,
  input  logic        s_sof,
  input  logic        s_eol,
  input  logic [29:0] s_data,
  output logic        s_ready,

  output logic        m_valid,
  output logic        m_sof,
  output logic        m_eol,
  output logic [29:0] m_data,
  input  logic        m_ready,

  input  logic        reg_en,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack
);

  imgpipe #(
    .PIX_W(10), .LANES(3), .WIN(5), .STAGES(4), .COEF_W(6), .FRAC(4),
    .REG_EVERY(2), .IN_ADDR_W(3), .OUT_ADDR_W(5)
  ) u_imgpipe (
    .pix_clk, .proc_clk, .reg_clk, .pix_rst_n, .proc_rst_n, .reg_rst_n, .test_mode, .test_clk,
    .s_valid, .s_sof, .s_eol, .s_data, .s_ready,
    .m_valid, .m_sof, .m_eol, .m_data, .m_ready,
    .reg_en, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .reg_ack
  );

endmodule
