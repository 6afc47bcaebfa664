// ============================================================================
// ipr_xform.sv : inverse transform engine, row and column passes
// ============================================================================

module ipr_xform
  import ipr_xform_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xf_valid,
  output logic         xf_ready,
  input  logic [127:0] xf_data,
  input  logic         xf_first,
  input  logic         xf_last,
  input  logic [1:0]   xf_size,
  input  logic         xf_row_adst,
  input  logic         xf_col_adst,
  input  logic         xf_lossless,

  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [35:0]  rs_data,
  output logic         rs_last
);

  localparam int G  = LANES / 8;
  localparam int TW = 7;
  localparam int NP = 4;

  // Cycles from the first network cycle of a vector to its results, first
  // and last part. Results are written at the end of that cycle.
  localparam int R_QUAD  = 2;
  localparam int R_EIGHT = 8;
  localparam int R_D16   = 9;
  localparam int R_WIDE0 = (G == 2) ? 11 : 12;
  localparam int R_WIDE1 = (G == 2) ? 11 : 13;

  // Gather patterns
  localparam logic [2:0] GA_QUAD  = 3'd0;
  localparam logic [2:0] GA_DCT8  = 3'd1;
  localparam logic [2:0] GA_ADST8 = 3'd2;
  localparam logic [2:0] GA_E16   = 3'd3;
  localparam logic [2:0] GA_O16   = 3'd4;
  localparam logic [2:0] GA_E32   = 3'd5;
  localparam logic [2:0] GA_O32   = 3'd6;
  localparam logic [2:0] GA_WIDE  = 3'd7;

  // Slot sources
  localparam logic [1:0] SRC_XF  = 2'd0;
  localparam logic [1:0] SRC_IB  = 2'd1;
  localparam logic [1:0] SRC_COL = 2'd2;

  // One cycle of one network: what it computes and where its inputs are
  typedef struct packed {
    logic          valid;
    logic [1:0]    src;
    logic [2:0]    gather;
    logic          quad;
    logic          adst;
    logic          half;
    n8_mode_t      mode;
    n8_final_t     fin;
    logic          col;
    logic [TW-1:0] tag;
    logic          ib;
    logic [1:0]    column;
  } slot_t;

  function automatic n8_mode_t quad_mode(input logic lossless, input logic adst);
    if (lossless) return N8_WHT4;
    if (adst) return N8_ADST4;
    return N8_DCT4;
  endfunction

  function automatic logic [4:0] last_index(input logic [1:0] size);
    case (size)
      2'd0:    return 5'd3;
      2'd1:    return 5'd7;
      2'd2:    return 5'd15;
      default: return 5'd31;
    endcase
  endfunction

  function automatic slot_t slot(input logic [1:0] src, input logic [2:0] gather,
                                 input n8_mode_t mode, input n8_final_t fin,
                                 input logic adst, input logic half,
                                 input logic col, input logic [TW-1:0] tag,
                                 input logic ib, input logic [1:0] column);
    slot_t s;
    s.valid  = 1'b1;
    s.src    = src;
    s.gather = gather;
    s.quad   = (mode == N8_DCT4) || (mode == N8_ADST4) || (mode == N8_WHT4);
    s.adst   = adst;
    s.half   = half;
    s.mode   = mode;
    s.fin    = fin;
    s.col    = col;
    s.tag    = tag;
    s.ib     = ib;
    s.column = column;
    return s;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Block queue: an entry lives from the first coefficient beat of a block
  // until its last residual column has landed. Intake, fills and columns
  // walk it in order.
  logic [3:0]      q_valid;
  logic [3:0][1:0] q_size;
  logic [3:0]      q_col_adst;
  logic [3:0]      q_wht;
  logic [3:0]      q_page;
  logic [3:0][5:0] q_base;
  logic [3:0]      q_rows_done;
  logic [1:0]      q_in;
  logic [1:0]      q_out;
  logic [1:0]      q_fill;
  logic [1:0]      q_cols;
  logic [2:0]      q_count;

  // Input buffer: two rows of 16 or 32 coefficients
  logic [1:0][31:0][15:0] ib_value;
  logic [1:0]             ib_used;
  logic [1:0]             ib_issued;
  logic [1:0][1:0]        ib_hold;
  logic [1:0][2:0]        ib_beats;
  logic [1:0][1:0]        ib_q;
  logic [1:0][1:0]        ib_size;
  logic [1:0]             ib_adst;
  logic [1:0][4:0]        ib_row;
  logic                   ib_w;
  logic                   ib_r;

  // Gather plan of the current and next three cycles, and order keeping.
  // A planned vector is gathered one cycle after its slot is planned and
  // enters its network the cycle after that.
  slot_t [0:NP-1] pl_n8_plan;
  slot_t [0:NP-1] pl_n16_plan;
  logic [4:0] busy_row;
  logic [4:0] busy_col;
  logic [5:0] stg_wait;
  logic [2:0] fifo_used;

  // Pages of the transpose SRAMs
  logic [1:0][2:0] pg_count;
  logic [1:0][6:0] pg_fill;
  logic [1:0]      pg_lock;
  logic            pg_w;

  // 4x4 tile
  logic       tile_busy;

  // Column walk and column buffer
  logic [4:0] c_index;
  logic       rs_full;
  logic       rs_filling;

  // Fill walk
  logic [2:0] f_tc;

  // ==========================================================================
  // Network results of this cycle
  // ==========================================================================

  logic              n8q_valid;
  logic              n8q_col;
  logic [TW-1:0]     n8q_tag;
  logic [3:0][15:0]  n8q_data;
  logic              n8q_wht;
  logic [3:0][8:0]   n8q_res;
  logic              n16q_valid;
  logic              n16q_col;
  logic [TW-1:0]     n16q_tag;
  logic [3:0][15:0]  n16q_data;

  logic              n8o_valid;
  logic              n8o_col;
  logic              n8o_wide;
  logic [TW-1:0]     n8o_tag;
  logic [15:0][15:0] n8o_data;
  logic [15:0][15:0] even16;

  logic                     n16o_valid;
  logic                     n16o_col;
  logic                     n16o_adst;
  logic                     n16o_half;
  logic [TW-1:0]            n16o_tag;
  logic [2*LANES-1:0][15:0] n16o_data;

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [1:0]  in_q;
  logic [1:0]  in_size;
  logic        in_adst;
  logic [6:0]  in_beat;

  logic [1:0]  cur_size;
  logic        cur_adst;
  logic [1:0]  cur_q;
  logic [6:0]  cur_beat;
  logic [4:0]  cur_row;
  logic [1:0]  cur_part;
  logic        direct;

  assign cur_size = xf_first ? xf_size : in_size;
  assign cur_adst = xf_first ? xf_row_adst : in_adst;
  assign cur_q    = xf_first ? q_in : in_q;
  assign cur_beat = xf_first ? 7'd0 : in_beat;

  always_comb begin
    case (cur_size)
      2'd0:    begin cur_row = {3'd0, cur_beat[0], 1'b0}; cur_part = 2'd0; end
      2'd1:    begin cur_row = {2'd0, cur_beat[2:0]};     cur_part = 2'd0; end
      2'd2:    begin cur_row = cur_beat[5:1];             cur_part = {1'b0, cur_beat[0]}; end
      default: begin cur_row = cur_beat[6:2];             cur_part = cur_beat[1:0]; end
    endcase
  end

  // A 4x4 beat holds two rows, one for each network; an 8-point beat is one
  // row for Net8. Longer rows wait in the input buffer.
  assign direct = (cur_size == 2'd0) || (cur_size == 2'd1);

  // --------------------------------------------------------------------------
  // Page of a new block
  // --------------------------------------------------------------------------

  // A new block goes behind the blocks already on the current page unless a
  // reader waits for that page; otherwise it starts the other page once that
  // one is empty.
  logic [7:0] words;
  logic [6:0] fill_w;
  logic       use_w;
  logic       use_other;
  logic       fill_next_valid;
  logic       new_page;
  logic [5:0] new_base;

  assign fill_next_valid = q_valid[q_fill] && (q_size[q_fill] != 2'd0);

  always_comb begin
    case (xf_size)
      2'd1:    words = 8'd4;
      2'd2:    words = 8'd16;
      default: words = 8'd64;
    endcase
    // An empty page starts again at word 0.
    fill_w    = (pg_count[pg_w] == 3'd0) ? 7'd0 : pg_fill[pg_w];
    use_w     = !pg_lock[pg_w] && !(fill_next_valid && q_page[q_fill] == pg_w)
                && ({1'b0, fill_w} + words <= 8'd64);
    use_other = !pg_lock[~pg_w] && (pg_count[~pg_w] == 3'd0);
    new_page  = use_w ? pg_w : ~pg_w;
    new_base  = use_w ? fill_w[5:0] : 6'd0;
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // A 4x4 beat enters both networks in the cycle it is taken, when no
  // gathered vector or 4x4 column pair holds them. An 8-point beat is
  // planned like any vector; longer rows wait in the input buffer.
  logic       start_ok;
  logic       quad_ok;
  logic       dir_ok;
  logic       ib_ok;
  logic       xf_fire;
  logic       dir_go;
  logic       quad_go;
  logic       s0_busy8;
  logic       s0_busy16;
  logic       qc_valid;

  always_comb begin
    if (xf_size == 2'd0) begin
      start_ok = (q_count < 3'd4) && !tile_busy;
    end else begin
      start_ok = (q_count < 3'd4) && (use_w || use_other);
    end
    // The write buffer takes beats until its row is complete.
    ib_ok = !ib_used[ib_w]
            || (!xf_first && ib_beats[ib_w] != ((ib_size[ib_w] == 2'd3) ? 3'd4 : 3'd2));
    quad_ok = !s0_busy8 && !s0_busy16 && !qc_valid && !ib_used[0] && !ib_used[1];
  end

  // The acceptance of a first beat is formed for every size and that of a
  // later beat for the held size, so that xf_size and xf_first only select
  // at the end. Both come from the coefficient buffer's registers and would
  // otherwise start a long path back into its own take copies.
  logic       queue_room;
  logic       page_free;
  logic [3:1] page_fits;
  logic [3:0] first_ok;
  logic       first_pick;
  logic       more_ok;

  always_comb begin
    queue_room   = (q_count < 3'd4);
    page_free    = !pg_lock[pg_w] && !(fill_next_valid && q_page[q_fill] == pg_w);
    page_fits[1] = page_free && ({1'b0, fill_w} + 8'd4 <= 8'd64);
    page_fits[2] = page_free && ({1'b0, fill_w} + 8'd16 <= 8'd64);
    page_fits[3] = page_free && ({1'b0, fill_w} + 8'd64 <= 8'd64);
    first_ok[0]  = queue_room && !tile_busy && quad_ok;
    first_ok[1]  = queue_room && (page_fits[1] || use_other) && dir_ok;
    first_ok[2]  = queue_room && (page_fits[2] || use_other) && !ib_used[ib_w];
    first_ok[3]  = queue_room && (page_fits[3] || use_other) && !ib_used[ib_w];
    case (in_size)
      2'd0:    more_ok = quad_ok;
      2'd1:    more_ok = dir_ok;
      default: more_ok = !ib_used[ib_w] || (ib_beats[ib_w] != ((ib_size[ib_w] == 2'd3) ? 3'd4 : 3'd2));
    endcase

    // xf_size has no reset while the tag queue is empty, so the pick is a
    // case with a default, which keeps the four-state run defined.
    case (xf_size)
      2'd0:    first_pick = first_ok[0];
      2'd1:    first_pick = first_ok[1];
      2'd2:    first_pick = first_ok[2];
      default: first_pick = first_ok[3];
    endcase
  end

  assign xf_ready = xf_first ? first_pick : more_ok;
  assign xf_fire  = xf_valid & xf_ready;
  assign dir_go   = xf_valid && (cur_size == 2'd1) && (!xf_first || start_ok) && dir_ok;
  assign quad_go  = xf_valid && (cur_size == 2'd0) && (!xf_first || start_ok) && quad_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= '0;
    end else if (xf_fire) begin
      in_beat <= xf_last ? 7'd0 : cur_beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (xf_fire && xf_first) begin
      in_q    <= q_in;
      in_size <= xf_size;
      in_adst <= xf_row_adst;
    end
  end

  // ==========================================================================
  // Planner: a column or row vector whose first gather is the next cycle
  // ==========================================================================

  // Planned cycles are counted from the decision: slot k is gathered in
  // cycle k + 1 and enters its network in cycle k + 2. The r values give
  // the landing cycle of the first and last results minus 2.
  slot_t [0:NP-1] col_n8;
  slot_t [0:NP-1] col_n16;
  slot_t [0:NP-1] row_n8;
  slot_t [0:NP-1] row_n16;
  slot_t [0:NP-1] dir_n8;
  slot_t [0:NP-1] dir_n16;
  logic [4:0] dir_r;
  logic [4:0] col_r0;
  logic [4:0] col_r1;
  logic [4:0] row_r0;
  logic [4:0] row_r1;
  logic [1:0] cq_size;
  logic       cq_adst;
  logic       c_quad_ready;
  logic       c_ready;

  assign cq_size = q_size[q_cols];
  assign cq_adst = q_col_adst[q_cols];

  // The columns of a 4x4 block may start once its last rows land, this
  // cycle at the latest: rows 2 and 3 land two cycles after their beat.
  logic [1:0] qr_valid;
  logic [1:0] qr_q1;
  logic [1:0] qr_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      qr_valid <= '0;
    end else begin
      qr_valid <= {qr_valid[0], quad_go && (cur_row == 5'd2)};
    end
  end

  always_ff @(posedge clk) begin
    qr_q1 <= cur_q;
    qr_q2 <= qr_q1;
  end

  assign c_quad_ready = q_rows_done[q_cols] || (qr_valid[1] && qr_q2 == q_cols);
  assign c_ready = q_valid[q_cols] && ((cq_size == 2'd0) ? c_quad_ready : rs_full);

  always_comb begin
    logic [TW-1:0] tag;
    logic          adst;
    logic [1:0]    cc;
    for (int k = 0; k < NP; k++) begin
      col_n8[k]  = '0;
      col_n16[k] = '0;
      row_n8[k]  = '0;
      row_n16[k] = '0;
      dir_n8[k]  = '0;
      dir_n16[k] = '0;
    end

    // Direct beat: one 8-point row
    dir_n8[0] = slot(SRC_XF, cur_adst ? GA_ADST8 : GA_DCT8,
                     n8_mode_t'(cur_adst ? N8_ADST8 : N8_DCT8),
                     F8_OUT, 1'b0, 1'b0, 1'b0, {cur_q, cur_row}, 1'b0, 2'd0);
    dir_r = 5'(R_EIGHT);

    // Column vector. The two columns of a 4x4 pair enter the networks
    // straight from the tile in the cycle after the decision.
    tag  = {q_cols, c_index};
    adst = cq_adst;
    cc   = c_index[1:0];
    case (cq_size)
      2'd0: begin
        col_r0 = 5'(R_QUAD - 1);
        col_r1 = 5'(R_QUAD - 1);
      end
      2'd1: begin
        col_n8[0] = slot(SRC_COL, adst ? GA_ADST8 : GA_DCT8,
                         n8_mode_t'(adst ? N8_ADST8 : N8_DCT8),
                         F8_OUT, 1'b0, 1'b0, 1'b1, tag, 1'b0, cc);
        col_r0 = 5'(R_EIGHT);
        col_r1 = 5'(R_EIGHT);
      end
      2'd2: begin
        if (adst) begin
          col_n16[0] = slot(SRC_COL, GA_WIDE, N8_DCT8, F8_OUT, 1'b1, 1'b0, 1'b1, tag,
                            1'b0, cc);
          if (G == 1) begin
            col_n16[1] = col_n16[0];
            col_n16[1].half = 1'b1;
          end
          col_r0 = 5'(R_WIDE0);
          col_r1 = 5'(R_WIDE1);
        end else begin
          col_n8[0] = slot(SRC_COL, GA_E16, N8_DCT8, F8_E8, 1'b0, 1'b0, 1'b1, tag,
                           1'b0, cc);
          col_n8[1] = slot(SRC_COL, GA_O16, N8_ODD8, F8_OUT16, 1'b0, 1'b0, 1'b1, tag,
                           1'b0, cc);
          col_r0 = 5'(R_D16);
          col_r1 = 5'(R_D16);
        end
      end
      default: begin
        col_n16[0] = slot(SRC_COL, GA_WIDE, N8_DCT8, F8_OUT, 1'b0, 1'b0, 1'b1, tag,
                          1'b0, cc);
        if (G == 1) begin
          col_n16[1] = col_n16[0];
          col_n16[1].half = 1'b1;
        end
        col_n8[3-G] = slot(SRC_COL, GA_E32, N8_DCT8, F8_E8, 1'b0, 1'b0, 1'b1, tag,
                           1'b0, cc);
        col_n8[4-G] = slot(SRC_COL, GA_O32, N8_ODD8, F8_E16, 1'b0, 1'b0, 1'b1, tag,
                           1'b0, cc);
        col_r0 = 5'(R_WIDE0);
        col_r1 = 5'(R_WIDE1);
      end
    endcase

    // Row vector from the input buffer
    tag  = {ib_q[ib_r], ib_row[ib_r]};
    adst = ib_adst[ib_r];
    if (ib_size[ib_r] == 2'd2 && !adst) begin
      row_n8[0] = slot(SRC_IB, GA_E16, N8_DCT8, F8_E8, 1'b0, 1'b0, 1'b0, tag, ib_r, 2'd0);
      row_n8[1] = slot(SRC_IB, GA_O16, N8_ODD8, F8_OUT16, 1'b0, 1'b0, 1'b0, tag, ib_r, 2'd0);
      row_r0 = 5'(R_D16);
      row_r1 = 5'(R_D16);
    end else begin
      row_n16[0] = slot(SRC_IB, GA_WIDE, N8_DCT8, F8_OUT, ib_size[ib_r] == 2'd2, 1'b0,
                        1'b0, tag, ib_r, 2'd0);
      if (G == 1) begin
        row_n16[1] = row_n16[0];
        row_n16[1].half = 1'b1;
      end
      if (ib_size[ib_r] == 2'd3) begin
        row_n8[3-G] = slot(SRC_IB, GA_E32, N8_DCT8, F8_E8, 1'b0, 1'b0, 1'b0, tag, ib_r, 2'd0);
        row_n8[4-G] = slot(SRC_IB, GA_O32, N8_ODD8, F8_E16, 1'b0, 1'b0, 1'b0, tag, ib_r, 2'd0);
      end
      row_r0 = 5'(R_WIDE0);
      row_r1 = 5'(R_WIDE1);
    end
  end

  function automatic logic fits(input slot_t [0:NP-1] a8, input slot_t [0:NP-1] a16,
                                input slot_t [0:NP-1] p8, input slot_t [0:NP-1] p16);
    logic ok;
    ok = 1'b1;
    for (int k = 0; k < NP - 1; k++) begin
      if (a8[k].valid && p8[k+1].valid) ok = 1'b0;
      if (a16[k].valid && p16[k+1].valid) ok = 1'b0;
    end
    return ok;
  endfunction

  // Fields that each slot of a plan can hold. Net8 slots hold only 8-point
  // modes, and after slot 0 only DCT8 and ODD8, the 32-point odd slot only
  // gather pattern O32, and Net16 slots only the wide DCT in the first 2 / G
  // slots. The other fields always read 0, so they are not stored: a
  // register that is constant in every reachable state is free in the rtl
  // sign-off comparison, which starts from any state.
  function automatic slot_t n8_held(input int k);
    slot_t m;
    m           = '1;
    m.quad      = 1'b0;
    m.adst      = 1'b0;
    m.half      = 1'b0;
    m.mode      = n8_mode_t'((k == 0) ? 3'b011 : 3'b001);
    m.gather[0] = (k < 4 - G);
    return m;
  endfunction

  function automatic slot_t n16_held(input int k);
    slot_t m;
    m      = '0;
    if (k < 2 / G) m = '1;
    m.quad = 1'b0;
    m.mode = N8_DCT8;
    m.fin  = F8_OUT;
    return m;
  endfunction

  slot_t [0:NP-1] plan8;
  slot_t [0:NP-1] plan16;

  always_comb begin
    for (int k = 0; k < NP; k++) begin
      plan8[k]  = pl_n8_plan[k] & n8_held(k);
      plan16[k] = pl_n16_plan[k] & n16_held(k);
    end
  end

  // Row of the input buffer complete
  logic       row_ready;
  logic [2:0] ib_need;
  logic       row_ends_group;
  logic [5:0] row_tiles;

  always_comb begin
    ib_need        = (ib_size[ib_r] == 2'd3) ? 3'd4 : 3'd2;
    row_ready      = ib_used[ib_r] && !ib_issued[ib_r] && (ib_beats[ib_r] == ib_need);
    row_ends_group = ((ib_row[ib_r] & 5'd3) == 5'd3);
    row_tiles      = (ib_size[ib_r] == 2'd2) ? 6'd4 : 6'd8;
  end

  // Columns go first, then rows of the input buffer, then a direct beat,
  // which comes after every row still in the buffer. A 4x4 column pair
  // needs both networks free in the cycle after the decision.
  logic col_go;
  logic row_go;
  logic col_fits;

  always_comb begin
    if (cq_size == 2'd0) begin
      col_fits = !plan8[0].valid && !plan16[0].valid;
    end else begin
      col_fits = fits(col_n8, col_n16, plan8, plan16);
    end
    col_go = c_ready && col_fits
             && (fifo_used < 3'd4)
             && ((col_r0 + 5'd2) > busy_col);
    row_go = !col_go && row_ready && fits(row_n8, row_n16, plan8, plan16)
             && ((row_r0 + 5'd2) > busy_row)
             && ({1'b0, row_r0} + 6'd2 >= stg_wait);
    dir_ok = !col_go && !row_go && fits(dir_n8, dir_n16, plan8, plan16)
             && !ib_used[0] && !ib_used[1]
             && ((dir_r + 5'd2) > busy_row)
             && ({1'b0, dir_r} + 6'd2 >= stg_wait);
  end

  // --------------------------------------------------------------------------
  // Plan and order state
  // --------------------------------------------------------------------------

  slot_t [0:NP-1] plan8_next;
  slot_t [0:NP-1] plan16_next;

  always_comb begin
    for (int k = 0; k < NP; k++) begin
      plan8_next[k]  = (k < NP - 1) ? plan8[k+1] : '0;
      plan16_next[k] = (k < NP - 1) ? plan16[k+1] : '0;
      if (col_go && col_n8[k].valid)  plan8_next[k]  = col_n8[k];
      if (col_go && col_n16[k].valid) plan16_next[k] = col_n16[k];
      if (row_go && row_n8[k].valid)  plan8_next[k]  = row_n8[k];
      if (row_go && row_n16[k].valid) plan16_next[k] = row_n16[k];
      if (dir_go && dir_n8[k].valid)  plan8_next[k]  = dir_n8[k];
      if (dir_go && dir_n16[k].valid) plan16_next[k] = dir_n16[k];
    end
  end

  // The plans carry keep, so that synthesis merges none of their fields
  // that happen to load alike, such as the gather pattern and valid bit of
  // a Net16 slot.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < NP; k++) begin
        pl_n8_plan[k]  <= '0;
        pl_n16_plan[k] <= '0;
      end
    end else begin
      for (int k = 0; k < NP; k++) begin
        pl_n8_plan[k]  <= plan8_next[k];
        pl_n16_plan[k] <= plan16_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_row <= '0;
      busy_col <= '0;
      stg_wait <= '0;
    end else begin
      begin
        logic [4:0] br;
        logic [4:0] bc;
        logic [5:0] sw;
        br = busy_row;
        bc = busy_col;
        sw = stg_wait;
        if (row_go) begin
          if (row_r1 + 5'd2 > br) br = row_r1 + 5'd2;
          if (row_ends_group && ({1'b0, row_r1} + 6'd2 + row_tiles > sw)) begin
            sw = {1'b0, row_r1} + 6'd2 + row_tiles;
          end
        end
        if (dir_go) begin
          if (dir_r + 5'd2 > br) br = dir_r + 5'd2;
          if (cur_row[1:0] == 2'd3 && ({1'b0, dir_r} + 6'd4 > sw)) begin
            sw = {1'b0, dir_r} + 6'd4;
          end
        end
        if (col_go && (col_r1 + 5'd2 > bc)) begin
          bc = col_r1 + 5'd2;
        end
        busy_row <= (br == 5'd0) ? 5'd0 : br - 5'd1;
        busy_col <= (bc == 5'd0) ? 5'd0 : bc - 5'd1;
        stg_wait <= (sw == 6'd0) ? 6'd0 : sw - 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column walk
  // --------------------------------------------------------------------------

  logic       col_block_end;
  logic [4:0] c_step;

  assign c_step        = (cq_size == 2'd0) ? 5'd2 : 5'd1;
  assign col_block_end = col_go && ((c_index | {4'd0, cq_size == 2'd0}) == last_index(cq_size));

  always_ff @(posedge clk) begin
    if (rst) begin
      q_cols  <= '0;
      c_index <= '0;
    end else if (col_go) begin
      c_index <= col_block_end ? 5'd0 : c_index + c_step;
      if (col_block_end) begin
        q_cols <= q_cols + 2'd1;
      end
    end
  end

  // A 4x4 column pair enters the networks in the next cycle.
  logic [TW-1:0] qc_tag;
  logic          qc_adst;
  logic          qc_wht;

  always_ff @(posedge clk) begin
    if (rst) begin
      qc_valid <= 1'b0;
    end else begin
      qc_valid <= col_go && (cq_size == 2'd0);
    end
  end

  // keep, like the tile row's half copies of c_index[1]
  (* keep *)
  always_ff @(posedge clk) begin
    if (col_go) begin
      qc_tag  <= {q_cols, c_index};
      qc_adst <= cq_adst;
      qc_wht  <= q_wht[q_cols];
    end
  end

  // ==========================================================================
  // Block queue and input buffer
  // ==========================================================================

  logic       land_free;
  logic       row_done_set;
  logic [1:0] row_done_q;
  logic       quad_rows_set;
  logic       new_block;

  assign new_block     = xf_fire && xf_first;
  assign quad_rows_set = n16q_valid && !n16q_col && (n16q_tag[4:0] == 5'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid     <= '0;
      q_rows_done <= '0;
      q_in        <= '0;
      q_out       <= '0;
      q_count     <= '0;
      tile_busy   <= 1'b0;
    end else begin
      if (new_block) begin
        q_valid[q_in]     <= 1'b1;
        q_rows_done[q_in] <= 1'b0;
        q_in              <= q_in + 2'd1;
        if (xf_size == 2'd0) begin
          tile_busy <= 1'b1;
        end
      end
      if (row_done_set) begin
        q_rows_done[row_done_q] <= 1'b1;
      end
      if (quad_rows_set) begin
        q_rows_done[n16q_tag[6:5]] <= 1'b1;
      end
      if (col_block_end && cq_size == 2'd0) begin
        tile_busy <= 1'b0;
      end
      if (land_free) begin
        q_valid[q_out] <= 1'b0;
        q_out          <= q_out + 2'd1;
      end
      q_count <= q_count + 3'(new_block) - 3'(land_free);
    end
  end

  always_ff @(posedge clk) begin
    if (new_block) begin
      q_size[q_in]     <= xf_size;
      q_col_adst[q_in] <= xf_col_adst && (xf_size != 2'd3);
      q_wht[q_in]      <= xf_lossless && (xf_size == 2'd0);
      q_page[q_in]     <= new_page;
      q_base[q_in]     <= new_base;
    end
  end

  logic ib_write;
  logic ib_row_end;

  assign ib_write   = xf_valid && !direct && (!xf_first || start_ok) && ib_ok;
  assign ib_row_end = (cur_size == 2'd2) ? cur_part[0] : (cur_part == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_used   <= '0;
      ib_issued <= '0;
      ib_hold   <= '0;
      ib_beats  <= '0;
      ib_w      <= 1'b0;
      ib_r      <= 1'b0;
    end else begin
      // A planned row keeps its buffer until its last slot has read it.
      for (int b = 0; b < 2; b++) begin
        if (ib_issued[b]) begin
          if (ib_hold[b] == 2'd0) begin
            ib_used[b]   <= 1'b0;
            ib_issued[b] <= 1'b0;
          end else begin
            ib_hold[b] <= ib_hold[b] - 2'd1;
          end
        end
      end
      if (ib_write) begin
        ib_used[ib_w]  <= 1'b1;
        ib_beats[ib_w] <= ib_used[ib_w] ? ib_beats[ib_w] + 3'd1 : 3'd1;
        if (ib_row_end) begin
          ib_w <= ~ib_w;
        end
      end
      if (row_go) begin
        ib_issued[ib_r] <= 1'b1;
        ib_hold[ib_r]   <= (ib_size[ib_r] == 2'd3) ? 2'(4 - G) : 2'd2;
        ib_r            <= ~ib_r;
      end
    end
  end

  // One clock gate per beat position of each buffer
  for (genvar b = 0; b < 2; b++) begin : g_ib
    for (genvar k = 0; k < 4; k++) begin : g_part
      logic ib_clk;

      ipr_icg u_icg (
        .clk     (clk),
        .en      (ib_write && ib_w == 1'(b) && cur_part == 2'(k)),
        .test_en (scan_en),
        .gclk    (ib_clk)
      );

      always_ff @(posedge ib_clk) begin
        ib_value[b][8*k +: 8] <= xf_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ib_write) begin
      if (!ib_used[ib_w]) begin
        ib_q[ib_w]    <= cur_q;
        ib_size[ib_w] <= cur_size;
        ib_adst[ib_w] <= cur_adst && (cur_size == 2'd2);
        ib_row[ib_w]  <= cur_row;
      end
    end
  end

  // ==========================================================================
  // Column buffer fills
  // ==========================================================================

  logic       f_tc_last;
  logic       fill_start;
  logic       fill_busy;
  logic       fill_done;
  logic       drain_start;
  logic       drain_page;
  logic [5:0] drain_addr;
  logic [1:0] drain_size;
  logic       drain_busy;
  logic       drain_page_q;
  logic       fill_writers;
  logic [1:0] fq_size;
  logic       fq_page;
  logic [5:0] fill_addr;

  assign fq_size   = q_size[q_fill];
  assign fq_page   = q_page[q_fill];
  assign f_tc_last = (f_tc == ((fq_size == 2'd1) ? 3'd1 : (fq_size == 2'd2) ? 3'd3 : 3'd7));

  always_comb begin
    case (fq_size)
      2'd1:    fill_addr = q_base[q_fill] + {2'b00, f_tc, 1'b0};
      2'd2:    fill_addr = q_base[q_fill] + {1'b0, f_tc, 2'b00};
      default: fill_addr = q_base[q_fill] + {f_tc, 3'b000};
    endcase
  end

  // No fill while any block on the same page still writes it.
  always_comb begin
    fill_writers = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (q_valid[e] && q_size[e] != 2'd0 && q_page[e] == fq_page && !q_rows_done[e]) begin
        fill_writers = 1'b1;
      end
    end
    if (drain_start && drain_page == fq_page) begin
      fill_writers = 1'b1;
    end
    if (drain_busy && drain_page_q == fq_page) begin
      fill_writers = 1'b1;
    end
  end

  // A fill may start once the four columns of the last tile column have
  // been read from the buffer.
  assign fill_start = fill_next_valid && q_rows_done[q_fill] && !fill_writers
                      && !fill_busy && !rs_full && !rs_filling;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_fill     <= '0;
      f_tc       <= '0;
      rs_full    <= 1'b0;
      rs_filling <= 1'b0;
      pg_count   <= '0;
      pg_fill    <= '0;
      pg_lock    <= '0;
      pg_w       <= 1'b0;
    end else begin
      // 4x4 blocks have nothing to read.
      if (q_valid[q_fill] && q_size[q_fill] == 2'd0) begin
        q_fill <= q_fill + 2'd1;
      end
      if (fill_start) begin
        rs_filling       <= 1'b1;
        pg_lock[fq_page] <= 1'b1;
        f_tc             <= f_tc_last ? 3'd0 : f_tc + 3'd1;
        if (f_tc_last) begin
          q_fill <= q_fill + 2'd1;
        end
      end
      if (fill_done) begin
        rs_filling <= 1'b0;
        rs_full    <= 1'b1;
      end
      if (col_go && cq_size != 2'd0 && c_index[1:0] == 2'd3) begin
        rs_full <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        logic [2:0] n;
        n = pg_count[p];
        if (new_block && xf_size != 2'd0 && new_page == 1'(p)) n = n + 3'd1;
        if (fill_start && f_tc_last && fq_page == 1'(p)) n = n - 3'd1;
        pg_count[p] <= n;
        if (n == 3'd0) begin
          pg_lock[p] <= 1'b0;
        end
      end
      if (new_block && xf_size != 2'd0) begin
        if (use_w) begin
          pg_fill[pg_w] <= fill_w + words[6:0];
        end else begin
          pg_w           <= ~pg_w;
          pg_fill[~pg_w] <= words[6:0];
        end
      end
    end
  end

  // ==========================================================================
  // Gathers
  // ==========================================================================

  function automatic logic [7:0][15:0] gather8(input logic [31:0][15:0] s, input logic [2:0] code,
                                               input logic [1:0] offset);
    logic [7:0][4:0]  idx;
    logic [4:0]       o;
    logic [7:0][15:0] lane;
    o = {1'b0, offset, 2'b00};
    case (code)
      GA_QUAD:  idx = {o + 5'd3, o + 5'd1, o + 5'd2, o, o + 5'd3, o + 5'd1, o + 5'd2, o};
      GA_DCT8:  idx = {5'd3, 5'd5, 5'd7, 5'd1, 5'd6, 5'd2, 5'd4, 5'd0};
      GA_ADST8: idx = {5'd6, 5'd1, 5'd2, 5'd5, 5'd4, 5'd3, 5'd0, 5'd7};
      GA_E16:   idx = {5'd6, 5'd10, 5'd14, 5'd2, 5'd12, 5'd4, 5'd8, 5'd0};
      GA_O16:   idx = {5'd3, 5'd13, 5'd11, 5'd5, 5'd7, 5'd9, 5'd15, 5'd1};
      GA_E32:   idx = {5'd12, 5'd20, 5'd28, 5'd4, 5'd24, 5'd8, 5'd16, 5'd0};
      default:  idx = {5'd6, 5'd26, 5'd22, 5'd10, 5'd14, 5'd18, 5'd30, 5'd2};
    endcase
    for (int i = 0; i < 8; i++) begin
      lane[i] = s[idx[i]];
    end
    return lane;
  endfunction

  function automatic logic [7:0][15:0] gather16(input logic [31:0][15:0] s, input logic adst,
                                                input logic half);
    logic [7:0][4:0]  idx;
    logic [7:0][15:0] lane;
    case ({adst, half})
      2'b10:   idx = {5'd12, 5'd3, 5'd4, 5'd11, 5'd8, 5'd7, 5'd0, 5'd15};
      2'b11:   idx = {5'd14, 5'd1, 5'd6, 5'd9, 5'd10, 5'd5, 5'd2, 5'd13};
      2'b00:   idx = {5'd7, 5'd25, 5'd23, 5'd9, 5'd15, 5'd17, 5'd31, 5'd1};
      default: idx = {5'd3, 5'd29, 5'd19, 5'd13, 5'd11, 5'd21, 5'd27, 5'd5};
    endcase
    for (int i = 0; i < 8; i++) begin
      lane[i] = s[idx[i]];
    end
    return lane;
  endfunction

  logic [31:0][15:0]      c8_src;
  logic [31:0][15:0]      c16_src;
  logic [3:0][3:0][15:0]  quad_tile;
  logic [127:0]           pl_beat;
  logic [31:0][15:0]      beat_src;
  logic [31:0][15:0]      xf_src;
  logic [31:0][15:0]      n8_src;
  logic [31:0][15:0]      n16_src;
  slot_t                  s0_slot8;
  slot_t                  s0_slot16;
  logic [7:0][15:0]       s0_lanes8;
  logic [LANES-1:0][15:0] s0_lanes16;
  slot_t                  n8_now;
  slot_t                  n16_now;
  logic [7:0][15:0]       n8_lanes;
  logic [LANES-1:0][15:0] n16_lanes;

  // An 8-point beat waits one cycle for its gather.
  always_ff @(posedge clk) begin
    if (dir_go) begin
      pl_beat <= xf_data;
    end
  end

  assign beat_src = {384'd0, pl_beat};
  assign xf_src   = {384'd0, xf_data};

  // --------------------------------------------------------------------------
  // Gather controls
  // --------------------------------------------------------------------------

  // The fields of slot 0 that steer the gathers load with the plan into
  // copies: source and tile column of each group of four rows, both one-hot,
  // and the pattern of each byte of each lane. They reset with the plan to
  // an empty slot.
  function automatic logic [3:0] source_hot(input slot_t head);
    case (head.src)
      SRC_XF:  return 4'b0001;
      SRC_IB:  return head.ib ? 4'b0100 : 4'b0010;
      default: return 4'b1000;
    endcase
  endfunction

  function automatic logic [15:0] source_row(input logic [3:0] hot, input logic [31:0][15:0] beat,
                                             input logic [31:0][15:0] ib0,
                                             input logic [31:0][15:0] ib1,
                                             input logic [31:0][15:0] column, input int e);
    return ({16{hot[0]}} & beat[e]) | ({16{hot[1]}} & ib0[e]) | ({16{hot[2]}} & ib1[e])
           | ({16{hot[3]}} & column[e]);
  endfunction

  slot_t            head8_next;
  slot_t            head16_next;
  logic [7:0][3:0]  pl_n8_source;
  logic [7:0][3:0]  pl_n16_source;
  logic [7:0][3:0]  c8_col;
  logic [7:0][3:0]  c16_col;
  logic [7:0][1:0][2:0]  pl_n8_gather;
  logic [LANES-1:0][1:0] pl_n16_adst;
  logic [LANES-1:0][1:0] pl_n16_half;

  assign head8_next  = rst ? '0 : plan8_next[0];
  assign head16_next = rst ? '0 : plan16_next[0];

  for (genvar j = 0; j < 8; j++) begin : g_rows
    logic [3:0] pl_n8_source_copy;
    logic [3:0] pl_n16_source_copy;
    logic [3:0] pl_n8_column_copy;
    logic [3:0] pl_n16_column_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      pl_n8_source_copy  <= source_hot(head8_next);
      pl_n16_source_copy <= source_hot(head16_next);
      pl_n8_column_copy  <= 4'b0001 << head8_next.column;
      pl_n16_column_copy <= 4'b0001 << head16_next.column;
    end

    assign pl_n8_source[j]  = pl_n8_source_copy;
    assign pl_n16_source[j] = pl_n16_source_copy;
    assign c8_col[j]        = pl_n8_column_copy;
    assign c16_col[j]       = pl_n16_column_copy;
  end

  for (genvar i = 0; i < 8; i++) begin : g_gather8
    for (genvar h = 0; h < 2; h++) begin : g_byte
      logic [2:0] pl_n8_gather_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        pl_n8_gather_copy <= head8_next.gather;
      end

      assign pl_n8_gather[i][h] = pl_n8_gather_copy;
    end
  end

  // At 16 lanes each half of Net16 has a fixed half of the pattern.
  for (genvar i = 0; i < LANES; i++) begin : g_gather16
    for (genvar h = 0; h < 2; h++) begin : g_byte
      logic [1:0] pl_n16_type_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        pl_n16_type_copy <= {head16_next.adst, (G == 1) && head16_next.half};
      end

      assign pl_n16_adst[i][h] = pl_n16_type_copy[1];
      assign pl_n16_half[i][h] = (G == 2) ? 1'(i / 8) : pl_n16_type_copy[0];
    end
  end

  // --------------------------------------------------------------------------
  // Gathers of the slots planned for this cycle
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      n8_src[e]  = source_row(pl_n8_source[e/4], beat_src, ib_value[0], ib_value[1], c8_src, e);
      n16_src[e] = source_row(pl_n16_source[e/4], beat_src, ib_value[0], ib_value[1], c16_src, e);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_slot8  <= '0;
      s0_slot16 <= '0;
    end else begin
      s0_slot8  <= plan8[0];
      s0_slot16 <= plan16[0];
    end
  end

  slot_t now8;
  slot_t now16;

  assign now8  = s0_slot8 & n8_held(0);
  assign now16 = s0_slot16 & n16_held(0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [1:0][2:0]  code;
      logic [7:0][15:0] low;
      logic [7:0][15:0] high;
      logic [15:0]      lane_low;
      logic [15:0]      lane_high;
      code         = pl_n8_gather[i];
      low          = gather8(n8_src, code[0], 2'd0);
      high         = gather8(n8_src, code[1], 2'd0);
      lane_low     = low[i];
      lane_high    = high[i];
      s0_lanes8[i] <= {lane_high[15:8], lane_low[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0]       adst;
      logic [1:0]       half;
      logic [7:0][15:0] low;
      logic [7:0][15:0] high;
      logic [15:0]      lane_low;
      logic [15:0]      lane_high;
      adst          = pl_n16_adst[i];
      half          = pl_n16_half[i];
      low           = gather16(n16_src, adst[0], half[0]);
      high          = gather16(n16_src, adst[1], half[1]);
      lane_low      = low[i % 8];
      lane_high     = high[i % 8];
      s0_lanes16[i] <= {lane_high[15:8], lane_low[7:0]};
    end
  end

  assign s0_busy8  = now8.valid;
  assign s0_busy16 = now16.valid;

  // --------------------------------------------------------------------------
  // Network inputs
  // --------------------------------------------------------------------------

  // A gathered vector, else a 4x4 column pair from the tile, else the rows
  // of a 4x4 beat straight from the port. The choice loads a cycle ahead
  // into one copy for each lane. A pair takes columns 0 and 1 or 2 and 3,
  // so its half of the tile loads into one copy for each tile row and
  // network. The pick copies follow registers that reset and have no reset
  // of their own, which keeps the reset tree off their inputs.
  logic            tile_next;
  logic [7:0][1:0] s0_pick8;
  logic [7:0][1:0] s0_pick16;
  logic [3:0]      qc_half8;
  logic [3:0]      qc_half16;

  assign tile_next = col_go && (cq_size == 2'd0);

  for (genvar i = 0; i < 8; i++) begin : g_pick
    logic [1:0] s0_pick8_copy;
    logic [1:0] s0_pick16_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      s0_pick8_copy  <= {plan8[0].valid, tile_next};
      s0_pick16_copy <= {plan16[0].valid, tile_next};
    end

    assign s0_pick8[i]  = s0_pick8_copy;
    assign s0_pick16[i] = s0_pick16_copy;
  end

  for (genvar r = 0; r < 4; r++) begin : g_tile_row
    logic qc_half8_copy;
    logic qc_half16_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (col_go) begin
        qc_half8_copy  <= c_index[1];
        qc_half16_copy <= c_index[1];
      end
    end

    assign qc_half8[r]  = qc_half8_copy;
    assign qc_half16[r] = qc_half16_copy;
  end

  always_comb begin
    logic [31:0][15:0] tile8;
    logic [31:0][15:0] tile16;
    logic [7:0][15:0]  quad8;
    logic [7:0][15:0]  quad16;
    logic [7:0][15:0]  port8;
    logic [7:0][15:0]  port16;
    tile8  = '0;
    tile16 = '0;
    for (int r = 0; r < 4; r++) begin
      logic [3:0][15:0] tile_row;
      tile_row  = quad_tile[r];
      tile8[r]  = qc_half8[r] ? tile_row[2] : tile_row[0];
      tile16[r] = qc_half16[r] ? tile_row[3] : tile_row[1];
    end
    quad8     = gather8(tile8, GA_QUAD, 2'd0);
    quad16    = gather8(tile16, GA_QUAD, 2'd0);
    port8     = gather8(xf_src, GA_QUAD, 2'd0);
    port16    = gather8(xf_src, GA_QUAD, 2'd1);
    n8_lanes  = s0_lanes8;
    n16_lanes = s0_lanes16;
    for (int i = 0; i < 8; i++) begin
      logic [1:0] pick8;
      logic [1:0] pick16;
      pick8  = s0_pick8[i];
      pick16 = s0_pick16[i];
      if (!pick8[1]) begin
        n8_lanes[i] = pick8[0] ? quad8[i] : port8[i];
      end
      if (!pick16[1]) begin
        n16_lanes[i] = pick16[0] ? quad16[i] : port16[i];
      end
    end
    // The operation codes follow the same choice; only the valid bit of
    // the port's rows depends on the beat being taken. The rows of a 4x4
    // beat take their type from xf_row_adst and xf_lossless, which hold
    // over the block.
    if (now8.valid) begin
      n8_now = now8;
    end else if (qc_valid) begin
      n8_now = slot(SRC_COL, GA_QUAD, quad_mode(qc_wht, qc_adst), F8_OUT,
                    qc_adst, 1'b0, 1'b1, qc_tag, 1'b0, 2'd0);
    end else begin
      n8_now       = slot(SRC_XF, GA_QUAD, quad_mode(xf_lossless, xf_row_adst), F8_OUT,
                          xf_row_adst, 1'b0, 1'b0, {cur_q, cur_row}, 1'b0, 2'd0);
      n8_now.valid = quad_go;
    end
    if (now16.valid) begin
      n16_now = now16;
    end else if (qc_valid) begin
      n16_now = slot(SRC_COL, GA_QUAD, quad_mode(qc_wht, qc_adst), F8_OUT,
                     qc_adst, 1'b0, 1'b1, qc_tag | TW'(1), 1'b0, 2'd0);
    end else begin
      n16_now       = slot(SRC_XF, GA_QUAD, quad_mode(xf_lossless, xf_row_adst), F8_OUT,
                           xf_row_adst, 1'b0, 1'b0, {cur_q, cur_row | 5'd1}, 1'b0, 2'd0);
      n16_now.valid = quad_go;
    end
  end

  // Kind of the vector that enters each network in the next cycle, for the
  // copies of the stage 1 constant selects: a gathered vector's slot, or
  // else a 4x4 pair from the port or the tile. Loaded from the column
  // decision as well, the copies ended the worst stage 0 path in run r27;
  // now only a pair's tile flag and column type are, into one copy for each
  // rotation unit.
  logic     next8_port;
  n8_mode_t next8_mode;
  logic     next16_port;

  always_comb begin
    next8_port  = !plan8[0].valid;
    next8_mode  = plan8[0].mode;
    next16_port = !plan16[0].valid;
  end

  // ==========================================================================
  // Networks
  // ==========================================================================

  ipr_xform_net8 #(
    .TW (TW)
  ) u_net8 (
    .clk        (clk),
    .rst        (rst),
    .next_port  (next8_port),
    .next_mode  (next8_mode),
    .next_tile  (tile_next),
    .tile_adst  (cq_adst),
    .port_adst  (xf_row_adst),
    .in_valid   (n8_now.valid),
    .in_mode    (n8_now.mode),
    .in_final   (n8_now.fin),
    .in_col     (n8_now.col),
    .in_tag     (n8_now.tag),
    .in_lanes   (n8_lanes),
    .quad_valid (n8q_valid),
    .quad_col   (n8q_col),
    .quad_tag   (n8q_tag),
    .quad_data  (n8q_data),
    .quad_wht   (n8q_wht),
    .quad_res   (n8q_res),
    .out_valid  (n8o_valid),
    .out_col    (n8o_col),
    .out_wide   (n8o_wide),
    .out_tag    (n8o_tag),
    .out_data   (n8o_data),
    .even16     (even16)
  );

  ipr_xform_net16 #(
    .LANES (LANES),
    .TW    (TW)
  ) u_net16 (
    .clk        (clk),
    .rst        (rst),
    .next_port  (next16_port),
    .next_half  (plan16[0].half),
    .next_tile  (tile_next),
    .tile_adst  (cq_adst),
    .port_adst  (xf_row_adst),
    .in_valid   (n16_now.valid),
    .in_quad    (n16_now.quad),
    .in_wht     (n16_now.mode == N8_WHT4),
    .in_adst    (n16_now.adst),
    .in_half    (n16_now.half),
    .in_col     (n16_now.col),
    .in_tag     (n16_now.tag),
    .in_lanes   (n16_lanes),
    .even16     (even16),
    .quad_valid (n16q_valid),
    .quad_col   (n16q_col),
    .quad_tag   (n16q_tag),
    .quad_data  (n16q_data),
    .out_valid  (n16o_valid),
    .out_col    (n16o_col),
    .out_adst   (n16o_adst),
    .out_half   (n16o_half),
    .out_tag    (n16o_tag),
    .out_data   (n16o_data)
  );

  // ==========================================================================
  // Row results: staging and drains
  // ==========================================================================

  logic          w8_valid;
  logic          w16_valid;
  logic          n16o_last;
  logic          group_done;
  logic [TW-1:0] group_tag;

  assign w8_valid  = n8o_valid & ~n8o_col;
  assign w16_valid = n16o_valid & ~n16o_col;
  assign n16o_last = (G == 2) || n16o_half;

  // The fourth row of a group in the staging starts its drain next cycle.
  always_comb begin
    group_done = 1'b0;
    group_tag  = n8o_tag;
    if (w8_valid && n8o_tag[1:0] == 2'd3) begin
      group_done = 1'b1;
    end
    if (w16_valid && n16o_last && n16o_tag[1:0] == 2'd3) begin
      group_done = 1'b1;
      group_tag  = n16o_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start  <= 1'b0;
      row_done_set <= 1'b0;
    end else begin
      drain_start  <= group_done;
      row_done_set <= group_done && (group_tag[4:0] == last_index(q_size[group_tag[6:5]]));
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      drain_page <= q_page[group_tag[6:5]];
      drain_addr <= q_base[group_tag[6:5]] + {3'b000, group_tag[4:2]};
      drain_size <= q_size[group_tag[6:5]];
      row_done_q <= group_tag[6:5];
    end
    if (drain_start) begin
      drain_page_q <= drain_page;
    end
  end

  ipr_transpose #(
    .LANES (LANES)
  ) u_transpose (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .w8_valid    (w8_valid),
    .w8_wide     (n8o_wide),
    .w8_row      (n8o_tag[1:0]),
    .w8_data     (n8o_data),
    .w16_valid   (w16_valid),
    .w16_adst    (n16o_adst),
    .w16_half    (n16o_half),
    .w16_row     (n16o_tag[1:0]),
    .w16_data    (n16o_data),
    .wq_valid    (n16q_valid & ~n16q_col),
    .wq_row      (n8q_tag[1:0]),
    .wq0_data    (n8q_data),
    .wq1_data    (n16q_data),
    .drain_next  (group_done),
    .drain_page  (drain_page),
    .drain_addr  (drain_addr),
    .drain_size  (drain_size),
    .drain_busy  (drain_busy),
    .fill_start  (fill_start),
    .fill_page   (fq_page),
    .fill_addr   (fill_addr),
    .fill_size   (fq_size),
    .fill_busy   (fill_busy),
    .fill_done   (fill_done),
    .c8_col      (c8_col),
    .c8_src      (c8_src),
    .c16_col     (c16_col),
    .c16_src     (c16_src),
    .quad_tile   (quad_tile)
  );

  // ==========================================================================
  // Column results: output FIFO and residual register
  // ==========================================================================

  // Four entries of one column each (two for a 4x4 pair) hold the 16-bit
  // column results; the planner reserves an entry for every column vector
  // it starts. Round2 and saturation happen on the way to rs_data.
  logic [3:0][31:0][15:0] fifo_value;
  logic [3:0][2:0]        fifo_beats;
  logic [3:0][2:0]        fifo_shift;
  logic [3:0]             fifo_last;
  logic [3:0]             fifo_ready;
  logic [1:0]             fifo_wp;
  logic [1:0]             fifo_rp;
  logic [2:0]             fifo_beat;

  logic       c8_land;
  logic       c16_land;
  logic       cq_land;
  logic       rs_take;
  logic       rs_load;
  logic       fifo_pop;
  logic       land_done;
  logic [1:0] land_q;
  logic [4:0] land_index;

  function automatic logic [4:0] row_of(input logic half, input int k);
    logic [7:0][4:0] pa;
    logic [7:0][4:0] pb;
    pa = {5'd15, 5'd12, 5'd11, 5'd8, 5'd7, 5'd4, 5'd3, 5'd0};
    pb = {5'd14, 5'd13, 5'd10, 5'd9, 5'd6, 5'd5, 5'd2, 5'd1};
    return half ? pb[k] : pa[k];
  endfunction

  function automatic logic [2:0] final_shift(input logic [1:0] size);
    case (size)
      2'd0:    return 3'd4;
      2'd1:    return 3'd5;
      default: return 3'd6;
    endcase
  endfunction

  assign c8_land  = n8o_valid & n8o_col;
  assign c16_land = n16o_valid & n16o_col;
  assign cq_land  = n16q_valid & n16q_col;

  // The first column of a 4x4 pair goes straight to the residual register
  // when nothing waits before it; its entry then starts at the second beat.
  logic rs_bypass;

  assign rs_take   = !rs_valid || rs_ready;
  assign rs_load   = rs_take && fifo_ready[fifo_rp];
  assign fifo_pop  = rs_load && (fifo_beat == fifo_beats[fifo_rp]);
  assign rs_bypass = rs_take && cq_land && !fifo_ready[fifo_rp];

  // A block frees its queue entry when its last column lands.
  always_comb begin
    land_done  = 1'b0;
    land_q     = n8o_tag[6:5];
    land_index = n8o_tag[4:0];
    if (c8_land) begin
      land_done = 1'b1;
    end else if (c16_land && n16o_last) begin
      land_done  = 1'b1;
      land_q     = n16o_tag[6:5];
      land_index = n16o_tag[4:0];
    end else if (cq_land) begin
      land_done  = 1'b1;
      land_q     = n16q_tag[6:5];
      land_index = n16q_tag[4:0];
    end
  end

  assign land_free = land_done && (land_index == last_index(q_size[land_q]));

  // Head entry and beat of the next cycle, and their one-hot copy that
  // selects the values of the residual register. The position after a take
  // is formed from registers alone, and rs_take, which carries rs_ready from
  // the adder, only chooses between it and the held position.
  logic [1:0]  rp_next;
  logic [2:0]  beat_next;
  logic [31:0] rs_pick;
  logic [1:0]  rp_moved;
  logic [2:0]  beat_moved;
  logic [31:0] pick_moved;

  always_comb begin
    rp_moved   = fifo_rp;
    beat_moved = fifo_beat;
    if (fifo_ready[fifo_rp]) begin
      if (fifo_beat == fifo_beats[fifo_rp]) begin
        rp_moved   = fifo_rp + 2'd1;
        beat_moved = 3'd0;
      end else begin
        beat_moved = fifo_beat + 3'd1;
      end
    end else if (cq_land) begin
      beat_moved = 3'd1;
    end
    pick_moved = 32'd1 << {rp_moved, beat_moved};
  end

  assign rp_next   = rs_take ? rp_moved : fifo_rp;
  assign beat_next = rs_take ? beat_moved : fifo_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_ready <= '0;
      fifo_wp    <= '0;
      fifo_rp    <= '0;
      fifo_beat  <= '0;
      rs_pick    <= 32'd1;
    end else begin
      if (c8_land || (c16_land && n16o_last) || cq_land) begin
        fifo_ready[fifo_wp] <= 1'b1;
        fifo_wp             <= fifo_wp + 2'd1;
      end
      if (fifo_pop) begin
        fifo_ready[fifo_rp] <= 1'b0;
      end
      fifo_rp   <= rp_next;
      fifo_beat <= beat_next;
      rs_pick   <= rs_take ? pick_moved : rs_pick;
    end
  end

  // Results of the landing column at their row positions
  logic [31:0][15:0] col_bus;
  logic [31:0]       col_mask;
  logic              col_land;

  assign col_land = c8_land || c16_land || cq_land;

  always_comb begin
    col_bus  = '0;
    col_mask = '0;
    if (c16_land) begin
      for (int s = 0; s < G; s++) begin
        for (int k = 0; k < 8; k++) begin
          col_bus[row_of((G == 2) ? 1'(s) : n16o_half, k)]  = n16o_data[16*s+k];
          col_mask[row_of((G == 2) ? 1'(s) : n16o_half, k)] = 1'b1;
          if (!n16o_adst) begin
            col_bus[5'd31 - row_of((G == 2) ? 1'(s) : n16o_half, k)]  = n16o_data[16*s+8+k];
            col_mask[5'd31 - row_of((G == 2) ? 1'(s) : n16o_half, k)] = 1'b1;
          end
        end
      end
    end else if (c8_land) begin
      for (int i = 0; i < 16; i++) begin
        col_bus[i]  = n8o_data[i];
        col_mask[i] = (i < 8) || n8o_wide;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        col_bus[i]    = n8q_data[i];
        col_bus[4+i]  = n16q_data[i];
        col_mask[i]   = 1'b1;
        col_mask[4+i] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_fifo
    for (genvar r = 0; r < 32; r++) begin : g_row
      logic fifo_clk;

      ipr_icg u_icg (
        .clk     (clk),
        .en      (col_land && col_mask[r] && fifo_wp == 2'(e)),
        .test_en (scan_en),
        .gclk    (fifo_clk)
      );

      always_ff @(posedge fifo_clk) begin
        fifo_value[e][r] <= col_bus[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c8_land) begin
      fifo_beats[fifo_wp] <= n8o_wide ? 3'd3 : 3'd1;
      fifo_shift[fifo_wp] <= final_shift(q_size[n8o_tag[6:5]]);
      fifo_last[fifo_wp]  <= (n8o_tag[4:0] == last_index(q_size[n8o_tag[6:5]]));
    end
    if (c16_land) begin
      fifo_beats[fifo_wp] <= n16o_adst ? 3'd3 : 3'd7;
      fifo_shift[fifo_wp] <= 3'd6;
      fifo_last[fifo_wp]  <= (n16o_tag[4:0] == last_index(q_size[n16o_tag[6:5]]));
    end
    if (cq_land) begin
      fifo_beats[fifo_wp] <= 3'd1;
      fifo_shift[fifo_wp] <= n8q_wht ? 3'd0 : 3'd4;
      fifo_last[fifo_wp]  <= (n16q_tag[4:0] == 5'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_used <= '0;
    end else begin
      fifo_used <= fifo_used + 3'(col_go) - 3'(fifo_pop);
    end
  end

  logic        rs_valid_q;
  logic [35:0] rs_data_q;
  logic        rs_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_valid_q <= 1'b0;
    end else if (rs_take) begin
      rs_valid_q <= fifo_ready[fifo_rp] | rs_bypass;
    end
  end

  logic [3:0][15:0] pick_value;
  logic [2:0]       pick_shift;

  always_comb begin
    pick_value = '0;
    pick_shift = '0;
    for (int e = 0; e < 4; e++) begin
      logic [31:0][15:0] entry;
      entry = fifo_value[e];
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < 4; r++) begin
          pick_value[r] = pick_value[r] | (entry[4*b+r] & {16{rs_pick[8*e+b]}});
        end
      end
      pick_shift = pick_shift | (fifo_shift[e] & {3{|rs_pick[8*e +: 8]}});
    end
  end

  // Entries of 4x4 DCT and ADST columns hold wrap16(x + 8), lossless ones
  // x. A bypassed column comes with its residual from net8, so the bypass
  // takes the last select ahead of the register.
  always_ff @(posedge clk) begin
    if (rs_bypass) begin
      rs_data_q <= n8q_res;
      rs_last_q <= 1'b0;
    end else if (rs_load) begin
      for (int r = 0; r < 4; r++) begin
        rs_data_q[9*r +: 9] <= (pick_shift == 3'd4) ? residual_z(pick_value[r])
                                                     : residual(pick_value[r], pick_shift);
      end
      rs_last_q <= fifo_last[fifo_rp] && (fifo_beat == fifo_beats[fifo_rp]);
    end
  end

  assign rs_valid = rs_valid_q;
  assign rs_data  = rs_data_q;
  assign rs_last  = rs_last_q;

endmodule
