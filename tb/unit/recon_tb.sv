// ============================================================================
// recon_tb.sv : inter buffer, predictor, adder and pixel buffer testbench
// ============================================================================

module recon_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH       = 1 << 16;
  localparam int TOKENS      = 1 << 13;
  localparam int STALL_LIMIT = 20000;

  localparam int FLOW  = 0;
  localparam int DRAIN = 1;
  localparam int AFTER = 2;

  localparam int TAG_CHAIN   = 1;
  localparam int TAG_LATENCY = 2;
  localparam int TAG_BLOCK32 = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst;
  logic         rst_port;

  logic         tk_valid;
  logic         tk_ready;
  logic [79:0]  tk_word;

  logic         rs_valid;
  logic         rs_ready;
  logic [35:0]  rs_data;

  logic         inter_valid;
  logic         inter_ready;
  logic         inter_first;
  logic [3:0]   inter_frame;
  logic [31:0]  inter_data;

  logic         ib_valid;
  logic         ib_ready;
  logic [31:0]  ib_data;
  logic         ib_fill;
  logic [3:0]   ib_frame;
  logic         ib_new_frame;
  logic         err_inter_frame;

  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic [11:0]  pix_x;
  logic [11:0]  pix_y;
  logic [1:0]   pix_plane;
  logic         pix_last;

  logic         rc_beat;
  logic         rc_block;
  logic         rc_busy;

  ipr_inter_buf u_inter_buf (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .scan_en         (1'b0),
    .enable          (1'b1),
    .inter_valid     (inter_valid),
    .inter_ready     (inter_ready),
    .inter_first     (inter_first),
    .inter_frame     (inter_frame),
    .inter_data      (inter_data),
    .ib_valid        (ib_valid),
    .ib_ready        (ib_ready),
    .ib_data         (ib_data),
    .ib_fill         (ib_fill),
    .ib_frame        (ib_frame),
    .ib_new_frame    (ib_new_frame),
    .frame_close     (1'b0),
    .frame_close_number (4'd0),
    .frame_issue     (1'b0),
    .frames_drained  (1'b0),
    .close_owed      (),
    .err_inter_frame (err_inter_frame)
  );

  ipr_recon_top dut (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (1'b0),
    .tk_valid      (tk_valid),
    .tk_ready      (tk_ready),
    .tk_plane      (tk_word[1:0]),
    .tk_size       (tk_word[3:2]),
    .tk_x          (tk_word[15:4]),
    .tk_y          (tk_word[27:16]),
    .tk_x_max      (tk_word[39:28]),
    .tk_y_max      (tk_word[51:40]),
    .tk_inter      (tk_word[52]),
    .tk_residual   (tk_word[53]),
    .tk_mode       (tk_word[57:54]),
    .tk_have_above (tk_word[58]),
    .tk_have_left  (tk_word[59]),
    .tk_have_right (tk_word[60]),
    .tk_frame      (tk_word[64:61]),
    .tk_new_frame  (tk_word[64:61] != last_frame),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .rs_last       (1'b0),
    .ib_valid      (ib_valid),
    .ib_ready      (ib_ready),
    .ib_data       (ib_data),
    .ib_fill       (ib_fill),
    .ib_frame      (ib_frame),
    .ib_new_frame  (ib_new_frame),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_plane     (pix_plane),
    .pix_last      (pix_last),
    .rc_beat       (rc_beat),
    .rc_hold       (),
    .rc_block      (rc_block),
    .rc_busy       (rc_busy)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [79:0] token_mem [TOKENS];
  logic [35:0] resid_mem [DEPTH];
  logic [37:0] inter_mem [DEPTH];
  logic [59:0] pix_mem   [DEPTH];

  string folder;
  int    stall;
  int    gap;
  int    seed;
  int    token_count;
  int    resid_count;
  int    inter_count;
  int    used_count;
  int    fill_count;
  int    pix_count;
  bit    figures;
  int    errors;

  // Per token: beat counts and first indices in each stream
  int beats       [TOKENS];
  int pix_first   [TOKENS];
  int resid_first [TOKENS];
  int resid_owner [DEPTH];
  int pix_owner   [DEPTH];

  // Inter beats that the adder takes, in stream order
  int used_index  [DEPTH];

  // Per token: measured edges
  int first_resid_edge [TOKENS];
  int first_pix_edge   [TOKENS];
  int last_pix_edge    [TOKENS];

  function automatic int flow_of(int k);
    return int'(token_mem[k + 1][66:65]);
  endfunction

  function automatic int delay_of(int k);
    return int'(token_mem[k + 1][74:67]);
  endfunction

  function automatic int tag_of(int k);
    return int'(token_mem[k + 1][78:75]);
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "recon_tb: no +case=FOLDER");
    end
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    figures = $test$plusargs("figures");
    void'($urandom(seed));

    for (int i = 0; i < 2; i++) begin
      token_mem[i] = 'x;
      resid_mem[i] = 'x;
      inter_mem[i] = 'x;
      pix_mem[i]   = 'x;
    end
    $readmemh({folder, "/tokens.hex"}, token_mem);
    $readmemh({folder, "/resid.hex"}, resid_mem);
    $readmemh({folder, "/inter.hex"}, inter_mem);
    $readmemh({folder, "/pix.hex"}, pix_mem);
    token_count = int'(token_mem[0]);
    resid_count = int'(resid_mem[0]);
    inter_count = int'(inter_mem[0]);
    pix_count   = int'(pix_mem[0]);
    if (token_count <= 0 || token_count >= TOKENS || pix_count <= 0 || pix_count >= DEPTH
        || $isunknown(token_mem[0]) || $isunknown(pix_mem[0])) begin
      $fatal(1, "recon_tb: vectors in %s missing or unreadable", folder);
    end

    begin
      int r;
      int n;
      int p;
      r          = 0;
      n          = 0;
      p          = 0;
      used_count = 0;
      fill_count = 0;
      for (int i = 0; i < inter_count; i++) begin
        if (inter_mem[i + 1][37]) begin
          used_index[used_count] = i;
          used_count++;
        end
      end
      for (int i = 0; i < pix_count; i++) begin
        if (pix_mem[i + 1][59]) fill_count++;
      end
      for (int k = 0; k < token_count; k++) begin
        beats[k]            = (16 << (2 * int'(token_mem[k + 1][3:2]))) / 4;
        pix_first[k]        = p;
        resid_first[k]      = r;
        first_resid_edge[k] = -1;
        first_pix_edge[k]   = -1;
        last_pix_edge[k]    = -1;
        for (int b = 0; b < beats[k]; b++) begin
          pix_owner[p] = k;
          p++;
          if (token_mem[k + 1][53]) begin
            resid_owner[r] = k;
            r++;
          end
          if (token_mem[k + 1][52]) begin
            n++;
          end
        end
      end
      if (p != pix_count || r != resid_count || n != used_count + fill_count) begin
        $fatal(1, "recon_tb: stream lengths disagree (%0d/%0d pixels, %0d/%0d residuals, %0d/%0d+%0d inter)",
               p, pix_count, r, resid_count, n, used_count, fill_count);
      end
    end
  end

  // ==========================================================================
  // Inter buffer frame pick
  // ==========================================================================

  // The pick of the inter buffer must equal the plain compare of the head
  // beat's frame with ib_frame in every cycle, and its copy of s_valid must
  // equal s_valid.
  logic       ref_first;
  logic [3:0] ref_frame;
  logic [3:0] ref_behind;
  logic       ref_known;
  logic       ref_valid;
  logic       ref_fill;

  always_comb begin
    ref_first  = u_inter_buf.s_valid ? u_inter_buf.s_first : u_inter_buf.p_first;
    ref_frame  = ref_first ? (u_inter_buf.s_valid ? u_inter_buf.s_frame : u_inter_buf.p_frame)
                           : u_inter_buf.frame_tag;
    ref_behind = ib_frame - ref_frame;
    ref_known  = (u_inter_buf.s_valid | u_inter_buf.p_valid)
               & ((u_inter_buf.tag_live & ~u_inter_buf.step) | ref_first);
    ref_valid  = ref_known & ~((ref_behind != 4'd0) & (ref_behind <= 4'd8));
    ref_fill   = ref_known & (ref_behind > 4'd8);
  end

  always @(negedge clk) begin
    if (!rst && (u_inter_buf.s_pick !== u_inter_buf.s_valid || ib_valid !== ref_valid
                 || ib_fill !== ref_fill)) begin
      $display("ERROR recon_tb: inter pick at edge %0d: s_pick %b s_valid %b, ib_valid %b/%b, ib_fill %b/%b",
               edge_count, u_inter_buf.s_pick, u_inter_buf.s_valid, ib_valid, ref_valid,
               ib_fill, ref_fill);
      errors++;
    end
  end

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  int edge_count;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int reset_at;
  bit port_reset_seen;

  initial begin
    rst      = 1'b1;
    rst_port = 1'b1;
    repeat (4) @(posedge clk);
    rst_port <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial edge_count = 0;

  // Reset in mid-traffic: the port reset leads the logic reset by one
  // cycle on both edges, and the case then runs again from its start.
  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
  end

  // A token starts a new frame when its frame differs from the last one's
  logic [3:0] last_frame;

  always @(posedge clk) begin
    if (rst) begin
      last_frame <= ~token_mem[1][64:61];
    end else if (tk_valid && tk_ready) begin
      last_frame <= tk_word[64:61];
    end
  end

  always @(posedge clk) begin
    if (edge_count == reset_at) rst_port <= 1'b1;
    if (edge_count == reset_at + 1) rst <= 1'b1;
    if (edge_count == reset_at + 5) rst_port <= 1'b0;
    if (edge_count == reset_at + 6) rst <= 1'b0;
    port_reset_seen <= rst_port;
    if (port_reset_seen && rst_port && pix_valid) begin
      $display("ERROR recon_tb: pix_valid high at edge %0d with the port reset taken", edge_count);
      errors++;
    end
  end

  // ==========================================================================
  // Token stream
  // ==========================================================================

  int token_sent;

  always @(posedge clk) begin
    if (rst) begin
      tk_valid   <= 1'b0;
      token_sent = 0;
    end else begin
      if (tk_valid && tk_ready) begin
        token_sent = token_sent + 1;
      end
      if (!tk_valid || tk_ready) begin
        if (token_sent < token_count && $urandom_range(99) >= gap) begin
          tk_valid <= 1'b1;
          tk_word  <= token_mem[token_sent + 1];
        end else begin
          tk_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Residual stream
  // ==========================================================================

  int resid_sent;
  int last_resid_edge;
  int pix_done;
  int drain_edges;

  function automatic bit resid_allowed(int index);
    int k;
    k = resid_owner[index];
    if (index != resid_first[k]) return 1'b1;
    case (flow_of(k))
      DRAIN:   return drain_edges >= delay_of(k);
      AFTER:   return (last_resid_edge >= 0) && (edge_count + 1 >= last_resid_edge + delay_of(k));
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      rs_valid        <= 1'b0;
      resid_sent      = 0;
      last_resid_edge = -1;
    end else begin
      if (rs_valid && rs_ready) begin
        if (resid_sent == resid_first[resid_owner[resid_sent]]) begin
          first_resid_edge[resid_owner[resid_sent]] = edge_count;
        end
        last_resid_edge = edge_count;
        resid_sent      = resid_sent + 1;
      end
      if (!rs_valid || rs_ready) begin
        if (resid_sent < resid_count && resid_allowed(resid_sent) && $urandom_range(99) >= gap) begin
          rs_valid <= 1'b1;
          rs_data  <= resid_mem[resid_sent + 1];
        end else begin
          rs_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Inter stream
  // ==========================================================================

  int inter_sent;
  int inter_taken;
  int beats_fired;
  int fills_seen;

  always @(posedge clk) begin
    if (rst) begin
      inter_valid <= 1'b0;
      inter_sent  = 0;
    end else begin
      if (inter_valid && inter_ready) begin
        inter_sent = inter_sent + 1;
      end
      if (!inter_valid || inter_ready) begin
        if (inter_sent < inter_count && $urandom_range(99) >= gap) begin
          inter_valid <= 1'b1;
          inter_first <= inter_mem[inter_sent + 1][36];
          inter_frame <= inter_mem[inter_sent + 1][35:32];
          inter_data  <= inter_mem[inter_sent + 1][31:0];
        end else begin
          inter_valid <= 1'b0;
        end
      end
    end
  end

  // Beats taken by the adder, in stream order with their frame
  always @(posedge clk) begin
    if (rst) begin
      inter_taken = 0;
    end else if (ib_valid && ib_ready && !ib_fill) begin
      if (inter_taken >= used_count) begin
        $display("ERROR recon_tb: surplus inter beat %h taken for frame %0d", ib_data, ib_frame);
        errors++;
      end else if (ib_data !== inter_mem[used_index[inter_taken] + 1][31:0]
                   || ib_frame !== inter_mem[used_index[inter_taken] + 1][35:32]) begin
        $display("ERROR recon_tb: inter beat %0d taken as %h for frame %0d, expected %h of frame %0d",
               used_index[inter_taken], ib_data, ib_frame, inter_mem[used_index[inter_taken] + 1][31:0],
               inter_mem[used_index[inter_taken] + 1][35:32]);
        errors++;
      end
      inter_taken = inter_taken + 1;
    end
  end

  // err_inter_frame on every filled beat and on no other
  always @(posedge clk) begin
    if (rst) begin
      beats_fired = 0;
      fills_seen  = 0;
    end else begin
      if (err_inter_frame && !rc_beat) begin
        $display("ERROR recon_tb: err_inter_frame without an adder beat at edge %0d", edge_count);
        errors++;
      end
      if (rc_beat) begin
        if (beats_fired < pix_count && err_inter_frame !== pix_mem[beats_fired + 1][59]) begin
          $display("ERROR recon_tb: beat %0d entered the adder with err_inter_frame %b, expected %b",
                 beats_fired, err_inter_frame, pix_mem[beats_fired + 1][59]);
          errors++;
        end
        fills_seen  = fills_seen + int'(err_inter_frame);
        beats_fired = beats_fired + 1;
      end
    end
  end

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  int blocks_done;
  int quiet;

  always @(posedge clk) begin
    pix_ready <= ($urandom_range(99) >= stall);
  end

  initial pix_ready = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      pix_done    = 0;
      drain_edges = 0;
      blocks_done = 0;
      quiet       = 0;
    end else begin
      if (rc_block) begin
        blocks_done++;
      end
      if ($isunknown(pix_valid)) begin
        $display("ERROR recon_tb: pix_valid unknown at edge %0d", edge_count);
        errors++;
      end
      if (pix_valid && pix_ready) begin
        logic [58:0] seen;
        logic [58:0] wanted;
        int          k;
        seen   = {pix_last, pix_plane, pix_y, pix_x, pix_data};
        wanted = pix_mem[pix_done + 1][58:0];
        k      = pix_owner[pix_done];
        if (pix_done >= pix_count) begin
          $display("ERROR recon_tb: surplus pixel beat %h", seen);
          errors++;
        end else if (seen !== wanted) begin
          $display("ERROR recon_tb: beat %0d of block %0d (plane %0d at %0d,%0d): got %h, expected %h",
                 pix_done, k, wanted[57:56], wanted[43:32], wanted[55:44], seen, wanted);
          errors++;
        end
        if (first_pix_edge[k] < 0) begin
          first_pix_edge[k] = edge_count;
        end
        last_pix_edge[k] = edge_count;
        pix_done = pix_done + 1;
        quiet    = 0;
      end else begin
        quiet++;
      end
      if (pix_done == pix_first[resid_owner[resid_sent < resid_count ? resid_sent : 0]]) begin
        drain_edges++;
      end else begin
        drain_edges = 0;
      end
      if (errors > 10) begin
        $fatal(1, "recon_tb: too many errors");
      end
      if (quiet > STALL_LIMIT) begin
        $fatal(1, "recon_tb: no pixel beat for %0d cycles after beat %0d of %0d (tokens %0d, residuals %0d, inter %0d)",
               STALL_LIMIT, pix_done, pix_count, token_sent, resid_sent, inter_sent);
      end
    end
  end

  // ==========================================================================
  // End of run and figures
  // ==========================================================================

  initial begin
    wait (rst == 1'b0);
    if (reset_at >= 0) begin
      wait (edge_count > reset_at + 6);
    end
    wait (pix_done == pix_count);
    repeat (20) @(posedge clk);
    if (rc_busy !== 1'b0) begin
      $display("ERROR recon_tb: rc_busy still high after the last beat");
      errors++;
    end
    if (blocks_done != token_count) begin
      $display("ERROR recon_tb: rc_block counted %0d blocks of %0d", blocks_done, token_count);
      errors++;
    end
    if (inter_sent != inter_count || inter_taken != used_count || fills_seen != fill_count) begin
      $display("ERROR recon_tb: inter beats %0d of %0d sent, %0d of %0d taken, %0d of %0d filled",
               inter_sent, inter_count, inter_taken, used_count, fills_seen, fill_count);
      errors++;
    end
    if (figures) begin
      report_figures();
    end
    if (errors != 0) begin
      $fatal(1, "recon_tb: FAIL %s, %0d errors", folder, errors);
    end
    $display("recon_tb: PASS %s, %0d blocks, %0d beats, %0d edges", folder, token_count,
             pix_count, edge_count);
    $finish;
  end

  task automatic report_figures();
    int interval;
    int loop;
    int depth_first;
    int depth_last;
    int block32;
    int chains;
    int free4;
    int chain32;
    int chain32_dc;
    interval    = 0;
    loop        = 0;
    depth_first = 0;
    depth_last  = 0;
    block32     = 0;
    chains      = 0;
    free4       = 0;
    chain32     = 0;
    chain32_dc  = 0;
    for (int k = 1; k < token_count; k++) begin
      if (tag_of(k) == TAG_CHAIN && beats[k] == 4 && beats[k - 1] == 4) begin
        chains++;
        interval = (first_pix_edge[k] - first_pix_edge[k - 1] > interval)
                 ? first_pix_edge[k] - first_pix_edge[k - 1] : interval;
        loop     = (first_pix_edge[k] - last_pix_edge[k - 1] - 1 > loop)
                 ? first_pix_edge[k] - last_pix_edge[k - 1] - 1 : loop;
      end
      if (tag_of(k) != TAG_CHAIN && beats[k] == 4 && beats[k - 1] == 4
          && !token_mem[k + 1][52] && !token_mem[k][52]) begin
        free4 = (first_pix_edge[k] - first_pix_edge[k - 1] > free4)
              ? first_pix_edge[k] - first_pix_edge[k - 1] : free4;
      end
      if (tag_of(k) == TAG_CHAIN && beats[k] == 256) begin
        if (token_mem[k + 1][57:54] == 4'd0) begin
          chain32_dc = (first_pix_edge[k] - first_pix_edge[k - 1] > chain32_dc)
                     ? first_pix_edge[k] - first_pix_edge[k - 1] : chain32_dc;
        end else begin
          chain32 = (first_pix_edge[k] - first_pix_edge[k - 1] > chain32)
                  ? first_pix_edge[k] - first_pix_edge[k - 1] : chain32;
        end
      end
      if (tag_of(k) == TAG_BLOCK32 && tag_of(k - 1) == TAG_BLOCK32) begin
        block32 = (first_pix_edge[k] - first_pix_edge[k - 1] > block32)
                ? first_pix_edge[k] - first_pix_edge[k - 1] : block32;
      end
    end
    for (int k = 0; k < token_count; k++) begin
      if (tag_of(k) == TAG_LATENCY) begin
        depth_first = (first_pix_edge[k] - first_resid_edge[k] > depth_first)
                    ? first_pix_edge[k] - first_resid_edge[k] : depth_first;
        depth_last  = (last_pix_edge[k] - first_resid_edge[k] > depth_last)
                    ? last_pix_edge[k] - first_resid_edge[k] : depth_last;
      end
    end
    if (chains > 0) begin
      $display("FIGURE intra4_interval_cycles %0d (%0d dependent pairs)", interval, chains);
      $display("FIGURE recon_loop_cycles %0d", loop);
      if (interval > 8 || loop > 4) begin
        $display("ERROR recon_tb: dependent 4x4 interval %0d (limit 8), loop %0d (limit 4)", interval, loop);
        errors++;
      end
    end
    if (free4 > 0) begin
      $display("FIGURE intra4_independent_interval_cycles %0d", free4);
    end
    if (chain32 > 0) begin
      $display("FIGURE intra32_interval_cycles %0d", chain32);
    end
    if (chain32_dc > 0) begin
      $display("FIGURE intra32_dc_interval_cycles %0d", chain32_dc);
    end
    if (depth_last > 0) begin
      $display("FIGURE residual_to_pixel_first %0d", depth_first);
      $display("FIGURE residual_to_pixel_last %0d", depth_last);
      if (depth_first != 2 || depth_last != 5) begin
        $display("ERROR recon_tb: 4x4 residual to pixel port %0d and %0d edges, expected 2 and 5",
               depth_first, depth_last);
        errors++;
      end
    end
    if (block32 > 0) begin
      $display("FIGURE block32_cycles %0d", block32);
      if (block32 > 256) begin
        $display("ERROR recon_tb: inter 32x32 interval %0d, limit 256", block32);
        errors++;
      end
    end
  endtask

endmodule
