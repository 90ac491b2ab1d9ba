// Behaviour of the kit's 64x28 single-port SRAM for the project's own simulations.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] memory [0:63];

  // A write replaces the word and returns the old one, as the macro does. Without
  // ce_in the output is undefined.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 28'bx;
    end
  end

endmodule
