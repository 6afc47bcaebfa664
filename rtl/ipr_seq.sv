// ============================================================================
// ipr_seq.sv : command decode and superblock walk
// ============================================================================

module ipr_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [40:0] cmd_data,

  output logic        tag_push,
  input  logic        tag_room,
  output logic [1:0]  tag_size,
  output logic        tag_row_adst,
  output logic        tag_col_adst,
  output logic        tag_lossless,
  output logic        tags_pending,
  output logic        drop_silent,
  output logic        frame_lossless,

  output logic        tk_valid,
  input  logic        tk_ready,
  output logic [1:0]  tk_plane,
  output logic [1:0]  tk_size,
  output logic [11:0] tk_x,
  output logic [11:0] tk_y,
  output logic [11:0] tk_x_max,
  output logic [11:0] tk_y_max,
  output logic        tk_inter,
  output logic        tk_residual,
  output logic [3:0]  tk_mode,
  output logic        tk_have_above,
  output logic        tk_have_left,
  output logic        tk_have_right,
  output logic [3:0]  tk_frame,
  output logic        tk_new_frame,

  output logic        frame_close,
  output logic [3:0]  frame_close_number,
  output logic        frame_issue,
  output logic        frames_drained,
  input  logic [15:0] close_owed,

  input  logic        err_beat_count,
  input  logic        err_inter_frame,
  input  logic        error_clear,
  input  logic        buf_busy,
  input  logic        rc_block,
  input  logic        rc_busy,
  output logic [68:0] status
);

  localparam logic [1:0] DROP_NONE  = 2'd0;
  localparam logic [1:0] DROP_BLOCK = 2'd1;
  localparam logic [1:0] DROP_TILE  = 2'd2;
  localparam logic [1:0] DROP_FRAME = 2'd3;

  // --------------------------------------------------------------------------
  // Frame, tile and superblock state
  // --------------------------------------------------------------------------

  logic [1:0]  drop_state;
  logic [3:0]  frame;
  logic [9:0]  mi_cols;
  logic [9:0]  mi_rows;
  logic [6:0]  sb_cols;
  logic [6:0]  sb_rows;
  logic [8:0]  last_mi_col;
  logic [8:0]  last_mi_row;
  logic [11:0] luma_x_max;
  logic [11:0] luma_y_max;
  logic [11:0] chroma_x_max;
  logic [11:0] chroma_y_max;

  logic        tile_open;
  logic [5:0]  tile_col_start;
  logic [6:0]  tile_col_end;
  logic [6:0]  tile_row_end;
  logic [5:0]  sb_col;
  logic [5:0]  sb_row;
  logic [63:0] covered;

  logic        walk_active;

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------

  logic [3:0]  opcode;
  logic        accept;
  logic        is_frame;
  logic        is_tile;
  logic        is_block;

  assign opcode   = cmd_data[3:0];
  assign accept   = cmd_valid & cmd_ready;
  assign is_frame = (opcode == 4'd1);
  assign is_tile  = (opcode == 4'd2);
  assign is_block = (opcode == 4'd3);

  // Frame start
  logic [15:0] frame_width;
  logic [15:0] frame_height;
  logic        frame_ok;
  logic [9:0]  new_mi_cols;
  logic [9:0]  new_mi_rows;

  assign frame_width  = cmd_data[19:4];
  assign frame_height = cmd_data[35:20];
  assign frame_ok     = (frame_width != 16'd0) && (frame_width <= 16'd4096)
                     && (frame_height != 16'd0) && (frame_height <= 16'd4096);
  assign new_mi_cols  = 10'((frame_width[12:0] + 13'd7) >> 3);
  assign new_mi_rows  = 10'((frame_height[12:0] + 13'd7) >> 3);

  // Tile start
  logic [6:0]  tile_cs;
  logic [6:0]  tile_ce;
  logic [6:0]  tile_rs;
  logic [6:0]  tile_re;
  logic        tile_ok;

  assign tile_cs = cmd_data[10:4];
  assign tile_ce = cmd_data[17:11];
  assign tile_rs = cmd_data[24:18];
  assign tile_re = cmd_data[31:25];
  assign tile_ok = (tile_cs < tile_ce) && (tile_ce <= sb_cols)
                && (tile_rs < tile_re) && (tile_re <= sb_rows);

  // Block
  logic [3:0]  bsize;
  logic        blk_inter;
  logic        blk_skip;
  logic [1:0]  blk_tx;
  logic [1:0]  tx_used;
  logic [3:0]  blk_y_mode;
  logic [15:0] blk_sub_mode;
  logic [3:0]  blk_uv_mode;
  logic        sub8;
  logic [1:0]  width_log;
  logic [1:0]  height_log;
  logic [1:0]  short_log;
  logic [5:0]  free_bits;
  logic        block_ok;
  logic        mode_bad;
  logic [1:0]  uv_tx;
  logic [3:0]  y_mode_used;
  logic [15:0] sub_mode_used;
  logic [3:0]  uv_mode_used;

  assign bsize        = cmd_data[7:4];
  assign blk_inter    = cmd_data[8];
  assign blk_skip     = cmd_data[9];
  assign blk_tx       = cmd_data[11:10];
  assign blk_y_mode   = cmd_data[15:12];
  assign blk_sub_mode = cmd_data[31:16];
  assign blk_uv_mode  = cmd_data[35:32];
  assign sub8         = (bsize < 4'd3);

  // Size in 8x8 units (log2) and the Z-index bits that the block spans
  always_comb begin
    case (bsize)
      4'd4:    begin width_log = 2'd0; height_log = 2'd1; free_bits = 6'b000010; end
      4'd5:    begin width_log = 2'd1; height_log = 2'd0; free_bits = 6'b000001; end
      4'd6:    begin width_log = 2'd1; height_log = 2'd1; free_bits = 6'b000011; end
      4'd7:    begin width_log = 2'd1; height_log = 2'd2; free_bits = 6'b001011; end
      4'd8:    begin width_log = 2'd2; height_log = 2'd1; free_bits = 6'b000111; end
      4'd9:    begin width_log = 2'd2; height_log = 2'd2; free_bits = 6'b001111; end
      4'd10:   begin width_log = 2'd2; height_log = 2'd3; free_bits = 6'b101111; end
      4'd11:   begin width_log = 2'd3; height_log = 2'd2; free_bits = 6'b011111; end
      4'd12:   begin width_log = 2'd3; height_log = 2'd3; free_bits = 6'b111111; end
      default: begin width_log = 2'd0; height_log = 2'd0; free_bits = 6'b000000; end
    endcase
  end

  assign short_log = (width_log < height_log) ? width_log : height_log;
  // A lossless frame takes every transform block as 4x4 and ignores tx_size.
  assign tx_used   = frame_lossless ? 2'd0 : blk_tx;
  assign block_ok  = tile_open && (bsize <= 4'd12)
                  && (frame_lossless
                      || (sub8 ? (blk_tx == 2'd0) : ({1'b0, blk_tx} <= {1'b0, short_log} + 3'd1)));
  assign uv_tx     = sub8 ? 2'd0 : ((tx_used < short_log) ? tx_used : short_log);

  // Intra modes over 9 are taken as DC; modes of inter blocks are not used
  always_comb begin
    mode_bad = 1'b0;
    if (!blk_inter) begin
      if (sub8) begin
        for (int k = 0; k < 4; k++) begin
          mode_bad = mode_bad | (blk_sub_mode[4*k +: 4] > 4'd9);
        end
      end else begin
        mode_bad = (blk_y_mode > 4'd9);
      end
      mode_bad = mode_bad | (blk_uv_mode > 4'd9);
    end
  end

  always_comb begin
    y_mode_used  = (blk_inter || blk_y_mode > 4'd9) ? 4'd0 : blk_y_mode;
    uv_mode_used = (blk_inter || blk_uv_mode > 4'd9) ? 4'd0 : blk_uv_mode;
    for (int k = 0; k < 4; k++) begin
      sub_mode_used[4*k +: 4] = (blk_inter || blk_sub_mode[4*k +: 4] > 4'd9)
                              ? 4'd0 : blk_sub_mode[4*k +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // Command outcome
  // --------------------------------------------------------------------------

  logic take_frame;
  logic take_tile;
  logic take_block;
  logic err_command;
  logic err_frame_size;
  logic frame_started;

  always_comb begin
    take_frame     = 1'b0;
    take_tile      = 1'b0;
    take_block     = 1'b0;
    err_command    = 1'b0;
    err_frame_size = 1'b0;
    if (accept) begin
      if (is_frame) begin
        take_frame     = frame_ok;
        err_frame_size = ~frame_ok;
      end else if (drop_state != DROP_FRAME) begin
        if (is_tile) begin
          take_tile   = tile_ok;
          err_command = ~tile_ok;
        end else if (drop_state != DROP_TILE) begin
          if (is_block) begin
            take_block  = block_ok;
            err_command = ~block_ok | mode_bad;
          end else begin
            err_command = 1'b1;
          end
        end
      end
    end
  end

  assign frame_started = take_frame;

  // Frames for the inter buffer
  //
  // A frame that had an inter block command, taken or dropped, but put no
  // inter block into the walk has its number closed at the next frame-start
  // command, taken or rejected. Its beats are then never needed, and every
  // frame with an inter block in the walk takes its own first beat.
  // frame_issue marks the first block of a frame in command order, so that
  // the buffer holds each close until the adder has passed the frame.
  logic       frame_seen;
  logic       cur_inter;
  logic       cur_inter_walk;
  logic       pend_new;
  logic [3:0] cur_number;
  logic       owed_cur;
  logic       close_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen     <= 1'b0;
      cur_inter      <= 1'b0;
      cur_inter_walk <= 1'b0;
      pend_new       <= 1'b0;
      frame_close    <= 1'b0;
      frame_issue    <= 1'b0;
    end else begin
      frame_close <= accept & is_frame & cur_inter & ~cur_inter_walk;
      frame_issue <= take_block & pend_new;
      if (accept && is_frame) begin
        frame_seen     <= 1'b1;
        cur_inter      <= 1'b0;
        cur_inter_walk <= 1'b0;
        pend_new       <= 1'b1;
      end else begin
        if (accept && is_block && blk_inter && frame_seen) begin
          cur_inter <= 1'b1;
        end
        if (take_block) begin
          pend_new <= 1'b0;
          if (blk_inter) begin
            cur_inter_walk <= 1'b1;
          end
        end
      end
    end
  end

  // The buffer holds one close of each number at a time. A frame-start
  // command that would close a number still owed waits until the owed
  // frame's first beat has been dropped. Any two frames of one number lie
  // 16 frame-start commands apart, so the owed flags may lag by a few
  // cycles.
  always_ff @(posedge clk) begin
    owed_cur <= close_owed[cur_number];
  end

  assign close_hold = cur_inter & ~cur_inter_walk & owed_cur;

  // Every block issued so far has left the core, and a frame-start command
  // has been taken since the last of them, so that frame is over
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_drained <= 1'b0;
    end else begin
      frames_drained <= pend_new & ~(walk_active | tk_valid | rc_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && is_frame) begin
      cur_number         <= cmd_data[39:36];
      frame_close_number <= cur_number;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_state <= DROP_FRAME;
    end else if (accept) begin
      if (is_frame) begin
        drop_state <= frame_ok ? DROP_NONE : DROP_FRAME;
      end else if (drop_state != DROP_FRAME) begin
        if (is_tile) begin
          drop_state <= tile_ok ? DROP_NONE : DROP_TILE;
        end else if (drop_state != DROP_TILE) begin
          drop_state <= (is_block && block_ok) ? DROP_NONE : DROP_BLOCK;
        end
      end
    end
  end

  assign drop_silent = (drop_state != DROP_NONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_lossless <= 1'b0;
    end else if (take_frame) begin
      frame_lossless <= cmd_data[40];
    end
  end

  always_ff @(posedge clk) begin
    if (take_frame) begin
      frame        <= cmd_data[39:36];
      mi_cols      <= new_mi_cols;
      mi_rows      <= new_mi_rows;
      sb_cols      <= 7'((new_mi_cols + 10'd7) >> 3);
      sb_rows      <= 7'((new_mi_rows + 10'd7) >> 3);
      last_mi_col  <= new_mi_cols[8:0] - 9'd1;
      last_mi_row  <= new_mi_rows[8:0] - 9'd1;
    end
  end

  // Last pixel of the frame in luma and chroma. Only the last 8x8 column
  // and row are stored, so the fixed low bits and the bits that luma and
  // chroma share take no flip-flops of their own.
  assign luma_x_max   = {last_mi_col, 3'b111};
  assign luma_y_max   = {last_mi_row, 3'b111};
  assign chroma_x_max = {1'b0, last_mi_col, 2'b11};
  assign chroma_y_max = {1'b0, last_mi_row, 2'b11};

  // --------------------------------------------------------------------------
  // Superblock coverage
  // --------------------------------------------------------------------------

  // Coverage is kept in Z order, one bit per 8x8, and positions outside the
  // frame are marked covered when the superblock is entered.
  function automatic logic [63:0] edge_mask(input logic [9:0] cols, input logic [9:0] rows,
                                            input logic [5:0] col, input logic [5:0] row);
    logic [9:0] cols_left;
    logic [9:0] rows_left;
    logic [2:0] zx;
    logic [2:0] zy;
    cols_left = cols - {1'b0, col, 3'b000};
    rows_left = rows - {1'b0, row, 3'b000};
    for (int i = 0; i < 64; i++) begin
      zx = {i[4], i[2], i[0]};
      zy = {i[5], i[3], i[1]};
      edge_mask[i] = ({7'b0, zx} >= cols_left) || ({7'b0, zy} >= rows_left);
    end
  endfunction

  logic [5:0]  first_free;
  logic [63:0] block_mask;
  logic        sb_full;
  logic        advance;
  logic        last_col;
  logic        last_row;
  logic [5:0]  next_col;
  logic [5:0]  next_row;

  // Lowest set bit of eight, as a tree of two-way choices
  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [3:0] half;
    first_set[2] = ~|bits[3:0];
    half         = first_set[2] ? bits[7:4] : bits[3:0];
    first_set[1] = ~|half[1:0];
    first_set[0] = first_set[1] ? ~half[2] : ~half[0];
  endfunction

  // First uncovered position: first group of eight with a free position,
  // then the first free position inside it
  logic [7:0] group_free;
  logic [2:0] group;
  logic [7:0] group_bits;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = ~&covered[8*g +: 8];
    end
  end

  assign group      = first_set(group_free);
  assign group_bits = ~covered[8*group +: 8];

  // The position is registered, so a command waits one cycle after every
  // change of the coverage map.
  logic covered_new;

  always_ff @(posedge clk) begin
    first_free <= {group, first_set(group_bits)};
  end

  // A new superblock takes its frame-edge mask in the cycle after its
  // position is set
  logic sb_enter;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_enter    <= 1'b0;
      covered_new <= 1'b0;
    end else begin
      sb_enter    <= take_tile | (advance & ~(last_col & last_row));
      covered_new <= take_block | sb_enter;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      block_mask[i] = &(free_bits | ~(6'(i) ^ first_free));
    end
  end

  assign sb_full  = &covered;
  assign advance  = tile_open & sb_full & ~sb_enter;
  assign last_col = ({1'b0, sb_col} + 7'd1 == tile_col_end);
  assign last_row = ({1'b0, sb_row} + 7'd1 == tile_row_end);
  assign next_col = last_col ? tile_col_start : sb_col + 6'd1;
  assign next_row = last_col ? sb_row + 6'd1 : sb_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b0;
    end else if (take_frame) begin
      tile_open <= 1'b0;
    end else if (take_tile) begin
      tile_open <= 1'b1;
    end else if (advance && last_col && last_row) begin
      tile_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_tile) begin
      tile_col_start <= tile_cs[5:0];
      tile_col_end   <= tile_ce;
      tile_row_end   <= tile_re;
      sb_col         <= tile_cs[5:0];
      sb_row         <= tile_rs[5:0];
    end else if (sb_enter) begin
      covered <= edge_mask(mi_cols, mi_rows, sb_col, sb_row);
    end else if (take_block) begin
      covered <= covered | block_mask;
    end else if (advance && !(last_col && last_row)) begin
      sb_col <= next_col;
      sb_row <= next_row;
    end
  end

  assign cmd_ready = ~walk_active & ~advance & ~sb_enter & ~covered_new
                   & ~(is_frame & close_hold);

  // --------------------------------------------------------------------------
  // Transform block walk
  // --------------------------------------------------------------------------

  logic [11:0] origin_x;
  logic [11:0] origin_y;

  assign origin_x = {sb_col, first_free[4], first_free[2], first_free[0], 3'b000};
  assign origin_y = {sb_row, first_free[5], first_free[3], first_free[1], 3'b000};

  ipr_seq_walk u_walk (
    .clk           (clk),
    .rst           (rst),
    .start         (take_block),
    .origin_x      (origin_x),
    .origin_y      (origin_y),
    .width_log     (width_log),
    .height_log    (height_log),
    .sub8          (sub8),
    .tx_size       (tx_used),
    .uv_tx_size    (uv_tx),
    .inter         (blk_inter),
    .skip          (blk_skip),
    .y_mode        (y_mode_used),
    .sub_mode      (sub_mode_used),
    .uv_mode       (uv_mode_used),
    .luma_x_max    (luma_x_max[11:2]),
    .luma_y_max    (luma_y_max[11:2]),
    .chroma_x_max  (chroma_x_max[11:2]),
    .chroma_y_max  (chroma_y_max[11:2]),
    .tile_left     ({tile_col_start, 6'b000000}),
    .frame         (frame),
    .new_frame     (pend_new),
    .lossless      (frame_lossless),
    .active        (walk_active),
    .tags_pending  (tags_pending),
    .tag_push      (tag_push),
    .tag_room      (tag_room),
    .tag_size      (tag_size),
    .tag_row_adst  (tag_row_adst),
    .tag_col_adst  (tag_col_adst),
    .tag_lossless  (tag_lossless),
    .tk_valid      (tk_valid),
    .tk_ready      (tk_ready),
    .tk_plane      (tk_plane),
    .tk_size       (tk_size),
    .tk_x          (tk_x),
    .tk_y          (tk_y),
    .tk_x_max      (tk_x_max),
    .tk_y_max      (tk_y_max),
    .tk_inter      (tk_inter),
    .tk_residual   (tk_residual),
    .tk_mode       (tk_mode),
    .tk_have_above (tk_have_above),
    .tk_have_left  (tk_have_left),
    .tk_have_right (tk_have_right),
    .tk_frame      (tk_frame),
    .tk_new_frame  (tk_new_frame)
  );

  // --------------------------------------------------------------------------
  // Errors and counters
  // --------------------------------------------------------------------------

  ipr_seq_status u_status (
    .clk             (clk),
    .rst             (rst),
    .err_beat_count  (err_beat_count),
    .err_command     (err_command),
    .err_frame_size  (err_frame_size),
    .err_inter_frame (err_inter_frame),
    .error_clear     (error_clear),
    .frame_started   (frame_started),
    .block_done      (rc_block),
    .busy_in         (buf_busy | walk_active | tk_valid | rc_busy),
    .status          (status)
  );

endmodule
