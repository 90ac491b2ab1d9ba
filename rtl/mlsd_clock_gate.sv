// Root clock gate, the kit's integrated clock-gating cell.
module mlsd_clock_gate (
  input  logic clk,
  input  logic enable,       // launched by a flop of clk
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
