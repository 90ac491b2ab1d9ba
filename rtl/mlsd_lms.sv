// Decision-directed LMS adaptation of the level offsets and the alpha estimate.
module mlsd_lms #(
  parameter int BEAT_SAMPLES = 8
) (
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,
  input  logic                      beat_valid,           // input register
  input  logic                      beat_start,
  input  logic [8*BEAT_SAMPLES-1:0] beat_data,
  input  logic                      lms_enable,           // registered configuration
  input  logic                      alpha_fixed,
  input  logic [1:0]                alpha_preset,
  input  logic [23:0]               offset,
  output logic [25:0]               target,
  output logic [8:0]                alpha_estimate,
  output logic                      processing
);

  // Stage k runs in the (k+1)-th cycle after a beat is taken: the expected levels in stage 0,
  // sample i through its distances, its best symbols and its decision in stages i+1 to i+3, and
  // the commit in stage 11, so that it lands 12 cycles after the beat was in the input register.
  localparam int STAGES = 12;
  localparam int DISTANCE_STAGE = 1;
  localparam int BEST_STAGE = 2;
  localparam int DECISION_STAGE = 3;
  localparam int COMMIT_STAGE = 11;
  localparam int SUM_BITS = 5;                  // -8..8
  localparam int LATE_SAMPLE = 7;               // read after the next take may reload the snapshot

  // TAKE
  // A window's first beat is taken unless it comes fewer than 8 cycles after the last one taken.
  // Beats are taken while the LMS is off too, and then discarded.
  logic [2:0] holdoff_q;
  logic       take;
  logic       slice;

  assign take = beat_valid & beat_start & (holdoff_q == '0);
  assign slice = take & lms_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end
    else if (take) begin
      holdoff_q <= 3'd7;
    end
    else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 1'b1;
    end
  end

  // STAGE CHAIN
  // Beats are taken at least 8 cycles apart, so every stage below holds one beat at a time.
  logic [STAGES-1:0] stage_q;
  logic              commit;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !lms_enable) begin
      stage_q <= '0;
    end
    else begin
      stage_q <= {stage_q[STAGES-2:0], slice};
    end
  end

  assign commit = stage_q[COMMIT_STAGE];
  assign processing = slice | (|stage_q);

  // TARGET STATE
  // The accumulators and the estimate stay on the ungated clock, because while the LMS is off they
  // follow the configuration in every cycle, also when nothing else runs.
  logic signed [11:0]         accumulator_q [4];
  logic [8:0]                 estimate_q;
  logic [1:0]                 alpha_index_q;
  logic signed [SUM_BITS-1:0] sum_level_q [4];
  logic signed [SUM_BITS-1:0] sum_estimate_q;

  logic signed [11:0] accumulator_next [4];
  logic [8:0]         estimate_next;
  logic [1:0]         nearest_index;

  function automatic logic [8:0] preset_estimate(input logic [1:0] preset);
    case (preset)
      2'd0:    preset_estimate = 9'd128;
      2'd1:    preset_estimate = 9'd160;
      2'd2:    preset_estimate = 9'd192;
      default: preset_estimate = 9'd256;
    endcase
  endfunction

  // commit with clamping
  always_comb begin
    logic signed [12:0] level_sum;
    logic signed [10:0] estimate_sum;

    for (int b = 0; b < 4; b++) begin
      level_sum = 13'(accumulator_q[b]) + 13'($signed({sum_level_q[b], 2'b00}));

      if (!lms_enable) begin
        accumulator_next[b] = {offset[6*b +: 6], 6'b000000};
      end
      else if (!commit) begin
        accumulator_next[b] = accumulator_q[b];
      end
      else if (level_sum > 13'sd2047) begin
        accumulator_next[b] = 12'sd2047;
      end
      else if (level_sum < -13'sd2048) begin
        accumulator_next[b] = -12'sd2048;
      end
      else begin
        accumulator_next[b] = 12'(level_sum);
      end
    end

    estimate_sum = 11'($signed({2'b00, estimate_q})) + 11'(sum_estimate_q);

    if (!lms_enable) begin
      estimate_next = preset_estimate(alpha_preset);
    end
    else if (!commit) begin
      estimate_next = estimate_q;
    end
    else if (estimate_sum < 11'sd0) begin
      estimate_next = 9'd0;
    end
    else if (estimate_sum > 11'sd511) begin
      estimate_next = 9'd511;
    end
    else begin
      estimate_next = 9'(estimate_sum);
    end
  end

  // preset nearest the estimate
  always_comb begin
    if (estimate_next < 9'd144) begin
      nearest_index = 2'd0;
    end
    else if (estimate_next < 9'd176) begin
      nearest_index = 2'd1;
    end
    else if (estimate_next < 9'd224) begin
      nearest_index = 2'd2;
    end
    else begin
      nearest_index = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        accumulator_q[b] <= '0;
      end
      estimate_q <= 9'd192;
      alpha_index_q <= 2'd2;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        accumulator_q[b] <= accumulator_next[b];
      end
      estimate_q <= estimate_next;
      alpha_index_q <= alpha_fixed ? alpha_preset : nearest_index;
    end
  end

  assign target = {alpha_index_q,
                   accumulator_q[3][11:6],
                   accumulator_q[2][11:6],
                   accumulator_q[1][11:6],
                   accumulator_q[0][11:6]};
  assign alpha_estimate = estimate_q;

  // SNAPSHOT
  logic [25:0]       target_q;
  logic signed [7:0] sample_q [BEAT_SAMPLES];

  always_ff @(posedge gated_clk) begin
    if (slice) begin
      target_q <= target;

      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        sample_q[i] <= beat_data[8*i +: 8];
      end
    end
  end

  // EXPECTED LEVELS
  logic signed [8:0] level_q [4][4];

  always_ff @(posedge gated_clk) begin
    if (stage_q[0]) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          level_q[p][c] <= mlsd_pkg::expected_level(2'(p), 2'(c), target_q);
        end
      end
    end
  end

  // DISTANCES
  // All 16 distances of one sample a cycle, so that the decision loop only selects. The last
  // sample is read in the cycle after the next take, so it comes from a copy one cycle old.
  logic signed [7:0] delayed_sample_q;
  logic signed [7:0] sample;
  logic              distance_load;
  // Packed, so that synthesis keeps it as registers: declared unpacked, Yosys took it for a
  // memory and widened it from 4 words of 36 bits to 2 of 72, which renamed its registers.
  logic [3:0][3:0][8:0] distance_q;
  logic [3:0]        negative_q [4];

  always_ff @(posedge gated_clk) begin
    delayed_sample_q <= sample_q[BEAT_SAMPLES-1];
  end

  always_comb begin
    sample = '0;
    for (int i = 0; i < BEAT_SAMPLES; i++) begin
      if (stage_q[DISTANCE_STAGE + i]) begin
        sample = sample | ((i >= LATE_SAMPLE) ? delayed_sample_q : sample_q[i]);
      end
    end
  end

  assign distance_load = |stage_q[DISTANCE_STAGE + BEAT_SAMPLES - 1 : DISTANCE_STAGE];

  always_ff @(posedge gated_clk) begin
    logic signed [9:0] difference;

    if (distance_load) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          difference = 10'(sample) - 10'(level_q[p][c]);
          negative_q[p][c] <= difference[9];
          distance_q[p][c] <= difference[9] ? 9'(-difference) : difference[8:0];
        end
      end
    end
  end

  // BEST CURRENT SYMBOL PER PREVIOUS SYMBOL
  // lowest c on a tie
  logic       best_load;
  logic [1:0] best_symbol_q [4];
  logic [8:0] best_distance_q [4];
  logic [3:0] best_negative_q;
  logic [3:0] best_zero_q;

  assign best_load = |stage_q[BEST_STAGE + BEAT_SAMPLES - 1 : BEST_STAGE];

  always_ff @(posedge gated_clk) begin
    logic [1:0] low_symbol;
    logic [1:0] high_symbol;
    logic [1:0] symbol;

    if (best_load) begin
      for (int p = 0; p < 4; p++) begin
        low_symbol = (distance_q[p][1] < distance_q[p][0]) ? 2'd1 : 2'd0;
        high_symbol = (distance_q[p][3] < distance_q[p][2]) ? 2'd3 : 2'd2;
        symbol = (distance_q[p][high_symbol] < distance_q[p][low_symbol]) ? high_symbol : low_symbol;

        best_symbol_q[p] <= symbol;
        best_distance_q[p] <= distance_q[p][symbol];
        best_negative_q[p] <= negative_q[p][symbol];
        best_zero_q[p] <= (distance_q[p][0] == '0) | (distance_q[p][1] == '0)
                          | (distance_q[p][2] == '0) | (distance_q[p][3] == '0);
      end
    end
  end

  // DECISION LOOP
  // Sample 0 takes the best of all 16 pairs (lowest 4p+c on a tie); every later sample takes its
  // previous symbol from the decision register, so the loop is a 4:1 select.
  logic       decide;
  logic       decide_first;
  logic       decide_second;
  logic [1:0] first_previous;
  logic [1:0] first_symbol;
  logic [1:0] symbol;
  logic [1:0] decision_q;

  assign decide = |stage_q[DECISION_STAGE + BEAT_SAMPLES - 1 : DECISION_STAGE];
  assign decide_first = stage_q[DECISION_STAGE];
  assign decide_second = stage_q[DECISION_STAGE + 1];

  always_comb begin
    logic [1:0] low_previous;
    logic [1:0] high_previous;

    low_previous = (best_distance_q[1] < best_distance_q[0]) ? 2'd1 : 2'd0;
    high_previous = (best_distance_q[3] < best_distance_q[2]) ? 2'd3 : 2'd2;
    first_previous = (best_distance_q[high_previous] < best_distance_q[low_previous]) ? high_previous
                                                                                       : low_previous;
  end

  assign first_symbol = best_symbol_q[first_previous];
  assign symbol = best_symbol_q[decision_q];

  always_ff @(posedge gated_clk) begin
    if (decide) begin
      decision_q <= decide_first ? first_symbol : symbol;
    end
  end

  // UPDATE SUMS
  // acc(c) gains sign(e) in units of 4, aest gains sign(e) for p = 2 and 3 and -sign(e) for 0 and 1.
  // Sample 0's update waits in its own register and joins the sums with sample 1, which keeps the
  // 16-pair minimum out of the adders.
  logic signed [SUM_BITS-1:0] first_sign;
  logic signed [SUM_BITS-1:0] error_sign;
  logic [1:0]                 first_symbol_q;
  logic signed [SUM_BITS-1:0] first_sign_q;
  logic                       first_high_q;

  assign first_sign = best_zero_q[first_previous] ? 5'sd0
                      : (best_negative_q[first_previous] ? -5'sd1 : 5'sd1);
  assign error_sign = best_zero_q[decision_q] ? 5'sd0 : (best_negative_q[decision_q] ? -5'sd1 : 5'sd1);

  always_ff @(posedge gated_clk) begin
    if (decide_first) begin
      first_symbol_q <= first_symbol;
      first_sign_q <= first_sign;
      first_high_q <= first_previous[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    logic signed [SUM_BITS-1:0] level_base;
    logic signed [SUM_BITS-1:0] estimate_base;

    if (decide && !decide_first) begin
      for (int b = 0; b < 4; b++) begin
        if (decide_second) begin
          level_base = (first_symbol_q == 2'(b)) ? first_sign_q : 5'sd0;
        end
        else begin
          level_base = sum_level_q[b];
        end
        sum_level_q[b] <= level_base + ((symbol == 2'(b)) ? error_sign : 5'sd0);
      end

      if (decide_second) begin
        estimate_base = first_high_q ? first_sign_q : -first_sign_q;
      end
      else begin
        estimate_base = sum_estimate_q;
      end
      sum_estimate_q <= estimate_base + (decision_q[1] ? error_sign : -error_sign);
    end
  end

endmodule
