// ============================================================================
// ipr_xform_net8.sv : 4- and 8-point transforms, 16-point odd half
// ============================================================================

module ipr_xform_net8
  import ipr_xform_pkg::*;
#(
  parameter int TW = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              next_port,
  input  n8_mode_t          next_mode,
  input  logic              next_tile,
  input  logic              tile_adst,
  input  logic              port_adst,

  input  logic              in_valid,
  input  n8_mode_t          in_mode,
  input  n8_final_t         in_final,
  input  logic              in_col,
  input  logic [TW-1:0]     in_tag,
  input  logic [7:0][15:0]  in_lanes,

  output logic              quad_valid,
  output logic              quad_col,
  output logic [TW-1:0]     quad_tag,
  output logic [3:0][15:0]  quad_data,
  output logic              quad_wht,
  output logic [3:0][8:0]   quad_res,

  output logic              out_valid,
  output logic              out_col,
  output logic              out_wide,
  output logic [TW-1:0]     out_tag,
  output logic [15:0][15:0] out_data,

  output logic [15:0][15:0] even16
);

  // {neg1, use2, neg2, down}
  localparam cpa_t OWN   = 4'b0000;
  localparam cpa_t SUM   = 4'b0100;
  localparam cpa_t SUM_N = 4'b1111;
  localparam cpa_t DIF   = 4'b1100;

  function automatic hop_t h(input int a, input int sa, input int b, input int sb);
    hop_t op;
    op.a    = 4'(a);
    op.nega = (sa < 0);
    op.b    = 4'(b);
    op.useb = (sb != 0);
    op.negb = (sb < 0);
    return op;
  endfunction

  function automatic hop_t p(input int a);
    return h(a, 1, 0, 0);
  endfunction

  function automatic cpa_t [7:0] l1_cpa_of(input n8_mode_t mode);
    case (mode)
      N8_ADST8: return {DIF, DIF, SUM, SUM_N, DIF, DIF, SUM, SUM_N};
      N8_ADST4: return {OWN, OWN, OWN, SUM, OWN, OWN, SUM, SUM};
      default:  return {OWN, OWN, OWN, OWN, OWN, OWN, OWN, OWN};
    endcase
  endfunction

  function automatic cpa_t [3:0] l2_cpa_of(input n8_mode_t mode);
    case (mode)
      N8_ADST8: return {DIF, DIF, SUM_N, SUM};
      default:  return {OWN, OWN, OWN, OWN};
    endcase
  endfunction

  // A lane's operands from two copies of its mode: rows 0 and 1 and the
  // correction from lo, rows 2 and 3 from hi
  function automatic lane_t lane_join(input lane_t lo, input lane_t hi);
    lane_t l;
    l        = lo;
    l.row[2] = hi.row[2];
    l.row[3] = hi.row[3];
    return l;
  endfunction

  // Control that steers many gates is held in register copies, SC of them
  // for a rotation unit's set select and one for each lane otherwise, so
  // that no control register drives a whole stage. The copies carry keep,
  // which stops synthesis from merging them again, and load whether or not
  // a vector enters.
  localparam int SC = 8;

  // ==========================================================================
  // Stage 1: first rotations, first levels of their trees
  // ==========================================================================

  localparam logic [191:0] L1_RU0 = {rot_set(16), rot_set(30), coef_set(5283, 15212, 9929, -5283)};
  localparam logic [191:0] L1_RU1 = {rot_set(24), rot_set(14), coef_set(13377, 9929, 13377, -15212)};
  localparam logic [191:0] L1_RU2 = {rot_set(28), rot_set(22), coef_set(15212, 9929, 0, 0)};
  localparam logic [191:0] L1_RU3 = {rot_set(12), rot_set(6), coef_set(-13377, -5283, 0, 0)};
  localparam logic [63:0]  L1_V   = coef_set(SINPI_3_9, SINPI_3_9, 0, 0);
  localparam logic [63:0]  L1_W   = coef_set(-SINPI_3_9, 0, 0, 0);
  localparam int           VW     = csd_weight(SINPI_3_9);
  localparam int           C1     = CUT_FIRST;

  // Code of the next vector: {4x4 pair, set 1, set 0}. A gathered vector is
  // never a 4x4 one; a 4x4 pair takes set 2 (ADST) or set 0 (DCT).
  function automatic logic [2:0] l1_set_of(input logic port, input n8_mode_t mode);
    if (port) begin
      return 3'b100;
    end
    case (mode)
      N8_ODD8, N8_ADST8: return 3'b010;
      default:           return 3'b001;
    endcase
  endfunction

  logic [3:0][SC-1:0][2:0]     l1_sel;
  logic [3:0][C1-1:0][29:0]    l1_prow;
  logic [3:0][C1-1:0][29:0]    l1_qrow;
  logic [2*VW:0][29:0]         l1_vrow_a;
  logic [VW:0][29:0]           l1_vrow_b;
  logic [C1-1:0][29:0]         l1_vrow;

  // Each unit has SC copies of its set select, loaded a cycle ahead from the
  // kind of the next vector, so that the select comes from registers alone.
  // A 4x4 row pair from the port is only known to be taken in its own cycle,
  // and a 4x4 column pair from the tile is decided in the cycle before it
  // enters: the copies hold the 4x4 code for both. The unit's own copy of
  // the tile flag and the pair's column type, or else port_adst, the row
  // type that the coefficient buffer holds over the block, picks the set.
  // The copies follow the planner's slot registers, which reset.
  for (genvar u = 0; u < 4; u++) begin : g_l1_unit
    logic [1:0] s0_tile;
    logic       quad_adst;

    (* keep *)
    always_ff @(posedge clk) begin
      s0_tile <= {next_tile, tile_adst};
    end

    assign quad_adst = s0_tile[1] ? s0_tile[0] : port_adst;

    for (genvar c = 0; c < SC; c++) begin : g_copy
      logic [2:0] s0_set;

      (* keep *)
      always_ff @(posedge clk) begin
        s0_set <= l1_set_of(next_port, next_mode);
      end

      assign l1_sel[u][c] = {s0_set[2] & quad_adst,
                             s0_set[1],
                             s0_set[0] | (s0_set[2] & ~quad_adst)};
    end
  end

  ipr_xform_rot #(.NSET(3), .COEF(L1_RU0), .CUT(C1), .COPIES(SC)) u_l1_ru0 (
    .sel (l1_sel[0]), .a (in_lanes[0]), .b (in_lanes[1]), .p_rows (l1_prow[0]), .q_rows (l1_qrow[0])
  );

  ipr_xform_rot #(.NSET(3), .COEF(L1_RU1), .CUT(C1), .COPIES(SC)) u_l1_ru1 (
    .sel (l1_sel[1]), .a (in_lanes[2]), .b (in_lanes[3]), .p_rows (l1_prow[1]), .q_rows (l1_qrow[1])
  );

  ipr_xform_rot #(.NSET(3), .COEF(L1_RU2), .CUT(C1), .COPIES(SC)) u_l1_ru2 (
    .sel (l1_sel[2]), .a (in_lanes[4]), .b (in_lanes[5]), .p_rows (l1_prow[2]), .q_rows (l1_qrow[2])
  );

  ipr_xform_rot #(.NSET(3), .COEF(L1_RU3), .CUT(C1), .COPIES(SC)) u_l1_ru3 (
    .sel (l1_sel[3]), .a (in_lanes[6]), .b (in_lanes[7]), .p_rows (l1_prow[3]), .q_rows (l1_qrow[3])
  );

  // Product of the 4-point ADST's x0 - x2 + x3: the rows of all three
  // inputs in one tree, its wrap put back in stage 2
  ipr_xform_rot #(.NSET(1), .COEF(L1_V), .CUT(2*VW+1)) u_l1_v (
    .sel (1'b1), .a (in_lanes[0]), .b (in_lanes[3]), .p_rows (l1_vrow_a), .q_rows ()
  );

  ipr_xform_rot #(.NSET(1), .COEF(L1_W), .CUT(VW+1)) u_l1_w (
    .sel (1'b1), .a (in_lanes[1]), .b (16'd0), .p_rows (l1_vrow_b), .q_rows ()
  );

  ipr_xform_csa #(.ROWS (3*VW+2), .OUT (C1), .WIDTH (30)) u_l1_vtree (
    .rows ({l1_vrow_b, l1_vrow_a}), .out (l1_vrow)
  );

  logic                     s1_valid;
  n8_mode_t                 s1_mode;
  n8_final_t                s1_final;
  logic                     s1_col;
  logic [TW-1:0]            s1_tag;
  logic [3:0][C1-1:0][29:0] s1_prow;
  logic [3:0][C1-1:0][29:0] s1_qrow;
  logic [C1-1:0][29:0]      s1_vrow;
  logic [31:0]              s1_vpair;
  logic [3:0][15:0]         l1_wht;
  logic [3:0][15:0]         s1_wht;
  logic [31:0]              s1_wht_pair;
  n8_mode_t [7:0]           s1_lmode_lo;
  n8_mode_t [7:0]           s1_lmode_hi;
  cpa_t [7:0]               s1_lcpa;
  cpa_t [7:0]               s1_lcpa_hi;
  logic                     s1_zcol;

  // Lossless inputs and the pair of their halved sum
  assign l1_wht = wht_inputs(in_lanes[3:0], in_col);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // The stage modes carry keep like their lane copies, which would otherwise
  // absorb them.
  (* keep *)
  always_ff @(posedge clk) begin
    s1_mode <= in_mode;
  end

  always_ff @(posedge clk) begin
    s1_final    <= in_final;
    s1_col      <= in_col;
    s1_tag      <= in_tag;
    s1_prow     <= l1_prow;
    s1_qrow     <= l1_qrow;
    s1_vrow     <= l1_vrow;
    s1_vpair    <= adst4_pair(in_lanes[0], in_lanes[1], in_lanes[3]);
    s1_wht      <= l1_wht;
    s1_wht_pair <= wht_pair(l1_wht);
    s1_zcol     <= ((in_mode == N8_DCT4) || (in_mode == N8_ADST4)) && in_col;
  end

  // Two mode copies for each lane, kept clear of the take decision of a 4x4
  // beat, and two copies of the pair sum control of each product, decoded
  // here because the pair sums' adds start from them. Decoded in stage 2
  // from the mode copies, they started its worst paths in run r27.
  for (genvar o = 0; o < 8; o++) begin : g_s1_lane
    n8_mode_t s1_mode_lo_copy;
    n8_mode_t s1_mode_hi_copy;
    cpa_t     s1_cpa_lo_copy;
    cpa_t     s1_cpa_hi_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      cpa_t [7:0] cpa;
      cpa = l1_cpa_of(in_mode);
      s1_mode_lo_copy <= in_mode;
      s1_mode_hi_copy <= in_mode;
      s1_cpa_lo_copy  <= cpa[o];
      s1_cpa_hi_copy  <= cpa[o];
    end

    assign s1_lmode_lo[o] = s1_mode_lo_copy;
    assign s1_lmode_hi[o] = s1_mode_hi_copy;
    assign s1_lcpa[o]     = s1_cpa_lo_copy;
    assign s1_lcpa_hi[o]  = s1_cpa_hi_copy;
  end

  // ==========================================================================
  // Stage 2: rest of the trees, rounding carries
  // ==========================================================================

  logic [8:0][1:0][29:0] l2_cs;
  rnd_t [13:0]           l2_rnd;
  logic [7:0][2:0]       l2_plo;
  logic [15:0]           l2_vwrap;

  for (genvar r = 0; r < 4; r++) begin : g_l2
    ipr_xform_csa #(.ROWS (C1), .OUT (2), .WIDTH (30)) u_p (.rows (s1_prow[r]), .out (l2_cs[2*r]));
    ipr_xform_csa #(.ROWS (C1), .OUT (2), .WIDTH (30)) u_q (.rows (s1_qrow[r]), .out (l2_cs[2*r+1]));
  end

  ipr_xform_csa #(.ROWS (C1), .OUT (2), .WIDTH (30)) u_l2_v (.rows (s1_vrow), .out (l2_cs[8]));

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      l2_rnd[k] = rounded(l2_cs[k]);
    end
    l2_rnd[13:9] = wht_terms(s1_wht, s1_wht_pair);
    for (int k = 0; k < 8; k++) begin
      l2_plo[k] = pair_low(l2_cs[k], l2_cs[k^2], s1_lcpa[k], s1_lcpa_hi[k]);
    end
    l2_vwrap = adst4_wrap(s1_vpair);
  end

  // Add of stage 3 lane o for its mode. The lossless lanes 2 to 5 take
  // operands 9 to 13, the WHT terms P, Q, e, t1 and t3; its other lanes
  // are unused and follow the DCT, so that their decode stays as it was.
  function automatic hop_t l3_hop(input n8_mode_t mode, input int o);
    hop_t [0:7] t;
    hop_t [0:7] w;
    w = {p(0), p(0), h(9, 1, 11, -1), h(11, 1, 13, -1), h(11, 1, 12, -1), h(10, 1, 11, 1),
         p(0), p(0)};
    if (mode == N8_WHT4 && o >= 2 && o < 6) begin
      return w[o];
    end
    case (mode)
      N8_ODD8:  t = {h(1, 1, 3, -1), h(0, 1, 2, -1), h(7, 1, 5, -1), h(6, 1, 4, -1),
                     h(0, 1, 2, 1), h(4, 1, 6, 1), h(7, 1, 5, 1), h(3, 1, 1, 1)};
      N8_ADST8: t = {p(3), p(2), p(6), p(7), p(1), p(0), p(5), p(4)};
      N8_ADST4: t = {p(0), p(0), p(0), p(1), p(8), p(4), p(0), p(0)};
      default:  t = {h(5, 1, 7, -1), h(4, 1, 6, -1), h(1, 1, 3, 1), h(0, 1, 2, 1),
                     h(0, 1, 2, -1), h(1, 1, 3, -1), h(4, 1, 6, 1), h(7, 1, 5, 1)};
    endcase
    return t[o];
  endfunction

  // Operands of stage 3 lane o for a mode: one rounded sum of two products
  // (8- and 4-point ADST) or a butterfly of two separately rounded products
  function automatic lane_t l2_lane(input n8_mode_t mode, input int o, input rnd_t [13:0] rnd,
                                    input logic [7:0][2:0] plo);
    hop_t       op;
    cpa_t [7:0] cpa;
    op  = l3_hop(mode, o);
    cpa = l1_cpa_of(mode);
    if (op.a < 8 && cpa[op.a[2:0]].use2) begin
      return prep_pair(rnd[op.a[2:0]], rnd[op.a[2:0] ^ 3'd2], plo[op.a[2:0]], cpa[op.a[2:0]], 1'b0);
    end
    return prep_bf(rnd[op.a], 1'b1, op.nega ^ (op.a < 8 && cpa[op.a[2:0]].neg1),
                   rnd[op.b], 1'b1, op.negb ^ (op.b < 8 && cpa[op.b[2:0]].neg1), op.useb, 1'b0);
  endfunction

  // 4x4 columns leave as wrap16(x + 8), ready for Round2 by 4, with the 8
  // in the correction. The 4-point ADST's lane 4 takes the wrap of its sum
  // in its free row 2. The 4x4 lanes 2 to 5 fold three of their rows here,
  // which the rows can afford beside the rounding carries, so that stage 3
  // has one compressor level less ahead of the residual register.
  lane_t [7:0] l2_ops;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      lane_t ops;
      lane_t ops_hi;
      ops    = l2_lane(n8_mode_t'(s1_lmode_lo[o]), o, l2_rnd, l2_plo);
      ops_hi = l2_lane(n8_mode_t'(s1_lmode_hi[o]), o, l2_rnd, l2_plo);
      if (o == 4 && s1_lmode_hi[o] == N8_ADST4) begin
        ops_hi.row[2] = l2_vwrap;
      end
      ops = lane_join(ops, ops_hi);
      if (o >= 2 && o < 6) begin
        ops.corr[3] = s1_zcol;
        ops         = lane_fold(ops);
      end
      l2_ops[o] = ops;
    end
  end

  logic            s2_valid;
  n8_mode_t        s2_mode;
  n8_final_t       s2_final;
  logic            s2_col;
  logic [TW-1:0]   s2_tag;
  lane_t [7:0]     s2_ops;
  logic [1:0]      s2_sel0;
  logic [1:0]      s2_sel1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_mode  <= s1_mode;
    s2_final <= s1_final;
    s2_col   <= s1_col;
    s2_tag   <= s1_tag;
    s2_ops   <= l2_ops;
    s2_sel0  <= (s1_mode == N8_DCT8) ? 2'b01 : 2'b10;
    s2_sel1  <= (s1_mode == N8_ADST8) ? 2'b10 : 2'b01;
  end

  // ==========================================================================
  // Stage 3: first butterflies, 4-point results
  // ==========================================================================

  // The 4x4 lanes 2 to 5 also give the residual of a column, its range
  // decided from the adder's carries. Each lane has its own lossless copy.
  logic [7:0][15:0] l3_out;
  logic [3:0]       s2_wht;

  for (genvar i = 0; i < 4; i++) begin : g_s2_wht
    logic s2_wht_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      s2_wht_copy <= (s1_lmode_lo[2+i] == N8_WHT4);
    end

    assign s2_wht[i] = s2_wht_copy;
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [31:0] pair;
      logic [16:0] carry;
      if (o >= 2 && o < 6) begin
        pair          = folded_pair(s2_ops[o]);
        carry         = carry16(pair[31:16], pair[15:0], 1'b0);
        l3_out[o]     = pair[31:16] ^ pair[15:0] ^ carry[15:0];
        quad_res[o-2] = quad_residual(pair[31:16], pair[15:0], carry[15:0], s2_wht[o-2]);
      end else begin
        l3_out[o] = lane_sum(s2_ops[o]);
      end
    end
  end

  assign quad_valid = s2_valid & ((s2_mode == N8_DCT4) | (s2_mode == N8_ADST4)
                                  | (s2_mode == N8_WHT4));
  assign quad_col   = s2_col;
  assign quad_tag   = s2_tag;
  assign quad_wht   = (s2_mode == N8_WHT4);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quad_data[i] = l3_out[2+i];
    end
  end

  logic             s3_valid;
  n8_mode_t         s3_mode;
  n8_final_t        s3_final;
  logic             s3_col;
  logic [TW-1:0]    s3_tag;
  logic [7:0][15:0]       s3_lane;
  logic [SC-1:0][1:0]     s3_sel0;
  logic [SC-1:0][1:0]     s3_sel1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_mode  <= s2_mode;
    s3_final <= s2_final;
    s3_col   <= s2_col;
    s3_tag   <= s2_tag;
    s3_lane  <= l3_out;
  end

  for (genvar c = 0; c < SC; c++) begin : g_s3_sel
    logic [1:0] s3_sel0_copy;
    logic [1:0] s3_sel1_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      s3_sel0_copy <= s2_sel0;
      s3_sel1_copy <= s2_sel1;
    end

    assign s3_sel0[c] = s3_sel0_copy;
    assign s3_sel1[c] = s3_sel1_copy;
  end

  // ==========================================================================
  // Stage 4: second rotations, first levels
  // ==========================================================================

  localparam logic [127:0] L4_RU0 = {rot_set(16), rot_set(24)};
  localparam logic [127:0] L4_RU1 = {rot_set(56), rot_set(8)};
  localparam int           C2     = CUT_LATER;

  logic [SC-1:0][1:0]       l4_sel0;
  logic [SC-1:0][1:0]       l4_sel1;
  logic [1:0][C2-1:0][29:0] l4_prow;
  logic [1:0][C2-1:0][29:0] l4_qrow;

  assign l4_sel0 = s3_sel0;
  assign l4_sel1 = s3_sel1;

  ipr_xform_rot #(.NSET(2), .COEF(L4_RU0), .CUT(C2), .COPIES(SC)) u_l4_ru0 (
    .sel (l4_sel0), .a (s3_lane[0]), .b (s3_lane[1]), .p_rows (l4_prow[0]), .q_rows (l4_qrow[0])
  );

  ipr_xform_rot #(.NSET(2), .COEF(L4_RU1), .CUT(C2), .COPIES(SC)) u_l4_ru1 (
    .sel (l4_sel1), .a (s3_lane[2]), .b (s3_lane[3]), .p_rows (l4_prow[1]), .q_rows (l4_qrow[1])
  );

  logic                     s4_valid;
  n8_mode_t                 s4_mode;
  n8_final_t                s4_final;
  logic                     s4_col;
  logic [TW-1:0]            s4_tag;
  logic [1:0][C2-1:0][29:0] s4_prow;
  logic [1:0][C2-1:0][29:0] s4_qrow;
  logic [5:0][15:0]         s4_pass;
  n8_mode_t [7:0]           s4_lmode_lo;
  n8_mode_t [7:0]           s4_lmode_hi;
  cpa_t [3:0]               s4_lcpa;
  cpa_t [3:0]               s4_lcpa_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    s4_mode <= s3_mode;
  end

  always_ff @(posedge clk) begin
    s4_final <= s3_final;
    s4_col   <= s3_col;
    s4_tag   <= s3_tag;
    s4_prow  <= l4_prow;
    s4_qrow  <= l4_qrow;
    for (int j = 0; j < 6; j++) begin
      s4_pass[j] <= s3_lane[2+j];
    end
  end

  // Mode copies and pair sum controls for stage 5, as for stage 2
  for (genvar o = 0; o < 8; o++) begin : g_s4_lane
    n8_mode_t s4_mode_lo_copy;
    n8_mode_t s4_mode_hi_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      s4_mode_lo_copy <= s3_mode;
      s4_mode_hi_copy <= s3_mode;
    end

    assign s4_lmode_lo[o] = s4_mode_lo_copy;
    assign s4_lmode_hi[o] = s4_mode_hi_copy;
  end

  for (genvar k = 0; k < 4; k++) begin : g_s4_pair
    cpa_t s4_cpa_lo_copy;
    cpa_t s4_cpa_hi_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      cpa_t [3:0] cpa;
      cpa = l2_cpa_of(s3_mode);
      s4_cpa_lo_copy <= cpa[k];
      s4_cpa_hi_copy <= cpa[k];
    end

    assign s4_lcpa[k]    = s4_cpa_lo_copy;
    assign s4_lcpa_hi[k] = s4_cpa_hi_copy;
  end

  // ==========================================================================
  // Stage 5: rest of the trees, rounding carries
  // ==========================================================================

  logic [3:0][1:0][29:0] l5_cs;
  rnd_t [3:0]            l5_rnd;
  logic [3:0][2:0]       l5_plo;

  for (genvar r = 0; r < 2; r++) begin : g_l5
    ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_p (.rows (s4_prow[r]), .out (l5_cs[2*r]));
    ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_q (.rows (s4_qrow[r]), .out (l5_cs[2*r+1]));
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      l5_rnd[k] = rounded(l5_cs[k]);
      l5_plo[k] = pair_low(l5_cs[k], l5_cs[k^3], s4_lcpa[k], s4_lcpa_hi[k]);
    end
  end

  // Add of stage 6 lane o for its mode
  function automatic hop_t l6_hop(input n8_mode_t mode, input int o);
    hop_t [0:7] t;
    case (mode)
      N8_ODD8:  t = {h(1, 1, 3, -1), h(0, 1, 2, -1), h(9, 1, 8, -1), h(6, 1, 7, -1),
                     h(6, 1, 7, 1), h(0, 1, 2, 1), h(3, 1, 1, 1), h(8, 1, 9, 1)};
      N8_ADST8: t = {h(6, 1, 8, -1), h(9, 1, 7, -1), p(2), p(3),
                     h(6, 1, 8, 1), h(7, 1, 9, 1), p(1), p(0)};
      default:  t = {h(4, 1, 9, 1), h(5, 1, 1, 1), h(6, 1, 0, 1), h(7, 1, 8, 1),
                     h(7, 1, 8, -1), h(6, 1, 0, -1), h(5, 1, 1, -1), h(4, 1, 9, -1)};
    endcase
    return t[o];
  endfunction

  // Operands of stage 6 lane o for a mode: rounded products 0 to 3, pass
  // lanes 4 to 9
  function automatic lane_t l5_lane(input n8_mode_t mode, input int o, input rnd_t [9:0] val,
                                    input logic [3:0][2:0] plo);
    hop_t       op;
    cpa_t [3:0] cpa;
    op  = l6_hop(mode, o);
    cpa = l2_cpa_of(mode);
    if (op.a < 4 && cpa[op.a[1:0]].use2) begin
      return prep_pair(val[op.a[1:0]], val[op.a[1:0] ^ 2'd3], plo[op.a[1:0]], cpa[op.a[1:0]], 1'b0);
    end
    return prep_bf(val[op.a], op.a < 4, op.nega ^ (op.a < 4 && cpa[op.a[1:0]].neg1),
                   val[op.b], op.b < 4, op.negb ^ (op.b < 4 && cpa[op.b[1:0]].neg1), op.useb, 1'b0);
  endfunction

  rnd_t [9:0]  l5_val;
  lane_t [7:0] l5_ops;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      l5_val[k] = l5_rnd[k];
    end
    for (int j = 0; j < 6; j++) begin
      l5_val[4+j] = plain(s4_pass[j]);
    end
    for (int o = 0; o < 8; o++) begin
      l5_ops[o] = lane_join(l5_lane(n8_mode_t'(s4_lmode_lo[o]), o, l5_val, l5_plo),
                            l5_lane(n8_mode_t'(s4_lmode_hi[o]), o, l5_val, l5_plo));
    end
  end

  logic             s5_valid;
  n8_mode_t         s5_mode;
  n8_final_t        s5_final;
  logic             s5_col;
  logic [TW-1:0]    s5_tag;
  lane_t [7:0]      s5_ops;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_mode  <= s4_mode;
    s5_final <= s4_final;
    s5_col   <= s4_col;
    s5_tag   <= s4_tag;
    s5_ops   <= l5_ops;
  end

  // ==========================================================================
  // Stage 6: second butterflies
  // ==========================================================================

  logic [7:0][15:0] l6_out;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      l6_out[o] = lane_sum(s5_ops[o]);
    end
  end

  logic             s6_valid;
  n8_mode_t         s6_mode;
  n8_final_t        s6_final;
  logic             s6_col;
  logic [TW-1:0]    s6_tag;
  logic [7:0][15:0] s6_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_mode  <= s5_mode;
    s6_final <= s5_final;
    s6_col   <= s5_col;
    s6_tag   <= s5_tag;
    s6_lane  <= l6_out;
  end

  // ==========================================================================
  // Stage 7: third rotations, first levels
  // ==========================================================================

  localparam logic [63:0] L7_RU = rot_set(16);

  logic [1:0][C2-1:0][29:0] l7_prow;
  logic [1:0][C2-1:0][29:0] l7_qrow;

  ipr_xform_rot #(.NSET(1), .COEF(L7_RU), .CUT(C2)) u_l7_ru0 (
    .sel (1'b1), .a (s6_lane[0]), .b (s6_lane[1]), .p_rows (l7_prow[0]), .q_rows (l7_qrow[0])
  );

  ipr_xform_rot #(.NSET(1), .COEF(L7_RU), .CUT(C2)) u_l7_ru1 (
    .sel (1'b1), .a (s6_lane[2]), .b (s6_lane[3]), .p_rows (l7_prow[1]), .q_rows (l7_qrow[1])
  );

  logic                     s7_valid;
  n8_final_t                s7_final;
  logic                     s7_col;
  logic [TW-1:0]            s7_tag;
  logic [1:0][C2-1:0][29:0] s7_prow;
  logic [1:0][C2-1:0][29:0] s7_qrow;
  logic [7:0][15:0]         s7_pass;
  n8_mode_t [7:0]           s7_lmode;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  // Bit 0 of Q row 0 is the only bit of its column that can be set, so it
  // gives no carry and the rounding drops it. It is held at zero.
  always_ff @(posedge clk) begin
    s7_final         <= s6_final;
    s7_col           <= s6_col;
    s7_tag           <= s6_tag;
    s7_prow          <= l7_prow;
    s7_qrow          <= l7_qrow;
    s7_qrow[0][0][0] <= 1'b0;
    s7_qrow[1][0][0] <= 1'b0;
    s7_pass          <= s6_lane;
  end

  for (genvar o = 0; o < 8; o++) begin : g_s7_lane
    n8_mode_t s7_mode_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      s7_mode_copy <= s6_mode;
    end

    assign s7_lmode[o] = s7_mode_copy;
  end

  // ==========================================================================
  // Stage 8: rest of the trees, rounding carries
  // ==========================================================================

  logic [3:0][1:0][29:0] l8_cs;
  rnd_t [3:0]            l8_rnd;

  for (genvar r = 0; r < 2; r++) begin : g_l8
    ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_p (.rows (s7_prow[r]), .out (l8_cs[2*r]));
    ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_q (.rows (s7_qrow[r]), .out (l8_cs[2*r+1]));
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      l8_rnd[k] = rounded(l8_cs[k]);
    end
  end

  logic             s8_valid;
  n8_final_t        s8_final;
  logic             s8_col;
  logic [TW-1:0]    s8_tag;
  rnd_t [7:0]       s8_op;
  logic [7:0]       s8_round;
  logic [7:0]       s8_neg;
  logic [15:0]      s8_wide;
  logic [7:0]       s8_keep8;
  logic [15:0]      s8_keep16;

  // Operand of each output lane of stage 9: rounded products 0 to 3, pass
  // lanes 4 to 11, and its sign
  localparam logic [31:0] P8_ADST8     = {4'd9, 4'd11, 4'd2, 4'd0, 4'd1, 4'd3, 4'd10, 4'd8};
  localparam logic [7:0]  N8_ADST8_NEG = 8'b0010_1000;
  localparam logic [31:0] P8_ODD8      = {4'd8, 4'd9, 4'd0, 4'd2, 4'd3, 4'd1, 4'd10, 4'd11};
  localparam logic [31:0] P8_DCT8      = {4'd11, 4'd10, 4'd9, 4'd8, 4'd7, 4'd6, 4'd5, 4'd4};

  logic [7:0][3:0]  l8_pick;
  logic [7:0]       l8_neg;
  rnd_t [11:0]      l8_val;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (s7_lmode[i])
        N8_ADST8: begin
          l8_pick[i] = P8_ADST8[4*i +: 4];
          l8_neg[i]  = N8_ADST8_NEG[i];
        end
        N8_ODD8: begin
          l8_pick[i] = P8_ODD8[4*i +: 4];
          l8_neg[i]  = 1'b0;
        end
        default: begin
          l8_pick[i] = P8_DCT8[4*i +: 4];
          l8_neg[i]  = 1'b0;
        end
      endcase
    end
    for (int k = 0; k < 4; k++) begin
      l8_val[k] = l8_rnd[k];
    end
    for (int j = 0; j < 8; j++) begin
      l8_val[4+j] = plain(s7_pass[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_final <= s7_final;
    s8_col   <= s7_col;
    s8_tag   <= s7_tag;
    s8_neg   <= l8_neg;
    for (int i = 0; i < 8; i++) begin
      s8_op[i]    <= l8_val[l8_pick[i]];
      s8_round[i] <= (l8_pick[i] < 4);
    end
  end

  // Copies by output lane: the 16-point choice of the result, and the loads
  // of the even halves kept for the next vector
  for (genvar i = 0; i < 16; i++) begin : g_s8_lane
    logic s8_wide_copy;
    logic s8_keep16_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      s8_wide_copy   <= (s7_final == F8_OUT16);
      s8_keep16_copy <= !rst && s7_valid && (s7_final == F8_E16);
    end

    assign s8_wide[i]   = s8_wide_copy;
    assign s8_keep16[i] = s8_keep16_copy;

    if (i < 8) begin : g_keep8
      logic s8_keep8_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s8_keep8_copy <= !rst && s7_valid && (s7_final == F8_E8);
      end

      assign s8_keep8[i] = s8_keep8_copy;
    end
  end

  // ==========================================================================
  // Stage 9: last butterflies of the 8- and 16-point transforms
  // ==========================================================================

  logic [7:0][15:0]  l9_eight;
  logic [15:0][15:0] l9_wide;
  logic [7:0][15:0]  s9_even8;
  logic [15:0][15:0] s9_even16;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rnd_t e;
      e = plain(s9_even8[i]);
      l9_eight[i]   = butterfly(s8_op[i], s8_round[i], s8_neg[i], '0, 1'b0, 1'b0, 1'b0);
      l9_wide[i]    = butterfly(e, 1'b0, 1'b0, s8_op[i], s8_round[i], s8_neg[i], 1'b1);
      l9_wide[15-i] = butterfly(e, 1'b0, 1'b0, s8_op[i], s8_round[i], ~s8_neg[i], 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (s8_keep8[i]) begin
        s9_even8[i] <= l9_eight[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (s8_keep16[i]) begin
        s9_even16[i] <= l9_wide[i];
      end
    end
  end

  assign even16    = s9_even16;
  assign out_valid = s8_valid & ((s8_final == F8_OUT) | (s8_final == F8_OUT16));
  assign out_col   = s8_col;
  assign out_wide  = (s8_final == F8_OUT16);
  assign out_tag   = s8_tag;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      out_data[i] = s8_wide[i] ? l9_wide[i] : ((i < 8) ? l9_eight[i & 7] : 16'd0);
    end
  end

endmodule
