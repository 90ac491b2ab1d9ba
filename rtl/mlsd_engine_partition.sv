// Engine partition: feed capture at the edge, the engines and their root clock gates.
module mlsd_engine_partition #(
  localparam int ENGINES_PER_PARTITION = mlsd_pkg::ENGINES_PER_PARTITION
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                          scan_in,  // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                          scan_out,
  input  logic [1:0]                          partition_index,
  input  logic                                feed_valid,
  input  logic [2:0]                          feed_engine,
  input  logic                                feed_first,
  input  logic                                feed_tail,
  input  logic [12:0]                         feed_side,
  input  logic [32*ENGINES_PER_PARTITION-1:0] feed_data,
  output logic [ENGINES_PER_PARTITION-1:0]    result_valid,
  output logic [ENGINES_PER_PARTITION-1:0]    result_first,
  output logic [12*ENGINES_PER_PARTITION-1:0] result_llr,
  output logic [ENGINES_PER_PARTITION-1:0]    status_busy
);

  localparam int ENGINES = ENGINES_PER_PARTITION;
  localparam int ALL_ENGINES = 4 * ENGINES_PER_PARTITION;
  localparam int BEAT_BITS = 32 * ENGINES_PER_PARTITION;
  localparam int START_BEATS = mlsd_pkg::WARMUP_SYMBOLS / (4 * ENGINES_PER_PARTITION);

  // SIZE CHECK
  if (ENGINES_PER_PARTITION == 3) begin : g_size_rejected
    $fatal(1, "ENGINES_PER_PARTITION=3: 12-sample beats do not divide 64-symbol windows and need 192 bits of single-port ring access a cycle against 128");
  end

  assign scan_out = '0;

  // EDGE REGISTERS
  logic                 edge_reset_n;
  logic [1:0]           edge_partition_index;
  logic                 edge_valid;
  logic [2:0]           edge_engine;
  logic                 edge_first;
  logic                 edge_tail;
  logic [12:0]          edge_side;
  logic [BEAT_BITS-1:0] edge_data;

  always_ff @(posedge clk) begin
    edge_reset_n <= rst_n;
    edge_partition_index <= partition_index;
    edge_valid <= feed_valid;
    edge_engine <= feed_engine;
    edge_first <= feed_first;
    edge_tail <= feed_tail;
    edge_side <= feed_side;
    edge_data <= feed_data;
  end

  // ENGINE DECODE
  // The warm-up rows of engine g - 1 are rows of engine g, marked by feed_tail after the first
  // row. The start rows of engine g + 1 are the first rows read of engine g, 16 samples from the
  // first beat on.
  logic [ENGINES-1:0]      window_beat_next;
  logic [ENGINES-1:0]      tail_beat_next;
  logic [ENGINES-1:0]      start_beat_next;
  logic [ENGINES-1:0]      predecessor_beat;
  logic [ENGINES-1:0]      start_open;
  logic [ENGINES-1:0][2:0] engine_number;
  logic [ENGINES-1:0][2:0] successor_number;
  logic [ENGINES-1:0][2:0] predecessor_number;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_number[e] = 3'(ENGINES * int'(edge_partition_index) + e);
      successor_number[e] = 3'((ENGINES * int'(edge_partition_index) + e + 1) % ALL_ENGINES);
      predecessor_number[e] = 3'((ENGINES * int'(edge_partition_index) + e + ALL_ENGINES - 1) % ALL_ENGINES);
      predecessor_beat[e] = edge_reset_n & edge_valid & (edge_engine == predecessor_number[e]);
      window_beat_next[e] = edge_reset_n & edge_valid & (edge_engine == engine_number[e]);
      tail_beat_next[e] = edge_reset_n & edge_valid & edge_tail & ~edge_first & (edge_engine == successor_number[e]);
      start_beat_next[e] = predecessor_beat[e] & (edge_first | start_open[e]);
    end
  end

  // With four engines the start rows are two rows, and the second is not marked.
  if (START_BEATS > 2) begin : g_start_rows
    logic [ENGINES-1:0][$clog2(START_BEATS)-1:0] start_left;

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (!edge_reset_n) begin
          start_left[e] <= '0;
        end else if (predecessor_beat[e] && edge_first) begin
          start_left[e] <= $clog2(START_BEATS)'(START_BEATS - 2);
        end else if (predecessor_beat[e] && start_left[e] != '0) begin
          start_left[e] <= start_left[e] - 1'b1;
        end
      end
    end

    for (genvar e = 0; e < ENGINES; e++) begin : g_open
      assign start_open[e] = (start_left[e] != '0);
    end
  end
  else begin : g_start_row
    assign start_open = '0;
  end

  // BEAT HOLD
  // One more ungated stage, so that a closed engine gate has opened by the time
  // the engine takes the beat.
  logic [ENGINES-1:0]   window_beat;
  logic [ENGINES-1:0]   tail_beat;
  logic [ENGINES-1:0]   start_beat;
  logic                 beat_first;
  logic                 beat_tail;
  logic [12:0]          beat_side;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!edge_reset_n) begin
      window_beat <= '0;
      tail_beat <= '0;
      start_beat <= '0;
    end else begin
      window_beat <= window_beat_next;
      tail_beat <= tail_beat_next;
      start_beat <= start_beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((|window_beat_next) || (|tail_beat_next) || (|start_beat_next)) begin
      beat_first <= edge_first;
      beat_tail <= edge_tail;
      beat_side <= edge_side;
      beat_data <= edge_data;
    end
  end

  // ENGINES
  logic [ENGINES-1:0] gate_enable;
  logic [ENGINES-1:0] engine_clock;
  logic [ENGINES-1:0] engine_busy;

  // Open during reset, while busy, and from the cycle before a beat reaches the engine. An enabled
  // engine with no window stops its clock too: the scheduler issues no window to a disabled engine,
  // and the beat hold stage wakes the gate in time for the first beat.
  always_ff @(posedge clk) begin
    gate_enable <= ~{ENGINES{edge_reset_n}} | engine_busy | window_beat_next | tail_beat_next
                   | start_beat_next;
  end

  always_ff @(posedge clk) begin
    if (!edge_reset_n) begin
      status_busy <= '0;
    end else begin
      status_busy <= engine_busy | window_beat;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mlsd_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (gate_enable[e]),
      .test_enable(scan_en),
      .gated_clk  (engine_clock[e])
    );

    mlsd_engine #(
      .ENGINES_PER_PARTITION(ENGINES_PER_PARTITION)
    ) u_engine (
      .clk         (engine_clock[e]),
      .root_clk    (clk),
      .root_enable (gate_enable[e]),
      .test_enable (scan_en),
      .reset_n     (edge_reset_n),
      .window_beat (window_beat[e]),
      .tail_beat   (tail_beat[e]),
      .start_beat  (start_beat[e]),
      .beat_first  (beat_first),
      .beat_tail   (beat_tail),
      .beat_side   (beat_side),
      .beat_data   (beat_data),
      .busy        (engine_busy[e]),
      .result_valid(result_valid[e]),
      .result_first(result_first[e]),
      .result_llr  (result_llr[12*e +: 12])
    );
  end

endmodule
