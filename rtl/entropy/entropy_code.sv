// ----------------------------------------------------------------------------
// entropy_code.sv : coding domain, dispatcher, lanes and merge
// ----------------------------------------------------------------------------

module entropy_code
  import entropy_pkg::*;
#(
  parameter int LANES        = 3,
  parameter int TREE_BITS    = 6,
  parameter int CONTEXT_BITS = 0,
  parameter int BLOCK_MAX    = 8192,
  parameter int QUEUE_ADDR_W = 2,
  localparam int LANE_W      = LANES > 1 ? log2_ceil(LANES) : 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // input FIFO, read side
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [8:0]        in_data,

  // output FIFO, write side
  output logic              out_valid,
  input  logic              out_ready,
  output logic [LANE_W+8:0] out_data,
  output logic              link_up
);

  localparam int PENDING_W = pending_width(BLOCK_MAX, LANES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) link_up <= 1'b0;
    else        link_up <= 1'b1;

  // ==========================================================================
  // dispatcher
  // ==========================================================================

  // Byte i of a block goes to lane i mod LANES. The lane that takes the last
  // byte closes the block with it, and every other lane, from the next one
  // round, gets a flush item with no byte. The next block starts at lane 0.
  logic [LANE_W-1:0] deal, deal_next, owed;
  logic              deal_last, closing, deal_ready, dealt;
  logic [LANES-1:0]  item_valid, item_ready;

  assign closing    = owed != '0;
  assign deal_last  = deal == LANE_W'(LANES - 1);
  assign deal_next  = deal_last ? '0 : deal + 1'b1;
  assign deal_ready = item_ready[deal];
  assign dealt      = (closing || in_valid) && deal_ready;
  assign in_ready   = !closing && deal_ready;

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      item_valid[lane] = int'(deal) == lane && (closing || in_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      deal <= '0;
      owed <= '0;
    end else if (dealt) begin
      if (closing) begin
        owed <= owed - 1'b1;
        deal <= owed == LANE_W'(1) ? '0 : deal_next;
      end else if (in_data[8]) begin
        owed <= LANE_W'(LANES - 1);
        deal <= deal_next;
      end else begin
        deal <= deal_next;
      end
    end

  // ==========================================================================
  // lanes
  // ==========================================================================

  logic [LANES-1:0] lane_valid, lane_ready, lane_last;
  logic [7:0]       lane_byte [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    entropy_lane #(
      .TREE_BITS(TREE_BITS), .CONTEXT_BITS(CONTEXT_BITS), .PENDING_W(PENDING_W),
      .QUEUE_ADDR_W(QUEUE_ADDR_W)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .item_valid    (item_valid[lane]),
      .item_has_byte (!closing),
      .item_last     (closing || in_data[8]),
      .item_byte     (in_data[7:0]),
      .item_ready    (item_ready[lane]),
      .out_valid     (lane_valid[lane]),
      .out_last      (lane_last[lane]),
      .out_byte      (lane_byte[lane]),
      .out_ready     (lane_ready[lane])
    );
  end

  // ==========================================================================
  // merge
  // ==========================================================================

  // Lanes take turns for the output FIFO, starting after the last one served.
  logic [LANE_W-1:0] turn, pick;
  logic              found;

  always_comb begin
    found = 1'b0;
    pick  = turn;
    for (int step = 0; step < LANES; step++) begin
      int lane;
      lane = int'(turn) + step;
      if (lane >= LANES) lane -= LANES;
      if (!found && lane_valid[lane]) begin
        found = 1'b1;
        pick  = LANE_W'(lane);
      end
    end
  end

  assign out_valid = found;
  assign out_data  = {pick, lane_last[pick], lane_byte[pick]};

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      lane_ready[lane] = out_ready && found && int'(pick) == lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                 turn <= '0;
    else if (found && out_ready) turn <= pick == LANE_W'(LANES - 1) ? '0 : pick + 1'b1;

endmodule
