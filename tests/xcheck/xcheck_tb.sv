// ============================================================================
// xcheck_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int DEPTH   = 8192;
  localparam int IDLE    = 300;
  localparam int TRAFFIC = 600;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_cmd;
  logic [127:0] coef_data;
  logic         inter_valid;
  logic         inter_ready;
  logic         inter_first;
  logic [3:0]   inter_frame;
  logic [31:0]  inter_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic [11:0]  pix_x;
  logic [11:0]  pix_y;
  logic [1:0]   pix_plane;
  logic         pix_last;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vp9_ipr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_cmd    (coef_cmd),
    .coef_data   (coef_data),
    .inter_valid (inter_valid),
    .inter_ready (inter_ready),
    .inter_first (inter_first),
    .inter_frame (inter_frame),
    .inter_data  (inter_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_x       (pix_x),
    .pix_y       (pix_y),
    .pix_plane   (pix_plane),
    .pix_last    (pix_last),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic [131:0] coef_mem  [0:DEPTH];
  logic [39:0]  inter_mem [0:DEPTH];
  logic         traffic;
  int           coef_next;
  int           inter_next;
  int           pix_beats;
  int           cycle;
  int           errors;
  logic         core_checked;
  logic         cfg_checked;
  int           core_low;
  int           cfg_low;

  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #3.7;
    forever begin
      cfg_clk = 1'b1;
      #5 cfg_clk = 1'b0;
      #5;
    end
  end

  // Coefficient and inter beats of a case once traffic is on, pix_ready
  // high two cycles in three. The payload of a stream is unknown while its
  // valid is low, because the block must ignore it then. The sources run on
  // through the core reset, and the block resumes at the next frame.
  always @(posedge clk) begin
    logic coef_more;
    logic inter_more;
    cycle <= cycle + 1;
    coef_more  = traffic && (coef_next + (coef_valid && coef_ready) < int'(coef_mem[0]));
    inter_more = traffic && (inter_next + (inter_valid && inter_ready) < int'(inter_mem[0]));
    if (coef_valid && coef_ready) begin
      coef_next <= coef_next + 1;
    end
    if (!(coef_valid && !coef_ready)) begin
      coef_valid <= coef_more;
      if (coef_more) begin
        {coef_cmd, coef_data} <= coef_mem[coef_next + (coef_valid && coef_ready) + 1][128:0];
      end else begin
        {coef_cmd, coef_data} <= 'x;
      end
    end
    if (inter_valid && inter_ready) begin
      inter_next <= inter_next + 1;
    end
    if (!(inter_valid && !inter_ready)) begin
      inter_valid <= inter_more;
      if (inter_more) begin
        {inter_first, inter_frame, inter_data} <= inter_mem[inter_next + (inter_valid && inter_ready) + 1][36:0];
      end else begin
        {inter_first, inter_frame, inter_data} <= 'x;
      end
    end
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      pix_beats <= pix_beats + 1;
    end
    pix_ready <= (cycle % 3) != 0;
  end

  // Request fields are unknown outside an access.
  task automatic cfg_read(input logic [15:0] addr);
    @(posedge cfg_clk);
    cfg_we   <= 1'b0;
    cfg_addr <= addr;
    cfg_req  <= 1'b1;
    while (cfg_ack !== 1'b1) @(posedge cfg_clk);
    cfg_req  <= 1'b0;
    cfg_we   <= 1'bx;
    cfg_addr <= 'x;
    while (cfg_ack !== 1'b0) @(posedge cfg_clk);
  endtask

  // --------------------------------------------------------------------------
  // Checks, from R4 of the first reset of each domain on
  // --------------------------------------------------------------------------

  // Control outputs must be known in every cycle, the payload of a pixel
  // beat (pix_last and the position included) while pix_valid is high, and
  // cfg_rdata while cfg_ack is high. Outputs are sampled at the falling edge,
  // half a cycle after their flip-flops load.
  always @(posedge clk) begin
    core_low <= rst_n ? 0 : core_low + 1;
    if (core_low >= 3) core_checked <= 1'b1;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      if ((^{coef_ready, inter_ready, pix_valid, scan_out}) === 1'bx) begin
        report($sformatf("coef_ready %b inter_ready %b pix_valid %b scan_out %b",
                         coef_ready, inter_ready, pix_valid, scan_out));
      end
      if (pix_valid === 1'b1 && (^{pix_last, pix_data, pix_x, pix_y, pix_plane}) === 1'bx) begin
        report($sformatf("pixel beat last %b data %h x %h y %h plane %b",
                         pix_last, pix_data, pix_x, pix_y, pix_plane));
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_low <= cfg_rst_n ? 0 : cfg_low + 1;
    if (cfg_low >= 3) cfg_checked <= 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      if ((^cfg_ack) === 1'bx) begin
        report($sformatf("cfg_ack %b", cfg_ack));
      end
      if (cfg_ack === 1'b1 && (^cfg_rdata) === 1'bx) begin
        report($sformatf("cfg_rdata %h", cfg_rdata));
      end
    end
  end

  task automatic report(input string message);
    errors = errors + 1;
    $display("[%0d] unknown output: %s", cycle, message);
    if (errors >= 10) begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown outputs after reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence: both resets, register reads and idle cycles, traffic, then
  // each reset again alone
  // --------------------------------------------------------------------------

  initial begin
    $readmemh("tests/cases/resets/coef.hex", coef_mem);
    $readmemh("tests/cases/resets/inter.hex", inter_mem);
    traffic      = 1'b0;
    cycle        = 0;
    errors       = 0;
    coef_next    = 0;
    inter_next   = 0;
    pix_beats    = 0;
    core_low     = 0;
    cfg_low      = 0;
    core_checked = 1'b0;
    cfg_checked  = 1'b0;
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    coef_valid   = 1'b0;
    coef_cmd     = 1'bx;
    coef_data    = 'x;
    inter_valid  = 1'b0;
    inter_first  = 1'bx;
    inter_frame  = 'x;
    inter_data   = 'x;
    pix_ready    = 1'b0;
    cfg_req      = 1'b0;
    cfg_we       = 1'bx;
    cfg_addr     = 'x;
    cfg_wdata    = 'x;
    scan_en      = 1'b0;
    scan_in      = 'x;

    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    for (logic [15:0] a = 0; a <= 20; a = a + 4) begin
      cfg_read(a);
    end
    repeat (IDLE) @(posedge clk);
    $display("[%0d] idle done", cycle);

    traffic = 1'b1;
    repeat (TRAFFIC) @(posedge clk);

    @(negedge clk) rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge cfg_clk) cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    for (logic [15:0] a = 0; a <= 20; a = a + 4) begin
      cfg_read(a);
    end
    repeat (TRAFFIC / 2) @(posedge clk);

    // A run without pixel beats has not checked their payload.
    $display("[%0d] %0d coefficient, %0d inter and %0d pixel beats", cycle, coef_next, inter_next,
             pix_beats);
    if (pix_beats == 0) begin
      $display("no pixel beat left the block");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
