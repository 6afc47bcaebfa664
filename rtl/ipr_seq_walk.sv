// ============================================================================
// ipr_seq_walk.sv : transform block walk and token issue
// ============================================================================

module ipr_seq_walk (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [11:0] origin_x,
  input  logic [11:0] origin_y,
  input  logic [1:0]  width_log,
  input  logic [1:0]  height_log,
  input  logic        sub8,
  input  logic [1:0]  tx_size,
  input  logic [1:0]  uv_tx_size,
  input  logic        inter,
  input  logic        skip,
  input  logic [3:0]  y_mode,
  input  logic [15:0] sub_mode,
  input  logic [3:0]  uv_mode,

  input  logic [11:2] luma_x_max,
  input  logic [11:2] luma_y_max,
  input  logic [11:2] chroma_x_max,
  input  logic [11:2] chroma_y_max,
  input  logic [11:0] tile_left,
  input  logic [3:0]  frame,
  input  logic        new_frame,
  input  logic        lossless,

  output logic        active,
  output logic        tags_pending,

  output logic        tag_push,
  input  logic        tag_room,
  output logic [1:0]  tag_size,
  output logic        tag_row_adst,
  output logic        tag_col_adst,
  output logic        tag_lossless,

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
  output logic        tk_new_frame
);

  // --------------------------------------------------------------------------
  // Block registers
  // --------------------------------------------------------------------------

  logic [11:0] blk_x;
  logic [11:0] blk_y;
  logic        blk_sub8;
  logic [1:0]  blk_uv_tx;
  logic        blk_inter;
  logic        blk_skip;
  logic        blk_lossless;
  logic [3:0]  blk_y_mode;
  logic [15:0] blk_sub_mode;
  logic [3:0]  blk_uv_mode;
  logic [11:2] uv_x_end;
  logic [11:2] uv_y_end;
  logic        blk_new;

  // --------------------------------------------------------------------------
  // Walk state, one transform block of the current plane
  // --------------------------------------------------------------------------

  logic [1:0]  plane;
  logic [1:0]  size;
  logic [11:0] pos_x;
  logic [11:0] pos_y;
  logic [11:0] row_x;

  // Block ends and frame bounds are the last pixel of a 4x4, so bits 1:0
  // are ones and are not stored
  logic [11:2] x_end;
  logic [11:2] y_end;
  logic [11:2] x_max;
  logic [11:2] y_max;

  // Blocks are aligned to their own size, so the last column inside the block
  // is the origin with the low bits set.
  logic [11:0] luma_w_m1;
  logic [11:0] luma_h_m1;
  logic [11:0] start_x_end;
  logic [11:0] start_y_end;
  logic [11:0] start_uv_x_end;
  logic [11:0] start_uv_y_end;

  assign luma_w_m1      = (12'd8 << width_log) - 12'd1;
  assign luma_h_m1      = (12'd8 << height_log) - 12'd1;
  assign start_x_end    = origin_x | luma_w_m1;
  assign start_y_end    = origin_y | luma_h_m1;
  assign start_uv_x_end = {1'b0, origin_x[11:1]} | {1'b0, luma_w_m1[11:1]};
  assign start_uv_y_end = {1'b0, origin_y[11:1]} | {1'b0, luma_h_m1[11:1]};

  // --------------------------------------------------------------------------
  // Next transform block
  // --------------------------------------------------------------------------

  // more_x and more_y say whether the row and the plane go on after the
  // current transform block. They are registered, one step ahead of the
  // position, so that the choice of the next position is not behind an adder.
  // The first cycle of a block only sets them, and issues no token.
  logic        more_x;
  logic        more_y;
  logic        fresh;
  logic        emit;
  logic [12:0] step;
  logic [12:0] uv_step;
  logic [12:0] next_x;
  logic [12:0] next_y;
  logic [12:0] after_next_x;
  logic [12:0] after_next_y;
  logic [12:0] row_second_x;
  logic [12:0] uv_second_x;
  logic [12:0] uv_second_y;

  function automatic logic fits(input logic [12:0] value, input logic [11:2] block_end,
                                input logic [11:2] area_end);
    fits = (value <= {1'b0, block_end, 2'b11}) && (value <= {1'b0, area_end, 2'b11});
  endfunction

  assign step           = 13'd4 << size;
  assign uv_step        = 13'd4 << blk_uv_tx;
  assign next_x         = {1'b0, pos_x} + step;
  assign next_y         = {1'b0, pos_y} + step;
  assign after_next_x   = next_x + step;
  assign after_next_y   = next_y + step;
  assign row_second_x   = {1'b0, row_x} + step;
  assign uv_second_x    = {2'b0, blk_x[11:1]} + uv_step;
  assign uv_second_y    = {2'b0, blk_y[11:1]} + uv_step;
  assign emit           = active & ~fresh & (~tk_valid | tk_ready) & (blk_skip | tag_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fresh  <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      fresh  <= 1'b1;
    end else if (fresh) begin
      fresh <= 1'b0;
    end else if (emit && !more_x && !more_y && plane == 2'd2) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      blk_x        <= origin_x;
      blk_y        <= origin_y;
      blk_sub8     <= sub8;
      blk_uv_tx    <= uv_tx_size;
      blk_inter    <= inter;
      blk_skip     <= skip;
      blk_lossless <= lossless;
      blk_y_mode   <= y_mode;
      blk_sub_mode <= sub_mode;
      blk_uv_mode  <= uv_mode;
      uv_x_end     <= start_uv_x_end[11:2];
      uv_y_end     <= start_uv_y_end[11:2];
      plane        <= 2'd0;
      size         <= tx_size;
      pos_x        <= origin_x;
      pos_y        <= origin_y;
      row_x        <= origin_x;
      x_end        <= start_x_end[11:2];
      y_end        <= start_y_end[11:2];
      x_max        <= luma_x_max;
      y_max        <= luma_y_max;
    end else if (fresh) begin
      more_x <= fits(next_x, x_end, x_max);
      more_y <= fits(next_y, y_end, y_max);
    end else if (emit) begin
      if (more_x) begin
        pos_x  <= next_x[11:0];
        more_x <= fits(after_next_x, x_end, x_max);
      end else if (more_y) begin
        pos_x  <= row_x;
        pos_y  <= next_y[11:0];
        more_x <= fits(row_second_x, x_end, x_max);
        more_y <= fits(after_next_y, y_end, y_max);
      end else begin
        plane  <= plane + 2'd1;
        size   <= blk_uv_tx;
        pos_x  <= {1'b0, blk_x[11:1]};
        pos_y  <= {1'b0, blk_y[11:1]};
        row_x  <= {1'b0, blk_x[11:1]};
        x_end  <= uv_x_end;
        y_end  <= uv_y_end;
        x_max  <= chroma_x_max;
        y_max  <= chroma_y_max;
        more_x <= fits(uv_second_x, uv_x_end, chroma_x_max);
        more_y <= fits(uv_second_y, uv_y_end, chroma_y_max);
      end
    end
  end

  assign tags_pending = active & ~blk_skip;

  // --------------------------------------------------------------------------
  // Token fields
  // --------------------------------------------------------------------------

  logic [3:0]  mode;
  logic [11:0] left_edge;
  logic        have_right;
  logic        row_adst;
  logic        col_adst;
  logic [1:0]  sub_index;

  assign sub_index = {pos_y[2], pos_x[2]};

  always_comb begin
    if (plane != 2'd0) begin
      mode = blk_uv_mode;
    end else if (blk_sub8) begin
      mode = blk_sub_mode[4*sub_index +: 4];
    end else begin
      mode = blk_y_mode;
    end
  end

  assign left_edge  = (plane == 2'd0) ? tile_left : {1'b0, tile_left[11:1]};
  // Real above-right pixels for a 4x4 that is not in the last column of its
  // block, on the top row too, as in the specification's decoding process
  assign have_right = (size == 2'd0) & (next_x <= {1'b0, x_end, 2'b11});

  // Luma intra transforms below 32x32 take their type from the mode, and
  // lossless ones are WHT in both directions.
  always_comb begin
    row_adst = 1'b0;
    col_adst = 1'b0;
    if (plane == 2'd0 && !blk_inter && size != 2'd3 && !blk_lossless) begin
      case (mode)
        4'd1:    col_adst = 1'b1;
        4'd2:    row_adst = 1'b1;
        4'd4:    begin row_adst = 1'b1; col_adst = 1'b1; end
        4'd5:    col_adst = 1'b1;
        4'd6:    row_adst = 1'b1;
        4'd7:    row_adst = 1'b1;
        4'd8:    col_adst = 1'b1;
        4'd9:    begin row_adst = 1'b1; col_adst = 1'b1; end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Token register and coefficient tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tk_valid <= 1'b0;
    end else if (emit) begin
      tk_valid <= 1'b1;
    end else if (tk_ready) begin
      tk_valid <= 1'b0;
    end
  end

  assign tk_x_max[1:0] = 2'b11;
  assign tk_y_max[1:0] = 2'b11;

  always_ff @(posedge clk) begin
    if (emit) begin
      tk_plane       <= plane;
      tk_size        <= size;
      tk_x           <= pos_x;
      tk_y           <= pos_y;
      tk_x_max[11:2] <= x_max;
      tk_y_max[11:2] <= y_max;
      tk_inter       <= blk_inter;
      tk_residual    <= ~blk_skip;
      tk_mode        <= mode;
      tk_have_above  <= (pos_y != 12'd0);
      tk_have_left   <= (pos_x != left_edge);
      tk_have_right  <= have_right;
      tk_frame       <= frame;
      tk_new_frame   <= blk_new;
    end
  end

  // Only the block's first token marks a new frame
  always_ff @(posedge clk) begin
    if (start) begin
      blk_new <= new_frame;
    end else if (emit) begin
      blk_new <= 1'b0;
    end
  end

  // Every token is announced to the coefficient buffer, which queues a tag
  // only while tags_pending is high
  assign tag_push     = emit;
  assign tag_size     = size;
  assign tag_row_adst = row_adst;
  assign tag_col_adst = col_adst;
  assign tag_lossless = blk_lossless;

endmodule
