// ----------------------------------------------------------------------------
// imgpipe_regs.sv : register bus with a balanced coefficient read
// ----------------------------------------------------------------------------

module imgpipe_regs #(
  parameter int PIX_W    = 10,
  parameter int LANES    = 3,
  parameter int WIN      = 5,
  parameter int STAGES   = 3,
  parameter int COEF_W   = 6,
  parameter int FRAC     = 4,
  localparam int TAPS     = WIN * WIN,
  localparam int KERNEL_W = TAPS * COEF_W
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       reg_en,
  input  logic                       reg_we,
  input  logic [7:0]                 reg_addr,
  input  logic [15:0]                reg_wdata,
  output logic [15:0]                reg_rdata,
  output logic                       reg_ack,

  output logic [STAGES*KERNEL_W-1:0] cfg_coef,
  output logic [STAGES-1:0]          cfg_bypass,
  output logic [7:0]                 cfg_line,
  output logic                       cfg_apply,
  output logic                       cfg_clear,
  output logic                       update_req,
  input  logic                       update_ack,

  input  logic [2:0]                 sticky,
  input  logic [15:0]                frames_gray
);

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h01;
  localparam logic [7:0] ADDR_LINE   = 8'h02;
  localparam logic [7:0] ADDR_CMD    = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FRAMES = 8'h05;
  localparam logic [7:0] ADDR_COEF   = 8'h20;
  localparam logic [15:0] IDENT = {4'(STAGES), 4'(WIN), 4'(LANES), 4'(PIX_W)};

  // crossings from the processing domain
  logic        ack_seen;
  logic [2:0]  sticky_seen;
  logic [15:0] frames_seen, frames_binary;

  imgpipe_sync u_sync_update_ack (
    .clk(clk), .rst_n(rst_n), .d(update_ack), .q(ack_seen)
  );

  imgpipe_sync #(.WIDTH(3)) u_sync_sticky (
    .clk(clk), .rst_n(rst_n), .d(sticky), .q(sticky_seen)
  );

  imgpipe_sync #(.WIDTH(16)) u_sync_frames (
    .clk(clk), .rst_n(rst_n), .d(frames_gray), .q(frames_seen)
  );

  always_comb
    for (int bit_index = 0; bit_index < 16; bit_index++)
      frames_binary[bit_index] = ^(frames_seen >> bit_index);

  // decode
  // A staged write is held off, unacknowledged, while an update is pending,
  // because the processing domain copies those registers without a
  // synchroniser once it sees the request.
  logic       pending;
  logic       is_coef, is_staged, take;
  logic [2:0] coef_block;
  logic [4:0] coef_tap;

  assign pending    = update_req || ack_seen;
  assign coef_block = reg_addr[7:5];
  assign coef_tap   = reg_addr[4:0];
  assign is_coef    = coef_block != 3'd0 && int'(coef_block) <= STAGES && int'(coef_tap) < TAPS;
  assign is_staged  = is_coef || reg_addr == ADDR_CTRL || reg_addr == ADDR_LINE || reg_addr == ADDR_CMD;
  assign take       = reg_en && !reg_ack && !(reg_we && is_staged && pending);

  // coefficient read
  // Stage s has its taps at block s + 1 of 32 addresses. Every block and tap
  // gets a slot, zero where no coefficient lies, so the read is a mux tree on
  // the address bits rather than a compare and a priority mux per entry.
  logic [COEF_W-1:0] coef_slot [8][32];
  logic [COEF_W-1:0] coef_read;

  for (genvar block = 0; block < 8; block++) begin : g_block
    for (genvar tap = 0; tap < 32; tap++) begin : g_tap
      if (block >= 1 && block <= STAGES && tap < TAPS)
        assign coef_slot[block][tap] = cfg_coef[((block - 1) * TAPS + tap) * COEF_W +: COEF_W];
      else
        assign coef_slot[block][tap] = '0;
    end
  end

  assign coef_read = coef_slot[coef_block][coef_tap];

  // bus
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_ack <= 1'b0;
    else        reg_ack <= take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int index = 0; index < STAGES * TAPS; index++)
        cfg_coef[index*COEF_W +: COEF_W] <= index % TAPS == 0 ? COEF_W'(1 << FRAC) : '0;
      cfg_bypass <= '0;
      cfg_line   <= 8'hff;
      cfg_apply  <= 1'b0;
      cfg_clear  <= 1'b0;
      update_req <= 1'b0;
    end else begin
      if (update_req && ack_seen) update_req <= 1'b0;
      if (take && reg_we) begin
        for (int stage = 0; stage < STAGES; stage++)
          for (int tap = 0; tap < TAPS; tap++)
            if (int'(coef_block) == stage + 1 && int'(coef_tap) == tap)
              cfg_coef[(stage*TAPS+tap)*COEF_W +: COEF_W] <= reg_wdata[COEF_W-1:0];
        case (reg_addr)
          ADDR_CTRL: cfg_bypass <= reg_wdata[STAGES-1:0];
          ADDR_LINE: cfg_line   <= reg_wdata[7:0];
          ADDR_CMD:
            if (reg_wdata[1:0] != 2'b00) begin
              cfg_apply  <= reg_wdata[0];
              cfg_clear  <= reg_wdata[1];
              update_req <= 1'b1;
            end
          default: ;
        endcase
      end
    end

  // read data
  // The coefficient slots of block 0 are zero, so the coefficient read and
  // the other registers are merged by an OR.
  logic [15:0] other_read;

  always_comb
    case (reg_addr)
      ADDR_ID:     other_read = IDENT;
      ADDR_CTRL:   other_read = 16'(cfg_bypass);
      ADDR_LINE:   other_read = 16'(cfg_line);
      ADDR_STATUS: other_read = {7'b0, pending, 5'b0, sticky_seen};
      ADDR_FRAMES: other_read = frames_binary;
      default:     other_read = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    reg_rdata <= '0;
    else if (take) reg_rdata <= 16'($signed(coef_read)) | other_read;

endmodule
