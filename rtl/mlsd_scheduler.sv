// Frame counter, window queue and slot table: issues or drops each complete window at its slot.
module mlsd_scheduler #(
  parameter int ENGINES         = 8,
  parameter int ROWS_PER_WINDOW = 4,
  parameter int WARMUP_ROWS     = 1,
  parameter int SLOT_BITS       = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [ENGINES-1:0]     engine_run,
  input  logic                   window_complete,
  input  logic                   window_contiguous,
  input  logic [SLOT_BITS-1:0]   window_slot,
  input  logic [25:0]            window_target,
  input  logic                   window_written,
  output logic                   frame_odd,
  output logic                   read_request,       // row read in the next cycle
  output logic [7:0]             read_address,
  output logic                   row_valid,          // a row was read in the previous cycle
  output logic [2:0]             row_engine,
  output logic                   row_first,
  output logic                   row_tail,
  output logic                   row_last,
  output logic [25:0]            row_target,
  output logic                   reading,
  output logic                   waiting,            // a complete window waits for its slot
  output logic [31:0]            windows_issued,
  output logic [15:0]            windows_dropped
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int FRAME_BITS = ENGINE_BITS + 1;
  localparam int ROW_BITS = $clog2(ROWS_PER_WINDOW);
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = 2;
  localparam logic [ROW_BITS-1:0] FINAL_ROW = ROW_BITS'(ROWS_PER_WINDOW - 1);
  localparam logic [ROW_BITS-1:0] LAST_FLAG_ROW = ROW_BITS'(ROWS_PER_WINDOW - 2);
  localparam logic [ROW_BITS-1:0] START_ROW = ROW_BITS'(ROWS_PER_WINDOW - WARMUP_ROWS);

  // FRAME COUNTER
  // Engine e reads in odd cycle 2e+1, and the even cycles belong to the ring's writes.
  logic [FRAME_BITS-1:0]  frame_q;
  logic [ENGINE_BITS-1:0] slot_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= '0;
    end
    else begin
      frame_q <= frame_q + 1'b1;
    end
  end

  assign frame_odd = frame_q[0];
  assign slot_engine = frame_q[FRAME_BITS-1:1];

  // WINDOW QUEUE
  // Complete windows wait here from their last beat to their slot, in engine order. A window waits
  // at most 17 cycles and windows complete at least 8 cycles apart, so at most three wait at once.
  logic [SLOT_BITS-1:0]   queue_slot_q [QUEUE_DEPTH];
  logic [25:0]            queue_target_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_contiguous_q;
  logic [QUEUE_DEPTH-1:0] queue_written_q;
  logic [QUEUE_BITS-1:0]  queue_write_q;
  logic [QUEUE_BITS-1:0]  queue_read_q;
  logic [QUEUE_BITS:0]    queue_count_q;
  logic [ENGINE_BITS-1:0] head_engine_q;
  logic                   previous_issued_q;

  // SLOT TABLE
  logic [ENGINES-1:0]     active_q;
  logic [SLOT_BITS-1:0]   engine_slot_q [ENGINES];
  logic [ROW_BITS-1:0]    engine_row_q [ENGINES];
  logic [ENGINES-1:0]     engine_last_q;

  // DUE READS
  // engine_row_q counts the reads of a window. The rows go in the order of the reads rotated by the
  // warm-up rows, so that the window's last rows pass the successor's engine first.
  logic head_ready;
  logic [ROW_BITS-1:0] continue_row;
  logic due_first;
  logic due_continue;
  logic due_first_q;
  logic due_continue_q;

  assign head_ready = (queue_count_q != '0)
                      & (queue_written_q[queue_read_q] | (window_written & (queue_count_q == 1)));
  assign due_first = ~frame_odd & head_ready & (head_engine_q == slot_engine);
  assign due_continue = ~frame_odd & active_q[slot_engine];

  assign continue_row = engine_row_q[slot_engine] + START_ROW;
  assign read_request = due_first | due_continue;
  assign read_address = due_continue ? {engine_slot_q[slot_engine], continue_row}
                                     : {queue_slot_q[queue_read_q], START_ROW};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_first_q <= 1'b0;
      due_continue_q <= 1'b0;
    end
    else begin
      due_first_q <= due_first;
      due_continue_q <= due_continue;
    end
  end

  // DECISION
  logic                   issue;
  logic                   drop;
  logic                   tail;
  logic                   pop;
  logic [ENGINE_BITS-1:0] previous_engine;
  logic                   final_row;

  assign issue = due_first_q & engine_run[slot_engine];
  assign drop = due_first_q & ~engine_run[slot_engine];
  assign tail = queue_contiguous_q[queue_read_q] & previous_issued_q;
  assign pop = issue | drop;
  assign previous_engine = slot_engine - 1'b1;
  assign final_row = (engine_row_q[slot_engine] == FINAL_ROW);

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      head_engine_q <= '0;
      previous_issued_q <= 1'b0;
    end
    else begin
      if (window_complete) begin
        queue_write_q <= queue_write_q + 1'b1;
      end

      if (pop) begin
        queue_read_q <= queue_read_q + 1'b1;
        head_engine_q <= head_engine_q + 1'b1;
        previous_issued_q <= issue;
      end

      if (window_complete && !pop) begin
        queue_count_q <= queue_count_q + 1'b1;
      end
      else if (pop && !window_complete) begin
        queue_count_q <= queue_count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_complete) begin
      queue_slot_q[queue_write_q] <= window_slot;
      queue_target_q[queue_write_q] <= window_target;
      queue_contiguous_q[queue_write_q] <= window_contiguous;
    end
  end

  // the last row of a window is written after the window enters the queue as its newest entry
  always_ff @(posedge clk) begin
    if (window_complete) begin
      queue_written_q[queue_write_q] <= 1'b0;
    end

    if (window_written) begin
      queue_written_q[queue_write_q - 1'b1] <= 1'b1;
    end
  end

  // SLOT TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end
    else if (issue) begin
      active_q[slot_engine] <= 1'b1;
    end
    else if (due_continue_q && final_row) begin
      active_q[slot_engine] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      engine_slot_q[slot_engine] <= queue_slot_q[queue_read_q];
      engine_row_q[slot_engine] <= ROW_BITS'(1);
      engine_last_q[slot_engine] <= 1'b1;
    end
    else if (due_continue_q) begin
      engine_row_q[slot_engine] <= engine_row_q[slot_engine] + 1'b1;
    end

    // the successor's warm-up clears the last flag well before the third row is read
    if (issue && tail) begin
      engine_last_q[previous_engine] <= 1'b0;
    end
  end

  // WARM-UP ROWS
  // The first read tells the window's engine that it has a predecessor. The reads that carry rows
  // 0 to WARMUP_ROWS-1 are the predecessor's warm-up rows.
  logic               continue_tail;
  logic [ENGINES-1:0] engine_tail_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      engine_tail_q[slot_engine] <= tail;
    end
  end

  assign continue_tail = engine_tail_q[slot_engine]
                         & (engine_row_q[slot_engine] >= ROW_BITS'(WARMUP_ROWS))
                         & (engine_row_q[slot_engine] < ROW_BITS'(2 * WARMUP_ROWS));

  // READ STAGE
  logic                   row_valid_q;
  logic [ENGINE_BITS-1:0] row_engine_q;
  logic                   row_first_q;
  logic                   row_tail_q;
  logic                   row_last_q;
  logic [25:0]            row_target_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end
    else begin
      row_valid_q <= issue | due_continue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || due_continue_q) begin
      row_engine_q <= slot_engine;
      row_first_q <= issue;
      row_tail_q <= issue ? tail : continue_tail;
      row_last_q <= due_continue_q & (engine_row_q[slot_engine] == LAST_FLAG_ROW)
                    & engine_last_q[slot_engine];
    end

    if (issue) begin
      row_target_q <= queue_target_q[queue_read_q];
    end
  end

  assign row_valid = row_valid_q;
  assign row_engine = 3'(row_engine_q);
  assign row_first = row_first_q;
  assign row_tail = row_tail_q;
  assign row_last = row_last_q;
  assign row_target = row_target_q;
  assign reading = (|active_q) | row_valid_q;
  assign waiting = (queue_count_q != '0);

  // COUNTERS
  // The decisions are registered before they are counted, to keep the run bit select out of the
  // carry chains.
  logic        count_issue_q;
  logic        count_drop_q;
  logic [31:0] issued_q;
  logic [15:0] dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_issue_q <= 1'b0;
      count_drop_q <= 1'b0;
      issued_q <= '0;
      dropped_q <= '0;
    end
    else begin
      count_issue_q <= issue;
      count_drop_q <= drop;

      if (count_issue_q) begin
        issued_q <= issued_q + 1'b1;
      end

      if (count_drop_q) begin
        dropped_q <= dropped_q + 1'b1;
      end
    end
  end

  assign windows_issued = issued_q;
  assign windows_dropped = dropped_q;

  // CHECKS
  // The flops start from any value, so the checks wait for a first reset. Only the checks read the
  // flag, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(window_complete && queue_count_q == (QUEUE_BITS+1)'(QUEUE_DEPTH)));
      // never issued before its fourth row is written
      assert (!(due_first_q && !queue_written_q[queue_read_q]));
      assert (!(due_first && active_q[slot_engine]));
      assert (!(window_written && (queue_count_q == '0 || queue_written_q[queue_write_q - 1'b1])));
    end
  end

endmodule
