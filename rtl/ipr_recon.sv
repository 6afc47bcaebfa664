// ============================================================================
// ipr_recon.sv : reconstruction adder, left column and line SRAM port
// ============================================================================

module ipr_recon (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Transform blocks passed on by the predictor, in decode order
  input  logic         pass_valid,
  input  logic [1:0]   pass_plane,
  input  logic [1:0]   pass_size,
  input  logic [11:0]  pass_x,
  input  logic [11:0]  pass_y,
  input  logic         pass_inter,
  input  logic         pass_residual,
  input  logic [3:0]   pass_frame,
  input  logic         pass_new_frame,
  input  logic         pass_base,

  // Predicted beats
  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [31:0]  pred_data,

  // Residual beats
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [35:0]  rs_data,

  // Inter beats
  input  logic         ib_valid,
  output logic         ib_ready,
  input  logic [31:0]  ib_data,
  input  logic         ib_fill,
  output logic [3:0]   ib_frame,
  output logic         ib_new_frame,

  // Above-line reads of the predictor
  input  logic         read_req,
  input  logic         read_chroma,
  input  logic [7:0]   read_addr,
  input  logic         read_base,
  output logic         read_grant,
  output logic         read_free,
  output logic [127:0] read_data,

  // Left column read port
  input  logic [1:0]   left_plane,
  input  logic [3:0]   left_quad,
  output logic [31:0]  left_data,

  // Beat entering the adder output register at the next edge
  output logic         beat_fire,
  output logic [1:0]   beat_plane,
  output logic [11:0]  beat_x,
  output logic [11:0]  beat_y,
  output logic [3:0]   beat_frame,

  // Adder output register
  output logic         ao_valid,
  input  logic         ao_ready,
  output logic         ao_new,
  output logic [31:0]  ao_data,
  output logic [1:0]   ao_plane,
  output logic [11:0]  ao_x,
  output logic [11:0]  ao_y,
  output logic         ao_bottom,
  output logic         ao_right,
  output logic         ao_last,

  output logic         rc_beat,
  output logic         rc_hold,
  output logic         busy
);

  typedef struct packed {
    logic [1:0]  plane;
    logic [1:0]  size;
    logic [11:0] x;
    logic [11:0] y;
    logic        inter;
    logic        residual;
    logic [3:0]  frame;
    logic        new_frame;
    logic        base;
  } job_t;

  function automatic logic [7:0] word_of(input logic [1:0] plane, input logic [11:0] x);
    return (plane == 2'd0) ? x[11:4] : {plane[1], x[10:4]};
  endfunction

  function automatic logic [7:0] clip(input logic [9:0] value);
    if (value[9]) begin
      return 8'd0;
    end else if (value[8]) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // ==========================================================================
  // Transform block queue
  // ==========================================================================

  // The predictor passes a block on only while at most one earlier block is
  // unfinished, so two entries never overflow.
  logic [1:0] job_count;
  job_t       job_head;
  job_t       job_next;
  job_t       job_in;

  logic       fire;
  logic       job_done;

  assign job_in.plane    = pass_plane;
  assign job_in.size     = pass_size;
  assign job_in.x        = pass_x;
  assign job_in.y        = pass_y;
  assign job_in.inter    = pass_inter;
  assign job_in.residual = pass_residual;
  assign job_in.frame    = pass_frame;
  assign job_in.new_frame  = pass_new_frame;
  assign job_in.base     = pass_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= 2'd0;
    end else begin
      job_count <= job_count + {1'b0, pass_valid} - {1'b0, job_done};
    end
  end

  // A new frame is marked in the head's first cycle only
  always_ff @(posedge clk) begin
    if (job_done) begin
      job_head <= (job_count == 2'd2) ? job_next : job_in;
    end else if (pass_valid && job_count == 2'd0) begin
      job_head <= job_in;
    end else begin
      job_head.new_frame <= 1'b0;
    end
    if (pass_valid && (job_count - {1'b0, job_done}) == 2'd1) begin
      job_next <= job_in;
    end
  end

  // ==========================================================================
  // Beat position within the current block
  // ==========================================================================

  logic [4:0] column;
  logic [2:0] group;
  logic [2:0] group_last;
  logic       beat_bottom;
  logic       beat_right;
  logic       beat_last;

  assign group_last  = 3'((3'd1 << job_head.size) - 3'd1);
  assign beat_bottom = (group == group_last);
  assign beat_right  = (column == 5'((5'd4 << job_head.size) - 5'd1));
  assign beat_last   = beat_bottom & beat_right;
  assign job_done    = fire & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      group  <= '0;
    end else if (fire) begin
      if (beat_last) begin
        column <= '0;
        group  <= '0;
      end else if (beat_bottom) begin
        column <= column + 5'd1;
        group  <= '0;
      end else begin
        group <= group + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Adder input and firing rule
  // ==========================================================================

  logic        job_valid;
  logic [1:0]  pred_count;
  logic [31:0] pred_word;
  logic [31:0] pred_spare;
  logic        pred_push;
  logic        pred_pop;
  logic        ao_free;
  logic        source_ok;
  logic        residual_ok;
  logic        base_ok;
  logic        rr_pending;
  logic        consume;

  assign job_valid   = (job_count != 2'd0);
  assign ao_free     = ~ao_valid | ao_ready;
  assign source_ok   = job_head.inter ? ib_valid : (pred_count != 2'd0);
  assign residual_ok = ~job_head.residual | rs_valid;

  // A block's first bottom-row beat waits until its merge base is in the
  // read register, which an inter block can overtake.
  assign base_ok = ~(job_head.base & beat_bottom & (column == 5'd0)) | rr_pending;

  assign fire       = job_valid & ao_free & source_ok & residual_ok & base_ok;
  assign rs_ready   = job_valid & job_head.residual & ao_free & source_ok & base_ok;
  assign ib_ready   = job_valid & job_head.inter & ao_free & residual_ok & base_ok;
  assign pred_ready = (pred_count != 2'd2);
  assign pred_push  = pred_valid & pred_ready;
  assign pred_pop   = fire & ~job_head.inter;
  assign rc_beat    = fire;

  // A beat that waits only for room in the output register or for its
  // inter beat delays every later block by that cycle. The 4x4 admission
  // counts these cycles.
  assign rc_hold = job_valid & residual_ok & base_ok & (job_head.inter | (pred_count != 2'd0)) & ~fire;

  // The queue head keeps the last block's frame while the queue is empty
  assign ib_frame       = job_head.frame;
  assign ib_new_frame   = job_valid & job_head.new_frame;

  // Adder input queue for predicted beats. Two entries let the predictor
  // see a registered ready and still deliver a beat every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_count <= 2'd0;
    end else begin
      pred_count <= pred_count + {1'b0, pred_push} - {1'b0, pred_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pred_pop) begin
      pred_word <= (pred_count == 2'd2) ? pred_spare : pred_data;
    end else if (pred_push && pred_count == 2'd0) begin
      pred_word <= pred_data;
    end
    if (pred_push && (pred_count - {1'b0, pred_pop}) == 2'd1) begin
      pred_spare <= pred_data;
    end
  end

  // ==========================================================================
  // Add and clip
  // ==========================================================================

  logic [31:0] base_word;
  logic [31:0] sum_word;
  logic        fill;

  assign base_word = job_head.inter ? ib_data : pred_word;
  assign fill      = job_head.inter & ib_fill;

  logic [9:0] residual [4];
  logic [9:0] total    [4];
  logic [9:0] filled   [4];

  // Residuals are saturated to -256..255, so a 10-bit sum cannot wrap. A
  // filled beat's sum needs only the residual, so it is formed beside the
  // adder and selected last, which keeps the inter buffer's frame compare
  // off the adder path.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      residual[k]        = job_head.residual ? {rs_data[9*k + 8], rs_data[9*k +: 9]} : 10'd0;
      total[k]           = {2'b00, base_word[8*k +: 8]} + residual[k];
      filled[k]          = 10'd128 + residual[k];
      sum_word[8*k +: 8] = fill ? clip(filled[k]) : clip(total[k]);
    end
  end

  // ==========================================================================
  // Adder output register
  // ==========================================================================

  logic ao_first_bottom;
  logic ao_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      ao_valid <= 1'b0;
      ao_new   <= 1'b0;
    end else begin
      ao_new <= fire;
      if (fire) begin
        ao_valid <= 1'b1;
      end else if (ao_ready) begin
        ao_valid <= 1'b0;
      end
    end
  end

  assign beat_fire  = fire;
  assign beat_plane = job_head.plane;
  assign beat_x     = job_head.x + {7'd0, column};
  assign beat_y     = job_head.y + {7'd0, group, 2'b00};
  assign beat_frame = job_head.frame;

  always_ff @(posedge clk) begin
    if (fire) begin
      ao_data         <= sum_word;
      ao_plane        <= beat_plane;
      ao_x            <= beat_x;
      ao_y            <= beat_y;
      ao_bottom       <= beat_bottom;
      ao_right        <= beat_right;
      ao_last         <= beat_last;
      ao_first_bottom <= beat_bottom & (column == 5'd0);
      ao_base         <= job_head.base;
    end
  end

  assign busy = job_valid | (pred_count != 2'd0) | ao_valid;

  // ==========================================================================
  // Left column
  // ==========================================================================

  // Right column of every block of the current superblock row band, one
  // quad of 4 rows an entry: luma 0..15, U 16..23, V 24..31.
  logic [31:0][31:0] left_store;
  logic [4:0]  left_write_index;
  logic [4:0]  left_read_index;

  assign left_write_index = (ao_plane == 2'd0) ? {1'b0, ao_y[5:2]} : {1'b1, ao_plane[1], ao_y[4:2]};
  assign left_read_index  = (left_plane == 2'd0) ? {1'b0, left_quad} : {1'b1, left_plane[1], left_quad[2:0]};
  assign left_data        = left_store[left_read_index];

  // One clock gate per quad
  for (genvar q = 0; q < 32; q++) begin : g_left
    logic quad_clk;

    ipr_icg u_icg (
      .clk     (clk),
      .en      (ao_new & ao_right & (left_write_index == 5'(q))),
      .test_en (scan_en),
      .gclk    (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      left_store[q] <= ao_data;
    end
  end

  // ==========================================================================
  // Above line: merge register and SRAMs
  // ==========================================================================

  // Each SRAM has one merge register that holds the word of the last bottom
  // row written. The register goes to the SRAM only when a bottom row of
  // another word arrives, and until then it stands in for the SRAM word.
  logic         merge_valid [2];
  logic [7:0]   merge_addr  [2];
  logic [127:0] merge_data  [2];

  logic [7:0]   ao_word;
  logic         ao_chroma;
  logic [7:0]   ao_pixel;
  logic         merge_now;
  logic         merge_hit   [2];
  logic         write_now   [2];
  logic [127:0] rr_word_data;

  logic         read_fire;
  logic         read_merge;
  logic         sram_ce     [2];
  logic         sram_we     [2];
  logic [7:0]   sram_addr   [2];
  logic [127:0] sram_rdata  [2];

  assign ao_word   = word_of(ao_plane, ao_x);
  assign ao_chroma = (ao_plane != 2'd0);
  assign ao_pixel  = ao_data[31:24];
  assign merge_now = ao_new & ao_bottom;
  assign consume   = ao_new & ao_first_bottom & ao_base;

  for (genvar s = 0; s < 2; s++) begin : g_merge
    assign merge_hit[s] = merge_valid[s] & (merge_addr[s] == ao_word);
    assign write_now[s] = merge_now & (ao_chroma == s[0]) & merge_valid[s] & ~merge_hit[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        merge_valid[s] <= 1'b0;
      end else if (merge_now && ao_chroma == s[0]) begin
        merge_valid[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (merge_now && ao_chroma == s[0]) begin
        merge_addr[s] <= ao_word;
        for (int b = 0; b < 16; b++) begin
          if (ao_x[3:0] == 4'(b)) begin
            merge_data[s][8*b +: 8] <= ao_pixel;
          end else if (!merge_hit[s]) begin
            merge_data[s][8*b +: 8] <= ao_base ? rr_word_data[8*b +: 8] : 8'd0;
          end
        end
      end
    end

    // Writes take the port first, and a read waits one cycle. A read of the
    // word in the merge register does not access the SRAM.
    assign sram_we[s]   = write_now[s];
    assign sram_ce[s]   = write_now[s] | (read_fire & ~read_merge & (read_chroma == s[0]));
    assign sram_addr[s] = write_now[s] ? merge_addr[s] : read_addr;
  end

  assign read_grant = ~write_now[read_chroma];
  assign read_fire  = read_req & read_grant;

  ipr_lram u_line_ram_luma (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (merge_data[0]),
    .rdata (sram_rdata[0])
  );

  ipr_lram u_line_ram_chroma (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (merge_data[1]),
    .rdata (sram_rdata[1])
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The read register takes the SRAM word, or the merge register when that
  // holds the same word, and follows every later bottom-row pixel written
  // to its word. It serves the predictor's edge and, for blocks of 8x8 and
  // below, the merge base of the block that read it.
  logic         read_landing;
  logic         rr_chroma;
  logic [7:0]   rr_addr;
  logic [127:0] rr_next;
  logic         rr_source_merge;
  logic         rr_follow;

  assign read_free = ~rr_pending | consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_landing <= 1'b0;
      rr_pending   <= 1'b0;
    end else begin
      read_landing <= read_fire;
      if (read_fire && read_base) begin
        rr_pending <= 1'b1;
      end else if (consume) begin
        rr_pending <= 1'b0;
      end
    end
  end

  // The merge register holds the read word at the landing edge when it held
  // it at the read edge or took it then. It cannot leave that word at the
  // read edge, because leaving writes the SRAM and the read waits for that.
  assign read_merge = (merge_valid[read_chroma] & (merge_addr[read_chroma] == read_addr))
                    | (merge_now & (ao_chroma == read_chroma) & (ao_word == read_addr));

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rr_chroma       <= read_chroma;
      rr_addr         <= read_addr;
      rr_source_merge <= read_merge;
    end
  end
  assign rr_follow       = merge_now & (ao_chroma == rr_chroma) & (ao_word == rr_addr);

  always_comb begin
    if (!read_landing) begin
      rr_next = rr_word_data;
    end else if (rr_source_merge) begin
      rr_next = merge_data[rr_chroma];
    end else begin
      rr_next = sram_rdata[rr_chroma];
    end
    // Byte written through a decoded select. Yosys writes a variable part-select
    // as a part-select with a negative base, which Verilator reads as base 0.
    for (int b = 0; b < 16; b++) begin
      if (rr_follow && ao_x[3:0] == 4'(b)) begin
        rr_next[8*b +: 8] = ao_pixel;
      end
    end
  end

  always_ff @(posedge clk) begin
    rr_word_data <= rr_next;
  end

  assign read_data = rr_word_data;

endmodule
