// ----------------------------------------------------------------------------
// entropy_fifo.sv : asynchronous FIFO with Gray pointers
// ----------------------------------------------------------------------------

module entropy_fifo #(
  parameter int WIDTH  = 9,
  parameter int ADDR_W = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_W:0]  wr_binary, wr_gray, wr_binary_next, wr_gray_next;
  logic [ADDR_W:0]  rd_binary, rd_gray, rd_binary_next, rd_gray_next;

  // write side
  logic [ADDR_W:0] rd_gray_at_wr;
  logic            full;

  entropy_sync #(.WIDTH(ADDR_W + 1)) u_sync_rd_gray (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr)
  );

  assign wr_binary_next = wr_binary + (ADDR_W + 1)'(wr_valid && !full);
  assign wr_gray_next   = (wr_binary_next >> 1) ^ wr_binary_next;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      full      <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      full      <= wr_gray_next == (rd_gray_at_wr ^ {2'b11, {(ADDR_W - 1){1'b0}}});
    end

  always_ff @(posedge wr_clk)
    if (wr_valid && !full) mem[wr_binary[ADDR_W-1:0]] <= wr_data;

  assign wr_ready = !full;

  // read side
  logic [ADDR_W:0] wr_gray_at_rd;
  logic            empty;

  entropy_sync #(.WIDTH(ADDR_W + 1)) u_sync_wr_gray (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd)
  );

  assign rd_binary_next = rd_binary + (ADDR_W + 1)'(rd_ready && !empty);
  assign rd_gray_next   = (rd_binary_next >> 1) ^ rd_binary_next;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      empty     <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      empty     <= rd_gray_next == wr_gray_at_rd;
    end

  assign rd_valid = !empty;
  assign rd_data  = mem[rd_binary[ADDR_W-1:0]];

endmodule
