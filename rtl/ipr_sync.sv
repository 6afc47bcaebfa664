// ============================================================================
// ipr_sync.sv : two-flip-flop level synchronizer
// ============================================================================

// No reset: the level comes from the other domain, whose own reset sets it,
// so a reset of this side must not replace it with a value of its own.
module ipr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
