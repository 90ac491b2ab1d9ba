// Shared sizes and level arithmetic of the detector.
package mlsd_pkg;

  // SIZES
  localparam int WINDOW_SYMBOLS = 64;
  localparam int WARMUP_SYMBOLS = 16;
  localparam int SAMPLE_BITS    = 8;
  localparam int OFFSET_BITS    = 6;
  localparam int BRANCH_BITS    = 6;
  localparam int METRIC_BITS    = 9;
  localparam int LLR_BITS       = 6;
  localparam int TARGET_BITS    = 26;
  localparam int BRANCH_MAX     = 63;
  localparam int LLR_MAX        = 31;

  // metal revision of the layout, REVISION.METAL
  localparam logic [3:0] METAL_REVISION = 4'd0;

  // BRANCH METRIC ORIENTATION
  localparam int ORIENTATION_FORWARD  = 0;  // candidates are previous states
  localparam int ORIENTATION_BACKWARD = 1;  // candidates are next states
  localparam int ORIENTATION_SELECTED = 2;  // forward while transpose is high

  // LEVELS
  function automatic logic signed [7:0] nominal_level(input logic [1:0] symbol);
    case (symbol)
      2'd0:    nominal_level = -8'sd60;
      2'd1:    nominal_level = -8'sd20;
      2'd2:    nominal_level = 8'sd20;
      default: nominal_level = 8'sd60;
    endcase
  endfunction

  function automatic logic signed [7:0] level(input logic [1:0] symbol,
                                               input logic signed [5:0] offset);
    level = nominal_level(symbol) + 8'(offset);
  endfunction

  // alpha * v by shift and add
  function automatic logic signed [7:0] scaled(input logic signed [7:0] value,
                                                input logic [1:0] alpha_index);
    case (alpha_index)
      2'd0:    scaled = value >>> 1;
      2'd1:    scaled = (value >>> 1) + (value >>> 3);
      2'd2:    scaled = (value >>> 1) + (value >>> 2);
      default: scaled = value;
    endcase
  endfunction

  // E(p, c) = L(c) + alpha L(p)
  function automatic logic signed [8:0] expected_level(input logic [1:0] previous,
                                                        input logic [1:0] current,
                                                        input logic [TARGET_BITS-1:0] target);
    logic signed [7:0] level_previous;
    logic signed [7:0] level_current;
    level_previous = level(previous, target[6*previous +: 6]);
    level_current = level(current, target[6*current +: 6]);
    expected_level = 9'(level_current) + 9'(scaled(level_previous, target[25:24]));
  endfunction

  // BUILD SIZE
  // One value for the whole build: the partitions are hardened at it and their netlists take no
  // parameter, so the top cannot pass it down. Another size is built with the define set.
`ifdef MLSD_ENGINES_PER_PARTITION
  localparam int ENGINES_PER_PARTITION = `MLSD_ENGINES_PER_PARTITION;
`else
  localparam int ENGINES_PER_PARTITION = 2;
`endif

endpackage
