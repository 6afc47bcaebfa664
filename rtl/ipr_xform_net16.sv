// ============================================================================
// ipr_xform_net16.sv : 16-point ADST and 32-point DCT odd half
// ============================================================================

module ipr_xform_net16
  import ipr_xform_pkg::*;
#(
  parameter int LANES = 8,
  parameter int TW    = 8
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      next_port,
  input  logic                      next_half,
  input  logic                      next_tile,
  input  logic                      tile_adst,
  input  logic                      port_adst,

  input  logic                      in_valid,
  input  logic                      in_quad,
  input  logic                      in_wht,
  input  logic                      in_adst,
  input  logic                      in_half,
  input  logic                      in_col,
  input  logic [TW-1:0]             in_tag,
  input  logic [LANES-1:0][15:0]    in_lanes,

  input  logic [15:0][15:0]         even16,

  output logic                      quad_valid,
  output logic                      quad_col,
  output logic [TW-1:0]             quad_tag,
  output logic [3:0][15:0]          quad_data,

  output logic                      out_valid,
  output logic                      out_col,
  output logic                      out_adst,
  output logic                      out_half,
  output logic [TW-1:0]             out_tag,
  output logic [2*LANES-1:0][15:0]  out_data
);

  // Halves of a vector: A then B in consecutive cycles at 8 lanes, side by
  // side at 16 lanes.
  localparam int G = LANES / 8;

  // {neg1, use2, neg2, down}
  localparam cpa_t OWN   = 4'b0000;
  localparam cpa_t SUM   = 4'b0100;
  localparam cpa_t SUM_N = 4'b1111;
  localparam cpa_t DIF   = 4'b1100;

  // Rounding of the first rotations' sums, quad for the 4-point transforms
  function automatic cpa_t [7:0] l1_cpa_of(input logic quad, input logic adst);
    case ({quad, adst})
      2'b11:   return {OWN, OWN, OWN, SUM, OWN, OWN, SUM, SUM};
      2'b01:   return {DIF, DIF, SUM, SUM_N, DIF, DIF, SUM, SUM_N};
      default: return {OWN, OWN, OWN, OWN, OWN, OWN, OWN, OWN};
    endcase
  endfunction

  // Rounding of the product pairs of the second rotations and of the cross
  // butterflies, sub for the second cross half
  function automatic cpa_t [3:0] pair_cpa(input logic adst, input logic sub);
    case ({adst, sub})
      2'b10:   return {DIF, DIF, SUM_N, SUM};
      2'b11:   return {DIF, DIF, SUM, SUM_N};
      default: return {OWN, OWN, OWN, OWN};
    endcase
  endfunction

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

  // Add of stage 3 lane o, quad for the 4-point transforms. The lossless
  // lanes 2 to 5 take operands 9 to 13, the WHT terms P, Q, e, t1 and t3;
  // its other lanes are unused and follow the 4-point DCT.
  function automatic hop_t h2_hop(input logic wht, input logic quad, input logic adst, input int o);
    hop_t [0:7] t;
    hop_t [0:7] w;
    w = {p(0), p(0), h(9, 1, 11, -1), h(11, 1, 13, -1), h(11, 1, 12, -1), h(10, 1, 11, 1),
         p(0), p(0)};
    if (wht && o >= 2 && o < 6) begin
      return w[o];
    end
    case ({quad, adst})
      2'b11:   t = {p(0), p(0), p(0), p(1), p(8), p(4), p(0), p(0)};
      2'b10:   t = {h(5, 1, 7, -1), h(4, 1, 6, -1), h(1, 1, 3, 1), h(0, 1, 2, 1),
                    h(0, 1, 2, -1), h(1, 1, 3, -1), h(4, 1, 6, 1), h(7, 1, 5, 1)};
      2'b01:   t = {p(3), p(2), p(6), p(7), p(1), p(0), p(5), p(4)};
      default: t = {h(1, 1, 3, -1), h(0, 1, 2, -1), h(7, 1, 5, -1), h(6, 1, 4, -1),
                    h(0, 1, 2, 1), h(4, 1, 6, 1), h(7, 1, 5, 1), h(3, 1, 1, 1)};
    endcase
    return t[o];
  endfunction

  // Add of stage 6 lane o, sel = {adst, second half}
  function automatic hop_t h4_hop(input logic [1:0] sel, input int o);
    hop_t [0:7] t;
    case (sel)
      2'b00:   t = {h(7, 1, 6, -1), h(4, 1, 5, -1), h(1, 1, 3, -1), h(0, 1, 2, -1),
                    h(4, 1, 5, 1), h(6, 1, 7, 1), h(0, 1, 2, 1), h(3, 1, 1, 1)};
      2'b01:   t = {h(6, 1, 7, -1), h(5, 1, 4, -1), h(3, 1, 1, -1), h(2, 1, 0, -1),
                    h(4, 1, 5, 1), h(6, 1, 7, 1), h(0, 1, 2, 1), h(3, 1, 1, 1)};
      2'b10:   t = {h(4, 1, 6, -1), h(7, 1, 5, -1), p(2), p(3),
                    h(4, 1, 6, 1), h(5, 1, 7, 1), p(1), p(0)};
      default: t = {h(7, 1, 5, -1), h(4, 1, 6, -1), p(3), p(2),
                    h(4, 1, 6, 1), h(5, 1, 7, 1), p(1), p(0)};
    endcase
    return t[o];
  endfunction

  // Add of cross butterfly lane o, sel = {adst, second cross half}
  function automatic hop_t h6_hop(input logic [1:0] sel, input int o);
    hop_t [0:7] t;
    case (sel)
      2'b00:   t = {h(1, 1, 3, -1), h(0, 1, 2, -1), h(5, 1, 7, -1), h(4, 1, 6, -1),
                    h(4, 1, 6, 1), h(0, 1, 2, 1), h(3, 1, 1, 1), h(7, 1, 5, 1)};
      2'b01:   t = {h(1, 1, 3, -1), h(0, 1, 2, -1), h(5, 1, 7, -1), h(4, 1, 6, -1),
                    h(4, 1, 6, 1), h(0, 1, 2, 1), h(1, 1, 3, 1), h(5, 1, 7, 1)};
      2'b10:   t = {h(4, 1, 6, -1), h(7, 1, 5, -1), p(3), p(2),
                    h(4, 1, 6, 1), h(5, 1, 7, 1), p(1), p(0)};
      default: t = {h(5, 1, 7, -1), h(6, 1, 4, -1), p(2), p(3),
                    h(4, 1, 6, 1), h(5, 1, 7, 1), p(1), p(0)};
    endcase
    return t[o];
  endfunction

  // A lane's operands from two copies of its type: rows 0 and 1 and the
  // correction from lo, rows 2 and 3 from hi
  function automatic lane_t lane_join(input lane_t lo, input lane_t hi);
    lane_t l;
    l        = lo;
    l.row[2] = hi.row[2];
    l.row[3] = hi.row[3];
    return l;
  endfunction

  // Operands of stage 3 lane o for type t = {lossless, quad, adst}: one
  // rounded sum of two products or a butterfly of two separately rounded
  // products
  function automatic lane_t l2_lane(input logic [2:0] t, input int o, input rnd_t [13:0] rnd,
                                    input logic [7:0][2:0] plo);
    hop_t       op;
    cpa_t [7:0] cpa;
    op  = h2_hop(t[2], t[1], t[0], o);
    cpa = l1_cpa_of(t[1], t[0]);
    if (op.a < 8 && cpa[op.a[2:0]].use2) begin
      return prep_pair(rnd[op.a[2:0]], rnd[op.a[2:0] ^ 3'd2], plo[op.a[2:0]], cpa[op.a[2:0]], 1'b0);
    end
    return prep_bf(rnd[op.a], 1'b1, op.nega ^ (op.a < 8 && cpa[op.a[2:0]].neg1),
                   rnd[op.b], 1'b1, op.negb ^ (op.b < 8 && cpa[op.b[2:0]].neg1), op.useb, 1'b0);
  endfunction

  // Operands of stage 6 lane o for type t = {adst, second half}: rounded
  // products 0 to 3, pass lanes 4 to 7
  function automatic lane_t l5_lane(input logic [1:0] t, input int o, input rnd_t [7:0] val,
                                    input logic [3:0][2:0] plo);
    hop_t       op;
    cpa_t [3:0] cpa;
    op  = h4_hop(t, o);
    cpa = pair_cpa(t[1], 1'b0);
    if (op.a < 4 && cpa[op.a[1:0]].use2) begin
      return prep_pair(val[op.a[1:0]], val[op.a[1:0] ^ 2'd3], plo[op.a[1:0]], cpa[op.a[1:0]], 1'b0);
    end
    return prep_bf(val[op.a[2:0]], op.a < 4, op.nega ^ (op.a < 4 && cpa[op.a[1:0]].neg1),
                   val[op.b[2:0]], op.b < 4, op.negb ^ (op.b < 4 && cpa[op.b[1:0]].neg1), op.useb, 1'b0);
  endfunction

  localparam logic [127:0] L1_RU0 = {rot_set(31), rot_set(27)};
  localparam logic [127:0] L1_RU1 = {rot_set(15), rot_set(11)};
  localparam logic [127:0] L1_RU2 = {rot_set(23), rot_set(19)};
  localparam logic [127:0] L1_RU3 = {rot_set(7), rot_set(3)};
  // The first half also runs the 4-point transforms, second vector of a pair.
  localparam logic [255:0] Q1_RU0 = {rot_set(31), rot_set(27), rot_set(16),
                                     coef_set(5283, 15212, 9929, -5283)};
  localparam logic [255:0] Q1_RU1 = {rot_set(15), rot_set(11), rot_set(24),
                                     coef_set(13377, 9929, 13377, -15212)};
  localparam logic [191:0] Q1_RU2 = {rot_set(23), rot_set(19), coef_set(15212, 9929, 0, 0)};
  localparam logic [191:0] Q1_RU3 = {rot_set(7), rot_set(3), coef_set(-13377, -5283, 0, 0)};
  localparam logic [63:0]  Q1_V   = coef_set(SINPI_3_9, SINPI_3_9, 0, 0);
  localparam logic [63:0]  Q1_W   = coef_set(-SINPI_3_9, 0, 0, 0);
  localparam int           VW     = csd_weight(SINPI_3_9);

  localparam logic [127:0] L3_RU0 = {rot_set(28), rot_set(12)};
  localparam logic [255:0] L3_RU1 = {rot_set(60), rot_set(44), rot_set(4), rot_set(20)};
  localparam logic [191:0] L5_RU  = {rot_set(24), rot_set(56), rot_set(8)};
  localparam logic [127:0] L7_RU  = {rot_set(16), rot_set(48)};

  localparam int C1 = CUT_FIRST;
  localparam int C2 = CUT_LATER;

  // Control that steers many gates is held in register copies, SC of them
  // for a rotation unit's set select and one for each lane otherwise, so
  // that no control register drives a whole stage. The copies carry keep,
  // which stops synthesis from merging them again, and load whether or not
  // a vector enters.
  localparam int SC = 12;

  // ==========================================================================
  // Control of stages 1 to 7, one copy for both halves
  // ==========================================================================

  logic          s1_valid;
  logic          s1_quad;
  logic          s1_adst;
  logic          s1_half;
  logic          s1_col;
  logic [TW-1:0] s1_tag;
  logic          s2_valid;
  logic          s2_quad;
  logic          s2_adst;
  logic          s2_half;
  logic          s2_col;
  logic [TW-1:0] s2_tag;
  logic          s3_valid;
  logic          s3_adst;
  logic          s3_half;
  logic          s3_col;
  logic [TW-1:0] s3_tag;
  logic          s4_valid;
  logic          s4_adst;
  logic          s4_half;
  logic          s4_col;
  logic [TW-1:0] s4_tag;
  logic          s5_valid;
  logic          s5_adst;
  logic          s5_half;
  logic          s5_col;
  logic [TW-1:0] s5_tag;
  logic          s6_valid;
  logic          s6_adst;
  logic          s6_half;
  logic          s6_col;
  logic [TW-1:0] s6_tag;
  logic          s7_valid;
  logic          s7_adst;
  logic          s7_half;
  logic          s7_col;
  logic [TW-1:0] s7_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid & ~s2_quad;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  // These carry keep like the lane and select copies loaded from the same
  // values, which would otherwise absorb them.
  (* keep *)
  always_ff @(posedge clk) begin
    s1_quad <= in_quad;
    s1_adst <= in_adst;
    s1_half <= in_half;
    s1_col  <= in_col;
    s1_tag  <= in_tag;
    s2_quad <= s1_quad;
    s2_adst <= s1_adst;
    s2_half <= s1_half;
    s2_col  <= s1_col;
    s2_tag  <= s1_tag;
    s3_adst <= s2_adst;
    s3_half <= s2_half;
    s3_col  <= s2_col;
    s3_tag  <= s2_tag;
    s4_adst <= s3_adst;
    s4_half <= s3_half;
    s4_col  <= s3_col;
    s4_tag  <= s3_tag;
    s5_adst <= s4_adst;
    s5_half <= s4_half;
    s5_col  <= s4_col;
    s5_tag  <= s4_tag;
    s6_adst <= s5_adst;
    s6_half <= s5_half;
    s6_col  <= s5_col;
    s6_tag  <= s5_tag;
    s7_adst <= s6_adst;
    s7_half <= s6_half;
    s7_col  <= s6_col;
    s7_tag  <= s6_tag;
  end

  // Products of the third rotations after the rest of their trees, and the
  // pass values, of each half: the operands of the cross butterflies
  logic [G-1:0][3:0][29:0] l8_sum;
  logic [G-1:0][3:0][29:0] l8_carry;
  logic [G-1:0][3:0][15:0] l8_pass;

  for (genvar g = 0; g < G; g++) begin : g_half

    logic half_s4;

    // A second half is fixed at 16 lanes and follows the slot at 8 lanes.
    assign half_s4 = (G == 2) ? 1'(g) : s4_half;

    // ------------------------------------------------------------------------
    // Stage 1: first rotations, first levels of their trees
    // ------------------------------------------------------------------------

    logic [3:0][C1-1:0][29:0] l1_prow;
    logic [3:0][C1-1:0][29:0] l1_qrow;
    logic [C1-1:0][29:0]      l1_vrow;
    logic [31:0]              l1_vpair;
    logic [3:0][15:0]         l1_wht;

    if (g == 0) begin : g_quad

      logic [1:0][SC-1:0][3:0] l1_sel4;
      logic [1:0][SC-1:0][2:0] l1_sel3;
      logic [2*VW:0][29:0]     l1_vrow_a;
      logic [VW:0][29:0]       l1_vrow_b;

      // Each unit has SC copies of its set select, loaded a cycle ahead from
      // the kind of the next vector: {4x4, B, A}. A gathered vector is never
      // a 4x4 one. A 4x4 row pair from the port or column pair from the tile
      // gets the 4x4 code, and the unit's own copy of the tile flag and the
      // pair's column type, or else port_adst, the row type that the
      // coefficient buffer holds over the block, picks the 4-point ADST or
      // DCT set.
      for (genvar u = 0; u < 2; u++) begin : g_l1_unit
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
            if (next_port) begin
              s0_set <= 3'b100;
            end else begin
              s0_set <= (G == 1 && next_half) ? 3'b010 : 3'b001;
            end
          end

          assign l1_sel4[u][c] = {s0_set[2] & quad_adst,
                                  s0_set[2] & ~quad_adst,
                                  s0_set[1],
                                  s0_set[0]};
          assign l1_sel3[u][c] = s0_set;
        end
      end

      ipr_xform_rot #(.NSET(4), .COEF(Q1_RU0), .CUT(C1), .COPIES(SC)) u_l1_ru0 (
        .sel (l1_sel4[0]), .a (in_lanes[0]), .b (in_lanes[1]), .p_rows (l1_prow[0]), .q_rows (l1_qrow[0])
      );

      ipr_xform_rot #(.NSET(4), .COEF(Q1_RU1), .CUT(C1), .COPIES(SC)) u_l1_ru1 (
        .sel (l1_sel4[1]), .a (in_lanes[2]), .b (in_lanes[3]), .p_rows (l1_prow[1]), .q_rows (l1_qrow[1])
      );

      ipr_xform_rot #(.NSET(3), .COEF(Q1_RU2), .CUT(C1), .COPIES(SC)) u_l1_ru2 (
        .sel (l1_sel3[0]), .a (in_lanes[4]), .b (in_lanes[5]), .p_rows (l1_prow[2]), .q_rows (l1_qrow[2])
      );

      ipr_xform_rot #(.NSET(3), .COEF(Q1_RU3), .CUT(C1), .COPIES(SC)) u_l1_ru3 (
        .sel (l1_sel3[1]), .a (in_lanes[6]), .b (in_lanes[7]), .p_rows (l1_prow[3]), .q_rows (l1_qrow[3])
      );

      // Product of the 4-point ADST's x0 - x2 + x3: the rows of all three
      // inputs in one tree, its wrap put back in stage 2
      ipr_xform_rot #(.NSET(1), .COEF(Q1_V), .CUT(2*VW+1)) u_l1_v (
        .sel (1'b1), .a (in_lanes[0]), .b (in_lanes[3]), .p_rows (l1_vrow_a), .q_rows ()
      );

      ipr_xform_rot #(.NSET(1), .COEF(Q1_W), .CUT(VW+1)) u_l1_w (
        .sel (1'b1), .a (in_lanes[1]), .b (16'd0), .p_rows (l1_vrow_b), .q_rows ()
      );

      ipr_xform_csa #(.ROWS (3*VW+2), .OUT (C1), .WIDTH (30)) u_l1_vtree (
        .rows ({l1_vrow_b, l1_vrow_a}), .out (l1_vrow)
      );

      assign l1_vpair = adst4_pair(in_lanes[0], in_lanes[1], in_lanes[3]);

      assign l1_wht = wht_inputs(in_lanes[3:0], in_col);

    end else begin : g_pair

      // The second half at 16 lanes always takes set B.
      logic [1:0] l1_sel;

      assign l1_sel   = 2'b10;
      assign l1_vrow  = '0;
      assign l1_vpair = '0;
      assign l1_wht   = '0;

      ipr_xform_rot #(.NSET(2), .COEF(L1_RU0), .CUT(C1)) u_l1_ru0 (
        .sel (l1_sel), .a (in_lanes[8*g+0]), .b (in_lanes[8*g+1]), .p_rows (l1_prow[0]), .q_rows (l1_qrow[0])
      );

      ipr_xform_rot #(.NSET(2), .COEF(L1_RU1), .CUT(C1)) u_l1_ru1 (
        .sel (l1_sel), .a (in_lanes[8*g+2]), .b (in_lanes[8*g+3]), .p_rows (l1_prow[1]), .q_rows (l1_qrow[1])
      );

      ipr_xform_rot #(.NSET(2), .COEF(L1_RU2), .CUT(C1)) u_l1_ru2 (
        .sel (l1_sel), .a (in_lanes[8*g+4]), .b (in_lanes[8*g+5]), .p_rows (l1_prow[2]), .q_rows (l1_qrow[2])
      );

      ipr_xform_rot #(.NSET(2), .COEF(L1_RU3), .CUT(C1)) u_l1_ru3 (
        .sel (l1_sel), .a (in_lanes[8*g+6]), .b (in_lanes[8*g+7]), .p_rows (l1_prow[3]), .q_rows (l1_qrow[3])
      );

    end

    logic [3:0][C1-1:0][29:0] s1_prow;
    logic [3:0][C1-1:0][29:0] s1_qrow;
    logic [C1-1:0][29:0]      s1_vrow;
    logic [31:0]              s1_vpair;
    logic [3:0][15:0]         s1_wht;
    logic [31:0]              s1_wht_pair;
    logic [7:0][2:0]          s1_ltype_lo;
    logic [7:0][2:0]          s1_ltype_hi;
    cpa_t [7:0]               s1_lcpa;
    cpa_t [7:0]               s1_lcpa_hi;
    logic                     s1_zcol;

    always_ff @(posedge clk) begin
      s1_prow     <= l1_prow;
      s1_qrow     <= l1_qrow;
      s1_vrow     <= l1_vrow;
      s1_vpair    <= l1_vpair;
      s1_wht      <= l1_wht;
      s1_wht_pair <= wht_pair(l1_wht);
      s1_zcol     <= in_quad && !in_wht && in_col && (g == 0);
    end

    // Two type copies {lossless, quad, adst} for each lane, kept clear of
    // the take decision of a 4x4 beat, and the pair sum control of each
    // product decoded here, as in net8
    for (genvar o = 0; o < 8; o++) begin : g_s1_lane
      logic [2:0] s1_type_lo_copy;
      logic [2:0] s1_type_hi_copy;
      cpa_t       s1_cpa_lo_copy;
      cpa_t       s1_cpa_hi_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        logic [2:0] t;
        cpa_t [7:0] cpa;
        t   = {in_wht && (g == 0), in_quad && (g == 0), in_adst && !in_wht};
        cpa = l1_cpa_of(t[1], t[0]);
        s1_type_lo_copy <= t;
        s1_type_hi_copy <= t;
        s1_cpa_lo_copy  <= cpa[o];
        s1_cpa_hi_copy  <= cpa[o];
      end

      assign s1_ltype_lo[o] = s1_type_lo_copy;
      assign s1_ltype_hi[o] = s1_type_hi_copy;
      assign s1_lcpa[o]     = s1_cpa_lo_copy;
      assign s1_lcpa_hi[o]  = s1_cpa_hi_copy;
    end

    // ------------------------------------------------------------------------
    // Stage 2: rest of the trees, rounding carries
    // ------------------------------------------------------------------------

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

    // Operands of each stage 3 lane. 4x4 columns leave as wrap16(x + 8),
    // ready for Round2 by 4, with the 8 in the correction. The 4-point
    // ADST's lane 4 takes the wrap of its sum in its free row 2.
    lane_t [7:0] l2_ops;

    always_comb begin
      for (int o = 0; o < 8; o++) begin
        lane_t ops;
        lane_t ops_hi;
        ops    = l2_lane(s1_ltype_lo[o], o, l2_rnd, l2_plo);
        ops_hi = l2_lane(s1_ltype_hi[o], o, l2_rnd, l2_plo);
        if (o == 4 && s1_ltype_hi[o] == 3'b011) begin
          ops_hi.row[2] = l2_vwrap;
        end
        ops = lane_join(ops, ops_hi);
        if (o >= 2 && o < 6) begin
          ops.corr[3] = s1_zcol;
        end
        l2_ops[o] = ops;
      end
    end

    lane_t [7:0]     s2_ops;
    logic [1:0]      s2_sel0;
    logic [3:0]      s2_sel1;

    always_ff @(posedge clk) begin
      s2_ops <= l2_ops;
    end

    // keep, since s2_sel0[1] loads as s2_half does
    (* keep *)
    always_ff @(posedge clk) begin
      s2_sel0 <= ((G == 2) ? 1'(g) : s1_half) ? 2'b10 : 2'b01;
      s2_sel1 <= 4'b0001 << {s1_adst, (G == 2) ? 1'(g) : s1_half};
    end

    // ------------------------------------------------------------------------
    // Stage 3: first butterflies, 4-point results
    // ------------------------------------------------------------------------

    logic [7:0][15:0] l3_out;

    always_comb begin
      for (int o = 0; o < 8; o++) begin
        l3_out[o] = lane_sum(s2_ops[o]);
      end
    end

    if (g == 0) begin : g_quad_out
      assign quad_valid = s2_valid & s2_quad;
      assign quad_col   = s2_col;
      assign quad_tag   = s2_tag;
      always_comb begin
        for (int i = 0; i < 4; i++) begin
          quad_data[i] = l3_out[2+i];
        end
      end
    end

    logic [7:0][15:0]   s3_lane;
    logic [SC-1:0][1:0] s3_sel0;
    logic [SC-1:0][3:0] s3_sel1;

    always_ff @(posedge clk) begin
      s3_lane <= l3_out;
    end

    for (genvar c = 0; c < SC; c++) begin : g_s3_sel
      logic [1:0] s3_sel0_copy;
      logic [3:0] s3_sel1_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s3_sel0_copy <= s2_sel0;
        s3_sel1_copy <= s2_sel1;
      end

      assign s3_sel0[c] = s3_sel0_copy;
      assign s3_sel1[c] = s3_sel1_copy;
    end

    // ------------------------------------------------------------------------
    // Stage 4: second rotations, first levels
    // ------------------------------------------------------------------------

    logic [SC-1:0][1:0]       l4_sel0;
    logic [SC-1:0][3:0]       l4_sel1;
    logic [1:0][C2-1:0][29:0] l4_prow;
    logic [1:0][C2-1:0][29:0] l4_qrow;

    assign l4_sel0 = s3_sel0;
    assign l4_sel1 = s3_sel1;

    ipr_xform_rot #(.NSET(2), .COEF(L3_RU0), .CUT(C2), .COPIES(SC)) u_l4_ru0 (
      .sel (l4_sel0), .a (s3_lane[0]), .b (s3_lane[1]), .p_rows (l4_prow[0]), .q_rows (l4_qrow[0])
    );

    ipr_xform_rot #(.NSET(4), .COEF(L3_RU1), .CUT(C2), .COPIES(SC)) u_l4_ru1 (
      .sel (l4_sel1), .a (s3_lane[2]), .b (s3_lane[3]), .p_rows (l4_prow[1]), .q_rows (l4_qrow[1])
    );

    logic [1:0][C2-1:0][29:0] s4_prow;
    logic [1:0][C2-1:0][29:0] s4_qrow;
    logic [3:0][15:0]         s4_pass;
    logic [7:0][1:0]          s4_ltype_lo;
    logic [7:0][1:0]          s4_ltype_hi;
    cpa_t [3:0]               s4_lcpa;
    cpa_t [3:0]               s4_lcpa_hi;

    // Type copies {adst, second half} and pair sum controls for stage 5, as
    // for stage 2
    for (genvar o = 0; o < 8; o++) begin : g_s4_lane
      logic [1:0] s4_type_lo_copy;
      logic [1:0] s4_type_hi_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s4_type_lo_copy <= {s3_adst, (G == 2) ? 1'(g) : s3_half};
        s4_type_hi_copy <= {s3_adst, (G == 2) ? 1'(g) : s3_half};
      end

      assign s4_ltype_lo[o] = s4_type_lo_copy;
      assign s4_ltype_hi[o] = s4_type_hi_copy;
    end

    for (genvar k = 0; k < 4; k++) begin : g_s4_pair
      cpa_t s4_cpa_lo_copy;
      cpa_t s4_cpa_hi_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        cpa_t [3:0] cpa;
        cpa = pair_cpa(s3_adst, 1'b0);
        s4_cpa_lo_copy <= cpa[k];
        s4_cpa_hi_copy <= cpa[k];
      end

      assign s4_lcpa[k]    = s4_cpa_lo_copy;
      assign s4_lcpa_hi[k] = s4_cpa_hi_copy;
    end

    always_ff @(posedge clk) begin
      s4_prow <= l4_prow;
      s4_qrow <= l4_qrow;
      for (int j = 0; j < 4; j++) begin
        s4_pass[j] <= s3_lane[4+j];
      end
    end

    // ------------------------------------------------------------------------
    // Stage 5: rest of the trees, rounding carries
    // ------------------------------------------------------------------------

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

    // Operands of each stage 6 lane: rounded products 0 to 3, pass lanes
    // 4 to 7
    rnd_t [7:0]  l5_val;
    lane_t [7:0] l5_ops;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        l5_val[k] = l5_rnd[k];
      end
      for (int j = 0; j < 4; j++) begin
        l5_val[4+j] = plain(s4_pass[j]);
      end
      for (int o = 0; o < 8; o++) begin
        l5_ops[o] = lane_join(l5_lane(s4_ltype_lo[o], o, l5_val, l5_plo),
                              l5_lane(s4_ltype_hi[o], o, l5_val, l5_plo));
      end
    end

    lane_t [7:0]      s5_ops;
    logic [2:0]       s5_sel;

    always_ff @(posedge clk) begin
      s5_ops  <= l5_ops;
      s5_sel  <= !half_s4 ? 3'b001 : (s4_adst ? 3'b100 : 3'b010);
    end

    // ------------------------------------------------------------------------
    // Stage 6: second butterflies
    // ------------------------------------------------------------------------

    logic [7:0][15:0] l6_out;

    always_comb begin
      for (int o = 0; o < 8; o++) begin
        l6_out[o] = lane_sum(s5_ops[o]);
      end
    end

    logic [7:0][15:0]   s6_lane;
    logic [SC-1:0][2:0] s6_sel;

    always_ff @(posedge clk) begin
      s6_lane <= l6_out;
    end

    for (genvar c = 0; c < SC; c++) begin : g_s6_sel
      logic [2:0] s6_sel_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s6_sel_copy <= s5_sel;
      end

      assign s6_sel[c] = s6_sel_copy;
    end

    // ------------------------------------------------------------------------
    // Stage 7: third rotations, first levels
    // ------------------------------------------------------------------------

    logic [SC-1:0][2:0]       l7_sel;
    logic [1:0][C2-1:0][29:0] l7_prow;
    logic [1:0][C2-1:0][29:0] l7_qrow;

    assign l7_sel = s6_sel;

    ipr_xform_rot #(.NSET(3), .COEF(L5_RU), .CUT(C2), .COPIES(SC)) u_l7_ru0 (
      .sel (l7_sel), .a (s6_lane[0]), .b (s6_lane[1]), .p_rows (l7_prow[0]), .q_rows (l7_qrow[0])
    );

    ipr_xform_rot #(.NSET(3), .COEF(L5_RU), .CUT(C2), .COPIES(SC)) u_l7_ru1 (
      .sel (l7_sel), .a (s6_lane[2]), .b (s6_lane[3]), .p_rows (l7_prow[1]), .q_rows (l7_qrow[1])
    );

    logic [1:0][C2-1:0][29:0] s7_prow;
    logic [1:0][C2-1:0][29:0] s7_qrow;
    logic [3:0][15:0]         s7_pass;

    always_ff @(posedge clk) begin
      s7_prow <= l7_prow;
      s7_qrow <= l7_qrow;
      s7_pass <= s6_lane[7:4];
    end

    // Rest of the trees, in stage 8
    for (genvar r = 0; r < 2; r++) begin : g_l8
      logic [1:0][29:0] p_cs;
      logic [1:0][29:0] q_cs;
      ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_p (.rows (s7_prow[r]), .out (p_cs));
      ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_q (.rows (s7_qrow[r]), .out (q_cs));
      assign l8_sum[g][2*r]     = p_cs[0];
      assign l8_carry[g][2*r]   = p_cs[1];
      assign l8_sum[g][2*r+1]   = q_cs[0];
      assign l8_carry[g][2*r+1] = q_cs[1];
    end

    assign l8_pass[g] = s7_pass;

  end

  // ==========================================================================
  // Stage 8: operands of the butterflies across the halves, rounding carries
  // ==========================================================================

  // Operands of the eight lanes of one cross half, as kept in stage 8
  typedef lane_t [7:0] crossr_t;

  // Lane i of a cross half for type t = {adst, second cross half}
  function automatic lane_t cross_lane(input logic [1:0] t, input int i, input rnd_t [7:0] v,
                                       input logic [3:0][2:0] lo);
    cpa_t [3:0] c;
    hop_t       o;
    c = pair_cpa(t[1], t[0]);
    o = h6_hop(t, i);
    if (o.a < 4 && c[o.a[1:0]].use2) begin
      return prep_pair(v[o.a[1:0]], v[o.a[1:0] ^ 2'd3], lo[o.a[1:0]], c[o.a[1:0]], 1'b0);
    end
    return prep_bf(v[o.a[2:0]], o.a < 4, o.nega ^ (o.a < 4 && c[o.a[1:0]].neg1),
                   v[o.b[2:0]], o.b < 4, o.negb ^ (o.b < 4 && c[o.b[1:0]].neg1), o.useb, 1'b0);
  endfunction

  // One cross half from the carry-save products of rotation k of each half
  // and two pass values of each half. Lane i takes its type {adst, second
  // cross half} from its own two copies, and the pair sum of product k its
  // control from its own two.
  function automatic crossr_t cross_round(input logic [3:0][29:0] sum, input logic [3:0][29:0] carry,
                                          input logic [3:0][15:0] pass,
                                          input logic [7:0][1:0] type_lo,
                                          input logic [7:0][1:0] type_hi, input cpa_t [3:0] cpa,
                                          input cpa_t [3:0] cpa_hi);
    logic [3:0][1:0][29:0] cs;
    logic [3:0][2:0]       lo;
    rnd_t [7:0]            v;
    crossr_t               ops;
    for (int k = 0; k < 4; k++) begin
      cs[k] = {carry[k], sum[k]};
    end
    for (int k = 0; k < 4; k++) begin
      v[k]  = rounded(cs[k]);
      lo[k] = pair_low(cs[k], cs[k^3], cpa[k], cpa_hi[k]);
    end
    for (int j = 0; j < 4; j++) begin
      v[4+j] = plain(pass[j]);
    end
    for (int i = 0; i < 8; i++) begin
      ops[i] = lane_join(cross_lane(type_lo[i], i, v, lo), cross_lane(type_hi[i], i, v, lo));
    end
    return ops;
  endfunction

  function automatic cpa_t [3:0] cross_cpa(input logic [1:0] t);
    return pair_cpa(t[1], t[0]);
  endfunction

  function automatic logic [7:0][15:0] cross_sum(input crossr_t ops);
    logic [7:0][15:0] s;
    for (int i = 0; i < 8; i++) begin
      s[i] = lane_sum(ops[i]);
    end
    return s;
  endfunction

  logic                s8_valid;
  logic                s8_adst;
  logic                s8_sub;
  logic                s8_col;
  logic [TW-1:0]       s8_tag;
  crossr_t [G-1:0]     s8_cross;

  if (G == 2) begin : g_cross_wide

    // Rotations 0 and 1 of both halves go to cross half A, 2 and 3 to B
    logic [3:0][29:0] xa_sum;
    logic [3:0][29:0] xa_carry;
    logic [3:0][15:0] xa_pass;
    logic [3:0][29:0] xb_sum;
    logic [3:0][29:0] xb_carry;
    logic [3:0][15:0] xb_pass;

    assign xa_sum   = {l8_sum[1][1:0], l8_sum[0][1:0]};
    assign xa_carry = {l8_carry[1][1:0], l8_carry[0][1:0]};
    assign xa_pass  = {l8_pass[1][1:0], l8_pass[0][1:0]};
    assign xb_sum   = {l8_sum[1][3:2], l8_sum[0][3:2]};
    assign xb_carry = {l8_carry[1][3:2], l8_carry[0][3:2]};
    assign xb_pass  = {l8_pass[1][3:2], l8_pass[0][3:2]};

    always_ff @(posedge clk) begin
      if (rst) begin
        s8_valid <= 1'b0;
      end else begin
        s8_valid <= s7_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      s8_adst <= s7_adst;
      s8_sub  <= 1'b0;
      s8_col  <= s7_col;
      s8_tag  <= s7_tag;
    end

    always_ff @(posedge clk) begin
      s8_cross[0] <= cross_round(xa_sum, xa_carry, xa_pass, {8{s7_adst, 1'b0}}, {8{s7_adst, 1'b0}},
                                 cross_cpa({s7_adst, 1'b0}), cross_cpa({s7_adst, 1'b0}));
      s8_cross[1] <= cross_round(xb_sum, xb_carry, xb_pass, {8{s7_adst, 1'b1}}, {8{s7_adst, 1'b1}},
                                 cross_cpa({s7_adst, 1'b1}), cross_cpa({s7_adst, 1'b1}));
    end

  end else begin : g_cross_fold

    // Half A waits in s8_held_a for half B. The second cross half is formed
    // one cycle later from both held halves.
    logic [3:0][29:0] s8_held_a_sum;
    logic [3:0][29:0] s8_held_a_carry;
    logic [3:0][15:0] s8_held_a_pass;
    logic [1:0][29:0] s8_held_b_sum;
    logic [1:0][29:0] s8_held_b_carry;
    logic [1:0][15:0] s8_held_b_pass;
    logic             s8_second;

    logic                first_half;
    logic                next_first;
    logic [9:0]          s7_lfold;
    logic [1:0]          next_type;
    logic [7:0][1:0]     s7_ltype_lo;
    logic [7:0][1:0]     s7_ltype_hi;
    cpa_t [3:0]          s7_lcpa;
    cpa_t [3:0]          s7_lcpa_hi;
    logic [4:0]          s7_load_a;
    logic [2:0]          s7_load_b;
    logic [3:0][29:0]    x_sum;
    logic [3:0][29:0]    x_carry;
    logic [3:0][15:0]    x_pass;

    assign first_half = s7_valid & s7_half;
    assign next_first = s6_valid & s6_half;

    // Type {adst, second cross half} of the cross half formed in stage 8:
    // the slot's type for the first cross half, the one that stage 8 holds
    // for the second. It loads into two copies for each lane, and its pair sum
    // controls into one for each product.
    assign next_type = next_first ? {s6_adst, 1'b0} : {first_half ? s7_adst : s8_adst, 1'b1};

    for (genvar i = 0; i < 8; i++) begin : g_type
      logic [1:0] s7_type_lo_copy;
      logic [1:0] s7_type_hi_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s7_type_lo_copy <= next_type;
        s7_type_hi_copy <= next_type;
      end

      assign s7_ltype_lo[i] = s7_type_lo_copy;
      assign s7_ltype_hi[i] = s7_type_hi_copy;
    end

    for (genvar k = 0; k < 4; k++) begin : g_pair
      cpa_t s7_cpa_lo_copy;
      cpa_t s7_cpa_hi_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        cpa_t [3:0] cpa;
        cpa = cross_cpa(next_type);
        s7_cpa_lo_copy <= cpa[k];
        s7_cpa_hi_copy <= cpa[k];
      end

      assign s7_lcpa[k]    = s7_cpa_lo_copy;
      assign s7_lcpa_hi[k] = s7_cpa_hi_copy;
    end

    // Loads of the held halves, one copy for each held product pair and one
    // for the pass values: products 0 to 3 and the pass values of half A,
    // products 2 and 3 and the pass values of half B
    for (genvar k = 0; k < 5; k++) begin : g_load_a
      logic s7_load_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s7_load_copy <= !rst && s6_valid && !s6_half;
      end

      assign s7_load_a[k] = s7_load_copy;
    end

    for (genvar k = 0; k < 3; k++) begin : g_load_b
      logic s7_load_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s7_load_copy <= !rst && next_first;
      end

      assign s7_load_b[k] = s7_load_copy;
    end

    // Copies of the first-half bit for the operand choice: for the sum and
    // for the carry of each product, and for each pair of pass values
    for (genvar k = 0; k < 10; k++) begin : g_fold
      logic s7_fold_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s7_fold_copy <= next_first;
      end

      assign s7_lfold[k] = s7_fold_copy;
    end

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        x_sum[k]     = s7_lfold[2*k] ? s8_held_a_sum[k] : s8_held_a_sum[k+2];
        x_carry[k]   = s7_lfold[2*k+1] ? s8_held_a_carry[k] : s8_held_a_carry[k+2];
        x_sum[k+2]   = s7_lfold[2*k+4] ? l8_sum[0][k] : s8_held_b_sum[k];
        x_carry[k+2] = s7_lfold[2*k+5] ? l8_carry[0][k] : s8_held_b_carry[k];
      end
      x_pass[1:0] = s7_lfold[8] ? s8_held_a_pass[1:0] : s8_held_a_pass[3:2];
      x_pass[3:2] = s7_lfold[9] ? l8_pass[0][1:0] : s8_held_b_pass[1:0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s8_valid  <= 1'b0;
        s8_second <= 1'b0;
      end else begin
        s8_valid  <= first_half | s8_second;
        s8_second <= first_half;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (s7_load_a[k]) begin
          s8_held_a_sum[k]   <= l8_sum[0][k];
          s8_held_a_carry[k] <= l8_carry[0][k];
        end
      end
      if (s7_load_a[4]) begin
        s8_held_a_pass <= l8_pass[0];
      end
      for (int k = 0; k < 2; k++) begin
        if (s7_load_b[k]) begin
          s8_held_b_sum[k]   <= l8_sum[0][k+2];
          s8_held_b_carry[k] <= l8_carry[0][k+2];
        end
      end
      if (s7_load_b[2]) begin
        s8_held_b_pass <= l8_pass[0][3:2];
      end
      s8_cross[0] <= cross_round(x_sum, x_carry, x_pass, s7_ltype_lo, s7_ltype_hi, s7_lcpa,
                                 s7_lcpa_hi);
    end

    // The slot's type, column flag and tag load with the first cross half
    // and hold for the second.
    (* keep *)
    always_ff @(posedge clk) begin
      s8_sub <= ~first_half;
      if (first_half) begin
        s8_adst <= s7_adst;
        s8_col  <= s7_col;
        s8_tag  <= s7_tag;
      end
    end

  end

  // ==========================================================================
  // Stage 9: butterflies across the halves
  // ==========================================================================

  logic                      s9_valid;
  logic                      s9_adst;
  logic                      s9_sub;
  logic                      s9_col;
  logic [TW-1:0]             s9_tag;
  logic [G-1:0][7:0][15:0]   s9_lane;
  logic [G-1:0][SC-1:0][1:0] s9_sel0;
  logic [G-1:0][SC-1:0][1:0] s9_sel1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    s9_adst <= s8_adst;
    s9_sub  <= s8_sub;
    s9_col  <= s8_col;
    s9_tag  <= s8_tag;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < G; c++) begin
      s9_lane[c] <= cross_sum(s8_cross[c]);
    end
  end

  for (genvar c = 0; c < G; c++) begin : g_s9_sel
    logic sub;

    assign sub = (G == 2) ? 1'(c) : s8_sub;

    for (genvar k = 0; k < SC; k++) begin : g_copy
      logic [1:0] s9_sel0_copy;
      logic [1:0] s9_sel1_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s9_sel0_copy <= (s8_adst && !sub) ? 2'b10 : 2'b01;
        s9_sel1_copy <= (s8_adst && sub) ? 2'b10 : 2'b01;
      end

      assign s9_sel0[c][k] = s9_sel0_copy;
      assign s9_sel1[c][k] = s9_sel1_copy;
    end
  end

  // ==========================================================================
  // Stages 10 to 12: last rotations and the 32-point butterflies
  // ==========================================================================

  logic          s10_valid;
  logic          s10_adst;
  logic          s10_sub;
  logic          s10_col;
  logic [TW-1:0] s10_tag;
  logic          s11_valid;
  logic          s11_adst;
  logic          s11_sub;
  logic          s11_col;
  logic [TW-1:0] s11_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
      s11_valid <= s10_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    s10_adst <= s9_adst;
    s10_sub  <= s9_sub;
    s10_col  <= s9_col;
    s10_tag  <= s9_tag;
    s11_adst <= s10_adst;
    s11_sub  <= s10_sub;
    s11_col  <= s10_col;
    s11_tag  <= s10_tag;
  end

  assign out_valid = s11_valid;
  assign out_col   = s11_col;
  assign out_adst  = s11_adst;
  assign out_half  = s11_sub;
  assign out_tag   = s11_tag;

  for (genvar c = 0; c < G; c++) begin : g_last

    // Stage 10: rotations, first levels
    logic [SC-1:0][1:0]       l10_sel0;
    logic [SC-1:0][1:0]       l10_sel1;
    logic [1:0][C2-1:0][29:0] l10_prow;
    logic [1:0][C2-1:0][29:0] l10_qrow;

    assign l10_sel0 = s9_sel0[c];
    assign l10_sel1 = s9_sel1[c];

    ipr_xform_rot #(.NSET(2), .COEF(L7_RU), .CUT(C2), .COPIES(SC)) u_l10_ru0 (
      .sel (l10_sel0), .a (s9_lane[c][0]), .b (s9_lane[c][1]), .p_rows (l10_prow[0]), .q_rows (l10_qrow[0])
    );

    ipr_xform_rot #(.NSET(2), .COEF(L7_RU), .CUT(C2), .COPIES(SC)) u_l10_ru1 (
      .sel (l10_sel1), .a (s9_lane[c][2]), .b (s9_lane[c][3]), .p_rows (l10_prow[1]), .q_rows (l10_qrow[1])
    );

    logic [1:0][C2-1:0][29:0] s10_prow;
    logic [1:0][C2-1:0][29:0] s10_qrow;
    logic [3:0][15:0]         s10_pass;

    always_ff @(posedge clk) begin
      s10_prow <= l10_prow;
      s10_qrow <= l10_qrow;
      s10_pass <= s9_lane[c][7:4];
    end

    // Stage 11: rest of the trees, rounding carries
    logic [3:0][1:0][29:0] l11_cs;
    rnd_t [3:0]            l11_rnd;

    for (genvar r = 0; r < 2; r++) begin : g_l11
      ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_p (.rows (s10_prow[r]), .out (l11_cs[2*r]));
      ipr_xform_csa #(.ROWS (C2), .OUT (2), .WIDTH (30)) u_q (.rows (s10_qrow[r]), .out (l11_cs[2*r+1]));
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        l11_rnd[k] = rounded(l11_cs[k]);
      end
    end

    // Operand of each output lane of stage 12
    logic [7:0][2:0]  l11_pick;
    rnd_t [7:0]       l11_val;
    logic             sub_s10;

    assign sub_s10 = (G == 2) ? 1'(c) : s10_sub;

    always_comb begin
      if (s10_adst) begin
        l11_pick = sub_s10 ? {3'd5, 3'd7, 3'd3, 3'd0, 3'd1, 3'd2, 3'd6, 3'd4}
                           : {3'd5, 3'd7, 3'd2, 3'd1, 3'd0, 3'd3, 3'd6, 3'd4};
      end else begin
        l11_pick = {3'd4, 3'd5, 3'd0, 3'd2, 3'd3, 3'd1, 3'd6, 3'd7};
      end
      for (int k = 0; k < 4; k++) begin
        l11_val[k] = l11_rnd[k];
      end
      for (int j = 0; j < 4; j++) begin
        l11_val[4+j] = plain(s10_pass[j]);
      end
    end

    rnd_t [7:0]       s11_op;
    logic [7:0]       s11_round;
    logic [7:0]       s11_odd;
    logic [7:0]       s11_half;

    always_ff @(posedge clk) begin
      for (int k = 0; k < 8; k++) begin
        s11_op[k]    <= l11_val[l11_pick[k]];
        s11_round[k] <= (l11_pick[k] < 4);
      end
    end

    // Type copies of the output lanes
    for (genvar k = 0; k < 8; k++) begin : g_s11_lane
      logic [1:0] s11_type_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        s11_type_copy <= {s10_adst, sub_s10};
      end

      assign s11_odd[k]  = s11_type_copy[1];
      assign s11_half[k] = s11_type_copy[0];
    end

    // Stage 12 logic: results in the lane order of the receivers. The 32-point
    // DCT adds its even half: lane k is even[p] + odd, lane 8 + k is
    // even[p] - odd, for p the k-th position of this half.
    localparam logic [31:0] POS_A = {4'd15, 4'd12, 4'd11, 4'd8, 4'd7, 4'd4, 4'd3, 4'd0};
    localparam logic [31:0] POS_B = {4'd14, 4'd13, 4'd10, 4'd9, 4'd6, 4'd5, 4'd2, 4'd1};

    logic [15:0][15:0] l12_out;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        rnd_t e;
        e = plain(s11_half[k] ? even16[POS_B[4*k +: 4]] : even16[POS_A[4*k +: 4]]);
        if (s11_odd[k]) begin
          l12_out[k]   = butterfly(s11_op[k], s11_round[k], 1'b0, '0, 1'b0, 1'b0, 1'b0);
          l12_out[8+k] = 16'd0;
        end else begin
          l12_out[k]   = butterfly(e, 1'b0, 1'b0, s11_op[k], s11_round[k], 1'b0, 1'b1);
          l12_out[8+k] = butterfly(e, 1'b0, 1'b0, s11_op[k], s11_round[k], 1'b1, 1'b1);
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        out_data[16*c+i] = l12_out[i];
      end
    end

  end

endmodule
