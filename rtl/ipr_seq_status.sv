// ============================================================================
// ipr_seq_status.sv : error bits and counters
// ============================================================================

module ipr_seq_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        err_beat_count,
  input  logic        err_command,
  input  logic        err_frame_size,
  input  logic        err_inter_frame,
  input  logic        error_clear,
  input  logic        frame_started,
  input  logic        block_done,
  input  logic        busy_in,
  output logic [68:0] status
);

  logic        busy;
  logic [3:0]  error;
  logic [31:0] frame_count;
  logic [31:0] block_count;
  logic        frame_seen;
  logic        block_seen;

  // Counters carry from byte to byte, so the carry is a short AND chain
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic step);
    logic [3:0] carry;
    carry[0] = step;
    for (int b = 1; b < 4; b++) begin
      carry[b] = carry[b-1] & (&value[8*b-8 +: 8]);
    end
    for (int b = 0; b < 4; b++) begin
      count_up[8*b +: 8] = value[8*b +: 8] + {7'b0, carry[b]};
    end
  endfunction

  // Count events are registered before the increment
  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      error       <= '0;
      frame_count <= '0;
      block_count <= '0;
      frame_seen  <= 1'b0;
      block_seen  <= 1'b0;
    end else begin
      busy        <= busy_in;
      frame_seen  <= frame_started;
      block_seen  <= block_done;
      frame_count <= count_up(frame_count, frame_seen);
      block_count <= count_up(block_count, block_seen);
      if (error_clear) begin
        error <= '0;
      end else begin
        error <= error | {err_inter_frame, err_frame_size, err_command, err_beat_count};
      end
    end
  end

  assign status = {busy, error, frame_count, block_count};

endmodule
