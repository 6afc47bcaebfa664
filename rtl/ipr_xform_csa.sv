// ============================================================================
// ipr_xform_csa.sv : carry-save adder tree, N rows down to OUT rows
// ============================================================================

module ipr_xform_csa #(
  parameter int ROWS  = 3,
  parameter int OUT   = 2,
  parameter int WIDTH = 30
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [OUT-1:0][WIDTH-1:0]  out
);

  function automatic int rows_after(input int n, input int levels);
    int k;
    k = n;
    for (int i = 0; i < levels; i++) begin
      if (k > OUT) begin
        k = (k / 3) * 2 + (k % 3);
      end
    end
    return k;
  endfunction

  function automatic int tree_depth(input int n);
    int d;
    int k;
    d = 0;
    k = n;
    while (k > OUT) begin
      k = (k / 3) * 2 + (k % 3);
      d++;
    end
    return d;
  endfunction

  localparam int DEPTH = tree_depth(ROWS);
  localparam int LAST  = rows_after(ROWS, DEPTH);

  logic [ROWS-1:0][WIDTH-1:0] level [DEPTH+1];

  assign level[0] = rows;

  for (genvar d = 0; d < DEPTH; d++) begin : g_level
    localparam int N = rows_after(ROWS, d);
    localparam int G = N / 3;
    localparam int M = 2 * G + N % 3;

    for (genvar g = 0; g < G; g++) begin : g_add
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;
      assign x = level[d][3*g];
      assign y = level[d][3*g+1];
      assign z = level[d][3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign level[d+1][2*g]   = x ^ y ^ z;
      assign level[d+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < N % 3; r++) begin : g_keep
      assign level[d+1][2*G+r] = level[d][3*G+r];
    end

    for (genvar r = M; r < ROWS; r++) begin : g_zero
      assign level[d+1][r] = '0;
    end
  end

  // Rows past the last level's count are zero.
  for (genvar r = 0; r < OUT; r++) begin : g_out
    if (r < LAST && r < ROWS) begin : g_row
      assign out[r] = level[DEPTH][r];
    end else begin : g_none
      assign out[r] = '0;
    end
  end

endmodule
