// Engine sequencing: row capture, recursion steps, SRAM requests and stage tags.
module mlsd_engine_control #(
  parameter  int ENGINES_PER_PARTITION = 2,
  localparam int TAIL_INDEX_BITS = (ENGINES_PER_PARTITION == 1) ? 2 : 1
) (
  input  logic            clk,
  input  logic            reset_n,

  // feed beats for this engine
  input  logic            window_beat,
  input  logic            tail_beat,
  input  logic            start_beat,
  input  logic            beat_first,
  input  logic            beat_tail,
  input  logic            side_last,

  // capture
  output logic [1:0]      buffer_slot,          // P and Q by SRAM parity, 2 for rows 0 and 2
  output logic [3:0]      buffer_offset,        // first sample of the beat within the slot
  output logic            target_low_load,
  output logic            target_load,
  output logic            target_sram,
  output logic [TAIL_INDEX_BITS-1:0] tail_index,
  output logic [TAIL_INDEX_BITS-1:0] start_index,

  // expected levels, two stages shared by the warm-up and backward recursions
  output logic            level_select,         // first stage takes a target
  output logic            level_select_stored,  // the target of an SRAM, not the arriving one
  output logic            level_stored_sram,
  output logic            warmup_level_load,
  output logic            forward_level_load,   // copied from the warm-up levels
  output logic            backward_level_load,
  output logic            backward_level_copy,  // from the forward levels, not the level stage

  // forward recursion
  output logic            forward_sample_load,
  output logic [1:0]      forward_sample_slot,
  output logic [3:0]      forward_sample_offset,
  output logic            forward_start,
  output logic            forward_from_start,   // A(0) from the forward start, else zero
  output logic            forward_advance,
  output logic            store_check,

  // SRAM requests
  output logic [1:0]      ram_enable,
  output logic [1:0]      ram_write,
  output logic [1:0][5:0] ram_address,
  output logic            read_capture,
  output logic            read_sram,

  // warm-up recursion
  output logic            warmup_sample_load,
  output logic            warmup_sample_forward,  // a start sample, not a warm-up sample
  output logic [3:0]      warmup_sample_index,
  output logic            warmup_transpose,       // forward orientation at the branch stage
  output logic            warmup_start,
  output logic            warmup_advance,
  output logic            warmup_result_load,

  // backward recursion
  output logic            backward_start,
  output logic            backward_from_warmup,
  output logic            backward_advance,
  output logic            backward_first,

  output logic            busy
);

  import mlsd_pkg::*;

  localparam int BEAT_SAMPLES = 4 * ENGINES_PER_PARTITION;
  localparam int ROW_SAMPLES = 2 * BEAT_SAMPLES;
  localparam int ROWS = WINDOW_SYMBOLS / ROW_SAMPLES;
  localparam int ROW_INDEX_BITS = $clog2(ROWS);
  localparam int TAIL_BEATS = WARMUP_SYMBOLS / BEAT_SAMPLES;
  localparam int BLOCK_ROWS = WARMUP_SYMBOLS / ROW_SAMPLES;  // rows of 16 samples

  // ROW CAPTURE
  // Beats of a row come in consecutive cycles, so one bit tells them apart. row counts the reads:
  // the first carries samples 48 to 63 of the window, the others samples 0 to 47 in order.
  logic                      second_beat;
  logic [ROW_INDEX_BITS-1:0] row;
  logic [ROW_INDEX_BITS-1:0] current_row;
  logic [1:0]                current_block;
  logic                      start_window;
  logic                      window_parity;

  assign current_row = beat_first ? '0 : row;
  assign current_block = 2'(int'(current_row) / BLOCK_ROWS);
  assign start_window = window_beat & beat_first & ~second_beat;
  assign target_low_load = start_window;
  assign target_load = window_beat & beat_first & second_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_beat <= 1'b0;
      row <= '0;
    end else if (window_beat) begin
      second_beat <= ~second_beat;
      if (second_beat) begin
        row <= current_row + 1'b1;
      end
    end
  end

  // ping-pong SRAM of the window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target_sram <= 1'b0;
    end else if (start_window) begin
      target_sram <= ~target_sram;
    end
  end

  // ROW SLOTS
  // Samples 48 to 63 stay until the forward pass ends, in the slot of the window's SRAM parity.
  // Samples 16 to 31 take the other parity slot and samples 0 to 15 and 32 to 47 the third, so that
  // no slot is written before its last sample has been taken, with windows 64 cycles apart.
  function automatic logic [1:0] block_slot(input logic [1:0] block, input logic parity);
    case (block)
      2'd0:    block_slot = {1'b0, parity};
      2'd2:    block_slot = {1'b0, ~parity};
      default: block_slot = 2'd2;
    endcase
  endfunction

  assign window_parity = start_window ? ~target_sram : target_sram;
  assign buffer_slot = block_slot(current_block, window_parity);
  assign buffer_offset = 4'((int'(current_row) % BLOCK_ROWS) * ROW_SAMPLES + int'(second_beat) * BEAT_SAMPLES);

  // predecessor flag of the window
  logic has_predecessor;

  always_ff @(posedge clk) begin
    if (start_window) begin
      has_predecessor <= beat_tail;
    end
  end

  // last flag, third row read at two engines a partition
  logic last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= 1'b1;
    end else if (window_beat && !beat_first && !second_beat && row == ROW_INDEX_BITS'(ROWS - 2)) begin
      last <= side_last;
    end
  end

  // TAIL CAPTURE
  logic tail_complete;

  assign tail_complete = tail_beat && tail_index == TAIL_INDEX_BITS'(TAIL_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_index <= '0;
    end else if (tail_beat) begin
      tail_index <= tail_index + 1'b1;
    end
  end

  // START CAPTURE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_index <= '0;
    end else if (start_beat) begin
      start_index <= start_index + 1'b1;
    end
  end

  // FORWARD STEPS
  // The forward pass starts when the forward start has taken its last sample, 17 cycles after the
  // target is in and one cycle after rows 0 to 15 are.
  logic       forward_go;
  logic       forward_active;
  logic [5:0] forward_symbol;
  logic       forward_window_sram;  // the next window toggles target_sram before this one ends

  assign forward_sample_load = forward_active;
  assign forward_sample_slot = block_slot(forward_symbol[5:4] + 2'd1, forward_window_sram);
  assign forward_sample_offset = forward_symbol[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_active <= 1'b0;
      forward_symbol <= '0;
    end else if (forward_go) begin
      forward_active <= 1'b1;
      forward_symbol <= '0;
    end else if (forward_active) begin
      forward_symbol <= forward_symbol + 1'b1;
      if (forward_symbol == 6'd63) begin
        forward_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_go) begin
      forward_window_sram <= target_sram;
    end
  end

  // FORWARD STAGE TAGS
  // sample, branch metrics, differences (loop step), copy, smallest metric
  logic [4:0]      forward_valid;
  logic [4:0][5:0] forward_step;
  logic [4:0]      forward_sram;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= {forward_valid[3:0], forward_active};
    end
  end

  always_ff @(posedge clk) begin
    forward_step <= {forward_step[3:0], forward_symbol};
    forward_sram <= {forward_sram[3:0], forward_window_sram};
  end

  assign forward_start = forward_valid[1] && forward_step[1] == 6'd0;
  assign forward_from_start = has_predecessor;
  assign forward_advance = forward_valid[2];

  // SRAM REQUESTS
  // The read of address 63 follows its write by one cycle, and the window
  // after next writes address 0 of the same SRAM one cycle after the last read.
  logic       written_last;
  logic       written_sram;
  logic       read_active;
  logic [5:0] read_address;
  logic       read_active_sram;
  logic       read_issue;
  logic [5:0] read_issue_address;
  logic       read_issue_sram;
  logic [1:0] write_request;
  logic [1:0] read_request;

  assign read_issue = written_last | read_active;
  assign read_issue_address = written_last ? 6'd63 : read_address;
  assign read_issue_sram = written_last ? written_sram : read_active_sram;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_last <= 1'b0;
      read_active <= 1'b0;
    end else begin
      written_last <= forward_valid[4] && forward_step[4] == 6'd63;
      if (written_last) begin
        read_active <= 1'b1;
      end else if (read_active && read_address == 6'd0) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    written_sram <= forward_sram[4];
    if (written_last) begin
      read_address <= 6'd62;
      read_active_sram <= written_sram;
    end else if (read_active) begin
      read_address <= read_address - 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_request[s] = forward_valid[4] && forward_sram[4] == 1'(s);
      read_request[s] = read_issue && read_issue_sram == 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      ram_enable <= write_request | read_request;
      ram_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      ram_address[s] <= write_request[s] ? forward_step[4] : read_issue_address;
    end
  end

  // BACKWARD STAGE TAGS
  // request, read data, read word, branch metrics, differences (loop step)
  logic [4:0]      backward_valid;
  logic [4:0][5:0] backward_step;
  logic [1:0]      backward_sram;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backward_valid <= '0;
    end else begin
      backward_valid <= {backward_valid[3:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    backward_step <= {backward_step[3:0], read_issue_address};
    backward_sram <= {backward_sram[0], read_issue_sram};
  end

  assign read_capture = backward_valid[1];
  assign read_sram = backward_sram[1];

  // EXPECTED LEVELS
  // The warm-up levels are loaded just before the forward start's first branch metrics, and the
  // forward levels are copied from them just before the window's first. The backward levels change
  // at the end of the cycle in which the previous window's symbol 0 has its branch metrics formed.
  // The stored target is selected while the read of address 63 is at the SRAM. The two loads of one
  // window lie 88 cycles apart. At EP = 2 the first rows of an engine's windows lie a multiple of 16
  // cycles apart, so the loads of two windows never meet. At EP = 1 the frame is 8 cycles, and a
  // window that arrives 88 cycles after the last one takes the shared stage for its target. The last
  // window's backward levels are then copied from the forward levels, which still hold them because
  // the new window's forward pass starts 17 cycles later.
  logic level_backward_select;
  logic level_collision;

  if (ENGINES_PER_PARTITION == 1) begin : g_level_collision
    assign level_collision = target_load & level_backward_select;
  end
  else begin : g_level_apart
    assign level_collision = 1'b0;
  end

  assign level_select = target_load | level_backward_select;
  assign level_select_stored = level_backward_select & ~level_collision;
  assign level_stored_sram = backward_sram[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warmup_level_load <= 1'b0;
      forward_level_load <= 1'b0;
      level_backward_select <= 1'b0;
      backward_level_load <= 1'b0;
      backward_level_copy <= 1'b0;
    end else begin
      warmup_level_load <= target_load;
      forward_level_load <= forward_go;
      level_backward_select <= written_last;
      backward_level_load <= level_backward_select;
      backward_level_copy <= level_collision;
    end
  end

  // BACKWARD STEPS
  assign backward_start = backward_valid[3] && backward_step[3] == 6'd63;
  assign backward_from_warmup = ~last;
  assign backward_advance = backward_valid[4];
  assign backward_first = backward_step[4] == 6'd63;

  // WARM-UP STEPS
  // The warm-up recursion runs the forward start over the start row, sample 0 first, as soon as the
  // window's target is in, and the warm-up over the warm-up row, sample 15 first, once that row is in.
  logic            warmup_active;
  logic            warmup_forward;
  logic [2:0]      warmup_valid;
  logic [2:0]      warmup_forward_stage;
  logic [2:0][3:0] warmup_step;
  logic            warmup_done;
  logic            warmup_final;

  assign warmup_sample_load = warmup_active;
  assign warmup_sample_forward = warmup_forward;
  assign warmup_final = warmup_forward ? (warmup_sample_index == 4'd15) : (warmup_sample_index == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warmup_active <= 1'b0;
      warmup_forward <= 1'b0;
      warmup_sample_index <= '0;
    end else if (target_load) begin
      warmup_active <= 1'b1;
      warmup_forward <= 1'b1;
      warmup_sample_index <= 4'd0;
    end else if (tail_complete) begin
      warmup_active <= 1'b1;
      warmup_forward <= 1'b0;
      warmup_sample_index <= 4'd15;
    end else if (warmup_active) begin
      warmup_sample_index <= warmup_forward ? warmup_sample_index + 1'b1 : warmup_sample_index - 1'b1;
      if (warmup_final) begin
        warmup_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_go <= 1'b0;
      warmup_valid <= '0;
      warmup_done <= 1'b0;
    end else begin
      forward_go <= warmup_active && warmup_forward && warmup_final;
      warmup_valid <= {warmup_valid[1:0], warmup_active};
      warmup_done <= warmup_valid[2] && !warmup_forward_stage[2] && warmup_step[2] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    warmup_step <= {warmup_step[1:0], warmup_sample_index};
    warmup_forward_stage <= {warmup_forward_stage[1:0], warmup_forward};
  end

  assign warmup_transpose = warmup_forward_stage[1];
  assign warmup_start = warmup_valid[1] && warmup_step[1] == (warmup_forward_stage[1] ? 4'd0 : 4'd15);
  assign warmup_advance = warmup_valid[2];
  assign warmup_result_load = warmup_done;

  // BUSY
  assign busy = second_beat | (tail_index != '0) | forward_go | forward_active
              | (|forward_valid) | (|ram_enable) | written_last | read_active | (|backward_valid)
              | warmup_active | (|warmup_valid) | warmup_done;

  // CHECKS
  // The flops start from any value, so the checks wait for a first reset. Only the checks read the
  // flag, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT
  logic checking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen & reset_n;
  assign store_check = forward_valid[4] & reset_seen;

  // A window arrives only once the previous one has all its rows in and has
  // taken its last forward sample.
  always_ff @(posedge clk) begin
    if (checking && start_window) begin
      assert (row == '0);
    end
    if (checking && target_load) begin
      assert (!warmup_active);
      assert (!level_backward_select || level_collision);
    end
    if (checking && forward_go) begin
      assert (!forward_active || forward_symbol == 6'd63);
    end
    if (checking && written_last) begin
      assert (!read_active);
    end
    if (checking && tail_complete) begin
      assert (!warmup_active);
    end
  end

  // copied backward levels belong to the window of the stored target
  always_ff @(posedge clk) begin
    if (checking && level_collision) begin
      assert (forward_window_sram == level_stored_sram);
      assert (!forward_go && !forward_level_load);
    end
  end

  // no SRAM sees a read and a write in one cycle
  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((write_request & read_request) == 2'b00);
    end
  end

  // A target stays with its SRAM until the backward levels have been taken from it.
  logic [1:0] target_pending;
  logic       warmup_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target_pending <= '0;
      warmup_ready <= 1'b0;
    end else begin
      if (level_backward_select) begin
        target_pending[level_stored_sram] <= 1'b0;
      end
      if (target_load) begin
        assert (!reset_seen || !target_pending[target_sram]);
        target_pending[target_sram] <= 1'b1;
      end
      if (backward_start) begin
        assert (!reset_seen || last || warmup_ready);
        warmup_ready <= 1'b0;
      end
      if (warmup_result_load) begin
        assert (!reset_seen || !warmup_ready);
        warmup_ready <= 1'b1;
      end
    end
  end

endmodule
