// Cuts the registered sample beats into windows and counts the partial ones.
module mlsd_framer #(
  parameter int BEATS_PER_WINDOW = 8,
  parameter int SLOT_BITS        = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                beat_valid,          // input register
  input  logic                                beat_start,
  input  logic [25:0]                         target,              // target in force in this cycle
  output logic                                window_beat,         // the beat belongs to a window
  output logic [$clog2(BEATS_PER_WINDOW)-1:0] beat_index,
  output logic [SLOT_BITS-1:0]                window_slot,         // ring slot of the open window
  output logic                                window_complete,     // the beat is the last of its window
  output logic                                window_contiguous,
  output logic [25:0]                         window_target,
  output logic                                window_open,         // a window is open or starts here
  output logic [15:0]                         windows_partial
);

  localparam int INDEX_BITS = $clog2(BEATS_PER_WINDOW);
  localparam logic [INDEX_BITS-1:0] LAST_BEAT = INDEX_BITS'(BEATS_PER_WINDOW - 1);

  logic                   open_q;
  logic [INDEX_BITS-1:0]  next_index_q;
  logic [SLOT_BITS-1:0]   slot_q;
  logic                   contiguous_q;
  logic [25:0]            target_q;
  logic                   previous_complete_q;
  logic [15:0]            partial_q;

  logic starting;
  logic continuing;
  logic ending_partial;

  // BEAT CLASSIFICATION
  assign starting = beat_valid & beat_start;
  assign continuing = beat_valid & ~beat_start & open_q;
  assign ending_partial = open_q & (~beat_valid | beat_start);

  assign window_beat = starting | continuing;
  assign beat_index = starting ? '0 : next_index_q;
  assign window_complete = continuing & (next_index_q == LAST_BEAT);

  // WINDOW STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      slot_q <= '0;
      previous_complete_q <= 1'b0;
    end
    else begin
      previous_complete_q <= window_complete;

      if (starting) begin
        open_q <= 1'b1;
        slot_q <= slot_q + 1'b1;
      end
      else if (window_complete || !beat_valid) begin
        open_q <= 1'b0;
      end
    end
  end

  // the window's own fields are read only while it is open
  always_ff @(posedge clk) begin
    if (starting) begin
      next_index_q <= INDEX_BITS'(1);
      contiguous_q <= previous_complete_q;
      target_q <= target;
    end
    else if (continuing) begin
      next_index_q <= next_index_q + 1'b1;
    end
  end

  // PARTIAL WINDOWS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_q <= '0;
    end
    else if (ending_partial) begin
      partial_q <= partial_q + 1'b1;
    end
  end

  assign window_slot = slot_q;
  assign window_contiguous = contiguous_q;
  assign window_target = target_q;
  assign window_open = open_q | starting;
  assign windows_partial = partial_q;

endmodule
