// ============================================================================
// ipr_intra.sv : intra predictor, edge buffer and corner store
// ============================================================================

module ipr_intra (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Transform block tokens
  input  logic         tk_valid,
  output logic         tk_ready,
  input  logic [1:0]   tk_plane,
  input  logic [1:0]   tk_size,
  input  logic [11:0]  tk_x,
  input  logic [11:0]  tk_y,
  input  logic [11:0]  tk_x_max,
  input  logic [11:0]  tk_y_max,
  input  logic         tk_inter,
  input  logic         tk_residual,
  input  logic [3:0]   tk_mode,
  input  logic         tk_have_above,
  input  logic         tk_have_left,
  input  logic         tk_have_right,
  input  logic [3:0]   tk_frame,
  input  logic         tk_new_frame,

  // Blocks passed on to the adder
  output logic         pass_valid,
  output logic [1:0]   pass_plane,
  output logic [1:0]   pass_size,
  output logic [11:0]  pass_x,
  output logic [11:0]  pass_y,
  output logic         pass_inter,
  output logic         pass_residual,
  output logic [3:0]   pass_frame,
  output logic         pass_new_frame,
  output logic         pass_base,

  // Predicted beats
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [31:0]  pred_data,

  // Above-line reads
  output logic         read_req,
  output logic         read_chroma,
  output logic [7:0]   read_addr,
  output logic         read_base,
  input  logic         read_grant,
  input  logic         read_free,
  input  logic [127:0] read_data,

  // Left column read port
  output logic [1:0]   left_plane,
  output logic [3:0]   left_quad,
  input  logic [31:0]  left_data,

  // Beat entering the adder output register at the next edge
  input  logic         beat_fire,
  input  logic [1:0]   beat_plane,
  input  logic [11:0]  beat_x,
  input  logic [11:0]  beat_y,
  input  logic [3:0]   beat_frame,

  // Adder output
  input  logic         ao_new,
  input  logic [31:0]  ao_data,
  input  logic [1:0]   ao_plane,
  input  logic [11:0]  ao_x,
  input  logic [11:0]  ao_y,
  input  logic         ao_bottom,
  input  logic         ao_right,
  input  logic         ao_last,

  output logic         busy
);

  typedef struct packed {
    logic [1:0]  plane;
    logic [1:0]  size;
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] x_max;
    logic [11:0] y_max;
    logic        inter;
    logic        residual;
    logic [3:0]  mode;
    logic        have_above;
    logic        have_left;
    logic        have_right;
    logic [3:0]  frame;
    logic        new_frame;
  } token_t;

  // Values that follow from the token alone, formed as it enters the queue.
  // The low bits of the block's word and first left quad are the token's
  // x[10:4] and y[4:2] in both planes, so they are taken from the token.
  typedef struct packed {
    logic [3:0] quads;
    logic       word0_high;
    logic [7:0] word1;
    logic       base;
    logic [1:0] reads;
    logic       quad_high;
    logic [4:0] corner_entry;
    logic       capture;
    logic [4:0] capture_entry;
    logic [3:0] capture_byte;
    logic [4:0] above_last;
    logic [4:0] left_last;
    logic [4:0] above_repeat;
    logic [4:0] left_repeat;
  } derived_t;

  localparam logic [3:0] MODE_DC  = 4'd0;
  localparam logic [3:0] MODE_V   = 4'd1;
  localparam logic [3:0] MODE_D45 = 4'd3;
  localparam logic [3:0] MODE_D63 = 4'd8;
  localparam logic [1:0] COPY     = 2'd0;
  localparam logic [1:0] AVG2     = 2'd1;
  localparam logic [1:0] AVG3     = 2'd2;
  localparam logic [1:0] SUM      = 2'd3;
  localparam logic [7:0] NO_ABOVE = 8'd127;
  localparam logic [7:0] NO_LEFT  = 8'd129;

  // ==========================================================================
  // Token queue
  // ==========================================================================

  token_t     token_in;
  derived_t   derived_in;
  logic [1:0] queue_count;
  token_t     head;
  derived_t   head_d;
  token_t     second;
  derived_t   second_d;
  logic       push;
  logic       start;

  assign token_in.plane      = tk_plane;
  assign token_in.size       = tk_size;
  assign token_in.x          = tk_x;
  assign token_in.y          = tk_y;
  assign token_in.x_max      = tk_x_max;
  assign token_in.y_max      = tk_y_max;
  assign token_in.inter      = tk_inter;
  assign token_in.residual   = tk_residual;
  assign token_in.mode       = tk_mode;
  assign token_in.have_above = tk_have_above;
  assign token_in.have_left  = tk_have_left;
  assign token_in.have_right = tk_have_right;
  assign token_in.frame      = tk_frame;
  assign token_in.new_frame  = tk_new_frame;

  assign tk_ready = (queue_count != 2'd2);
  assign push     = tk_valid & tk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      head   <= (queue_count == 2'd2) ? second : token_in;
      head_d <= (queue_count == 2'd2) ? second_d : derived_in;
    end else if (push && queue_count == 2'd0) begin
      head   <= token_in;
      head_d <= derived_in;
    end
    if (push && (queue_count - {1'b0, start}) == 2'd1) begin
      second   <= token_in;
      second_d <= derived_in;
    end
  end

  // --------------------------------------------------------------------------
  // Derived values
  // --------------------------------------------------------------------------

  logic [5:0]  in_points;
  logic [11:0] in_x_room;
  logic [11:0] in_y_room;
  logic [4:0]  in_above_cap;
  logic        in_chroma;
  logic        in_next_inside;

  assign in_points      = 6'd4 << token_in.size;
  assign in_x_room      = token_in.x_max - token_in.x;
  assign in_y_room      = token_in.y_max - token_in.y;
  assign in_above_cap   = (token_in.size == 2'd0 && token_in.have_right) ? 5'd7 : 5'(in_points - 6'd1);
  assign in_chroma      = (token_in.plane != 2'd0);
  assign in_next_inside = ({1'b0, token_in.x} + {7'd0, in_points} <= {1'b0, token_in.x_max});

  always_comb begin
    derived_in.quads      = 4'd1 << token_in.size;
    derived_in.above_last = (in_x_room < {7'd0, in_above_cap}) ? in_x_room[4:0] : in_above_cap;
    derived_in.left_last  = (in_y_room < {6'd0, in_points - 6'd1}) ? in_y_room[4:0] : 5'(in_points - 6'd1);
    derived_in.word0_high = in_chroma ? token_in.plane[1] : token_in.x[11];
    derived_in.word1      = in_chroma ? {token_in.plane[1], 7'(token_in.x[10:4] + 7'd1)}
                                      : 8'(token_in.x[11:4] + 8'd1);
    derived_in.quad_high  = ~in_chroma & token_in.y[5];

    // A block of 8x8 or below writes part of a word, so it reads the word
    // for its merge base whenever the frame has written the word already:
    // when the block has an above row or does not start the word.
    derived_in.base = ~token_in.size[1] & (token_in.have_above | (token_in.x[3:0] != 4'd0));

    // The last above pixel of a block on the top row of a superblock row
    // band is the above-left pixel of the block to its right. It is taken
    // from the word read for the block, which an inter block reads for this
    // alone.
    if (in_chroma) begin
      derived_in.corner_entry  = {1'b0, 4'(token_in.x[5:2] - {1'b0, token_in.y[4:2]})};
      derived_in.capture_entry = {1'b0, 4'(token_in.x[5:2] + (4'd1 << token_in.size))};
      derived_in.capture       = token_in.have_above & (token_in.y[4:0] == 5'd0) & in_next_inside;
    end else begin
      derived_in.corner_entry  = 5'(token_in.x[6:2] - {1'b0, token_in.y[5:2]});
      derived_in.capture_entry = 5'(token_in.x[6:2] + {1'b0, 4'd1 << token_in.size});
      derived_in.capture       = token_in.have_above & (token_in.y[5:0] == 6'd0) & in_next_inside;
    end
    derived_in.capture_byte = 4'(token_in.x[3:0] + in_points[3:0] - 4'd1);

    // Reads: bit 0 the word of the block, bit 1 the next word. The next
    // word is read first so that the merge base is the last word to land.
    derived_in.reads[0] = derived_in.base | (~token_in.inter & token_in.have_above)
                        | (derived_in.capture & (token_in.size != 2'd3));
    derived_in.reads[1] = derived_in.capture & (token_in.size == 2'd3);
    if (!token_in.inter && token_in.have_above) begin
      if (token_in.size == 2'd3) begin
        derived_in.reads[1] = (token_in.x + 12'd16 <= token_in.x_max);
      end else if (token_in.size == 2'd0 && token_in.have_right && token_in.x[3:2] == 2'd3) begin
        derived_in.reads[1] = (token_in.x + 12'd4 <= token_in.x_max);
      end
    end

    // DC adds the clamped pixel once more for every position past the clamp
    derived_in.above_repeat = (token_in.have_above && {1'b0, derived_in.above_last} < in_points - 6'd1)
                            ? 5'(in_points - 6'd1 - {1'b0, derived_in.above_last}) : 5'd0;
    derived_in.left_repeat  = (token_in.have_left && {1'b0, derived_in.left_last} < in_points - 6'd1)
                            ? 5'(in_points - 6'd1 - {1'b0, derived_in.left_last}) : 5'd0;
  end

  // ==========================================================================
  // Dependence on the previous block
  // ==========================================================================

  // Only the previous block can still be unfinished when a block starts. A
  // block that holds one of the new block's edge pixels makes the new
  // block's first beat wait for its last one.
  logic        prev_valid;
  logic [1:0]  prev_plane;
  logic [12:0] prev_x;
  logic [12:0] prev_y;
  logic [12:0] prev_points;
  logic [3:0]  prev_frame;
  logic [12:0] head_x;
  logic [12:0] head_y;
  logic [12:0] head_points;
  logic        touch_above;
  logic        touch_left;
  logic        head_dep;

  assign head_x      = {1'b0, head.x};
  assign head_y      = {1'b0, head.y};
  assign head_points = 13'd4 << head.size;

  assign touch_above = (prev_y + prev_points == head_y)
                     & (prev_x < head_x + (head_points << 1))
                     & (prev_x + prev_points >= head_x);
  assign touch_left  = (prev_x + prev_points == head_x)
                     & (prev_y < head_y + head_points)
                     & (prev_y + prev_points >= head_y);
  assign head_dep    = prev_valid & (prev_plane == head.plane) & (prev_frame == head.frame)
                     & (touch_above | touch_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
    end else if (start) begin
      prev_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prev_points <= head_points;
    end
  end

  // ==========================================================================
  // Block start
  // ==========================================================================

  // A block starts when the edge buffer is free, the previous block has
  // loaded, and at most one earlier block has beats left in the adder.
  logic [1:0] unfinished;
  logic       load_busy;
  logic       live;
  logic       finished;

  assign finished = ao_new & ao_last;
  assign start    = (queue_count != 2'd0) & ~load_busy & ~live & (unfinished <= 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      unfinished <= 2'd0;
    end else begin
      unfinished <= unfinished + {1'b0, start} - {1'b0, finished};
    end
  end

  assign pass_valid    = start;
  assign pass_plane    = head.plane;
  assign pass_size     = head.size;
  assign pass_x        = head.x;
  assign pass_y        = head.y;
  assign pass_inter    = head.inter;
  assign pass_residual = head.residual;
  assign pass_frame    = head.frame;
  assign pass_new_frame  = head.new_frame;
  assign pass_base     = head_d.base;

  // Block context
  token_t   block;
  derived_t block_d;
  logic     block_dep;

  always_ff @(posedge clk) begin
    if (start) begin
      block     <= head;
      block_d   <= head_d;
      block_dep <= head_dep;
    end
  end

  // The previous block's place is that of the block context, which loads
  // with it.
  assign prev_plane = block.plane;
  assign prev_x     = {1'b0, block.x};
  assign prev_y     = {1'b0, block.y};
  assign prev_frame = block.frame;

  // ==========================================================================
  // Edge loads
  // ==========================================================================

  // Reads may go out at the start edge, straight from the queue head. The
  // left column, the corner and the substitutions load from the block
  // context in the cycles after it.
  logic [3:0] left_todo;
  logic [2:0] left_index;
  logic [1:0] read_todo;
  logic       first_load;
  logic       arrive_edge;
  logic       arrive_capture;
  logic       arrive_slot;
  logic       here_edge;
  logic       here_capture;
  logic       here_slot;

  logic       start_intra;
  logic [1:0] read_list;
  logic       read_slot;
  logic       read_fire;
  token_t     reader;
  derived_t   reader_d;

  assign start_intra = start & ~head.inter;
  assign reader      = start ? head : block;
  assign reader_d    = start ? head_d : block_d;
  assign read_list   = start ? head_d.reads : read_todo;
  assign read_slot   = read_list[1];
  assign read_req    = (read_list != 2'b00) & read_free;
  assign read_chroma = (reader.plane != 2'd0);
  assign read_addr   = read_slot ? reader_d.word1 : {reader_d.word0_high, reader.x[10:4]};
  assign read_base   = ~read_slot & reader_d.base;
  assign read_fire   = read_req & read_grant;

  assign left_plane = block.plane;
  assign left_quad  = {block_d.quad_high, block.y[4:2]} + {1'b0, left_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      left_todo      <= '0;
      read_todo      <= '0;
      first_load     <= 1'b0;
      arrive_edge    <= 1'b0;
      arrive_capture <= 1'b0;
      here_edge      <= 1'b0;
      here_capture   <= 1'b0;
    end else begin
      if (start) begin
        left_todo <= (start_intra & head.have_left) ? head_d.quads : 4'd0;
      end else if (left_todo != 4'd0) begin
        left_todo <= left_todo - 4'd1;
      end
      read_todo      <= read_list & ~(read_fire ? (read_slot ? 2'b10 : 2'b01) : 2'b00);
      first_load     <= start_intra;
      arrive_edge    <= read_fire & ~reader.inter & reader.have_above;
      arrive_capture <= read_fire & reader_d.capture & (read_slot == (reader.size == 2'd3));
      here_edge      <= arrive_edge;
      here_capture   <= arrive_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      left_index <= 3'd0;
    end else if (left_todo != 4'd0) begin
      left_index <= left_index + 3'd1;
    end
    arrive_slot <= read_slot;
    here_slot   <= arrive_slot;
  end

  assign load_busy = (left_todo != 4'd0) | (read_todo != 2'b00) | first_load
                   | arrive_edge | arrive_capture | here_edge | here_capture;

  // ==========================================================================
  // Bypass of the adder output into the edge buffer
  // ==========================================================================

  // A beat's place in the edge is found while it enters the adder output
  // register, against the block that will own the edge buffer at the next
  // edge, and the pixels are written one edge later from that register.
  logic        snoop_above;
  logic [4:0]  snoop_index;
  logic        snoop_left;
  logic [2:0]  snoop_quad;
  logic        snoop_corner;
  logic [10:0] watch_block;
  logic [10:0] watch_queue;
  logic        watch_head;

  // Place of the entering beat in a block's edge: above, left and corner
  // hits, above index and left quad.
  function automatic logic [10:0] watch(input token_t target, input logic fire,
                                        input logic [1:0] plane, input logic [3:0] frame,
                                        input logic [11:0] x, input logic [11:0] y);
    logic [11:0] dx;
    logic [11:0] dy;
    logic        beat;
    logic        beside;
    logic        below;
    dx     = x - target.x;
    dy     = y - target.y;
    beat   = fire & (plane == target.plane) & (frame == target.frame);
    beside = (x + 12'd1 == target.x);
    below  = (y + 12'd4 == target.y);
    return {beat & target.have_above & below & (dx < 12'd32),
            beat & target.have_left & beside & (dy < (12'd4 << target.size)),
            beat & target.have_above & target.have_left & beside & below,
            dx[4:0], dy[4:2]};
  endfunction

  assign watch_block = watch(block, beat_fire, beat_plane, beat_frame, beat_x, beat_y);
  assign watch_queue = watch(head, beat_fire, beat_plane, beat_frame, beat_x, beat_y);
  assign watch_head = start & ~head.inter;

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_above  <= 1'b0;
      snoop_left   <= 1'b0;
      snoop_corner <= 1'b0;
    end else begin
      snoop_above  <= start ? (watch_head & watch_queue[10]) : (live & watch_block[10]);
      snoop_left   <= start ? (watch_head & watch_queue[9])  : (live & watch_block[9]);
      snoop_corner <= start ? (watch_head & watch_queue[8])  : (live & watch_block[8]);
    end
  end

  always_ff @(posedge clk) begin
    snoop_index <= start ? watch_queue[7:3] : watch_block[7:3];
    snoop_quad  <= start ? watch_queue[2:0] : watch_block[2:0];
  end

  // ==========================================================================
  // Edge buffer
  // ==========================================================================

  logic [7:0]   above [32];
  logic [7:0]   left  [32];
  logic [7:0]   corner;
  logic [7:0]   corner_read;
  logic [127:0] read_rotated;

  // Byte i of the rotated word is the pixel at the block's column i
  assign read_rotated = 128'({read_data, read_data} >> (8 * block.x[3:0]));

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (snoop_above && snoop_index == 5'(i)) begin
        above[i] <= ao_data[31:24];
      end else if (first_load && !block.have_above) begin
        above[i] <= NO_ABOVE;
      end else if (here_edge && ((6'(i) + {2'b0, block.x[3:0]}) >> 4) == {5'd0, here_slot}) begin
        above[i] <= read_rotated[8*(i % 16) +: 8];
      end
    end
    for (int q = 0; q < 8; q++) begin
      for (int r = 0; r < 4; r++) begin
        if (snoop_left && snoop_quad == 3'(q)) begin
          left[4*q + r] <= ao_data[8*r +: 8];
        end else if (first_load && !block.have_left) begin
          left[4*q + r] <= NO_LEFT;
        end else if (left_todo != 4'd0 && left_index == 3'(q)) begin
          left[4*q + r] <= left_data[8*r +: 8];
        end
      end
    end
    if (snoop_corner) begin
      corner <= ao_data[31:24];
    end else if (first_load) begin
      if (block.have_above && block.have_left) begin
        corner <= corner_read;
      end else begin
        corner <= block.have_above ? NO_LEFT : NO_ABOVE;
      end
    end
  end

  // ==========================================================================
  // Corner store
  // ==========================================================================

  logic       corner_write;
  logic [4:0] corner_write_entry;

  // Bottom-right pixel of every 4x4 on a block's bottom row or right column
  assign corner_write       = ao_new & (ao_x[1:0] == 2'd3) & (ao_bottom | ao_right);
  assign corner_write_entry = (ao_plane == 2'd0) ? 5'(ao_x[6:2] - {1'b0, ao_y[5:2]})
                                                 : {1'b0, 4'(ao_x[5:2] - {1'b0, ao_y[4:2]})};

  ipr_intra_corner u_corner (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_valid   (corner_write),
    .write_plane   (ao_plane),
    .write_entry   (corner_write_entry),
    .write_data    (ao_data[31:24]),
    .capture_valid (here_capture),
    .capture_plane (block.plane),
    .capture_entry (block_d.capture_entry),
    .capture_data  (read_data[8*block_d.capture_byte +: 8]),
    .read_plane    (block.plane),
    .read_entry    (block_d.corner_entry),
    .read_data     (corner_read)
  );

  // ==========================================================================
  // DC pre-pass
  // ==========================================================================

  // A 4x4 block sums its eight edge pixels in stage 1. A larger DC block
  // first sums its clamped edge four above and four left pixels a cycle,
  // once the edge is complete: one cycle to register the clamped pixels,
  // one for each group and one to add the last group.
  logic        edge_final;
  logic [3:0]  dc_todo;
  logic [2:0]  dc_group;
  logic [8:0]  dc_pair [4];
  logic [13:0] dc_total;
  logic [10:0] group_sum;
  logic [10:0] first_sum;
  logic [7:0]  above_end;
  logic [7:0]  left_end;
  logic [7:0]  dc_above_end;
  logic [7:0]  dc_left_end;
  logic        dc_step;
  logic [4:0]  group_index [4];

  assign edge_final = live & ~load_busy & (~block_dep | unfinished == 2'd1);
  assign above_end  = above[block_d.above_last];
  assign left_end   = left[block_d.left_last];

  // The group is summed in pairs before the register, the pairs after it
  logic [7:0]  group_term [8];
  logic [7:0]  first_term [8];
  logic [8:0]  group_pair [4];
  logic [8:0]  first_pair [4];
  logic [9:0]  first_quad [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_index[k]    = {dc_group, 2'(k)};
      group_term[k]     = ~block.have_above ? 8'd0
                        : (group_index[k] > block_d.above_last) ? dc_above_end : above[group_index[k]];
      group_term[k + 4] = ~block.have_left ? 8'd0
                        : (group_index[k] > block_d.left_last) ? dc_left_end : left[group_index[k]];
      first_term[k]     = block.have_above ? above[k] : 8'd0;
      first_term[k + 4] = block.have_left ? left[k] : 8'd0;
    end
    for (int k = 0; k < 4; k++) begin
      group_pair[k] = {1'b0, group_term[2*k]} + {1'b0, group_term[2*k + 1]};
      first_pair[k] = {1'b0, first_term[2*k]} + {1'b0, first_term[2*k + 1]};
    end
    for (int k = 0; k < 2; k++) begin
      first_quad[k] = {1'b0, first_pair[2*k]} + {1'b0, first_pair[2*k + 1]};
    end
    group_sum = ({2'b0, dc_pair[0]} + {2'b0, dc_pair[1]}) + ({2'b0, dc_pair[2]} + {2'b0, dc_pair[3]});
    first_sum = {1'b0, first_quad[0]} + {1'b0, first_quad[1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dc_todo <= '0;
    end else if (start) begin
      dc_todo <= (head.mode == MODE_DC && head.size != 2'd0) ? 4'(head_d.quads + 4'd2) : 4'd0;
    end else if (edge_final && dc_todo != 4'd0) begin
      dc_todo <= dc_todo - 4'd1;
    end
  end

  assign dc_step = edge_final & (dc_todo != 4'd0) & (dc_todo != 4'(block_d.quads + 4'd2));

  always_ff @(posedge clk) begin
    dc_above_end <= above_end;
    dc_left_end  <= left_end;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dc_group <= '0;
      for (int k = 0; k < 4; k++) begin
        dc_pair[k] <= '0;
      end
      dc_total <= '0;
    end else if (dc_step) begin
      dc_group <= dc_group + 3'd1;
      for (int k = 0; k < 4; k++) begin
        dc_pair[k] <= group_pair[k];
      end
      dc_total <= dc_total + {3'b0, group_sum};
    end
  end

  // ==========================================================================
  // Beat issue
  // ==========================================================================

  // Tap positions take two registered steps ahead of the selection: first
  // taps from the beat position, then window base, offsets and clamps.
  logic              a_valid;
  logic              c0_valid;
  logic [2:0]        next_group;
  logic [4:0]        next_column;
  logic [2:0]        a_group;
  logic [4:0]        a_column;
  logic [2:0]        group;
  logic [4:0]        column;
  logic              a_load;
  logic              c0_load;
  logic              issue;
  logic              issue_last;
  logic              s1_valid;
  logic              s1_free;
  logic              s2_valid;
  logic              s2_free;

  assign s2_free    = ~s2_valid | pred_ready;
  assign s1_free    = ~s1_valid | s2_free;
  assign issue      = edge_final & c0_valid & (dc_todo == 4'd0) & s1_free;
  assign issue_last = issue & (group == 3'(block_d.quads - 4'd1))
                    & (column == 5'((6'd4 << block.size) - 6'd1));
  assign c0_load    = (a_valid & ~c0_valid) | (issue & ~issue_last);
  assign a_load     = (live & ~a_valid) | c0_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      live     <= 1'b0;
      a_valid  <= 1'b0;
      c0_valid <= 1'b0;
    end else begin
      if (start) begin
        live <= start_intra;
      end else if (issue_last) begin
        live <= 1'b0;
      end
      if (start || issue_last) begin
        a_valid  <= 1'b0;
        c0_valid <= 1'b0;
      end else begin
        a_valid  <= a_valid | a_load;
        c0_valid <= c0_valid | c0_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_group  <= '0;
      next_column <= '0;
    end else if (a_load) begin
      if (next_group == 3'(block_d.quads - 4'd1)) begin
        next_group  <= '0;
        next_column <= next_column + 5'd1;
      end else begin
        next_group <= next_group + 3'd1;
      end
    end
  end

  // First taps
  logic signed [8:0] ctl_first [4];
  logic [1:0]        ctl_filter [4];
  logic signed [8:0] a_first [4];
  logic [1:0]        a_filter [4];

  ipr_intra_ctl u_ctl (
    .mode   (block.mode),
    .size   (block.size),
    .group  (next_group),
    .column (next_column),
    .first  (ctl_first),
    .filter (ctl_filter)
  );

  always_ff @(posedge clk) begin
    if (a_load) begin
      for (int u = 0; u < 4; u++) begin
        a_first[u]  <= ctl_first[u];
        a_filter[u] <= ctl_filter[u];
      end
      a_group  <= next_group;
      a_column <= next_column;
    end
  end

  // Window base, offsets and clamps. Taps rise with the row in V, D45 and
  // D63 and fall in every other mode. A window that lies wholly beyond
  // position 32 or -32 reads only clamped pixels, so the shift is limited.
  logic signed [8:0] base;
  logic signed [8:0] base_clamped;
  logic [6:0]        c0_shift;
  logic [2:0]        c0_offset [4];
  logic [1:0]        c0_filter [4];
  logic [8:0]        c0_above_clamp;
  logic [8:0]        c0_left_clamp;
  logic              c0_column_clamp;
  logic [4:0]        c0_column;

  assign base = (block.mode == MODE_V || block.mode == MODE_D45 || block.mode == MODE_D63)
              ? a_first[0] : a_first[3];

  always_comb begin
    if (base < -9'sd40) begin
      base_clamped = -9'sd40;
    end else if (base > 9'sd33) begin
      base_clamped = 9'sd33;
    end else begin
      base_clamped = base;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_load) begin
      c0_shift <= 7'(base_clamped + 9'sd40);
      for (int u = 0; u < 4; u++) begin
        c0_offset[u] <= 3'(a_first[u] - base);
        c0_filter[u] <= a_filter[u];
      end
      for (int k = 0; k < 9; k++) begin
        c0_above_clamp[k] <= (base + 9'(k)) > signed'({4'b0, block_d.above_last} + 9'sd1);
        c0_left_clamp[k]  <= (base + 9'(k)) < -signed'({4'b0, block_d.left_last} + 9'sd1);
      end
      c0_column_clamp <= (a_column > block_d.above_last);
      c0_column       <= a_column;
      group           <= a_group;
    end
  end

  assign column = c0_column;

  // ==========================================================================
  // Stage 1: edge select
  // ==========================================================================

  logic [7:0] window_raw [9];
  logic [7:0] window     [9];
  logic [7:0] above_column;
  logic [7:0] tap [4][3];

  ipr_intra_window u_window (
    .above  (above),
    .left   (left),
    .corner (corner),
    .shift  (c0_shift),
    .window (window_raw)
  );

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (c0_above_clamp[k]) begin
        window[k] = above_end;
      end else if (c0_left_clamp[k]) begin
        window[k] = left_end;
      end else begin
        window[k] = window_raw[k];
      end
    end
  end

  assign above_column = c0_column_clamp ? above_end : above[c0_column];

  // TM adds the above pixel of the column and subtracts the corner
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      tap[u][0] = window[4'(c0_offset[u])];
      if (c0_filter[u] == SUM) begin
        tap[u][1] = above_column;
        tap[u][2] = corner;
      end else begin
        tap[u][1] = window[4'(c0_offset[u]) + 4'd1];
        tap[u][2] = window[4'(c0_offset[u]) + 4'd2];
      end
    end
  end

  logic [7:0]  s1_tap [4][3];
  logic [1:0]  s1_filter [4];
  logic        s1_dc;
  logic        s1_have_above;
  logic        s1_have_left;
  logic [1:0]  s1_size;
  logic [13:1] s1_dc_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      for (int u = 0; u < 4; u++) begin
        s1_filter[u] <= c0_filter[u];
        for (int t = 0; t < 3; t++) begin
          s1_tap[u][t] <= tap[u][t];
        end
      end
      s1_dc         <= (block.mode == MODE_DC);
      s1_have_above <= block.have_above;
      s1_have_left  <= block.have_left;
      s1_size       <= block.size;
      s1_dc_total   <= (block.size == 2'd0) ? {3'b0, first_sum[10:1]} : dc_total[13:1];
    end
  end

  // ==========================================================================
  // Stage 2: filter and round
  // ==========================================================================

  logic [7:0]  dc_value;
  logic [14:0] dc_rounded;
  logic [10:0] filter_sum [4];
  logic [31:0] round_word;
  logic [31:0] s2_data;

  // Bit 0 of the total is not stored. The rounding term is even and the
  // shift is at least two, so that bit never reaches the DC value.
  always_comb begin
    if (s1_have_above && s1_have_left) begin
      dc_rounded = {1'b0, s1_dc_total, 1'b0} + (15'd4 << s1_size);
      dc_value   = 8'(dc_rounded >> ({1'b0, s1_size} + 3'd3));
    end else begin
      dc_rounded = {1'b0, s1_dc_total, 1'b0} + (15'd2 << s1_size);
      dc_value   = (s1_have_above || s1_have_left) ? 8'(dc_rounded >> ({1'b0, s1_size} + 3'd2)) : 8'd128;
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      case (s1_filter[u])
        COPY:    filter_sum[u] = {3'b0, s1_tap[u][0]};
        AVG2:    filter_sum[u] = {3'b0, s1_tap[u][0]} + {3'b0, s1_tap[u][1]} + 11'd1;
        AVG3:    filter_sum[u] = {3'b0, s1_tap[u][0]} + {2'b0, s1_tap[u][1], 1'b0}
                               + {3'b0, s1_tap[u][2]} + 11'd2;
        default: filter_sum[u] = {3'b0, s1_tap[u][0]} + {3'b0, s1_tap[u][1]} - {3'b0, s1_tap[u][2]};
      endcase
      if (s1_dc) begin
        round_word[8*u +: 8] = dc_value;
      end else begin
        case (s1_filter[u])
          AVG2:    round_word[8*u +: 8] = filter_sum[u][8:1];
          AVG3:    round_word[8*u +: 8] = filter_sum[u][9:2];
          SUM:     round_word[8*u +: 8] = filter_sum[u][10] ? 8'd0
                                        : (filter_sum[u][9:8] != 2'd0) ? 8'd255 : filter_sum[u][7:0];
          default: round_word[8*u +: 8] = filter_sum[u][7:0];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_free && s1_valid) begin
      s2_data <= round_word;
    end
  end

  assign pred_valid = s2_valid;
  assign pred_data  = s2_data;

  assign busy = (queue_count != 2'd0) | live | load_busy | (unfinished != 2'd0) | s1_valid | s2_valid;

endmodule
