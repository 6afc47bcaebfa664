// ============================================================================
// ctrl_tb.sv : sequencer, stream buffer and control port bench
// ============================================================================

`timescale 1ps/1ps

module ctrl_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #472  clk     = ~clk;
  always #5170 cfg_clk = ~cfg_clk;

  logic         rst_n;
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

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;
  int n_tokens;
  int n_xf;
  int n_ib;
  int n_strict;
  int n_bubble;
  int n_s4;
  int dump_file;
  bit dump_on;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
    if (errors >= 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  // ==========================================================================
  // Stimulus and expectation queues
  // ==========================================================================

  // Coefficient entry: [163] held until the block is idle, [162:131] pixel
  // beats of earlier tokens, [130] second beat of a 4x4, [129] first beat of
  // a 4x4, [128] command
  logic [163:0] coef_q   [$];
  logic [79:0]  tk_exp   [$];
  logic [134:0] xf_exp   [$];
  logic [36:0]  inter_q  [$];
  logic [31:0]  ib_exp   [$];
  logic [163:0] blk_coef [$];
  logic [134:0] blk_xf   [$];

  // Transform blocks in decode order, for the latency and interval figures
  typedef struct packed {
    logic [31:0] first;
    logic [3:0]  frame;
    logic [1:0]  plane;
    logic [1:0]  size;
    logic [11:0] x;
    logic [11:0] y;
    logic        intra;
    logic        residual;
  } block_t;

  logic [$bits(block_t)-1:0] blk_q [$];
  logic [63:0]  accept_q [$];

  localparam int NONE  = 0;
  localparam int HORZ  = 1;
  localparam int VERT  = 2;
  localparam int SPLIT = 3;

  // ==========================================================================
  // Reference walk
  // ==========================================================================

  int          mi_cols;
  int          mi_rows;
  int          tile_left_mi;
  int          frame_num;
  bit          lossless;
  bit          next_lossless;
  int          cum_beats;
  int          tokens_since_reset;
  int          frames_since_reset;
  bit          inter_started;
  bit          ghost;
  int          policy;
  int          sb_index;
  bit          split_all;
  int          small_cycle;
  int          tile_cols [8];
  int          tile_rows [8];
  int          n_tile_cols;
  int          n_tile_rows;
  int          opt_omit;
  bit          opt_surplus;
  bit          opt_bad_mode;
  int          error_plan;
  int          block_calls;
  bit          after_big;

  function automatic int block_width(input int bsize);
    case (bsize)
      0, 1:       return 4;
      2, 3, 4:    return 8;
      5, 6, 7:    return 16;
      8, 9, 10:   return 32;
      default:    return 64;
    endcase
  endfunction

  function automatic int block_height(input int bsize);
    case (bsize)
      0, 2:       return 4;
      1, 3, 5:    return 8;
      4, 6, 8:    return 16;
      7, 9, 11:   return 32;
      default:    return 64;
    endcase
  endfunction

  function automatic int largest_tx(input int w, input int h);
    int side;
    side = (w < h) ? w : h;
    if (side >= 32) return 3;
    if (side >= 16) return 2;
    if (side >= 8)  return 1;
    return 0;
  endfunction

  function automatic logic [1:0] adst(input int mode);
    // {row, col}
    case (mode)
      1, 5, 8: return 2'b01;
      2, 6, 7: return 2'b10;
      4, 9:    return 2'b11;
      default: return 2'b00;
    endcase
  endfunction

  function automatic logic [79:0] token(input int plane, input int size, input int x, input int y,
                                        input int x_max, input int y_max, input bit inter,
                                        input bit residual, input int mode, input bit above,
                                        input bit left, input bit right, input int frame);
    token = {15'b0, 2'(plane), 2'(size), 12'(x), 12'(y), 12'(x_max), 12'(y_max), inter, residual,
             4'(mode), above, left, right, 4'(frame)};
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [163:0] coef_entry(input bit cmd, input logic [127:0] data);
    return {1'b0, 32'd0, 2'b00, cmd, data};
  endfunction

  function automatic logic [127:0] block_command(input int bsize, input bit inter, input bit skip,
                                                 input int tx, input int y_mode,
                                                 input logic [15:0] sub_mode, input int uv_mode);
    logic [127:0] cmd;
    cmd        = '0;
    cmd[3:0]   = 4'd3;
    cmd[7:4]   = 4'(bsize);
    cmd[8]     = inter;
    cmd[9]     = skip;
    cmd[11:10] = 2'(tx);
    cmd[15:12] = 4'(y_mode);
    cmd[31:16] = sub_mode;
    cmd[35:32] = 4'(uv_mode);
    return cmd;
  endfunction

  function automatic logic [127:0] frame_command(input int width, input int height, input int frame,
                                                 input bit wht = 1'b0);
    logic [127:0] cmd;
    cmd        = '0;
    cmd[3:0]   = 4'd1;
    cmd[19:4]  = 16'(width);
    cmd[35:20] = 16'(height);
    cmd[39:36] = 4'(frame);
    cmd[40]    = wht;
    return cmd;
  endfunction

  function automatic logic [127:0] tile_command(input int cs, input int ce, input int rs, input int re);
    logic [127:0] cmd;
    cmd        = '0;
    cmd[3:0]   = 4'd2;
    cmd[10:4]  = 7'(cs);
    cmd[17:11] = 7'(ce);
    cmd[24:18] = 7'(rs);
    cmd[31:25] = 7'(re);
    return cmd;
  endfunction

  task automatic push_coefficients(input int beats);
    for (int k = 0; k < beats; k++) begin
      coef_q.push_back(coef_entry(1'b0, random128()));
    end
  endtask

  // One prediction block: command, tokens, coefficient and inter beats
  task automatic gen_block(input int r, input int c, input int bsize);
    int          w;
    int          h;
    int          tx;
    int          uv_tx;
    int          y_mode;
    int          uv_mode;
    int          size;
    int          n;
    int          ox;
    int          oy;
    int          pw;
    int          ph;
    int          x_max;
    int          y_max;
    int          mode;
    int          left_edge;
    int          omit;
    bit          inter;
    bit          skip;
    bit          sub8;
    bit          right;
    bit          surplus;
    bit          hold;
    block_t      block;
    logic [1:0]  type_bits;
    logic [15:0] sub_mode;
    logic [127:0] data;
    logic [163:0] entry;
    logic [134:0] beat;
    int           cmd_tx;
    logic [31:0]  sample;

    block_calls++;
    sub8     = (bsize < 3);
    w        = sub8 ? 8 : block_width(bsize);
    h        = sub8 ? 8 : block_height(bsize);
    inter    = ($urandom_range(3) == 0);
    skip     = ($urandom_range(4) == 0);
    tx       = sub8 ? 0 : $urandom_range(largest_tx(w, h));
    uv_tx    = sub8 ? 0 : ((tx < largest_tx(w / 2, h / 2)) ? tx : largest_tx(w / 2, h / 2));
    y_mode   = $urandom_range(9);
    uv_mode  = $urandom_range(9);
    sub_mode = {4'($urandom_range(9)), 4'($urandom_range(9)), 4'($urandom_range(9)), 4'($urandom_range(9))};
    omit     = 0;
    surplus  = 1'b0;

    // Latency cases: more skip blocks, some blocks that start from an idle
    // pipeline (skip blocks most of all), and 64x64 or 32x32 blocks of 32x32
    // transforms, each followed by a block with coefficients that starts
    // with a 4x4
    hold = 1'b0;
    if (policy == 2) begin
      skip = ($urandom_range(2) == 0);
      hold = ($urandom_range(skip ? 1 : 7) == 0);
      if (bsize == 12 || bsize == 9) begin
        tx          = 3;
        uv_tx       = (bsize == 12) ? 3 : 2;
        skip        = 1'b0;
        hold        = 1'b0;
        small_cycle = 0;
      end else if (after_big) begin
        skip = 1'b0;
        hold = 1'b0;
      end
      after_big = (bsize == 12 || bsize == 9);
    end

    // A lossless frame ignores tx_size and takes every transform as 4x4
    cmd_tx = tx;
    if (lossless) begin
      cmd_tx = $urandom_range(3);
      tx     = 0;
      uv_tx  = 0;
    end

    // Error plan: rejected commands around real blocks of the superblock
    if (error_plan != 0 && !ghost) begin
      case (block_calls)
        1: begin
          coef_q.push_back(coef_entry(1'b1, block_command(13, 0, 0, 0, 0, 0, 0)));
          push_coefficients(3);
        end
        2: begin
          skip = 1'b0;
          omit = 1;
        end
        3: begin
          skip    = 1'b0;
          surplus = 1'b1;
        end
        4: begin
          data       = '0;
          data[3:0]  = 4'd7;
          coef_q.push_back(coef_entry(1'b1, data));
        end
        5: begin
          inter   = 1'b0;
          uv_mode = 12;
        end
        6: begin
          coef_q.push_back(coef_entry(1'b1, block_command(3, 0, 0, 2, 0, 0, 0)));
          push_coefficients(8);
        end
        default: ;
      endcase
    end

    entry      = coef_entry(1'b1, block_command(bsize, inter, skip, cmd_tx, y_mode, sub_mode, uv_mode));
    entry[163] = hold;
    coef_q.push_back(entry);
    if (uv_mode > 9) begin
      uv_mode = 0;
    end
    if (ghost) begin
      // Rejected frame or tile: the stream is sent and nothing comes out
      for (int p = 0; p < 3; p++) begin
        if (!skip) begin
          push_coefficients(2);
        end
      end
      return;
    end

    blk_coef.delete();
    blk_xf.delete();
    for (int p = 0; p < 3; p++) begin
      size      = (p == 0) ? tx : uv_tx;
      n         = 4 << size;
      ox        = (p == 0) ? c * 8 : c * 4;
      oy        = (p == 0) ? r * 8 : r * 4;
      pw        = (p == 0) ? w : w / 2;
      ph        = (p == 0) ? h : h / 2;
      x_max     = (p == 0) ? 8 * mi_cols - 1 : 4 * mi_cols - 1;
      y_max     = (p == 0) ? 8 * mi_rows - 1 : 4 * mi_rows - 1;
      left_edge = (p == 0) ? tile_left_mi * 8 : tile_left_mi * 4;
      for (int y = oy; y < oy + ph; y += n) begin
        for (int x = ox; x < ox + pw; x += n) begin
          if (x <= x_max && y <= y_max) begin
            if (inter) begin
              mode = 0;
            end else if (p != 0) begin
              mode = uv_mode;
            end else if (sub8) begin
              mode = sub_mode[4 * (((y - oy) / 4) * 2 + (x - ox) / 4) +: 4];
            end else begin
              mode = y_mode;
            end
            right     = (n == 4) && (x + 4 < ox + pw);
            type_bits = (p == 0 && !inter && size != 3 && !lossless) ? adst(mode) : 2'b00;
            tk_exp.push_back(token(p, size, x, y, x_max, y_max, inter, !skip, mode,
                                   y != 0, x != left_edge, right, frame_num));
            tokens_since_reset++;
            block_end.push_back(cum_beats + n * n / 4);
            block.first    = 32'(cum_beats);
            block.frame    = 4'(frame_num);
            block.plane    = 2'(p);
            block.size     = 2'(size);
            block.x        = 12'(x);
            block.y        = 12'(y);
            block.intra    = !inter;
            block.residual = !skip;
            blk_q.push_back(block);
            if (!skip) begin
              for (int k = 0; k < n * n / 8; k++) begin
                data  = random128();
                entry = coef_entry(1'b0, data);
                if (n == 4) begin
                  entry[129] = (k == 0);
                  entry[130] = (k == 1);
                end
                entry[162:131] = 32'(cum_beats);
                blk_coef.push_back(entry);
                blk_xf.push_back({lossless, k == 0, k == n * n / 8 - 1, 2'(size), type_bits, data});
              end
            end
            if (inter) begin
              for (int k = 0; k < n * n / 4; k++) begin
                sample = $urandom;
                inter_q.push_back({!inter_started, 4'(frame_num), sample});
                ib_exp.push_back(sample);
                inter_started = 1'b1;
              end
            end
            cum_beats += n * n / 4;
          end
        end
      end
    end

    // Missing beats come out as zeros
    for (int k = 0; k < blk_coef.size(); k++) begin
      if (k < blk_coef.size() - omit) begin
        coef_q.push_back(blk_coef[k]);
        xf_exp.push_back(blk_xf[k]);
      end else begin
        beat = blk_xf[k];
        xf_exp.push_back({beat[134:128], 128'd0});
      end
    end
    if (surplus) begin
      push_coefficients(1);
    end
  endtask

  function automatic int pick(input int w_none, input int w_horz, input int w_vert);
    int v;
    v = $urandom_range(99);
    if (v < w_none) return NONE;
    if (v < w_none + w_horz) return HORZ;
    if (v < w_none + w_horz + w_vert) return VERT;
    return SPLIT;
  endfunction

  function automatic int choose(input int level, input bit has_rows, input bit has_cols);
    if (has_rows && has_cols) begin
      if (split_all) begin
        if (level != 0) return SPLIT;
        small_cycle = small_cycle + 1;
        return small_cycle % 4;
      end
      case (level)
        3:       return pick(10, 10, 10);
        2:       return pick(20, 15, 15);
        1:       return pick(30, 15, 15);
        default: return pick(40, 20, 20);
      endcase
    end
    if (has_cols) return ($urandom_range(1) == 0) ? HORZ : SPLIT;
    if (has_rows) return ($urandom_range(1) == 0) ? VERT : SPLIT;
    return SPLIT;
  endfunction

  // Partition tree of the specification's decode_partition, with the forced
  // splits at the frame's right and bottom edges
  task automatic gen_partition(input int r, input int c, input int level);
    int hbs;
    int p;
    bit has_rows;
    bit has_cols;
    if (r >= mi_rows || c >= mi_cols) begin
      return;
    end
    if (level == 0) begin
      p = choose(0, 1'b1, 1'b1);
      gen_block(r, c, (p == NONE) ? 3 : (p == HORZ) ? 2 : (p == VERT) ? 1 : 0);
      return;
    end
    hbs      = 1 << (level - 1);
    has_rows = (r + hbs) < mi_rows;
    has_cols = (c + hbs) < mi_cols;
    p        = choose(level, has_rows, has_cols);
    if (level == 3 && policy == 1 && has_rows && has_cols && sb_index < 4) begin
      p = sb_index;
    end
    if (level == 3 && policy == 2 && has_rows && has_cols && sb_index % 2 == 0) begin
      p = (sb_index % 4 == 0) ? NONE : SPLIT;
    end
    if (level == 2 && policy == 2 && has_rows && has_cols && sb_index % 4 == 2) begin
      p = (c % 8 == 0) ? NONE : SPLIT;
    end
    case (p)
      NONE: gen_block(r, c, 3 * level + 3);
      HORZ: begin
        gen_block(r, c, 3 * level + 2);
        if (has_rows) gen_block(r + hbs, c, 3 * level + 2);
      end
      VERT: begin
        gen_block(r, c, 3 * level + 1);
        if (has_cols) gen_block(r, c + hbs, 3 * level + 1);
      end
      default: begin
        gen_partition(r, c, level - 1);
        gen_partition(r, c + hbs, level - 1);
        gen_partition(r + hbs, c, level - 1);
        gen_partition(r + hbs, c + hbs, level - 1);
      end
    endcase
  endtask

  task automatic gen_tile(input int cs, input int ce, input int rs, input int re);
    coef_q.push_back(coef_entry(1'b1, tile_command(cs, ce, rs, re)));
    tile_left_mi = cs * 8;
    for (int sr = rs; sr < re; sr++) begin
      for (int sc = cs; sc < ce; sc++) begin
        split_all   = (policy == 1 && sb_index == 3) || (policy == 2);
        small_cycle = (policy == 2) ? 0 : small_cycle;
        gen_partition(sr * 8, sc * 8, 3);
        split_all = 1'b0;
        sb_index++;
      end
    end
  endtask

  task automatic gen_frame(input int width, input int height, input int frame);
    coef_q.push_back(coef_entry(1'b1, frame_command(width, height, frame, next_lossless)));
    lossless      = next_lossless;
    mi_cols       = (width + 7) / 8;
    mi_rows       = (height + 7) / 8;
    frame_num     = frame;
    inter_started = 1'b0;
    sb_index      = 0;
    if (width >= 1 && width <= 4096 && height >= 1 && height <= 4096) begin
      frames_since_reset++;
    end
    for (int tr = 0; tr < n_tile_rows; tr++) begin
      for (int tc = 0; tc < n_tile_cols; tc++) begin
        gen_tile(tile_cols[tc], tile_cols[tc + 1], tile_rows[tr], tile_rows[tr + 1]);
      end
    end
  endtask

  task automatic one_tile(input int width, input int height);
    n_tile_cols  = 1;
    n_tile_rows  = 1;
    tile_cols[0] = 0;
    tile_cols[1] = ((width + 7) / 8 + 7) / 8;
    tile_rows[0] = 0;
    tile_rows[1] = ((height + 7) / 8 + 7) / 8;
  endtask

  // ==========================================================================
  // Core clock: drivers, monitors and reset checks
  // ==========================================================================

  bit           coef_gaps;
  bit           inter_gaps;
  bit           pix_stall;
  bit           strict_timing;
  int           idle_cycles;
  bit           bubble_due;
  bit           present_due;
  logic [127:0] present_data;
  bit           present_last;
  bit           second_due;
  bit           core_resetting;
  int           core_r_edge;
  int           core_s_edge;
  bit           expect_s4;
  bit           pix_hold;
  bit           pix_quiet;
  bit           post_reset_junk;
  bit           force_present;
  int           post_width;
  int           post_height;
  int           post_frame;
  logic [163:0] entry;
  logic [79:0]  got_token;
  logic [134:0] got_xf;
  logic [134:0] expected_xf;
  logic [36:0]  inter_entry;
  logic [95:0]  entry_estimate;
  int           last_end;
  block_t       head_block;
  int           estimate;
  int           slack;
  logic [31:0]  ib_word;

  // ==========================================================================
  // 4x4 latency and dependent 4x4 interval
  // ==========================================================================

  // Latency figures by the transform block before the 4x4 block: 4x4, 8x8,
  // 16x16 and 32x32 with coefficients, then any block without coefficients
  localparam int CASES = 5;

  int     edge_count;
  int     pix_count;
  block_t prev_block;
  bit     prev_valid;
  int     prev_last;
  int     latency_max [CASES];
  int     latency_n   [CASES];
  int     interval_max;
  int     interval_min = 1000;
  int     interval_n;

  // The coefficient buffer's estimate after an edge must cover the time until
  // every block it has counted has left the adder: {edge, estimate, blocks}
  logic [95:0] estimate_q [$];
  int          block_end  [$];
  int          fired;
  int          counted;
  int          blocks_left;
  int          estimate_n;
  int          estimate_slack = 1000;
  int          countdown_max;
  int          outstanding_max;

  function automatic bit coef_head_held();
    logic [163:0] head;
    head = coef_q[0];
    return head[163];
  endfunction

  function automatic int pixel_beats(input block_t block);
    return 4 << (2 * int'(block.size));
  endfunction

  // The predictor's rule: the previous block holds one of the block's edge pixels
  function automatic bit depends(input block_t prev, input block_t block);
    int px;
    int py;
    int pn;
    int x;
    int y;
    int n;
    px = int'(prev.x);
    py = int'(prev.y);
    pn = 4 << prev.size;
    x  = int'(block.x);
    y  = int'(block.y);
    n  = 4 << block.size;
    if (prev.frame != block.frame || prev.plane != block.plane) return 1'b0;
    if (py + pn == y && px <= x + 2 * n - 1 && px + pn - 1 >= x - 1) return 1'b1;
    if (px + pn == x && py <= y + n - 1 && py + pn - 1 >= y - 1) return 1'b1;
    return 1'b0;
  endfunction

  task automatic block_done(input block_t block);
    int    latency;
    int    interval;
    int    kind;
    logic [63:0] accepted;
    while (accept_q.size() > 0) begin
      accepted = accept_q[0];
      if (accepted[63:32] >= block.first) break;
      accepted = accept_q.pop_front();
    end
    if (block.size == 2'd0 && block.residual && accept_q.size() > 0
        && accepted[63:32] == block.first) begin
      accepted = accept_q.pop_front();
      latency  = edge_count - int'(accepted[31:0]);
      kind     = (!prev_valid) ? -1 : (!prev_block.residual) ? 4 : int'(prev_block.size);
      if (latency > 16) begin
        fail($sformatf("4x4 block at plane %0d (%0d, %0d): %0d cycles from its first beat to its last pixel",
                       block.plane, block.x, block.y, latency));
      end
      if (kind >= 0) begin
        latency_n[kind]++;
        if (latency > latency_max[kind]) latency_max[kind] = latency;
      end
      if (prev_valid && prev_block.intra && block.intra && prev_block.residual
          && prev_block.size == 2'd0 && depends(prev_block, block)) begin
        interval = edge_count - prev_last;
        interval_n++;
        if (interval > interval_max) interval_max = interval;
        if (interval < interval_min) interval_min = interval;
        if (interval > 8) begin
          fail($sformatf("dependent 4x4 block at plane %0d (%0d, %0d): %0d cycles after the one before",
                         block.plane, block.x, block.y, interval));
        end
      end
    end
    prev_block = block;
    prev_valid = 1'b1;
    prev_last  = edge_count;
  endtask

  task automatic flush_core();
    coef_q.delete();
    tk_exp.delete();
    xf_exp.delete();
    inter_q.delete();
    ib_exp.delete();
    cum_beats          = 0;
    tokens_since_reset = 0;
    frames_since_reset = 0;
    present_due        = 1'b0;
    second_due         = 1'b0;
    bubble_due         = 1'b0;
    blk_q.delete();
    accept_q.delete();
    pix_count          = 0;
    prev_valid         = 1'b0;
    estimate_q.delete();
    block_end.delete();
    fired              = 0;
    counted            = 0;
    blocks_left        = 0;
  endtask

  // Stream after a core reset: beats that must be dropped, then a frame
  task automatic gen_after_reset();
    data_junk();
    one_tile(post_width, post_height);
    policy = 0;
    gen_frame(post_width, post_height, post_frame);
  endtask

  task automatic data_junk();
    logic [127:0] data;
    coef_q.push_back(coef_entry(1'b0, random128()));
    coef_q.push_back(coef_entry(1'b1, tile_command(0, 1, 0, 1)));
    data      = '0;
    data[3:0] = 4'd3;
    coef_q.push_back(coef_entry(1'b1, data));
    coef_q.push_back(coef_entry(1'b0, random128()));
    inter_q.push_back({1'b0, 4'd0, 32'hDEAD_0001});
    inter_q.push_back({1'b0, 4'd0, 32'hDEAD_0002});
  endtask

  always @(posedge clk) begin
    edge_count++;

    // ---- reset edges (values before this edge) ----
    if (!rst_n) begin
      if (!core_resetting) begin
        core_resetting = 1'b1;
        core_r_edge    = 0;
      end
      core_s_edge = 0;
    end else if (core_resetting) begin
      core_s_edge++;
    end
    if (core_resetting) begin
      core_r_edge++;
      if (core_r_edge >= 4 && core_s_edge <= 3) begin
        if (coef_ready || inter_ready || pix_valid) begin
          fail("port ready or pix_valid high between R3 and S3");
        end
        pix_quiet = 1'b1;
      end
      if (core_r_edge == 4) begin
        flush_core();
        if (post_reset_junk) begin
          gen_after_reset();
        end
        force_present = 1'b1;
      end
      if (core_s_edge == 4) begin
        core_resetting = 1'b0;
        n_s4 += expect_s4;
        if (expect_s4 && !(coef_valid && coef_ready)) begin
          fail("no coefficient transfer at S4");
        end
        if (expect_s4 && !(inter_valid && inter_ready)) begin
          fail("no inter transfer at S4");
        end
      end
    end

    // ---- coefficient stream ----
    if (bubble_due && coef_ready) begin
      fail("coef_ready high in the cycle after a command");
    end
    bubble_due = 1'b0;
    if (present_due) begin
      if (!(dut.xf_valid && dut.xf_data == present_data && dut.xf_last == present_last)) begin
        fail("4x4 coefficient beat not presented on xf in the next cycle");
      end
      present_due = 1'b0;
    end
    if (second_due && !(coef_valid && coef_ready)) begin
      fail("second beat of a 4x4 block not accepted right after the first");
    end
    second_due = 1'b0;

    if (coef_valid && coef_ready) begin
      idle_cycles = 0;
      entry       = coef_q.pop_front();
      if (dump_on) begin
        $fdisplay(dump_file, "C %0d %h", coef_cmd, coef_data);
      end
      if (entry[128]) begin
        bubble_due = 1'b1;
        n_bubble++;
      end
      if (entry[129] && strict_timing) begin
        accept_q.push_back({entry[162:131], 32'(edge_count)});
      end
      if (strict_timing && (entry[129] || entry[130])) begin
        n_strict++;
        present_due  = 1'b1;
        present_data = entry[127:0];
        present_last = entry[130];
        second_due   = entry[129] && coef_q.size() > 0;
      end
    end
    if (force_present || !(coef_valid && !coef_ready)) begin
      if (coef_q.size() > 0 && (force_present || !(coef_gaps && $urandom_range(3) == 0))
          && (!coef_head_held() || !(dut.rc_busy || dut.buf_busy || dut.tk_valid))) begin
        entry      =  coef_q[0];
        coef_valid <= 1'b1;
        coef_cmd   <= entry[128];
        coef_data  <= entry[127:0];
      end else begin
        coef_valid <= 1'b0;
      end
    end

    // ---- inter stream ----
    if (inter_valid && inter_ready) begin
      idle_cycles = 0;
      inter_entry = inter_q.pop_front();
    end
    if (force_present || !(inter_valid && !inter_ready)) begin
      if (inter_q.size() > 0 && (force_present || !(inter_gaps && $urandom_range(2) == 0))) begin
        inter_entry =  inter_q[0];
        inter_valid <= 1'b1;
        inter_first <= inter_entry[36];
        inter_frame <= inter_entry[35:32];
        inter_data  <= inter_entry[31:0];
      end else begin
        inter_valid <= 1'b0;
      end
    end

    // ---- admission estimate ----
    if (dut.u_coef_buf.countdown > countdown_max) countdown_max = dut.u_coef_buf.countdown;
    if (dut.u_coef_buf.outstanding > outstanding_max) outstanding_max = dut.u_coef_buf.outstanding;
    if (strict_timing) begin
      estimate = (dut.u_coef_buf.countdown_held > dut.u_coef_buf.outstanding)
               ? dut.u_coef_buf.countdown_held : dut.u_coef_buf.outstanding;
      estimate_q.push_back({32'(edge_count - 1), 32'(estimate), 32'(counted)});
    end
    if (dut.u_coef_buf.event_any) begin
      counted++;
    end
    if (dut.rc_beat) begin
      fired++;
      if (block_end.size() > 0 && fired == block_end[0]) begin
        last_end = block_end.pop_front();
        blocks_left++;
        while (estimate_q.size() > 0) begin
          entry_estimate = estimate_q[0];
          if (int'(entry_estimate[31:0]) > blocks_left) break;
          entry_estimate = estimate_q.pop_front();
          if (int'(entry_estimate[31:0]) == blocks_left) begin
            estimate_n++;
            slack = int'(entry_estimate[63:32]) - (edge_count + 1 - int'(entry_estimate[95:64]));
            if (slack < estimate_slack) estimate_slack = slack;
            if (slack < 0) begin
              fail($sformatf("admission estimate %0d after edge %0d, blocks left %0d cycles later",
                             entry_estimate[63:32], entry_estimate[95:64],
                             edge_count + 1 - int'(entry_estimate[95:64])));
            end
          end
        end
      end
    end

    // ---- pixel stream ----
    if (pix_valid && pix_ready) begin
      pix_count++;
      while (blk_q.size() > 0) begin
        head_block = blk_q[0];
        if (pix_count != int'(head_block.first) + pixel_beats(head_block)) break;
        head_block = blk_q.pop_front();
        block_done(head_block);
      end
    end

    // ---- internal links ----
    if (!(core_resetting && core_r_edge >= 4)) begin
      if (dut.tk_valid && dut.tk_ready) begin
        pix_quiet   = 1'b0;
        idle_cycles = 0;
        n_tokens++;
        got_token = {15'b0, dut.tk_plane, dut.tk_size, dut.tk_x, dut.tk_y, dut.tk_x_max,
                     dut.tk_y_max, dut.tk_inter, dut.tk_residual, dut.tk_mode,
                     dut.tk_have_above, dut.tk_have_left, dut.tk_have_right, dut.tk_frame};
        if (dump_on) begin
          $fdisplay(dump_file, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                    dut.tk_plane, dut.tk_size, dut.tk_x, dut.tk_y, dut.tk_x_max, dut.tk_y_max,
                    dut.tk_inter, dut.tk_residual, dut.tk_mode, dut.tk_have_above,
                    dut.tk_have_left, dut.tk_have_right, dut.tk_frame);
        end
        if (tk_exp.size() == 0) begin
          fail($sformatf("unexpected token %h", got_token));
        end else if (got_token != tk_exp[0]) begin
          fail($sformatf("token %h, expected %h", got_token, tk_exp[0]));
          got_token = tk_exp.pop_front();
        end else begin
          got_token = tk_exp.pop_front();
        end
      end
      if (dut.xf_valid && dut.xf_ready) begin
        n_xf++;
        got_xf = {dut.xf_lossless, dut.xf_first, dut.xf_last, dut.xf_size, dut.xf_row_adst,
                  dut.xf_col_adst, dut.xf_data};
        if (xf_exp.size() == 0) begin
          fail("unexpected coefficient beat on xf");
        end else if (got_xf != xf_exp[0]) begin
          expected_xf = xf_exp.pop_front();
          fail($sformatf("xf beat %h, expected %h", got_xf[134:128], expected_xf[134:128]));
        end else begin
          got_xf = xf_exp.pop_front();
        end
      end
      if (dut.ib_valid && dut.ib_ready) begin
        n_ib++;
        if (ib_exp.size() == 0) begin
          fail("unexpected inter beat at the adder");
        end else if (dut.ib_data != ib_exp[0]) begin
          fail($sformatf("inter beat %h, expected %h", dut.ib_data, ib_exp[0]));
          ib_word = ib_exp.pop_front();
        end else begin
          ib_word = ib_exp.pop_front();
        end
      end
    end

    force_present = 1'b0;
    // Beats held in the pixel path at a core reset are lost, so nothing
    // leaves before the first block after it
    if (pix_quiet && pix_valid) begin
      fail("pixel beat after a core reset ahead of every new block");
    end
    pix_ready <= !pix_hold && !(pix_stall && $urandom_range(3) == 0);

    idle_cycles++;
    if (idle_cycles > 20000) begin
      $fatal(1, "FAIL: no progress for 20000 cycles");
    end
  end

  // ==========================================================================
  // Configuration clock: access driver and reset checks
  // ==========================================================================

  bit          acc_pending;
  bit          acc_done;
  bit          acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  int          acc_state;
  int          acc_edges;
  bit          cfg_resetting;
  int          cfg_r_edge;
  int          cfg_s_edge;
  bit          expect_take_s4;
  bit          took_at_s4;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!cfg_resetting) begin
        cfg_resetting = 1'b1;
        cfg_r_edge    = 0;
      end
      cfg_s_edge = 0;
    end else if (cfg_resetting) begin
      cfg_s_edge++;
    end
    if (cfg_resetting) begin
      cfg_r_edge++;
      if (cfg_r_edge >= 4 && cfg_s_edge <= 4 && cfg_ack) begin
        fail("cfg_ack high between R3 and S4");
      end
      if (cfg_s_edge == 5) begin
        cfg_resetting = 1'b0;
        if (expect_take_s4 && !cfg_ack) begin
          fail("request held at S4 not taken at S4");
        end
        took_at_s4 = expect_take_s4 && cfg_ack;
      end
    end

    case (acc_state)
      0: begin
        if (acc_pending && !acc_done) begin
          cfg_req   <= 1'b1;
          cfg_we    <= acc_we;
          cfg_addr  <= acc_addr;
          cfg_wdata <= acc_wdata;
          acc_state =  1;
          acc_edges =  0;
        end
      end
      1: begin
        acc_edges++;
        if (cfg_ack) begin
          if (acc_edges != 2 && !cfg_resetting && !expect_take_s4) begin
            fail($sformatf("cfg_ack rose %0d edges after the request", acc_edges));
          end
          acc_rdata =  cfg_rdata;
          cfg_req   <= 1'b0;
          acc_state =  2;
          acc_edges =  0;
        end
      end
      default: begin
        acc_edges++;
        if (!cfg_ack) begin
          if (acc_edges != 2) begin
            fail("cfg_ack did not fall one edge after the request fell");
          end
          acc_done  = 1'b1;
          acc_state = 0;
        end
      end
    endcase
  end

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge cfg_clk);
    acc_we      = we;
    acc_addr    = addr;
    acc_wdata   = wdata;
    acc_done    = 1'b0;
    acc_pending = 1'b1;
    wait (acc_done);
    acc_pending = 1'b0;
    rdata       = acc_rdata;
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_access(1'b0, addr, 32'd0, data);
    if (data !== value) begin
      fail($sformatf("%s read %h, expected %h", what, data, value));
    end
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // ==========================================================================
  // Coefficient buffer next state
  // ==========================================================================

  // The skid valid and the take copies, formed for both values of xf_ready,
  // must equal the plain next state from pop in every cycle.
  logic       ref_p_keep;
  logic       ref_s_load;
  logic       ref_s_valid;
  logic [1:0] ref_take;

  always_comb begin
    ref_p_keep  = dut.u_coef_buf.p_valid & ~(dut.u_coef_buf.pop & ~dut.u_coef_buf.s_valid);
    ref_s_load  = dut.u_coef_buf.ready_q & ref_p_keep;
    ref_s_valid = ~dut.u_coef_buf.rst & (ref_s_load | (dut.u_coef_buf.s_valid & ~dut.u_coef_buf.pop));
    ref_take    = {ref_s_valid & ~(ref_s_load ? dut.u_coef_buf.p_cmd : dut.u_coef_buf.s_cmd),
                   ~ref_s_valid & ~dut.u_coef_buf.p_cmd_d};
  end

  always @(negedge clk) begin
    if (dut.u_coef_buf.s_valid_d !== ref_s_valid
        || (dut.u_coef_buf.xf_ready ? dut.u_coef_buf.head_taken[1:0] : dut.u_coef_buf.head_held[1:0]) !== ref_take) begin
      fail($sformatf("coefficient buffer next state: s_valid %b/%b, take %b/%b", dut.u_coef_buf.s_valid_d,
                     ref_s_valid, dut.u_coef_buf.xf_ready ? dut.u_coef_buf.head_taken[1:0]
                     : dut.u_coef_buf.head_held[1:0], ref_take));
    end
  end

  // The inter buffer's frame pick must equal the plain compare of the head
  // beat's frame with ib_frame, and its copy of s_valid must equal s_valid.
  logic       ref_first;
  logic [3:0] ref_frame;
  logic [3:0] ref_behind;
  logic       ref_known;

  always_comb begin
    ref_first  = dut.u_inter_buf.s_valid ? dut.u_inter_buf.s_first : dut.u_inter_buf.p_first;
    ref_frame  = ref_first ? (dut.u_inter_buf.s_valid ? dut.u_inter_buf.s_frame : dut.u_inter_buf.p_frame)
                           : dut.u_inter_buf.frame_tag;
    ref_behind = dut.u_inter_buf.ib_frame - ref_frame;
    ref_known  = (dut.u_inter_buf.s_valid | dut.u_inter_buf.p_valid)
               & ((dut.u_inter_buf.tag_live & ~dut.u_inter_buf.step) | ref_first);
  end

  always @(negedge clk) begin
    if (!dut.u_inter_buf.rst
        && (dut.u_inter_buf.s_pick !== dut.u_inter_buf.s_valid
            || dut.u_inter_buf.ib_valid !== (ref_known & ~((ref_behind != 4'd0) & (ref_behind <= 4'd8)))
            || dut.u_inter_buf.ib_fill !== (ref_known & (ref_behind > 4'd8)))) begin
      fail("inter buffer frame pick unlike the plain compare");
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  function automatic bit drained();
    return coef_q.size() == 0 && tk_exp.size() == 0 && xf_exp.size() == 0
        && inter_q.size() == 0 && ib_exp.size() == 0
        && !dut.rc_busy && !dut.buf_busy && !dut.tk_valid;
  endfunction

  task automatic run_to_end(input string what);
    int cycles;
    cycles = 0;
    while (!drained()) begin
      @(negedge clk);
      cycles++;
      if (cycles > 400000) begin
        fail($sformatf("%s: stream not drained", what));
        $fatal(1, "FAIL: time-out");
      end
    end
    $display("%0t ps: %s done in %0d cycles", $time, what, cycles);
  endtask

  task automatic check_counts(input string what, input logic [2:0] error_bits);
    logic [31:0] data;
    cfg_wait(30);
    cfg_expect(16'h000C, 32'(frames_since_reset), {what, " FRAME_COUNT"});
    cfg_expect(16'h0010, 32'(tokens_since_reset), {what, " BLOCK_COUNT"});
    cfg_access(1'b0, 16'h0008, 32'd0, data);
    if (data !== {29'd0, error_bits}) begin
      fail($sformatf("%s ERROR read %h, expected %h", what, data, error_bits));
    end
    if (dump_on) begin
      $fdisplay(dump_file, "E %0d", data);
    end
    cfg_expect(16'h0004, {29'd0, |error_bits, 2'b00}, {what, " STATUS"});
  endtask

  // ERROR_CLEAR on and off, marked in the walk file for the model replay
  task automatic error_clear(input bit on);
    cfg_write(16'h0000, on ? 32'h0000_0003 : 32'h0000_0001);
    if (dump_on && on) begin
      $fdisplay(dump_file, "X");
    end else if (dump_on) begin
      $fdisplay(dump_file, "Y");
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] last_frames;
  logic [31:0] last_blocks;

  initial begin
    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    coef_valid  = 1'b0;
    coef_cmd    = 1'b0;
    coef_data   = '0;
    inter_valid = 1'b0;
    inter_first = 1'b0;
    inter_frame = '0;
    inter_data  = '0;
    pix_ready   = 1'b1;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    acc_state   = 0;
    dump_file   = $fopen("ctrl_walk.txt", "w");
    dump_on     = 1'b1;
    flush_core();
    repeat (10) @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(negedge cfg_clk);

    // ---- registers after reset ----
    cfg_expect(16'h0014, 32'h5650_3949, "ID");
    cfg_expect(16'h0000, 32'h0000_0001, "CTRL");
    cfg_expect(16'h0004, 32'h0000_0000, "STATUS");
    cfg_expect(16'h0008, 32'h0000_0000, "ERROR");
    cfg_expect(16'h0018, 32'h0000_0000, "unused address");
    cfg_write(16'h0014, 32'h1234_5678);
    cfg_expect(16'h0014, 32'h5650_3949, "ID after write");
    if (scan_out !== 8'h00) fail("scan_out not tied low");

    // ---- random partitions, edges not on 8 or 64, strict timing ----
    @(negedge clk);
    strict_timing = 1'b1;
    policy        = 0;
    one_tile(200, 120);
    gen_frame(200, 120, 14);
    run_to_end("frame 200x120");

    // ---- directed partitions: 64x64, 64x32, 32x64, 8x8 and sub-8x8 ----
    @(negedge clk);
    policy = 1;
    one_tile(320, 136);
    gen_frame(320, 136, 15);
    policy = 0;
    run_to_end("frame 320x136 directed");

    // ---- 4x4 blocks right after 32x32 transforms ----
    @(negedge clk);
    policy = 2;
    one_tile(512, 128);
    gen_frame(512, 128, 13);
    policy = 0;
    run_to_end("frame 512x128, 4x4 after 32x32");

    // ---- lossless frame, every transform 4x4, then a frame without the bit ----
    @(negedge clk);
    next_lossless = 1'b1;
    one_tile(200, 136);
    gen_frame(200, 136, 14);
    next_lossless = 1'b0;
    one_tile(136, 72);
    gen_frame(136, 72, 15);
    run_to_end("lossless frame 200x136, then frame 136x72");
    check_counts("after the timed frames", 3'b000);

    // ---- four tile columns, two tile rows, back pressure everywhere ----
    @(negedge clk);
    strict_timing = 1'b0;
    coef_gaps     = 1'b1;
    inter_gaps    = 1'b1;
    pix_stall     = 1'b1;
    dut.u_xform.stall_random = 1'b1;
    n_tile_cols  = 4;
    tile_cols[0] = 0; tile_cols[1] = 1; tile_cols[2] = 3; tile_cols[3] = 4; tile_cols[4] = 6;
    n_tile_rows  = 2;
    tile_rows[0] = 0; tile_rows[1] = 2; tile_rows[2] = 4;
    gen_frame(330, 200, 0);
    fork
      run_to_end("frame 330x200, 4x2 tiles");
      begin
        // status words read during traffic never go backwards
        last_frames = 0;
        last_blocks = 0;
        repeat (40) begin
          cfg_access(1'b0, 16'h0010, 32'd0, value);
          if (value < last_blocks) fail("BLOCK_COUNT went backwards");
          last_blocks = value;
          cfg_access(1'b0, 16'h000C, 32'd0, value);
          if (value < last_frames) fail("FRAME_COUNT went backwards");
          last_frames = value;
        end
      end
    join

    // ---- small frames ----
    @(negedge clk);
    one_tile(1, 1);
    gen_frame(1, 1, 1);
    next_lossless = 1'b1;
    one_tile(9, 17);
    gen_frame(9, 17, 2);
    next_lossless = 1'b0;
    one_tile(72, 8);
    gen_frame(72, 8, 3);
    run_to_end("small frames");

    // ---- stale inter beats of an earlier frame are dropped ----
    @(negedge clk);
    inter_q.push_back({1'b1, 4'd3, 32'hBAD0_0000});
    inter_q.push_back({1'b0, 4'd3, 32'hBAD0_0001});
    one_tile(128, 128);
    gen_frame(128, 128, 4);
    run_to_end("stale inter beats");
    check_counts("after the tiled frames", 3'b000);

    // ---- command and beat count errors ----
    @(negedge clk);
    error_plan  = 1;
    block_calls = 0;
    one_tile(128, 64);
    gen_frame(128, 64, 5);
    error_plan = 0;
    coef_q.push_back(coef_entry(1'b1, block_command(3, 0, 1, 0, 0, 0, 0)));
    run_to_end("errors in a tile");
    check_counts("beat count and command errors", 3'b011);

    @(negedge clk);
    error_clear(1'b1);
    // well past ERROR_CLEAR's crossing and a status sample's age of ten cfg_clk cycles
    cfg_wait(40);
    cfg_expect(16'h0008, 32'h0000_0000, "ERROR while ERROR_CLEAR");
    // an error while ERROR_CLEAR is 1 is not kept
    @(negedge clk);
    coef_q.push_back(coef_entry(1'b1, {124'd0, 4'd9}));
    run_to_end("error under clear");
    error_clear(1'b0);
    check_counts("after ERROR_CLEAR", 3'b000);

    // bad frame size: its stream and inter beats are dropped
    @(negedge clk);
    ghost = 1'b1;
    one_tile(64, 64);
    gen_frame(4097, 64, 6);
    ghost = 1'b0;
    coef_q.push_back(coef_entry(1'b1, frame_command(64, 0, 6)));
    inter_q.push_back({1'b1, 4'd6, 32'hBAD0_0006});
    inter_q.push_back({1'b0, 4'd6, 32'hBAD0_0007});
    one_tile(96, 64);
    gen_frame(96, 64, 7);
    // bad tile, then a block before any good tile
    ghost = 1'b1;
    n_tile_cols = 1; tile_cols[0] = 1; tile_cols[1] = 1;
    n_tile_rows = 1; tile_rows[0] = 0; tile_rows[1] = 1;
    gen_frame(128, 64, 8);
    ghost = 1'b0;
    coef_q.push_back(coef_entry(1'b1, frame_command(128, 64, 8)));
    coef_q.push_back(coef_entry(1'b1, block_command(12, 0, 0, 3, 0, 0, 0)));
    push_coefficients(2);
    frames_since_reset++;
    mi_cols = 16;
    mi_rows = 8;
    frame_num = 8;
    inter_started = 1'b0;
    gen_tile(0, 2, 0, 1);
    run_to_end("frame, tile and block-order errors");
    check_counts("frame size and tile errors", 3'b110);
    error_clear(1'b1);
    error_clear(1'b0);

    // ---- ENABLE stops both streams ----
    @(negedge clk);
    dump_on = 1'b0;
    $fclose(dump_file);
    coef_gaps  = 1'b0;
    inter_gaps = 1'b0;
    pix_stall  = 1'b0;
    dut.u_xform.stall_random = 1'b0;
    cfg_write(16'h0000, 32'h0000_0000);
    repeat (5) @(negedge clk);
    one_tile(64, 64);
    gen_frame(64, 64, 9);
    repeat (200) begin
      @(negedge clk);
      if (coef_ready || inter_ready) fail("stream ready while ENABLE is 0");
    end
    cfg_write(16'h0000, 32'h0000_0001);
    run_to_end("frame after ENABLE");

    // ---- coefficient beats after an unknown opcode go without BEAT_COUNT ----
    @(negedge clk);
    coef_q.push_back(coef_entry(1'b1, {124'd0, 4'd12}));
    push_coefficients(3);
    run_to_end("unknown opcode");
    check_counts("after an unknown opcode", 3'b010);
    error_clear(1'b1);
    error_clear(1'b0);

    // ---- rst_n alone, long, in mid-traffic ----
    @(negedge clk);
    coef_gaps  = 1'b1;
    pix_stall  = 1'b1;
    one_tile(256, 192);
    gen_frame(256, 192, 10);
    repeat (700) @(negedge clk);
    post_reset_junk = 1'b1;
    expect_s4       = 1'b1;
    post_width      = 200;
    post_height     = 72;
    post_frame      = 11;
    fork
      core_reset(200);
      begin
        cfg_wait(4);
        cfg_expect(16'h0004, 32'h0000_0001, "STATUS.CORE_RESET during rst_n");
        cfg_expect(16'h000C, 32'h0000_0000, "FRAME_COUNT during rst_n");
        cfg_expect(16'h0000, 32'h0000_0001, "CTRL during rst_n");
      end
    join
    wait (!core_resetting);
    run_to_end("frame after a long rst_n");
    check_counts("after rst_n", 3'b000);

    // ---- rst_n alone, one cycle ----
    @(negedge clk);
    one_tile(128, 128);
    gen_frame(128, 128, 12);
    repeat (300) @(negedge clk);
    // a frame number behind the recent ones, so that beats before inter_first
    // would wait instead of being dropped as stale
    post_width  = 64;
    post_height = 200;
    post_frame  = 5;
    // the engine and the pixel port stop first, so the coefficient buffer
    // and the pixel path are full when the reset comes
    dut.u_xform.stall_all = 1'b1;
    pix_hold              = 1'b1;
    repeat (40) @(negedge clk);
    core_reset(1);
    wait (!core_resetting);
    dut.u_xform.stall_all = 1'b0;
    pix_hold              = 1'b0;
    run_to_end("frame after a short rst_n");
    check_counts("after a short rst_n", 3'b000);
    post_reset_junk = 1'b0;
    expect_s4       = 1'b0;

    // ---- cfg_rst_n alone in mid-traffic, request held across it ----
    @(negedge clk);
    one_tile(256, 256);
    gen_frame(256, 256, 14);
    cfg_write(16'h0000, 32'h0000_0003);
    repeat (1500) @(negedge clk);
    @(negedge cfg_clk);
    cfg_rst_n      = 1'b0;
    expect_take_s4 = 1'b1;
    repeat (2) @(negedge cfg_clk);
    acc_we         = 1'b0;
    acc_addr       = 16'h000C;
    acc_done       = 1'b0;
    acc_pending    = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait (acc_done);
    acc_pending    = 1'b0;
    expect_take_s4 = 1'b0;
    if (!took_at_s4) fail("held request not taken at S4");
    if (acc_rdata !== 32'd0) fail($sformatf("FRAME_COUNT read %h at S4, expected 0", acc_rdata));
    cfg_expect(16'h0000, 32'h0000_0001, "CTRL after cfg_rst_n");
    run_to_end("frame across cfg_rst_n");
    check_counts("after cfg_rst_n", 3'b000);

    // ---- both resets together ----
    @(negedge clk);
    one_tile(64, 64);
    gen_frame(64, 64, 15);
    repeat (50) @(negedge clk);
    post_reset_junk = 1'b1;
    expect_s4       = 1'b1;
    post_width      = 64;
    post_height     = 64;
    post_frame      = 0;
    fork
      core_reset(40);
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    wait (!core_resetting);
    run_to_end("frame after both resets");
    check_counts("after both resets", 3'b000);

    $display("checked: %0d tokens, %0d coefficient beats, %0d inter beats, %0d 4x4 latencies,",
             n_tokens, n_xf, n_ib, latency_n[0] + latency_n[1] + latency_n[2] + latency_n[3]
             + latency_n[4]);
    $display("         %0d 4x4 beats on time, %0d command bubbles, %0d transfers at S4,",
             n_strict, n_bubble, n_s4);
    $display("4x4 latency after 4x4 %0d (%0d blocks), 8x8 %0d (%0d), 16x16 %0d (%0d), 32x32 %0d (%0d),",
             latency_max[0], latency_n[0], latency_max[1], latency_n[1], latency_max[2], latency_n[2],
             latency_max[3], latency_n[3]);
    $display("         no coefficients %0d (%0d); dependent 4x4 interval %0d to %0d (%0d pairs)",
             latency_max[4], latency_n[4], interval_min, interval_max, interval_n);
    $display("         admission estimate checked after %0d edges, least slack %0d",
             estimate_n, estimate_slack);
    $display("         largest countdown %0d, outstanding beats %0d", countdown_max, outstanding_max);
    // both counters are 12 bits, and one more block must not wrap them
    if (countdown_max > 3500 || outstanding_max > 3500) begin
      fail("admission counters near their range");
    end
    if (n_tokens < 1000 || n_strict < 100 || n_s4 < 3 || interval_n < 20 || estimate_n < 10000) begin
      fail("too few checks made");
    end
    for (int k = 0; k < CASES; k++) begin
      if (latency_n[k] < 3) begin
        fail($sformatf("too few 4x4 latencies of case %0d", k));
      end
    end
    if (errors == 0) begin
      $display("PASS: ctrl_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
