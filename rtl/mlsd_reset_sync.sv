// Two-flop reset synchronizer; assertion and release both follow the clock.
module mlsd_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= raw_rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst_n = reset_stage2;

endmodule
