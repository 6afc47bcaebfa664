// ============================================================================
// ipr_status_xfer.sv : four-phase status word transfer to cfg_clk
// ============================================================================

module ipr_status_xfer (
  input  logic        clk,
  input  logic        rst,
  input  logic [68:0] word_in,

  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_reset,
  output logic [68:0] word_out
);

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // The held word has no reset and is reloaded only when ack rises. After a
  // core reset, ack stays low for 64 clk cycles (60 ns, three cfg_clk periods
  // up to 20 ns) so that a capture started before the reset still reads a
  // stable word.
  logic        req;
  logic        req_core;
  logic        ack;
  logic [68:0] held;
  logic [5:0]  guard;
  logic        guard_done;

  ipr_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  assign guard_done = &guard;

  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= '0;
    end else if (!guard_done) begin
      guard <= guard + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (!ack && req_core && guard_done) begin
      ack <= 1'b1;
    end else if (ack && !req_core) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack && req_core && guard_done) begin
      held <= word_in;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration side
  // --------------------------------------------------------------------------

  // A new request is raised only once ack is seen low, so the exchange
  // restarts cleanly after either reset. A core reset clears the copy.
  logic ack_cfg;

  ipr_sync u_sync_ack (
    .clk (cfg_clk),
    .d   (ack),
    .q   (ack_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || core_reset) begin
      req <= 1'b0;
    end else if (!req && !ack_cfg) begin
      req <= 1'b1;
    end else if (req && ack_cfg) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || core_reset) begin
      word_out <= '0;
    end else if (req && ack_cfg) begin
      word_out <= held;
    end
  end

endmodule
