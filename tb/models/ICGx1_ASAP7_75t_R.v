// Behaviour of the kit's clock-gating cell for the project's own simulations.

// EDGE COUNT
// Every root clock gate of the block is this cell, so the count is the clock activity behind all
// of them, which the testbench holds to zero while the block is idle with every engine disabled.
package clock_gate_activity_pkg;
  longint gated_edges = 0;

  function automatic void count_edge();
    gated_edges = gated_edges + 1;
  endfunction
endpackage

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  import clock_gate_activity_pkg::*;
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(*) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  always @(posedge GCLK) count_edge();

endmodule
