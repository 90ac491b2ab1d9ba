// Distributor partition: frames the sample beats into windows, buffers them in the ring and feeds the engines.
module mlsd_distributor #(
  localparam int ENGINES_PER_PARTITION = mlsd_pkg::ENGINES_PER_PARTITION
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                          scan_in,   // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                          scan_out,
  input  logic [32*ENGINES_PER_PARTITION-1:0] sample_data,
  input  logic                                sample_valid,
  input  logic                                sample_window_start,
  input  logic [4*ENGINES_PER_PARTITION-1:0]  config_engine_run,
  input  logic                                config_lms_enable,
  input  logic                                config_alpha_fixed,
  input  logic [1:0]                          config_alpha_preset,
  input  logic [23:0]                         config_offset,
  output logic                                feed_valid,
  output logic [2:0]                          feed_engine,
  output logic                                feed_first,
  output logic                                feed_tail,
  output logic [12:0]                         feed_side,
  output logic [32*ENGINES_PER_PARTITION-1:0] feed_data,
  output logic [25:0]                         status_target,
  output logic [8:0]                          status_alpha_estimate,
  output logic [31:0]                         status_windows_issued,
  output logic [15:0]                         status_windows_dropped,
  output logic [15:0]                         status_windows_partial,
  output logic                                status_busy
);

  // SIZES
  localparam int ENGINES = 4 * ENGINES_PER_PARTITION;
  localparam int BEAT_SAMPLES = 4 * ENGINES_PER_PARTITION;
  localparam int BEAT_BITS = 8 * BEAT_SAMPLES;
  localparam int BEATS_PER_WINDOW = mlsd_pkg::WINDOW_SYMBOLS / BEAT_SAMPLES;
  localparam int ROWS_PER_WINDOW = BEATS_PER_WINDOW / 2;
  localparam int WARMUP_ROWS = mlsd_pkg::WARMUP_SYMBOLS / (2 * BEAT_SAMPLES);
  localparam int SLOT_BITS = 8 - $clog2(ROWS_PER_WINDOW);
  localparam int INDEX_BITS = $clog2(BEATS_PER_WINDOW);

  if (ENGINES_PER_PARTITION == 3) begin : g_rejected
    $fatal(1, "ENGINES_PER_PARTITION=3: 12-sample beats do not divide 64-symbol windows and need 192 bits of single-port ring access a cycle against 128");
  end
  else if (ENGINES_PER_PARTITION != 1 && ENGINES_PER_PARTITION != 2) begin : g_unsupported
    $fatal(1, "ENGINES_PER_PARTITION must be 1 or 2");
  end

  assign scan_out = '0;

  // INPUT REGISTER
  logic                 beat_valid_q;
  logic                 beat_start_q;
  logic [BEAT_BITS-1:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_start_q <= 1'b0;
    end
    else begin
      beat_valid_q <= sample_valid;
      beat_start_q <= sample_window_start;
    end

    beat_data_q <= sample_data;
  end

  // CONFIGURATION REGISTER
  // The configuration comes from registers across the top, so it is registered here before use.
  logic [ENGINES-1:0] engine_run_q;
  logic               lms_enable_q;
  logic               alpha_fixed_q;
  logic [1:0]         alpha_preset_q;
  logic [23:0]        offset_q;

  always_ff @(posedge clk) begin
    engine_run_q <= config_engine_run;
    lms_enable_q <= config_lms_enable;
    alpha_fixed_q <= config_alpha_fixed;
    alpha_preset_q <= config_alpha_preset;
    offset_q <= config_offset;
  end

  // ROOT CLOCK GATE
  // The LMS takes a window's first beat on the gated clock at the end of the cycle in which the beat
  // is in the input register, so the window start and the LMS enable at the ports open the gate
  // one cycle ahead.
  logic gate_enable_q;
  logic gated_clk;
  logic reading;
  logic lms_processing;
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b1;
    end
    else begin
      gate_enable_q <= (|engine_run_q) | busy
                       | (sample_valid & sample_window_start & config_lms_enable);
    end
  end

  mlsd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable_q),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // TARGET ADAPTATION
  logic [25:0] target;
  logic [8:0]  alpha_estimate;

  mlsd_lms #(
    .BEAT_SAMPLES(BEAT_SAMPLES)
  ) u_lms (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid_q),
    .beat_start    (beat_start_q),
    .beat_data     (beat_data_q),
    .lms_enable    (lms_enable_q),
    .alpha_fixed   (alpha_fixed_q),
    .alpha_preset  (alpha_preset_q),
    .offset        (offset_q),
    .target        (target),
    .alpha_estimate(alpha_estimate),
    .processing    (lms_processing)
  );

  // STATUS REGISTERS
  // The target is a select among the presets' offsets, so its status copy leaves from flops to
  // meet the output budget.
  always_ff @(posedge clk) begin
    status_target <= target;
    status_alpha_estimate <= alpha_estimate;
  end

  // FRAMING
  logic                   window_beat;
  logic [INDEX_BITS-1:0]  beat_index;
  logic [SLOT_BITS-1:0]   window_slot;
  logic                   window_complete;
  logic                   window_contiguous;
  logic [25:0] window_target;
  logic                   window_open;

  mlsd_framer #(
    .BEATS_PER_WINDOW(BEATS_PER_WINDOW),
    .SLOT_BITS       (SLOT_BITS)
  ) u_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid_q),
    .beat_start       (beat_start_q),
    .target           (target),
    .window_beat      (window_beat),
    .beat_index       (beat_index),
    .window_slot      (window_slot),
    .window_complete  (window_complete),
    .window_contiguous(window_contiguous),
    .window_target    (window_target),
    .window_open      (window_open),
    .windows_partial  (status_windows_partial)
  );

  // SCHEDULER
  logic                   frame_odd;
  logic                   read_request;
  logic [7:0]             read_address;
  logic                   window_written;
  logic                   row_valid;
  logic [2:0]             row_engine;
  logic                   row_first;
  logic                   row_tail;
  logic                   row_last;
  logic [25:0] row_target;
  logic                   window_waiting;

  mlsd_scheduler #(
    .ENGINES        (ENGINES),
    .ROWS_PER_WINDOW(ROWS_PER_WINDOW),
    .WARMUP_ROWS    (WARMUP_ROWS),
    .SLOT_BITS      (SLOT_BITS)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .engine_run       (engine_run_q),
    .window_complete  (window_complete),
    .window_contiguous(window_contiguous),
    .window_slot      (window_slot),
    .window_target    (window_target),
    .window_written   (window_written),
    .frame_odd        (frame_odd),
    .read_request     (read_request),
    .read_address     (read_address),
    .row_valid        (row_valid),
    .row_engine       (row_engine),
    .row_first        (row_first),
    .row_tail         (row_tail),
    .row_last         (row_last),
    .row_target       (row_target),
    .reading          (reading),
    .waiting          (window_waiting),
    .windows_issued   (status_windows_issued),
    .windows_dropped  (status_windows_dropped)
  );

  // RING
  logic [BEAT_BITS-1:0] read_even;
  logic [BEAT_BITS-1:0] read_odd;

  mlsd_ring #(
    .BEAT_BITS       (BEAT_BITS),
    .BEATS_PER_WINDOW(BEATS_PER_WINDOW),
    .SLOT_BITS       (SLOT_BITS)
  ) u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_odd     (frame_odd),
    .beat_write    (window_beat),
    .beat_index    (beat_index),
    .beat_slot     (window_slot),
    .beat_data     (beat_data_q),
    .read_request  (read_request),
    .read_address  (read_address),
    .window_written(window_written),
    .read_even     (read_even),
    .read_odd      (read_odd)
  );

  // FEED BUS
  mlsd_feed #(
    .BEAT_BITS(BEAT_BITS)
  ) u_feed (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .row_valid  (row_valid),
    .row_engine (row_engine),
    .row_first  (row_first),
    .row_tail   (row_tail),
    .row_last   (row_last),
    .row_target (row_target),
    .read_even  (read_even),
    .read_odd   (read_odd),
    .feed_valid (feed_valid),
    .feed_engine(feed_engine),
    .feed_first (feed_first),
    .feed_tail  (feed_tail),
    .feed_side  (feed_side),
    .feed_data  (feed_data)
  );

  // BUSY
  // The status copy is registered for the port budget; the gate enable takes the live value. Open
  // and waiting windows keep the status busy, but need no gated clock until they are read.
  logic busy_q;

  assign busy = reading | feed_valid | lms_processing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end
    else begin
      busy_q <= busy | window_open | window_waiting;
    end
  end

  assign status_busy = busy_q;

endmodule
