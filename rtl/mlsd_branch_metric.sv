// Branch metrics of one sample and their pairwise differences, two stages ahead of a recursion.
module mlsd_branch_metric #(
  parameter int ORIENTATION = mlsd_pkg::ORIENTATION_FORWARD
) (
  input  logic                 clk,
  input  logic [7:0]           sample,
  input  logic [3:0][3:0][8:0] level,      // expected level [previous][current]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 transpose,  // ORIENTATION_SELECTED only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0][3:0][5:0] branch,  // [state][candidate]
  output logic [3:0][5:0][6:0] delta    // [state][pair]
);

  // min(63, |y - E| >> 1)
  function automatic logic [5:0] branch_metric(input logic [7:0] y,
                                               input logic [8:0] expected);
    logic [9:0] difference;
    logic [9:0] magnitude;
    logic [8:0] half;
    difference = {{2{y[7]}}, y} - {expected[8], expected};
    magnitude = difference[9] ? -difference : difference;
    half = 9'(magnitude >> 1);
    branch_metric = (|half[8:6]) ? 6'd63 : half[5:0];
  endfunction

  // METRICS
  logic [3:0][3:0][5:0] metric_next;
  logic [3:0][3:0][5:0] metric;       // [previous][current]
  logic [3:0][3:0][5:0] oriented;
  logic [3:0][5:0][6:0] delta_next;

  for (genvar p = 0; p < 4; p++) begin : g_previous
    for (genvar c = 0; c < 4; c++) begin : g_current
      assign metric_next[p][c] = branch_metric(sample, level[p][c]);
    end
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

  // ORIENTATION
  for (genvar s = 0; s < 4; s++) begin : g_state
    for (genvar i = 0; i < 4; i++) begin : g_candidate
      if (ORIENTATION == mlsd_pkg::ORIENTATION_SELECTED) begin : g_selected
        assign oriented[s][i] = transpose ? metric[i][s] : metric[s][i];
      end
      else if (ORIENTATION == mlsd_pkg::ORIENTATION_BACKWARD) begin : g_backward
        assign oriented[s][i] = metric[s][i];
      end
      else begin : g_forward
        assign oriented[s][i] = metric[i][s];
      end
    end
  end

  // DIFFERENCES
  for (genvar s = 0; s < 4; s++) begin : g_difference
    assign delta_next[s][0] = {1'b0, oriented[s][0]} - {1'b0, oriented[s][1]};
    assign delta_next[s][1] = {1'b0, oriented[s][0]} - {1'b0, oriented[s][2]};
    assign delta_next[s][2] = {1'b0, oriented[s][0]} - {1'b0, oriented[s][3]};
    assign delta_next[s][3] = {1'b0, oriented[s][1]} - {1'b0, oriented[s][2]};
    assign delta_next[s][4] = {1'b0, oriented[s][1]} - {1'b0, oriented[s][3]};
    assign delta_next[s][5] = {1'b0, oriented[s][2]} - {1'b0, oriented[s][3]};
  end

  always_ff @(posedge clk) begin
    branch <= oriented;
    delta <= delta_next;
  end

endmodule
