// Max-log unit: branch totals, minimum per data symbol and the two Gray-bit LLRs.
module mlsd_max_log (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 valid,
  input  logic                 first,   // symbol 63
  input  logic [3:0][5:0]      alpha,   // A(k) relative to its smallest state
  input  logic [3:0][3:0][5:0] branch,  // BM(p, c) [previous][current]
  input  logic [3:0][8:0]      beta,    // B(k+1), modulo 512
  output logic                 llr_valid,
  output logic                 llr_first,
  output logic [11:0]          llr,     // MSB LLR in 11:6, LSB LLR in 5:0
  output logic                 busy
);

  import mlsd_pkg::*;

  // All sums are taken modulo 512. The totals of a step spread by at most 189,
  // so every compare and difference below is exact in 9 bits. The data stages
  // run free; their inputs hold still between windows.

  function automatic logic less(input logic [8:0] a, input logic [8:0] b);
    logic signed [8:0] difference;
    difference = a - b;
    less = difference < 0;
  endfunction

  function automatic logic [8:0] smaller(input logic [8:0] a, input logic [8:0] b);
    smaller = less(a, b) ? a : b;
  endfunction

  // four-way minimum from six parallel compares
  function automatic logic [8:0] smallest(input logic [3:0][8:0] value);
    logic [5:0] less_pair;
    logic [3:0] winner;
    less_pair[0] = less(value[0], value[1]);
    less_pair[1] = less(value[0], value[2]);
    less_pair[2] = less(value[0], value[3]);
    less_pair[3] = less(value[1], value[2]);
    less_pair[4] = less(value[1], value[3]);
    less_pair[5] = less(value[2], value[3]);
    winner[0] = less_pair[0] & less_pair[1] & less_pair[2];
    winner[1] = ~less_pair[0] & less_pair[3] & less_pair[4];
    winner[2] = ~less_pair[1] & ~less_pair[3] & less_pair[5];
    winner[3] = ~less_pair[2] & ~less_pair[4] & ~less_pair[5];
    smallest = '0;
    for (int i = 0; i < 4; i++) begin
      smallest = smallest | ({9{winner[i]}} & value[i]);
    end
  endfunction

  localparam logic signed [8:0] LLR_LIMIT = 9'(LLR_MAX);

  function automatic logic [5:0] saturated(input logic signed [8:0] value);
    if (value > LLR_LIMIT) begin
      saturated = 6'(LLR_LIMIT);
    end else if (value < -LLR_LIMIT) begin
      saturated = 6'(-LLR_LIMIT);
    end else begin
      saturated = value[5:0];
    end
  endfunction

  // VALID PIPELINE
  logic [2:0] stage_valid;
  logic [2:0] stage_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], valid};
      stage_first <= {stage_first[1:0], valid & first};
      llr_valid <= stage_valid[2];
      llr_first <= stage_first[2];
    end
  end

  assign busy = (|stage_valid) | llr_valid;

  // BRANCH TOTALS
  logic [3:0][3:0][8:0] total_next;
  logic [3:0][3:0][8:0] total;

  for (genvar p = 0; p < 4; p++) begin : g_previous
    for (genvar c = 0; c < 4; c++) begin : g_current
      assign total_next[p][c] = 9'(alpha[p]) + 9'(branch[p][c]) + beta[c];
    end
  end

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // MINIMUM PER DATA SYMBOL
  // symbol d labels the four branches with (p + c) mod 4 = d
  logic [3:0][8:0] symbol_cost;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      symbol_cost[d] <= smallest({total[3][(d-3)&3], total[2][(d-2)&3], total[1][(d-1)&3], total[0][d]});
    end
  end

  // MINIMUM PER BIT VALUE
  logic [8:0] cost_msb_zero;  // d = 0, 1
  logic [8:0] cost_msb_one;   // d = 2, 3
  logic [8:0] cost_lsb_zero;  // d = 0, 3
  logic [8:0] cost_lsb_one;   // d = 1, 2

  always_ff @(posedge clk) begin
    cost_msb_zero <= smaller(symbol_cost[0], symbol_cost[1]);
    cost_msb_one <= smaller(symbol_cost[2], symbol_cost[3]);
    cost_lsb_zero <= smaller(symbol_cost[0], symbol_cost[3]);
    cost_lsb_one <= smaller(symbol_cost[1], symbol_cost[2]);
  end

  // LLRS
  logic [8:0] difference_msb;
  logic [8:0] difference_lsb;

  assign difference_msb = cost_msb_one - cost_msb_zero;
  assign difference_lsb = cost_lsb_one - cost_lsb_zero;

  always_ff @(posedge clk) begin
    llr <= {saturated(difference_msb), saturated(difference_lsb)};
  end

endmodule
