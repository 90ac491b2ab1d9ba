// One trellis engine: forward, warm-up and backward recursions over a ping-pong SRAM pair.
module mlsd_engine #(
  parameter int ENGINES_PER_PARTITION = 2
) (
  input  logic                               clk,          // the engine's gated clock
  input  logic                               root_clk,     // the partition's clock, ahead of the root gate
  input  logic                               root_enable,  // the engine's root gate enable
  input  logic                               test_enable,  // scan_en
  input  logic                               reset_n,
  input  logic                               window_beat,  // a row beat of this engine's window
  input  logic                               tail_beat,    // a beat of this engine's warm-up row
  input  logic                               start_beat,   // a beat of this engine's start row
  input  logic                               beat_first,
  input  logic                               beat_tail,
  input  logic [12:0]                        beat_side,
  input  logic [32*ENGINES_PER_PARTITION-1:0] beat_data,
  output logic                               busy,
  output logic                               result_valid,
  output logic                               result_first,
  output logic [11:0]                        result_llr
);

  import mlsd_pkg::*;

  localparam int BEAT_SAMPLES = 4 * ENGINES_PER_PARTITION;
  localparam int TAIL_INDEX_BITS = (ENGINES_PER_PARTITION == 1) ? 2 : 1;  // four or two warm-up beats

  // stored word fields back to four metrics relative to the smallest
  function automatic logic [3:0][5:0] relative_metrics(input logic [19:0] fields);
    logic [1:0]      lowest;
    logic [2:0][5:0] distance;
    lowest = fields[19:18];
    distance[0] = fields[17:12];
    distance[1] = fields[11:6];
    distance[2] = fields[5:0];
    for (int p = 0; p < 4; p++) begin
      if (p == int'(lowest)) begin
        relative_metrics[p] = '0;
      end else if (p < int'(lowest)) begin
        relative_metrics[p] = distance[p];
      end else begin
        relative_metrics[p] = distance[p-1];
      end
    end
  endfunction

  // CONTROL
  logic [1:0]                   buffer_slot;
  logic [3:0]                   buffer_offset;
  logic                         target_low_load;
  logic                         target_load;
  logic                         target_sram;
  logic [TAIL_INDEX_BITS-1:0]   tail_index;
  logic [TAIL_INDEX_BITS-1:0]   start_index;
  logic                         level_select;
  logic                         level_select_stored;
  logic                         level_stored_sram;
  logic                         warmup_level_load;
  logic                         forward_level_load;
  logic                         backward_level_load;
  logic                         backward_level_copy;
  logic                         forward_sample_load;
  logic [1:0]                   forward_sample_slot;
  logic [3:0]                   forward_sample_offset;
  logic                         forward_start;
  logic                         forward_from_start;
  logic                         forward_advance;
  logic                         store_check;
  logic [1:0]                   ram_enable;
  logic [1:0]                   ram_write;
  logic [1:0][5:0]              ram_address;
  logic                         read_capture;
  logic                         read_sram;
  logic                         warmup_sample_load;
  logic                         warmup_sample_forward;
  logic [3:0]                   warmup_sample_index;
  logic                         warmup_transpose;
  logic                         warmup_start;
  logic                         warmup_advance;
  logic                         warmup_result_load;
  logic                         backward_start;
  logic                         backward_from_warmup;
  logic                         backward_advance;
  logic                         backward_first;
  logic                         control_busy;
  logic                         max_log_busy;

  mlsd_engine_control #(
    .ENGINES_PER_PARTITION(ENGINES_PER_PARTITION)
  ) u_control (
    .clk                 (clk),
    .reset_n             (reset_n),
    .window_beat         (window_beat),
    .tail_beat           (tail_beat),
    .start_beat          (start_beat),
    .beat_first          (beat_first),
    .beat_tail           (beat_tail),
    .side_last           (beat_side[0]),
    .buffer_slot         (buffer_slot),
    .buffer_offset       (buffer_offset),
    .target_low_load     (target_low_load),
    .target_load         (target_load),
    .target_sram         (target_sram),
    .tail_index          (tail_index),
    .start_index         (start_index),
    .level_select        (level_select),
    .level_select_stored (level_select_stored),
    .level_stored_sram   (level_stored_sram),
    .warmup_level_load   (warmup_level_load),
    .forward_level_load  (forward_level_load),
    .backward_level_load (backward_level_load),
    .backward_level_copy (backward_level_copy),
    .forward_sample_load (forward_sample_load),
    .forward_sample_slot (forward_sample_slot),
    .forward_sample_offset(forward_sample_offset),
    .forward_start       (forward_start),
    .forward_from_start  (forward_from_start),
    .forward_advance     (forward_advance),
    .store_check         (store_check),
    .ram_enable          (ram_enable),
    .ram_write           (ram_write),
    .ram_address         (ram_address),
    .read_capture        (read_capture),
    .read_sram           (read_sram),
    .warmup_sample_load  (warmup_sample_load),
    .warmup_sample_forward(warmup_sample_forward),
    .warmup_sample_index (warmup_sample_index),
    .warmup_transpose    (warmup_transpose),
    .warmup_start        (warmup_start),
    .warmup_advance      (warmup_advance),
    .warmup_result_load  (warmup_result_load),
    .backward_start      (backward_start),
    .backward_from_warmup(backward_from_warmup),
    .backward_advance    (backward_advance),
    .backward_first      (backward_first),
    .busy                (control_busy)
  );

  assign busy = control_busy | max_log_busy;

  // INPUT BUFFERS
  // The buffers, targets and levels hold a window's data and load a few cycles in 64, so each
  // group is clocked through a gate of its own that is open in the cycles when any of its
  // registers loads. The registers keep their own loads. The gates stand beside the root gate,
  // on the partition's clock with the root gate's enable in theirs: behind it, at the leaves of
  // the engine's tree, each added a gate and a tree of its own to every gated register's
  // insertion delay, and the tree's balance then delayed every other register as much.
  logic [2:0][15:0][7:0]          row_buffer;     // three slots of 16 samples
  logic [WARMUP_SYMBOLS-1:0][7:0] warmup_buffer;
  logic [WARMUP_SYMBOLS-1:0][7:0] start_buffer;
  logic                           start_tail_clock;

  for (genvar s = 0; s < 3; s++) begin : g_row_slot
    logic             slot_load;
    logic             slot_clock;
    logic [15:0][7:0] slot_samples;

    assign slot_load = window_beat && buffer_slot == 2'(s);

    mlsd_clock_gate u_gate (
      .clk        (root_clk),
      .enable     (root_enable & slot_load),
      .test_enable(test_enable),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (slot_load) begin
        for (int lane = 0; lane < BEAT_SAMPLES; lane++) begin
          slot_samples[int'(buffer_offset) + lane] <= beat_data[8*lane +: 8];
        end
      end
    end

    assign row_buffer[s] = slot_samples;
  end

  mlsd_clock_gate u_start_tail_gate (
    .clk        (root_clk),
    .enable     (root_enable & (start_beat | tail_beat)),
    .test_enable(test_enable),
    .gated_clk  (start_tail_clock)
  );

  always_ff @(posedge start_tail_clock) begin
    if (start_beat) begin
      for (int lane = 0; lane < BEAT_SAMPLES; lane++) begin
        start_buffer[int'(start_index) * BEAT_SAMPLES + lane] <= beat_data[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge start_tail_clock) begin
    if (tail_beat) begin
      for (int lane = 0; lane < BEAT_SAMPLES; lane++) begin
        warmup_buffer[int'(tail_index) * BEAT_SAMPLES + lane] <= beat_data[8*lane +: 8];
      end
    end
  end

  // TARGETS
  // Each SRAM keeps its window's target. The forward levels are loaded when the
  // target arrives and the backward levels when the backward pass starts, so a
  // later window never replaces levels that a running pass still needs.
  logic [12:0]                 target_low;
  logic [1:0][TARGET_BITS-1:0] target_register;
  logic                        target_clock;

  mlsd_clock_gate u_target_gate (
    .clk        (root_clk),
    .enable     (root_enable & (target_low_load | target_load)),
    .test_enable(test_enable),
    .gated_clk  (target_clock)
  );

  always_ff @(posedge target_clock) begin
    if (target_low_load) begin
      target_low <= beat_side;
    end
    if (target_load) begin
      target_register[target_sram] <= {beat_side, target_low};
    end
  end

  // LEVELS
  // L(b) and alpha L(b) in one stage, E(p, c) = L(c) + alpha L(p) in the next
  logic [TARGET_BITS-1:0] level_target;
  logic [3:0][7:0]        level_value;
  logic [3:0][7:0]        level_scaled;
  logic [3:0][3:0][8:0]   level_sum;
  logic [3:0][3:0][8:0]   warmup_level;
  logic [3:0][3:0][8:0]   forward_level;
  logic [3:0][3:0][8:0]   backward_level;

  assign level_target = level_select_stored ? target_register[level_stored_sram] : {beat_side, target_low};

  logic level_clock;

  // shared by the level stage, the three level sets and the warm-up result
  mlsd_clock_gate u_level_gate (
    .clk        (root_clk),
    .enable     (root_enable & (level_select | warmup_level_load | forward_level_load | backward_level_load
                                 | warmup_result_load)),
    .test_enable(test_enable),
    .gated_clk  (level_clock)
  );

  always_ff @(posedge level_clock) begin
    if (level_select) begin
      for (int b = 0; b < 4; b++) begin
        level_value[b] <= level(2'(b), level_target[6*b +: 6]);
        level_scaled[b] <= scaled(level(2'(b), level_target[6*b +: 6]), level_target[25:24]);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_previous
    for (genvar c = 0; c < 4; c++) begin : g_current
      assign level_sum[p][c] = {level_value[c][7], level_value[c]} + {level_scaled[p][7], level_scaled[p]};
    end
  end

  always_ff @(posedge level_clock) begin
    if (warmup_level_load) begin
      warmup_level <= level_sum;
    end
    if (forward_level_load) begin
      forward_level <= warmup_level;
    end
    if (backward_level_load) begin
      backward_level <= backward_level_copy ? forward_level : level_sum;
    end
  end

  // FORWARD RECURSION
  logic [7:0]           forward_sample;
  logic [1:0][7:0]      forward_sample_delayed;  // aligned with the branch metrics, then the loop
  logic [3:0][3:0][5:0] forward_branch;
  logic [3:0][5:0][6:0] forward_delta;
  logic [3:0][8:0]      forward_metric;
  logic [3:0][8:0]      warmup_metric;         // V(16) when the forward recursion starts

  always_ff @(posedge clk) begin
    if (forward_sample_load) begin
      forward_sample <= row_buffer[forward_sample_slot][forward_sample_offset];
    end
  end

  always_ff @(posedge clk) begin
    forward_sample_delayed <= {forward_sample_delayed[0], forward_sample};
  end

  mlsd_branch_metric #(
    .ORIENTATION(ORIENTATION_FORWARD)
  ) u_forward_branch (
    .clk      (clk),
    .sample   (forward_sample),
    .level    (forward_level),
    .transpose(1'b0),
    .branch   (forward_branch),
    .delta    (forward_delta)
  );

  mlsd_recursion u_forward (
    .clk         (clk),
    .start       (forward_start),
    .start_metric(forward_from_start ? warmup_metric : '0),
    .advance     (forward_advance),
    .branch      (forward_branch),
    .delta       (forward_delta),
    .metric      (forward_metric)
  );

  // STORED WORDS
  logic [27:0]      store_word;
  logic [27:0]      write_data;
  logic [1:0][27:0] read_data;

  mlsd_store_word u_store (
    .clk   (clk),
    .metric(forward_metric),
    .sample(forward_sample_delayed[1]),
    .check (store_check),
    .word  (store_word)
  );

  always_ff @(posedge clk) begin
    write_data <= store_word;
  end

  for (genvar s = 0; s < 2; s++) begin : g_ram
    mlsd_ram_64x28 u_ram (
      .clk    (clk),
      .ce_in  (ram_enable[s]),
      .we_in  (ram_write[s]),
      .addr_in(ram_address[s]),
      .wd_in  (write_data),
      .rd_out (read_data[s])
    );
  end

  // WARM-UP RECURSION
  logic [7:0]           warmup_sample;
  logic [3:0][3:0][5:0] warmup_branch;
  logic [3:0][5:0][6:0] warmup_delta;
  logic [3:0][8:0]      warmup_result;

  always_ff @(posedge clk) begin
    if (warmup_sample_load) begin
      warmup_sample <= warmup_sample_forward ? start_buffer[warmup_sample_index] : warmup_buffer[warmup_sample_index];
    end
  end

  // The forward start is the forward recursion with the branch metrics transposed.
  mlsd_branch_metric #(
    .ORIENTATION(ORIENTATION_SELECTED)
  ) u_warmup_branch (
    .clk      (clk),
    .sample   (warmup_sample),
    .level    (warmup_level),
    .transpose(warmup_transpose),
    .branch   (warmup_branch),
    .delta    (warmup_delta)
  );

  mlsd_recursion u_warmup (
    .clk         (clk),
    .start       (warmup_start),
    .start_metric('0),
    .advance     (warmup_advance),
    .branch      (warmup_branch),
    .delta       (warmup_delta),
    .metric      (warmup_metric)
  );

  // held apart from the loop, because the next window's warm-up can start
  // before this window's backward pass takes it
  always_ff @(posedge level_clock) begin
    if (warmup_result_load) begin
      warmup_result <= warmup_metric;
    end
  end

  // BACKWARD RECURSION
  logic [27:0]          read_word;
  logic [19:0]          read_fields;
  logic [3:0][5:0]      alpha_relative;
  logic [3:0][3:0][5:0] backward_branch;
  logic [3:0][5:0][6:0] backward_delta;
  logic [3:0][8:0]      backward_metric;

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_word <= read_data[read_sram];
    end
  end

  always_ff @(posedge clk) begin
    read_fields <= read_word[19:0];
    alpha_relative <= relative_metrics(read_fields);
  end

  mlsd_branch_metric #(
    .ORIENTATION(ORIENTATION_BACKWARD)
  ) u_backward_branch (
    .clk      (clk),
    .sample   (read_word[27:20]),
    .level    (backward_level),
    .transpose(1'b0),
    .branch   (backward_branch),
    .delta    (backward_delta)
  );

  mlsd_recursion u_backward (
    .clk         (clk),
    .start       (backward_start),
    .start_metric(backward_from_warmup ? warmup_result : '0),
    .advance     (backward_advance),
    .branch      (backward_branch),
    .delta       (backward_delta),
    .metric      (backward_metric)
  );

  // MAX-LOG
  mlsd_max_log u_max_log (
    .clk      (clk),
    .reset_n  (reset_n),
    .valid    (backward_advance),
    .first    (backward_first),
    .alpha    (alpha_relative),
    .branch   (backward_branch),
    .beta     (backward_metric),
    .llr_valid(result_valid),
    .llr_first(result_first),
    .llr      (result_llr),
    .busy     (max_log_busy)
  );

endmodule
