// ============================================================================
// ipr_xform_pkg.sv : transform engine types, constants and helpers
// ============================================================================

package ipr_xform_pkg;

  // --------------------------------------------------------------------------
  // Rotation constants: {c1, c2, c3, c4} gives P = a*c1 + b*c2, Q = a*c3 + b*c4
  // --------------------------------------------------------------------------

  function automatic int cos64(input int angle);
    logic [0:32][15:0] lookup;
    int a;
    lookup = {16'd16384, 16'd16364, 16'd16305, 16'd16207, 16'd16069, 16'd15893, 16'd15679, 16'd15426,
              16'd15137, 16'd14811, 16'd14449, 16'd14053, 16'd13623, 16'd13160, 16'd12665, 16'd12140,
              16'd11585, 16'd11003, 16'd10394, 16'd9760,  16'd9102,  16'd8423,  16'd7723,  16'd7005,
              16'd6270,  16'd5520,  16'd4756,  16'd3981,  16'd3196,  16'd2404,  16'd1606,  16'd804,
              16'd0};
    a = angle & 127;
    if (a <= 32) return int'(lookup[a]);
    if (a <= 64) return -int'(lookup[64 - a]);
    if (a <= 96) return -int'(lookup[a - 64]);
    return int'(lookup[128 - a]);
  endfunction

  function automatic int sin64(input int angle);
    return cos64(angle - 32);
  endfunction

  // Coefficient k of the rotation by angle, as the specification's B()
  function automatic int rot(input int angle, input int k);
    case (k)
      0:       return cos64(angle);
      1:       return -sin64(angle);
      2:       return sin64(angle);
      default: return cos64(angle);
    endcase
  endfunction

  // One set of four 16-bit constants, c1 in the top bits. The sets of a
  // rotation unit are joined with set 0 in the top bits.
  function automatic logic [63:0] rot_set(input int angle);
    return {16'(rot(angle, 0)), 16'(rot(angle, 1)), 16'(rot(angle, 2)), 16'(rot(angle, 3))};
  endfunction

  function automatic logic [63:0] coef_set(input int c1, input int c2, input int c3, input int c4);
    return {16'(c1), 16'(c2), 16'(c3), 16'(c4)};
  endfunction

  // --------------------------------------------------------------------------
  // Operation codes
  // --------------------------------------------------------------------------

  // Net8 modes
  typedef enum logic [2:0] {
    N8_DCT8  = 3'd0,
    N8_ODD8  = 3'd1,
    N8_ADST8 = 3'd2,
    N8_DCT4  = 3'd3,
    N8_ADST4 = 3'd4,
    N8_WHT4  = 3'd5
  } n8_mode_t;

  // What the last Net8 stage does with a vector
  typedef enum logic [1:0] {
    F8_OUT  = 2'd0,    // 8-point result
    F8_E8   = 2'd1,    // even half kept for the next vector
    F8_OUT16 = 2'd2,   // 16-point result with the kept even half
    F8_E16  = 2'd3     // 16-point even half of a 32-point vector
  } n8_final_t;

  // Rounded sum of one carry-save operand and an optional second one.
  // ctl = {neg1, use2, neg2, down}: down rounds with 8191 for a negated result.
  typedef struct packed {
    logic neg1;
    logic use2;
    logic neg2;
    logic down;
  } cpa_t;

  // One add of the butterfly network: out = +-V[a] +- V[b]
  typedef struct packed {
    logic [3:0] a;
    logic       nega;
    logic [3:0] b;
    logic       useb;
    logic       negb;
  } hop_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Sklansky prefix adder, so that the depth stays logarithmic after mapping.
  // carry16 gives the carry into every bit and out of bit 15.
  function automatic logic [16:0] carry16(input logic [15:0] x, input logic [15:0] y, input logic cin);
    logic [15:0] g;
    logic [15:0] p;
    logic [15:0] gg;
    logic [15:0] pp;
    logic [15:0] gn;
    logic [15:0] pn;
    logic [16:0] c;
    g = x & y;
    p = x ^ y;
    gg = g;
    pp = p;
    for (int l = 0; l < 4; l++) begin
      gn = gg;
      pn = pp;
      for (int i = 0; i < 16; i++) begin
        if ((i >> l) % 2 == 1) begin
          gn[i] = gg[i] | (pp[i] & gg[((i >> l) << l) - 1]);
          pn[i] = pp[i] & pp[((i >> l) << l) - 1];
        end
      end
      gg = gn;
      pp = pn;
    end
    c[0] = cin;
    for (int i = 0; i < 16; i++) begin
      c[i+1] = gg[i] | (pp[i] & cin);
    end
    return c;
  endfunction

  function automatic logic [15:0] add16(input logic [15:0] x, input logic [15:0] y, input logic cin);
    logic [16:0] c;
    c = carry16(x, y, cin);
    return x ^ y ^ c[15:0];
  endfunction

  // Carry out of the low 14 bits of s + c + k into bit 14 (0 to 2)
  function automatic logic [1:0] low_carry(input logic [13:0] s, input logic [13:0] c, input logic [13:0] k);
    logic [13:0] x;
    logic [13:0] y;
    logic [15:0] t;
    x = s ^ c ^ k;
    y = (s & c) | (s & k) | (c & k);
    t = add16({2'b00, x}, {1'b0, y, 1'b0}, 1'b0);
    return t[15:14];
  endfunction

  // Upper half of a rotation output and its rounding carry: Round2(s + c, 14)
  // wrapped to 16 bits is hi_s + hi_c + carry. A carry-save pair holds s in
  // row 0 and c in row 1.
  typedef struct packed {
    logic [15:0] hs;
    logic [15:0] hc;
    logic [1:0]  cr;
  } rnd_t;

  function automatic rnd_t rounded(input logic [1:0][29:0] cs);
    rnd_t r;
    r.hs = cs[0][29:14];
    r.hc = cs[1][29:14];
    r.cr = low_carry(cs[0][13:0], cs[1][13:0], 14'd8192);
    return r;
  endfunction

  // A 16-bit value as a butterfly operand: no second half, no carry
  function automatic rnd_t plain(input logic [15:0] v);
    rnd_t r;
    r.hs = v;
    r.hc = 16'd0;
    r.cr = 2'd0;
    return r;
  endfunction

  function automatic logic [31:0] csa(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Four 16-bit rows and a small correction (0 to 15) down to a carry-save
  // pair, the correction in the third compressor level
  function automatic logic [31:0] sum4_pair(input logic [3:0][15:0] row, input logic [3:0] corr);
    logic [31:0] l1;
    logic [31:0] l2;
    l1 = csa(row[0], row[1], row[2]);
    l2 = csa(l1[31:16], l1[15:0], row[3]);
    return csa(l2[31:16], l2[15:0], {12'd0, corr});
  endfunction

  // The same pair through the prefix adder
  function automatic logic [15:0] sum4(input logic [3:0][15:0] row, input logic [3:0] corr);
    logic [31:0] l3;
    l3 = sum4_pair(row, corr);
    return add16(l3[31:16], l3[15:0], 1'b0);
  endfunction

  // A rotation's compressor tree is cut after its first levels: rows kept
  // in the register between the two halves of the tree. The later ones
  // compress to a carry-save pair ahead of the cut, so that the stage after
  // it starts with the rounding carries.
  localparam int CUT_FIRST = 6;
  localparam int CUT_LATER = 2;

  // Carry into bit 14 of the low halves of a full-precision pair sum (0 to
  // 4): ctl negates the first product, adds the second and negates it; down
  // rounds with 8191 for a negated result. Formed in the stage before the
  // butterflies, from two register copies of ctl, one for bits 0 to 6 and
  // the rounding constant and one for bits 7 to 13.
  function automatic logic [2:0] pair_low(input logic [1:0][29:0] cs1, input logic [1:0][29:0] cs2,
                                          input cpa_t ctl, input cpa_t ctl_hi);
    logic [13:0] s1;
    logic [13:0] c1;
    logic [13:0] s2;
    logic [13:0] c2;
    logic [16:0] r1;
    logic [16:0] r2;
    logic [16:0] r3;
    logic [16:0] r4;
    logic [16:0] k;
    logic [16:0] x1;
    logic [16:0] y1;
    logic [16:0] x2;
    logic [16:0] y2;
    logic [16:0] x3;
    logic [16:0] y3;
    logic [16:0] t;
    s1 = cs1[0][13:0];
    c1 = cs1[1][13:0];
    s2 = cs2[0][13:0];
    c2 = cs2[1][13:0];
    r1 = {3'd0, ctl_hi.neg1 ? ~s1[13:7] : s1[13:7], ctl.neg1 ? ~s1[6:0] : s1[6:0]};
    r2 = {3'd0, ctl_hi.neg1 ? ~c1[13:7] : c1[13:7], ctl.neg1 ? ~c1[6:0] : c1[6:0]};
    r3 = {3'd0, ctl_hi.use2 ? (ctl_hi.neg2 ? ~s2[13:7] : s2[13:7]) : 7'd0,
          ctl.use2 ? (ctl.neg2 ? ~s2[6:0] : s2[6:0]) : 7'd0};
    r4 = {3'd0, ctl_hi.use2 ? (ctl_hi.neg2 ? ~c2[13:7] : c2[13:7]) : 7'd0,
          ctl.use2 ? (ctl.neg2 ? ~c2[6:0] : c2[6:0]) : 7'd0};
    k  = (ctl.down ? 17'd8191 : 17'd8192)
       + (ctl.neg1 ? 17'd2 : 17'd0)
       + ((ctl.use2 && ctl.neg2) ? 17'd2 : 17'd0);
    x1 = r1 ^ r2 ^ r3;
    y1 = ((r1 & r2) | (r1 & r3) | (r2 & r3)) << 1;
    x2 = x1 ^ y1 ^ r4;
    y2 = ((x1 & y1) | (x1 & r4) | (y1 & r4)) << 1;
    x3 = x2 ^ y2 ^ k;
    y3 = ((x2 & y2) | (x2 & k) | (y2 & k)) << 1;
    t  = x3 + y3;
    return t[16:14];
  endfunction

  // One butterfly output before its adder: four 16-bit rows, already
  // negated where needed, and a small correction (0 to 15)
  typedef struct packed {
    logic [3:0][15:0] row;
    logic [3:0]       corr;
  } lane_t;

  // Rounded full-precision pair sum from the upper halves and pair_low
  function automatic lane_t prep_pair(input rnd_t x1, input rnd_t x2, input logic [2:0] low,
                                      input cpa_t ctl, input logic bias8);
    lane_t l;
    l.row[0] = ctl.neg1 ? ~x1.hs : x1.hs;
    l.row[1] = ctl.neg1 ? ~x1.hc : x1.hc;
    l.row[2] = ctl.use2 ? (ctl.neg2 ? ~x2.hs : x2.hs) : 16'd0;
    l.row[3] = ctl.use2 ? (ctl.neg2 ? ~x2.hc : x2.hc) : 16'd0;
    l.corr   = {bias8, low};
    return l;
  endfunction

  // +-A +- B, each a rounded rotation output or a 16-bit value. A negated
  // term -(hs + hc + cr) is ~hs + ~hc + 2 - cr and a negated value ~v + 1.
  function automatic lane_t prep_bf(input rnd_t a, input logic a_round, input logic a_neg,
                                    input rnd_t b, input logic b_round, input logic b_neg,
                                    input logic b_use, input logic bias8);
    lane_t      l;
    logic [1:0] ca;
    logic [1:0] cb;
    l.row[0] = a_neg ? ~a.hs : a.hs;
    l.row[1] = a_round ? (a_neg ? ~a.hc : a.hc) : '0;
    l.row[2] = b_use ? (b_neg ? ~b.hs : b.hs) : '0;
    l.row[3] = (b_use && b_round) ? (b_neg ? ~b.hc : b.hc) : '0;
    ca = a_round ? (a_neg ? 2'd2 - a.cr : a.cr) : {1'b0, a_neg};
    cb = !b_use ? 2'd0 : b_round ? (b_neg ? 2'd2 - b.cr : b.cr) : {1'b0, b_neg};
    l.corr = {bias8, 3'({1'b0, ca} + {1'b0, cb})};
    return l;
  endfunction

  function automatic logic [15:0] lane_sum(input lane_t l);
    return sum4(l.row, l.corr);
  endfunction

  // A lane with its first three rows folded into a carry-save pair, the
  // fourth row moved up and row 3 zero, and its carry-save sum
  function automatic lane_t lane_fold(input lane_t l);
    lane_t       f;
    logic [31:0] t;
    t        = csa(l.row[0], l.row[1], l.row[2]);
    f.row[0] = t[31:16];
    f.row[1] = t[15:0];
    f.row[2] = l.row[3];
    f.row[3] = '0;
    f.corr   = l.corr;
    return f;
  endfunction

  function automatic logic [31:0] folded_pair(input lane_t f);
    logic [31:0] t;
    t = csa(f.row[0], f.row[1], f.row[2]);
    return csa(t[31:16], t[15:0], {12'd0, f.corr});
  endfunction

  // The same in one stage
  function automatic logic [15:0] butterfly(input rnd_t a, input logic a_round, input logic a_neg,
                                            input rnd_t b, input logic b_round, input logic b_neg,
                                            input logic b_use);
    return lane_sum(prep_bf(a, a_round, a_neg, b, b_round, b_neg, b_use, 1'b0));
  endfunction

  // Round2 by shift, then saturate to -256..255. Shift 0 (lossless
  // columns) saturates only.
  function automatic logic [8:0] residual(input logic [15:0] x, input logic [2:0] shift);
    logic signed [16:0] t;
    logic signed [16:0] r;
    t = 17'($signed(x)) + ((shift == 3'd0) ? 17'sd0 : (17'sd1 <<< (shift - 3'd1)));
    r = t >>> shift;
    if (r > 17'sd255) return 9'h0FF;
    if (r < -17'sd256) return 9'h100;
    return r[8:0];
  endfunction

  // Residual of a 4x4 column from z = wrap16(x + 8), x the wrapped column
  // value: Round2(x, 4) is z >>> 4, except where x + 8 wrapped.
  function automatic logic [8:0] residual_z(input logic [15:0] z);
    logic signed [11:0] r;
    r = z[15:4];
    if (z[15:3] == 13'h1000) return 9'h0FF;
    if (r > 12'sd255) return 9'h0FF;
    if (r < -12'sd256) return 9'h100;
    return r[8:0];
  endfunction

  // --------------------------------------------------------------------------
  // 4x4 residuals from a carry-save pair
  // --------------------------------------------------------------------------

  // Residual of z = s + c (carries k from carry16), saturated to -256 to
  // 255. DCT and ADST columns hold z = wrap16(x + 8) and give z[12:4],
  // lossless columns hold x and give x[8:0]. The range is decided beside the
  // prefix adder for both values of the carry into the field's lowest bit
  // (bit 12, or bit 8 for lossless), and that carry picks the result last.
  // A field is all zeros (ones) when each bit matches the carry that the bit
  // below gives as a zero (one). z from 0x8000 to 0x8007 comes from a large
  // positive x whose x + 8 wrapped, and gives 255.
  function automatic logic [8:0] quad_residual(input logic [15:0] s, input logic [15:0] c,
                                               input logic [15:0] k, input logic lossless);
    logic [15:0]     p;
    logic [15:0]     g;
    logic [15:0]     z;
    logic [15:0]     zero;
    logic [15:0]     ones;
    logic            dct_zero;
    logic            dct_ones;
    logic            wht_zero;
    logic            wht_ones;
    logic            wrap;
    logic            dct_gen;
    logic            dct_prop;
    logic            wht_gen;
    logic            wht_prop;
    logic [1:0]      dct_sign;
    logic [1:0]      wht_sign;
    logic [1:0][8:0] r;
    logic            pick;
    p = s ^ c;
    g = s & c;
    z = p ^ k;
    zero[0] = 1'b0;
    ones[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      zero[i] = ~(p[i] ^ (s[i-1] | c[i-1]));
      ones[i] = p[i] ^ g[i-1];
    end
    dct_zero = &zero[15:13];
    dct_ones = &ones[15:13];
    wht_zero = &zero[15:9];
    wht_ones = &ones[15:9];
    wrap     = ~zero[15] & (&zero[14:4]) & ~z[3];

    // Sign bit for each carry into the field, from the field's generate and
    // propagate terms up to bit 14
    dct_gen  = g[14] | (p[14] & g[13]) | (p[14] & p[13] & g[12]);
    dct_prop = &p[14:12];
    wht_gen  = dct_gen | (dct_prop & (g[11] | (p[11] & g[10]) | (p[11] & p[10] & g[9])
                                      | (p[11] & p[10] & p[9] & g[8])));
    wht_prop = &p[14:8];
    dct_sign = {p[15] ^ (dct_gen | dct_prop), p[15] ^ dct_gen};
    wht_sign = {p[15] ^ (wht_gen | wht_prop), p[15] ^ wht_gen};

    // Result for each carry
    for (int cin = 0; cin < 2; cin++) begin
      logic low_dct;
      logic low_wht;
      logic take_dct;
      logic take_wht;
      logic high;
      logic low;
      logic [8:0] v;
      low_dct  = p[12] ^ (cin == 1);
      low_wht  = p[8] ^ (cin == 1);
      take_dct = ~lossless & (low_dct ? dct_ones : dct_zero);
      take_wht = lossless & (low_wht ? wht_ones : wht_zero);
      high     = ~take_dct & ~take_wht
               & (lossless ? ~wht_sign[cin] : (~dct_sign[cin] | wrap));
      low      = ~take_dct & ~take_wht & ~high;
      for (int b = 0; b < 8; b++) begin
        v[b] = (take_dct & z[b+4]) | (take_wht & z[b]) | high;
      end
      v[8]   = (take_dct & low_dct) | (take_wht & low_wht) | low;
      r[cin] = v;
    end

    pick = lossless ? k[8] : k[12];
    return pick ? r[1] : r[0];
  endfunction

  // Nonzero digits of c in canonical signed-digit form, as ipr_xform_rot
  // deals them out
  function automatic int csd_weight(input int c);
    int v;
    int n;
    v = c;
    n = 0;
    while (v != 0) begin
      if (v % 2 != 0) begin
        v = (((v % 4) + 4) % 4 == 1) ? v - 1 : v + 1;
        n++;
      end
      v = v / 2;
    end
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // 4-point ADST input sum
  // --------------------------------------------------------------------------

  // sinpi(3/9) scales x0 - x2 + x3 wrapped to 16 bits. The networks add the
  // products of the three inputs in one tree instead, and put the wrap back
  // after rounding: taking k * 65536 off the sum takes exactly 53508 * k off
  // Round2 of its product by 13377.
  localparam int SINPI_3_9 = 13377;

  // Carry-save pair {s, m} of x0 + ~x2 + x3, m unshifted, so that
  // x0 - x2 + x3 = s + 2m + 1
  function automatic logic [31:0] adst4_pair(input logic [15:0] x0, input logic [15:0] x2,
                                             input logic [15:0] x3);
    logic [15:0] n2;
    n2 = ~x2;
    return {x0 ^ n2 ^ x3, (x0 & n2) | (x0 & x3) | (n2 & x3)};
  endfunction

  // Term that puts the wrap back, -53508 * k wrapped to 16 bits, for
  // k = +1 above 32767 and k = -1 below -32768
  function automatic logic [15:0] adst4_wrap(input logic [31:0] pair);
    logic [17:0] s;
    logic [17:0] c;
    logic [17:0] v;
    s = {{2{pair[31]}}, pair[31:16]};
    c = {pair[15], pair[15:0], 1'b0};
    v = s + c + 18'd1;
    if (!v[17] && v[16:15] != 2'b00) return 16'd12028;
    if (v[17] && v[16:15] != 2'b11) return 16'd53508;
    return 16'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Inverse WHT
  // --------------------------------------------------------------------------

  // Carry-save pair of t0 + t1 - t2 + t3 - 1 of a 4-point inverse WHT of t
  // (inputs already shifted), formed a stage ahead of its adder
  function automatic logic [31:0] wht_pair(input logic [3:0][15:0] t);
    logic [31:0] sum_w;
    sum_w = csa(t[0], t[1], ~t[2]);
    return csa(sum_w[31:16], sum_w[15:0], t[3]);
  endfunction

  // Terms of the last adds of the inverse WHT: P = t0 + t1 + t3 and
  // Q = t2 - t3 - t1 as carry-save values, e = (t0 + t1 - t2 + t3) >> 1 from
  // the pair above, t1 and t3. The outputs are P - e, e - t3, e - t1 and
  // Q + e, every value wrapped to 16 bits.
  function automatic rnd_t [4:0] wht_terms(input logic [3:0][15:0] t, input logic [31:0] pair);
    logic [31:0] sum_p;
    logic [31:0] sum_q;
    logic [15:0] w;
    rnd_t [4:0]  r;
    sum_p   = csa(t[0], t[1], t[3]);
    sum_q   = csa(t[2], ~t[3], ~t[1]);
    w       = add16(pair[31:16], pair[15:0], 1'b1);
    r[0].hs = sum_p[31:16];
    r[0].hc = sum_p[15:0];
    r[0].cr = 2'd0;
    r[1].hs = sum_q[31:16];
    r[1].hc = sum_q[15:0];
    r[1].cr = 2'd2;
    r[2]    = plain({w[15], w[15:1]});
    r[3]    = plain(t[1]);
    r[4]    = plain(t[3]);
    return r;
  endfunction

  // Inputs from lanes in the 4x4 gather order (x0, x2, x1, x3). Row inputs of
  // a lossless block are shifted right by 2, column inputs not.
  function automatic logic [3:0][15:0] wht_inputs(input logic [3:0][15:0] lanes, input logic col);
    logic [3:0][15:0] t;
    logic [3:0][15:0] r;
    t = {lanes[3], lanes[1], lanes[2], lanes[0]};
    for (int i = 0; i < 4; i++) begin
      logic [15:0] v;
      v    = t[i];
      r[i] = col ? v : {v[15], v[15], v[15:2]};
    end
    return r;
  endfunction

endpackage
