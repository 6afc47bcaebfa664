// ============================================================================
// ipr_xform_stub.sv : transform engine stand-in for the unit bench
// ============================================================================

// Takes coefficient beats and returns N*N/4 residual beats per transform
// block, in order. A 4x4 block's first residual beat reaches the adder six
// cycles after the engine took its last coefficient beat, so at edge a + 8
// for a block whose first beat was accepted at the pins at edge a, as the
// engine's 4x4 schedule does. A larger block's comes nine cycles after, the
// time of the transpose SRAM write and read.
module ipr_xform #(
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

  localparam int DEPTH = 64;

  bit          stall_random;
  bit          stall_all;
  logic        stall;
  int          cycle;
  int          block_beats [DEPTH];
  int          block_time  [DEPTH];
  int          head;
  int          tail;
  int          beats_done;

  always @(posedge clk) begin
    stall <= stall_random && ($urandom_range(3) == 0);
  end

  assign xf_ready = ~stall & ~stall_all & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      cycle      <= 0;
      head       <= 0;
      tail       <= 0;
      beats_done <= 0;
    end else begin
      cycle <= cycle + 1;
      if (xf_valid && xf_ready && xf_last) begin
        block_beats[tail % DEPTH] <= 4 << (2 * xf_size);
        block_time[tail % DEPTH]  <= cycle + ((xf_size == 2'd0) ? 6 : 9);
        tail                      <= tail + 1;
      end
      if (rs_valid && rs_ready) begin
        if (rs_last) begin
          head       <= head + 1;
          beats_done <= 0;
        end else begin
          beats_done <= beats_done + 1;
        end
      end
    end
  end

  assign rs_valid = (head != tail) && (cycle >= block_time[head % DEPTH]);
  assign rs_last  = (beats_done == block_beats[head % DEPTH] - 1);
  assign rs_data  = '0;

endmodule
