// ============================================================================
// scan_tb.sv : shift test of every vp9_ipr scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // LENGTH and INVERTED of each chain, as traced from the netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int LONGEST = longest_chain();

  // Every chain passes out more bits than the longest chain holds.
  localparam int CYCLES = 2 * LONGEST + 1;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // ---------------------------------------------------------------------------
  // Block under test
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_cmd;
  logic [127:0] coef_data;
  logic         inter_valid;
  logic         inter_ready;
  logic         inter_first;
  logic [3:0]   inter_frame;
  logic [31:0]  inter_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic [11:0]  pix_x;
  logic [11:0]  pix_y;
  logic [1:0]   pix_plane;
  logic         pix_last;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vp9_ipr dut (.*);

  // Both clocks at the shift period of 10 ns. No path joins the two
  // domains while shifting, so they run in phase.
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // SE must keep every flip-flop off its D input, so the functional
  // inputs change at random while the chains shift.
  task automatic randomize_inputs();
    coef_valid  = 1'($urandom);
    coef_cmd    = 1'($urandom);
    coef_data   = {$urandom, $urandom, $urandom, $urandom};
    inter_valid = 1'($urandom);
    inter_first = 1'($urandom);
    inter_frame = 4'($urandom);
    inter_data  = $urandom;
    pix_ready   = 1'($urandom);
    cfg_req     = 1'($urandom);
    cfg_we      = 1'($urandom);
    cfg_addr    = 16'($urandom);
    cfg_wdata   = $urandom;
  endtask

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  // The bit driven at cycle t leaves scan_out LENGTH cycles later,
  // inverted when the chain inverts. Bits still in the chain from before
  // the pass are not compared.
  task automatic shift_pass(input logic reset_level);
    logic expected;

    rst_n     = reset_level;
    cfg_rst_n = reset_level;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1357_9bdf + 32'(chain) * 32'h0102_0408 + 32'(reset_level);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 4) begin
              $display("chain %0d: cycle %0d of pass with resets at %0d, scan_out %b, expected %b",
                       chain, cycle, reset_level, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain]        = lfsr_next(lfsr[chain]);
      end
      randomize_inputs();
    end
  endtask

  // The shift constraints leave both resets free, so the pattern is
  // shifted once with them released and once with them asserted.
  initial begin
    string failed = "";

    scan_en = 1'b1;
    scan_in = '0;
    randomize_inputs();

    shift_pass(1'b1);
    shift_pass(1'b0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, LENGTH[chain], checked[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] <= 2 * LONGEST) begin
        failed = {failed, $sformatf("%s chain %0d with %0d wrong and %0d unknown of %0d bits",
                                    failed == "" ? ":" : ",", chain, wrong[chain], unknown[chain],
                                    checked[chain])};
      end
    end
    if (failed != "") begin
      $display("SHIFT FAIL%s", failed);
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
