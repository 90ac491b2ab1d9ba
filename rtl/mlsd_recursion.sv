// Four-state radix-4 recursion with its single-cycle metric loop.
module mlsd_recursion (
  input  logic                 clk,
  input  logic                 start,       // load start_metric
  input  logic [3:0][8:0]      start_metric,
  input  logic                 advance,     // take one trellis step
  input  logic [3:0][3:0][5:0] branch,      // [state][candidate]
  input  logic [3:0][5:0][6:0] delta,       // [state][pair]
  output logic [3:0][8:0]      metric
);

  logic [3:0][8:0] next_metric;

  for (genvar s = 0; s < 4; s++) begin : g_state
    mlsd_acs_radix4 u_acs (
      .metric     (metric),
      .branch     (branch[s]),
      .delta      (delta[s]),
      .next_metric(next_metric[s])
    );
  end

  // METRIC LOOP
  // No normalization: the metrics wrap modulo 512 and every compare reads the
  // sign of a difference.
  always_ff @(posedge clk) begin
    if (start) begin
      metric <= start_metric;
    end else if (advance) begin
      metric <= next_metric;
    end
  end

endmodule
