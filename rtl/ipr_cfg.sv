// ============================================================================
// ipr_cfg.sv : control port and register file
// ============================================================================

module ipr_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_port,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        rst_n,
  output logic        core_reset,
  input  logic [68:0] status,

  input  logic        clk,
  output logic        ctrl_enable,
  output logic        ctrl_error_clear
);

  localparam logic [15:0] ADDR_CTRL        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ERROR       = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_ID          = 16'h0014;
  localparam logic [31:0] BLOCK_ID         = 32'h5650_3949;

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------

  // No access is taken from the edge before the register file enters reset
  // until the edge after it leaves, so an access is never half done.
  logic take;

  assign take = cfg_req & ~cfg_ack & ~cfg_rst_port & ~cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      cfg_ack <= 1'b0;
    end else if (take) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic enable;
  logic error_clear;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      enable      <= 1'b1;
      error_clear <= 1'b0;
    end else if (take && cfg_we && cfg_addr == ADDR_CTRL) begin
      enable      <= cfg_wdata[0];
      error_clear <= cfg_wdata[1];
    end
  end

  logic        busy;
  logic [3:0]  error;
  logic [31:0] frame_count;
  logic [31:0] block_count;
  logic [31:0] read_word;

  assign {busy, error, frame_count, block_count} = status;

  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:        read_word = {30'b0, error_clear, enable};
      ADDR_STATUS:      read_word = {29'b0, |error, busy, core_reset};
      ADDR_ERROR:       read_word = {28'b0, error};
      ADDR_FRAME_COUNT: read_word = frame_count;
      ADDR_BLOCK_COUNT: read_word = block_count;
      ADDR_ID:          read_word = BLOCK_ID;
      default:          read_word = 32'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else if (take && !cfg_we) begin
      cfg_rdata <= read_word;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // Each synchronizer and the CORE_RESET register follow the other side's
  // level through a reset of their own side, so they take no reset.
  logic core_reset_sync;

  ipr_sync u_sync_core_reset (
    .clk (cfg_clk),
    .d   (~rst_n),
    .q   (core_reset_sync)
  );

  always_ff @(posedge cfg_clk) begin
    core_reset <= core_reset_sync;
  end

  ipr_sync u_sync_enable (
    .clk (clk),
    .d   (enable),
    .q   (ctrl_enable)
  );

  ipr_sync u_sync_error_clear (
    .clk (clk),
    .d   (error_clear),
    .q   (ctrl_error_clear)
  );

endmodule
