// ============================================================================
// xform_tb.sv : unit testbench of the transform engine
// ============================================================================

`timescale 1ns / 1ps

module xform_tb;

  parameter int LANES = 8;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_COEFS  = 1 << 17;
  localparam int MAX_RES    = 1 << 18;
  localparam int STALL      = 5000;

  localparam int LATENCY     = 0;
  localparam int BEHIND      = 1;
  localparam int BLOCK32     = 2;
  localparam int DEPENDENT   = 3;
  localparam int LUMA_CHROMA = 4;
  localparam int RANDOM      = 5;
  localparam int LIMITS      = 6;

  // Latest edge, counted from the edge before the first beat, at which each
  // residual column of a 4x4 block is registered on rs_*
  localparam int QUAD_EDGE [4] = '{7, 8, 9, 10};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst;
  logic         xf_valid;
  logic         xf_ready;
  logic [127:0] xf_data;
  logic         xf_first;
  logic         xf_last;
  logic [1:0]   xf_size;
  logic         xf_row_adst;
  logic         xf_col_adst;
  logic         xf_lossless;
  logic         rs_valid;
  logic         rs_ready;
  logic [35:0]  rs_data;
  logic         rs_last;

  ipr_xform #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .xf_valid    (xf_valid),
    .xf_ready    (xf_ready),
    .xf_data     (xf_data),
    .xf_first    (xf_first),
    .xf_last     (xf_last),
    .xf_size     (xf_size),
    .xf_row_adst (xf_row_adst),
    .xf_col_adst (xf_col_adst),
    .xf_lossless (xf_lossless),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_data     (rs_data),
    .rs_last     (rs_last)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [63:0]  blocks    [MAX_BLOCKS];
  logic [127:0] coefs     [MAX_COEFS];
  logic [39:0]  residuals [MAX_RES];
  string        folder;
  int           n_blocks;

  // Per block: first residual beat, its size, the edge before its first
  // beat and the transfer edge of its last residual
  int block_res   [MAX_BLOCKS];
  int block_start [MAX_BLOCKS];
  int block_end   [MAX_BLOCKS];

  function automatic int size_of(input int b);
    return 4 << blocks[b+1][5:4];
  endfunction

  function automatic int phase_of(input int b);
    return int'(blocks[b+1][3:0]);
  endfunction

  function automatic bit lossless_of(input int b);
    return blocks[b+1][10];
  endfunction

  // ==========================================================================
  // Acceptance and residual pick
  // ==========================================================================

  // xf_ready must equal the plain rule on the current size in every cycle,
  // and the registered one-hot pick must equal the head entry and beat.
  logic ref_ready;
  int   copy_errors = 0;

  always_comb begin
    ref_ready = (!xf_first || dut.start_ok)
                && ((dut.cur_size == 2'd0) ? dut.quad_ok : (dut.cur_size == 2'd1) ? dut.dir_ok : dut.ib_ok);
  end

  always @(negedge clk) begin
    if (!rst && (xf_ready !== ref_ready || dut.rs_pick !== (32'd1 << {dut.fifo_rp, dut.fifo_beat}))) begin
      copy_errors = copy_errors + 1;
      if (copy_errors <= 10) begin
        $display("XFORM_TB ERROR %0t: xf_ready %b, plain rule %b, rs_pick %h at entry %0d beat %0d",
                 $time, xf_ready, ref_ready, dut.rs_pick, dut.fifo_rp, dut.fifo_beat);
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int edge_count;
  int res_done;
  int block_done;
  int errors;
  int last_progress;
  bit random_stalls;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin
    if (!rst && rs_valid && rs_ready) begin
      if (rs_data !== residuals[res_done][35:0] || rs_last !== residuals[res_done][36]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR residual beat %0d of block %0d: got %h last %b, expected %h last %b",
                   res_done - block_res[block_done], block_done, rs_data, rs_last,
                   residuals[res_done][35:0], residuals[res_done][36]);
        end
      end
      if (rs_last) begin
        block_end[block_done] = edge_count + 1;
        block_done = block_done + 1;
      end
      res_done      = res_done + 1;
      last_progress = edge_count;
    end
  end

  always @(posedge clk) begin
    #0.1;
    rs_ready = random_stalls ? ($urandom_range(0, 9) < 7) : 1'b1;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  int coef_index;
  int res_total;

  task automatic wait_edges(input int n);
    repeat (n) @(posedge clk);
    #0.2;
  endtask

  task automatic drain(input int upto);
    while (res_done < upto) begin
      if (edge_count - last_progress > STALL) begin
        $display("ERROR no residual for %0d cycles, %0d of %0d beats out", STALL, res_done, upto);
        $fatal(1, "XFORM_TB FAIL stalled");
      end
      wait_edges(1);
    end
  endtask

  task automatic send_block(input int b, input bit gaps, input bit expect_ready);
    int n;
    int beats;
    n     = size_of(b);
    beats = n * n / 8;
    for (int k = 0; k < beats; k++) begin
      if (gaps && $urandom_range(0, 7) == 0) begin
        xf_valid = 1'b0;
        wait_edges($urandom_range(1, 3));
      end
      xf_valid    = 1'b1;
      xf_data     = coefs[coef_index + k];
      xf_first    = (k == 0);
      xf_last     = (k == beats - 1);
      xf_size     = blocks[b+1][5:4];
      xf_row_adst = blocks[b+1][8];
      xf_col_adst = blocks[b+1][9];
      xf_lossless = lossless_of(b);
      #0.05;
      if (expect_ready && !xf_ready) begin
        errors = errors + 1;
        $display("ERROR beat %0d of 4x4 block %0d not taken on time", k, b);
      end
      @(posedge clk);
      while (!xf_ready) begin
        if (edge_count - last_progress > STALL) begin
          $display("ERROR beat %0d of block %0d not taken for %0d cycles", k, b, STALL);
          $fatal(1, "XFORM_TB FAIL stalled");
        end
        @(posedge clk);
      end
      last_progress = edge_count;
      #0.2;
    end
    xf_valid   = 1'b0;
    coef_index = coef_index + beats;
  endtask

  int block32_cycles;
  int luma_chroma_cycles;
  int luma_chroma_beats;
  int latency_worst [4];
  int dependent_start;
  int lossless_blocks;
  int lossless_timed;

  task automatic check_quad(input int b);
    if (lossless_of(b)) lossless_timed = lossless_timed + 1;
    for (int k = 0; k < 4; k++) begin
      int registered;
      registered = quad_edge[block_res[b] + k] - block_start[b];
      if (registered > latency_worst[k]) latency_worst[k] = registered;
      if (registered > QUAD_EDGE[k]) begin
        errors = errors + 1;
        $display("ERROR 4x4 block %0d (phase %0d): column %0d registered at edge %0d, limit %0d",
                 b, phase_of(b), k, registered, QUAD_EDGE[k]);
      end
    end
  endtask

  // Edge at which each residual beat was registered on rs_*
  int quad_edge [MAX_RES];
  int registered_beats;
  bit rs_valid_seen;
  bit rs_moved;

  always @(posedge clk) begin
    rs_moved = rs_valid && rs_ready;
    #0.05;
    if (!rst && rs_valid && (!rs_valid_seen || rs_moved)) begin
      quad_edge[registered_beats] = edge_count;
      registered_beats            = registered_beats + 1;
    end
    rs_valid_seen = rs_valid;
  end

  // ==========================================================================
  // 4x4 residual from a carry-save pair
  // ==========================================================================

  // The range of a bypassed 4x4 column is decided from the adder's carries,
  // so the function is compared with Round2 and saturation of the sum over
  // every sum with random splits and over random pairs.
  int pairs_checked;

  task automatic check_pair(input logic [15:0] s, input logic [15:0] c);
    logic [16:0] carry;
    logic [15:0] z;
    logic [8:0]  got;
    logic [8:0]  want;
    carry = ipr_xform_pkg::carry16(s, c, 1'b0);
    z     = s + c;
    for (int lossless = 0; lossless < 2; lossless++) begin
      got  = ipr_xform_pkg::quad_residual(s, c, carry[15:0], 1'(lossless));
      want = (lossless != 0) ? ipr_xform_pkg::residual(z, 3'd0) : ipr_xform_pkg::residual_z(z);
      if (got !== want) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR 4x4 residual of %h + %h (lossless %0d): got %h, expected %h",
                   s, c, lossless, got, want);
        end
      end
    end
    pairs_checked = pairs_checked + 1;
  endtask

  task automatic check_pairs();
    logic [15:0] c;
    for (int z = 0; z < 65536; z++) begin
      for (int k = 0; k < 4; k++) begin
        c = (k == 0) ? 16'd0 : 16'($urandom);
        check_pair(16'(z) - c, c);
      end
    end
    for (int k = 0; k < 1000000; k++) begin
      check_pair(16'($urandom), 16'($urandom));
    end
  endtask

  initial begin
    errors        = 0;
    pairs_checked = 0;
    res_done      = 0;
    block_done    = 0;
    edge_count    = 0;
    last_progress = 0;
    coef_index    = 0;
    random_stalls = 1'b0;
    registered_beats = 0;
    rs_valid_seen = 1'b0;
    lossless_blocks  = 0;
    lossless_timed   = 0;
    for (int k = 0; k < 4; k++) latency_worst[k] = 0;
    xf_valid    = 1'b0;
    xf_data     = '0;
    xf_first    = 1'b0;
    xf_last     = 1'b0;
    xf_size     = '0;
    xf_row_adst = 1'b0;
    xf_col_adst = 1'b0;
    xf_lossless = 1'b0;
    rs_ready    = 1'b1;

    if (!$value$plusargs("vec=%s", folder)) begin
      $fatal(1, "XFORM_TB FAIL no +vec=<folder>");
    end
    $readmemh({folder, "/blocks.hex"}, blocks);
    $readmemh({folder, "/coefs.hex"}, coefs);
    $readmemh({folder, "/residuals.hex"}, residuals);
    n_blocks = int'(blocks[0]);
    if (n_blocks < 1 || n_blocks >= MAX_BLOCKS) begin
      $fatal(1, "XFORM_TB FAIL bad vector folder %s", folder);
    end
    res_total = 0;
    for (int b = 0; b < n_blocks; b++) begin
      block_res[b]    = res_total;
      res_total       = res_total + size_of(b) * size_of(b) / 4;
      lossless_blocks = lossless_blocks + int'(lossless_of(b));
    end

    check_pairs();
    $display("4x4 residual function checked on %0d carry-save pairs", pairs_checked);

    rst = 1'b1;
    wait_edges(5);
    rst = 1'b0;
    wait_edges(2);

    for (int b = 0; b < n_blocks; b++) begin
      int phase;
      phase = phase_of(b);
      if (b == 0 || phase != phase_of(b - 1)) begin
        drain(block_res[b]);
        wait_edges(10);
        $display("phase %0d from block %0d at edge %0d", phase, b, edge_count);
      end
      case (phase)
        LATENCY: begin
          drain(block_res[b]);
          wait_edges(8);
          block_start[b] = edge_count;
          send_block(b, 1'b0, 1'b1);
          drain(block_res[b] + 4);
          check_quad(b);
        end
        BEHIND: begin
          if (size_of(b) == 4) begin
            // Right after the last residual of the larger block has left
            drain(block_res[b]);
            block_start[b] = edge_count;
            send_block(b, 1'b0, 1'b1);
            drain(block_res[b] + 4);
            check_quad(b);
          end else begin
            block_start[b] = edge_count;
            send_block(b, 1'b0, 1'b0);
          end
        end
        DEPENDENT: begin
          if (phase_of(b - 1) == DEPENDENT) begin
            while (edge_count < dependent_start + 8) wait_edges(1);
          end else begin
            drain(block_res[b]);
            wait_edges(8);
          end
          dependent_start = edge_count;
          block_start[b]  = edge_count;
          send_block(b, 1'b0, 1'b1);
        end
        RANDOM: begin
          random_stalls = 1'b1;
          wait_edges(int'(blocks[b+1][31:16]));
          block_start[b] = edge_count;
          send_block(b, 1'b1, 1'b0);
        end
        default: begin
          block_start[b] = edge_count;
          send_block(b, 1'b0, 1'b0);
        end
      endcase
    end
    drain(res_total);
    random_stalls = 1'b0;
    wait_edges(20);
    if (res_done != res_total) begin
      errors = errors + 1;
      $display("ERROR %0d residual beats out, %0d expected", res_done, res_total);
    end

    // Dependent 4x4 latency
    for (int b = 0; b < n_blocks; b++) begin
      if (phase_of(b) == DEPENDENT) check_quad(b);
    end

    // Back-to-back 32x32: interval of the last beats after the pipeline filled
    block32_cycles = 0;
    for (int b = 2; b < n_blocks; b++) begin
      if (phase_of(b) == BLOCK32 && phase_of(b - 2) == BLOCK32) begin
        if (block_end[b] - block_end[b-1] > block32_cycles) begin
          block32_cycles = block_end[b] - block_end[b-1];
        end
      end
    end
    if (block32_cycles > 256) begin
      errors = errors + 1;
      $display("ERROR 32x32 blocks every %0d cycles, limit 256", block32_cycles);
    end

    // Luma and chroma sequence: residual beats per cycle at the output
    luma_chroma_beats  = 0;
    luma_chroma_cycles = 0;
    for (int b = 0; b < n_blocks; b++) begin
      if (phase_of(b) == LUMA_CHROMA && b > 0 && phase_of(b - 1) == LUMA_CHROMA) begin
        luma_chroma_beats  = luma_chroma_beats + size_of(b) * size_of(b) / 4;
        luma_chroma_cycles = luma_chroma_cycles + block_end[b] - block_end[b-1];
      end
    end

    $display("FIGURE xform_lanes %0d", LANES);
    $display("FIGURE xform_block32_cycles %0d", block32_cycles);
    $display("FIGURE xform_luma_chroma_beats %0d", luma_chroma_beats);
    $display("FIGURE xform_luma_chroma_cycles %0d", luma_chroma_cycles);
    for (int k = 0; k < 4; k++) begin
      $display("FIGURE xform_quad_column%0d_edge %0d", k, latency_worst[k]);
    end
    $display("FIGURE xform_residual_beats %0d", res_done);
    $display("FIGURE xform_lossless_blocks %0d", lossless_blocks);
    $display("FIGURE xform_lossless_timed %0d", lossless_timed);
    if (copy_errors != 0) begin
      $fatal(1, "XFORM_TB FAIL %0d cycles of acceptance or pick unlike the plain rule", copy_errors);
    end
    if (errors != 0) begin
      $fatal(1, "XFORM_TB FAIL %0d errors", errors);
    end
    $display("XFORM_TB PASS %0d blocks, %0d residual beats", n_blocks, res_done);
    $finish;
  end

endmodule
