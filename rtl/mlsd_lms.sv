// Decision-directed LMS adaptation of each alpha preset's level offsets, and the choice of preset.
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
  localparam int BEAT_STAGE = 3;                // per-beat values copied out of the snapshot
  localparam int SUM_BITS = 7;                  // -32..32
  localparam int SCORE_BITS = 8;                // 0..128
  localparam int BEAT_SCORE_BITS = 4;           // 0..8
  localparam int LATE_SAMPLE = 7;               // read after the next take may reload the snapshot
  localparam logic [SCORE_BITS-1:0] SWITCH_MARGIN = 8'd8;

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

  // BEAT COUNT
  // Beat n of a block of 64 is sliced under preset n mod 4. The block count sets the step gain.
  logic [5:0] count_q;
  logic [1:0] blocks_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !lms_enable) begin
      count_q <= '0;
      blocks_q <= '0;
    end
    else if (slice) begin
      count_q <= count_q + 1'b1;
      if (count_q == '1 && blocks_q != '1) begin
        blocks_q <= blocks_q + 1'b1;
      end
    end
  end

  // TARGET STATE
  // The accumulators, scores and choice stay on the ungated clock, because while the LMS is off
  // they follow the configuration in every cycle, also when nothing else runs.
  logic signed [11:0]          accumulator_q [4][4];  // [preset][level]
  logic [SCORE_BITS-1:0]       score_q [4];
  logic [1:0]                  choice_q;
  logic [1:0]                  index_q;
  logic signed [SUM_BITS-1:0]  sum_level_q [4];
  logic [BEAT_SCORE_BITS-1:0]  beat_score_q;
  logic [1:0]                  beat_preset_q;
  logic                        beat_first_q;
  logic [1:0]                  beat_blocks_q;

  logic signed [11:0]          committed [4];
  logic [SCORE_BITS-1:0]       score_sum;
  logic [1:0]                  choice_next;
  logic [1:0]                  index_next;

  function automatic logic [8:0] preset_estimate(input logic [1:0] preset);
    case (preset)
      2'd0:    preset_estimate = 9'd128;
      2'd1:    preset_estimate = 9'd160;
      2'd2:    preset_estimate = 9'd192;
      default: preset_estimate = 9'd256;
    endcase
  endfunction

  // commit with clamping, gain 8 >> blocks
  always_comb begin
    logic signed [12:0] level_sum;
    logic signed [9:0]  level_step;

    for (int b = 0; b < 4; b++) begin
      level_step = 10'(sum_level_q[b]) <<< (2'd3 - beat_blocks_q);
      level_sum = 13'(accumulator_q[beat_preset_q][b]) + 13'(level_step);

      if (level_sum > 13'sd2047) begin
        committed[b] = 12'sd2047;
      end
      else if (level_sum < -13'sd2048) begin
        committed[b] = -12'sd2048;
      end
      else begin
        committed[b] = 12'(level_sum);
      end
    end
  end

  // The first beat of a block is sliced under preset 0 and starts its score afresh.
  assign score_sum = (beat_first_q ? '0 : score_q[beat_preset_q]) + SCORE_BITS'(beat_score_q);

  // PRESET CHOICE
  // The scores only change at commits, which are at least 8 cycles apart, so the lowest score and
  // the switch are found in two registered steps ahead of the first commit of a block.
  logic [1:0] best_q;
  logic       switch_q;

  always_ff @(posedge clk) begin
    logic [1:0]          low_preset;
    logic [1:0]          high_preset;
    logic [SCORE_BITS:0] best_margin;

    low_preset = (score_q[1] < score_q[0]) ? 2'd1 : 2'd0;
    high_preset = (score_q[3] < score_q[2]) ? 2'd3 : 2'd2;
    best_q <= (score_q[high_preset] < score_q[low_preset]) ? high_preset : low_preset;

    best_margin = (SCORE_BITS+1)'(score_q[best_q]) + (SCORE_BITS+1)'(SWITCH_MARGIN);
    switch_q <= (best_margin <= (SCORE_BITS+1)'(score_q[choice_q]));
  end

  always_comb begin
    if (!lms_enable) begin
      choice_next = alpha_preset;
    end
    else if (commit && beat_first_q && switch_q) begin
      choice_next = best_q;
    end
    else begin
      choice_next = choice_q;
    end

    index_next = alpha_fixed ? alpha_preset : choice_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          accumulator_q[k][b] <= '0;
        end
        score_q[k] <= '0;
      end
      choice_q <= 2'd2;
      index_q <= 2'd2;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (!lms_enable) begin
            accumulator_q[k][b] <= {offset[6*b +: 6], 6'b000000};
          end
          else if (commit && beat_preset_q == 2'(k)) begin
            accumulator_q[k][b] <= committed[b];
          end
        end

        if (!lms_enable) begin
          score_q[k] <= '0;
        end
        else if (commit && beat_preset_q == 2'(k)) begin
          score_q[k] <= score_sum;
        end
        else if (commit && beat_first_q) begin
          score_q[k] <= '0;
        end
      end

      choice_q <= choice_next;
      index_q <= index_next;
    end
  end

  assign target = {index_q,
                   accumulator_q[index_q][3][11:6],
                   accumulator_q[index_q][2][11:6],
                   accumulator_q[index_q][1][11:6],
                   accumulator_q[index_q][0][11:6]};
  assign alpha_estimate = preset_estimate(choice_q);

  // SNAPSHOT
  logic [25:0]       target_q;
  logic              snapshot_first_q;
  logic [1:0]        snapshot_blocks_q;
  logic signed [7:0] sample_q [BEAT_SAMPLES];

  always_ff @(posedge gated_clk) begin
    if (slice) begin
      target_q[25:24] <= count_q[1:0];
      for (int b = 0; b < 4; b++) begin
        target_q[6*b +: 6] <= accumulator_q[count_q[1:0]][b][11:6];
      end
      snapshot_first_q <= count_q == '0;
      snapshot_blocks_q <= blocks_q;

      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        sample_q[i] <= beat_data[8*i +: 8];
      end
    end
  end

  // BEAT VALUES
  // Copied in stage 3, after which the next take may reload the snapshot, and held to the commit.
  always_ff @(posedge gated_clk) begin
    if (stage_q[BEAT_STAGE]) begin
      beat_preset_q <= target_q[25:24];
      beat_first_q <= snapshot_first_q;
      beat_blocks_q <= snapshot_blocks_q;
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
  logic              rail_q;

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
      rail_q <= (sample == 8'sh80) | (sample == 8'sh7F);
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
  logic [3:0] best_large_q;                     // |e| of 8 or more
  logic       best_rail_q;

  assign best_load = |stage_q[BEST_STAGE + BEAT_SAMPLES - 1 : BEST_STAGE];

  always_ff @(posedge gated_clk) begin
    logic [1:0] low_symbol;
    logic [1:0] high_symbol;
    logic [1:0] symbol;

    if (best_load) begin
      best_rail_q <= rail_q;
      for (int p = 0; p < 4; p++) begin
        low_symbol = (distance_q[p][1] < distance_q[p][0]) ? 2'd1 : 2'd0;
        high_symbol = (distance_q[p][3] < distance_q[p][2]) ? 2'd3 : 2'd2;
        symbol = (distance_q[p][high_symbol] < distance_q[p][low_symbol]) ? high_symbol : low_symbol;

        best_symbol_q[p] <= symbol;
        best_distance_q[p] <= distance_q[p][symbol];
        best_negative_q[p] <= negative_q[p][symbol];
        best_large_q[p] <= |distance_q[p][symbol][8:3];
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
  // Per level in units of the gain: 2 sign(e) for the current symbol and 1 (2 at preset 3) for the
  // previous one, none for a railed sample. The score counts errors of 8 or more. Sample 0's
  // update waits in its own registers and joins the sums with sample 1, which keeps the 16-pair
  // minimum out of the adders.
  logic signed [1:0]          first_sign;
  logic signed [1:0]          error_sign;
  logic [1:0]                 first_symbol_q;
  // Kept in their written encoding: synthesis took both for state machines and recoded them,
  // which leaves their bits with no partner in the comparison of the netlist with the RTL.
  (* fsm_encoding = "none" *) logic [1:0]        first_previous_q;
  (* fsm_encoding = "none" *) logic signed [1:0] first_sign_q;
  logic                       first_large_q;
  logic                       double_previous;          // previous-level weight 2, at preset 3

  // 2 sign(e) when the level is the current symbol, plus the weight when it is the previous one
  function automatic logic signed [3:0] level_gain(input logic [1:0] level,
                                                   input logic [1:0] current,
                                                   input logic [1:0] previous,
                                                   input logic signed [1:0] sign,
                                                   input logic double_weight);
    logic [2:0] magnitude;
    case ({current == level, previous == level})
      2'b11:   magnitude = double_weight ? 3'd4 : 3'd3;
      2'b10:   magnitude = 3'd2;
      2'b01:   magnitude = double_weight ? 3'd2 : 3'd1;
      default: magnitude = 3'd0;
    endcase
    if (sign == 2'sd0) begin
      level_gain = 4'sd0;
    end
    else if (sign < 2'sd0) begin
      level_gain = -$signed({1'b0, magnitude});
    end
    else begin
      level_gain = $signed({1'b0, magnitude});
    end
  endfunction

  assign first_sign = (best_rail_q | best_zero_q[first_previous]) ? 2'sd0
                      : (best_negative_q[first_previous] ? -2'sd1 : 2'sd1);
  assign error_sign = (best_rail_q | best_zero_q[decision_q]) ? 2'sd0
                      : (best_negative_q[decision_q] ? -2'sd1 : 2'sd1);
  assign double_previous = beat_preset_q == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (decide_first) begin
      first_symbol_q <= first_symbol;
      first_previous_q <= first_previous;
      first_sign_q <= first_sign;
      first_large_q <= best_large_q[first_previous];
    end
  end

  always_ff @(posedge gated_clk) begin
    logic signed [SUM_BITS-1:0] level_base;
    logic [BEAT_SCORE_BITS-1:0] score_base;

    if (decide && !decide_first) begin
      for (int b = 0; b < 4; b++) begin
        if (decide_second) begin
          level_base = SUM_BITS'(level_gain(2'(b), first_symbol_q, first_previous_q, first_sign_q,
                                            double_previous));
        end
        else begin
          level_base = sum_level_q[b];
        end
        sum_level_q[b] <= level_base + SUM_BITS'(level_gain(2'(b), symbol, decision_q, error_sign,
                                                            double_previous));
      end

      score_base = decide_second ? BEAT_SCORE_BITS'(first_large_q) : beat_score_q;
      beat_score_q <= score_base + BEAT_SCORE_BITS'(best_large_q[decision_q]);
    end
  end

endmodule
