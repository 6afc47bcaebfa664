// ============================================================================
// clock_gate.sv : ASAP7 ICG behaviour for the scan simulation
// ============================================================================

// The kit's Liberty gives the ICG cells as a state table, which read_liberty
// does not model, so every ICG master of a netlist gets a wrapper around
// this module. The enable latch is open while CLK is low.
module asap7_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
