// ============================================================================
// ipr_xform_rot.sv : rotation products, first levels of the tree
// ============================================================================

module ipr_xform_rot #(
  parameter int                 NSET   = 1,
  parameter logic [64*NSET-1:0] COEF   = '0,
  parameter int                 CUT    = 4,
  parameter int                 COPIES = 1
) (
  input  logic [COPIES-1:0][NSET-1:0] sel,
  input  logic [15:0]                 a,
  input  logic [15:0]                 b,
  output logic [CUT-1:0][29:0]        p_rows,
  output logic [CUT-1:0][29:0]        q_rows
);

  // --------------------------------------------------------------------------
  // Canonical signed digits of the constants
  // --------------------------------------------------------------------------

  // COEF holds four signed 16-bit constants a set, set 0 and its c1 in the
  // top bits. It is a flat vector because Icarus takes no array parameters.
  function automatic int coef(input int k);
    logic signed [15:0] c;
    c = COEF[16*(4*NSET-1-k) +: 16];
    return int'(c);
  endfunction

  // Digit r of c, lowest first: bit 5 is the sign, bits 4:0 the shift, and
  // 6'h3F marks a missing digit.
  function automatic logic [5:0] csd_digit(input int c, input int r);
    int v;
    int n;
    int i;
    logic [5:0] d;
    d = 6'h3F;
    v = c;
    n = 0;
    i = 0;
    while (v != 0) begin
      if (v % 2 != 0) begin
        if (((v % 4) + 4) % 4 == 1) begin
          if (n == r) d = {1'b0, 5'(i)};
          v = v - 1;
        end else begin
          if (n == r) d = {1'b1, 5'(i)};
          v = v + 1;
        end
        n++;
      end
      v = v / 2;
      i++;
    end
    return d;
  endfunction

  function automatic int csd_count(input int c);
    int n;
    n = 0;
    for (int r = 0; r < 16; r++) begin
      if (csd_digit(c, r) != 6'h3F) n++;
    end
    return n;
  endfunction

  function automatic int max_count(input int k);
    int n;
    n = 0;
    for (int m = 0; m < NSET; m++) begin
      if (csd_count(coef(4*m+k)) > n) n = csd_count(coef(4*m+k));
    end
    return n;
  endfunction

  // Rows are the biased operand {~x[15], x[14:0]}, so each product leaves a
  // constant that is added back once per set.
  function automatic logic [29:0] correction(input int c);
    logic [29:0] k;
    logic [5:0]  d;
    k = '0;
    for (int r = 0; r < 16; r++) begin
      d = csd_digit(c, r);
      if (d != 6'h3F) begin
        k = k - (30'd32768 << d[4:0]);
        if (d[5]) k = k + (30'd1 << d[4:0]);
      end
    end
    return k;
  endfunction

  localparam int N0 = max_count(0);
  localparam int N1 = max_count(1);
  localparam int N2 = max_count(2);
  localparam int N3 = max_count(3);
  localparam int NP = N0 + N1 + 1;
  localparam int NQ = N2 + N3 + 1;
  localparam int NR = NP + NQ;

  // Digit tables and corrections, fixed at elaboration. Digit r of constant
  // k of set m starts at bit 6*(32*m + 8*k + r), correction k of set m at
  // bit 30*(2*m + k).
  function automatic logic [192*NSET-1:0] digit_table();
    logic [192*NSET-1:0] t;
    for (int m = 0; m < NSET; m++) begin
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < 8; r++) begin
          t[6*(32*m+8*k+r) +: 6] = csd_digit(coef(4*m+k), r);
        end
      end
    end
    return t;
  endfunction

  function automatic logic [60*NSET-1:0] offset_table();
    logic [60*NSET-1:0] t;
    for (int m = 0; m < NSET; m++) begin
      t[60*m +: 30]    = correction(coef(4*m)) + correction(coef(4*m+1));
      t[60*m+30 +: 30] = correction(coef(4*m+2)) + correction(coef(4*m+3));
    end
    return t;
  endfunction

  localparam logic [192*NSET-1:0] DIGIT  = digit_table();
  localparam logic [60*NSET-1:0]  OFFSET = offset_table();

  function automatic logic [5:0] digit(input int m, input int k, input int r);
    return DIGIT[6*(32*m+8*k+r) +: 6];
  endfunction

  function automatic logic [29:0] offset(input int m, input int k);
    return OFFSET[30*(2*m+k) +: 30];
  endfunction

  // --------------------------------------------------------------------------
  // Select copies
  // --------------------------------------------------------------------------

  // Rows 0 to NP - 1 are the P rows (digits of constants 0 and 1, then the
  // P correction), rows NP to NR - 1 the Q rows in the same order.
  function automatic logic has_term(input int m, input int r);
    if (r < N0)      return digit(m, 0, r) != 6'h3F;
    if (r < NP - 1)  return digit(m, 1, r - N0) != 6'h3F;
    if (r == NP - 1) return offset(m, 0) != '0;
    if (r < NP + N2) return digit(m, 2, r - NP) != 6'h3F;
    if (r < NR - 1)  return digit(m, 3, r - NP - N2) != 6'h3F;
    return offset(m, 1) != '0;
  endfunction

  // The rows that set m uses are dealt out evenly over the copies of its
  // select, so that each copy drives about the same number of gates. Copy
  // of set m and row r at bit 8*(NR*m + r).
  function automatic logic [8*NR*NSET-1:0] copy_table();
    logic [8*NR*NSET-1:0] t;
    int used;
    int i;
    t = '0;
    for (int m = 0; m < NSET; m++) begin
      used = 0;
      for (int r = 0; r < NR; r++) begin
        if (has_term(m, r)) used++;
      end
      i = 0;
      for (int r = 0; r < NR; r++) begin
        if (has_term(m, r)) begin
          t[8*(NR*m+r) +: 8] = 8'(i * COPIES / used);
          i++;
        end
      end
    end
    return t;
  endfunction

  localparam logic [8*NR*NSET-1:0] COPY = copy_table();

  function automatic logic take(input logic [COPIES-1:0][NSET-1:0] s, input int m, input int r);
    logic [NSET-1:0] one;
    one = s[COPY[8*(NR*m+r) +: 8]];
    return one[m];
  endfunction

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [15:0] a_bias;
  logic [15:0] b_bias;

  assign a_bias = {~a[15], a[14:0]};
  assign b_bias = {~b[15], b[14:0]};

  function automatic logic [29:0] term(input logic [15:0] x, input logic [5:0] d);
    logic [29:0] t;
    if (d == 6'h3F) begin
      t = '0;
    end else if (d[5]) begin
      t = {14'd0, x ^ 16'hFFFF} << d[4:0];
    end else begin
      t = {14'd0, x} << d[4:0];
    end
    return t;
  endfunction

  logic [NP-1:0][29:0] p_all;
  logic [NQ-1:0][29:0] q_all;

  always_comb begin
    p_all = '0;
    q_all = '0;
    for (int m = 0; m < NSET; m++) begin
      for (int r = 0; r < N0; r++) begin
        if (take(sel, m, r)) p_all[r] = p_all[r] | term(a_bias, digit(m, 0, r));
      end
      for (int r = 0; r < N1; r++) begin
        if (take(sel, m, N0 + r)) p_all[N0+r] = p_all[N0+r] | term(b_bias, digit(m, 1, r));
      end
      for (int r = 0; r < N2; r++) begin
        if (take(sel, m, NP + r)) q_all[r] = q_all[r] | term(a_bias, digit(m, 2, r));
      end
      for (int r = 0; r < N3; r++) begin
        if (take(sel, m, NP + N2 + r)) q_all[N2+r] = q_all[N2+r] | term(b_bias, digit(m, 3, r));
      end
      if (take(sel, m, NP - 1)) p_all[NP-1] = p_all[NP-1] | offset(m, 0);
      if (take(sel, m, NR - 1)) q_all[NQ-1] = q_all[NQ-1] | offset(m, 1);
    end
  end

  // --------------------------------------------------------------------------
  // Compression to CUT rows; the rest of the tree follows the register
  // --------------------------------------------------------------------------

  ipr_xform_csa #(
    .ROWS  (NP),
    .OUT   (CUT),
    .WIDTH (30)
  ) u_p_tree (
    .rows (p_all),
    .out  (p_rows)
  );

  ipr_xform_csa #(
    .ROWS  (NQ),
    .OUT   (CUT),
    .WIDTH (30)
  ) u_q_tree (
    .rows (q_all),
    .out  (q_rows)
  );

endmodule
