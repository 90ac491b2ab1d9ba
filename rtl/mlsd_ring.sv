// Ring of window rows in two single-port SRAMs: paired beats written in even cycles, rows read in odd ones.
module mlsd_ring #(
  parameter int BEAT_BITS        = 64,
  parameter int BEATS_PER_WINDOW = 8,
  parameter int SLOT_BITS        = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                frame_odd,        // the next cycle is even
  input  logic                                beat_write,       // window beat in the input register
  input  logic [$clog2(BEATS_PER_WINDOW)-1:0] beat_index,
  input  logic [SLOT_BITS-1:0]                beat_slot,
  input  logic [BEAT_BITS-1:0]                beat_data,
  input  logic                                read_request,     // row read in the next cycle
  input  logic [7:0]                          read_address,
  output logic                                window_written,   // last row of a window written in this cycle
  output logic [BEAT_BITS-1:0]                read_even,        // the cycle after the read
  output logic [BEAT_BITS-1:0]                read_odd
);

  localparam int INDEX_BITS = $clog2(BEATS_PER_WINDOW);
  localparam logic [INDEX_BITS-1:0] LAST_BEAT = INDEX_BITS'(BEATS_PER_WINDOW - 1);

  logic [BEAT_BITS-1:0] even_beat_q;
  logic [BEAT_BITS-1:0] row_even_q;
  logic [BEAT_BITS-1:0] row_odd_q;
  logic [7:0]           row_address_q;
  logic                 row_last_q;
  logic                 row_pending_q;
  logic                 bank_read_q;
  logic                 bank_write_q;
  logic [7:0]           bank_address_q;
  logic                 window_written_q;

  logic       even_beat;
  logic       odd_beat;
  logic [7:0] beat_address;
  logic       write_next;
  logic       write_last;
  logic       bank_enable;

  assign even_beat = beat_write & ~beat_index[0];
  assign odd_beat = beat_write & beat_index[0];
  assign beat_address = {beat_slot, beat_index[INDEX_BITS-1:1]};

  // ROW ASSEMBLY
  always_ff @(posedge clk) begin
    if (even_beat) begin
      even_beat_q <= beat_data;
    end

    if (odd_beat) begin
      row_even_q <= even_beat_q;
      row_odd_q <= beat_data;
      row_address_q <= beat_address;
      row_last_q <= (beat_index == LAST_BEAT);
    end
  end

  // WRITE TIMING
  // A row is written in the first even cycle after its odd beat: the next cycle when the odd beat
  // arrives in an odd cycle, else the one after, while the row waits in row_pending_q.
  assign write_next = frame_odd & (odd_beat | row_pending_q);
  assign write_last = odd_beat ? (beat_index == LAST_BEAT) : row_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending_q <= 1'b0;
    end
    else if (odd_beat) begin
      row_pending_q <= ~frame_odd;
    end
    else if (write_next) begin
      row_pending_q <= 1'b0;
    end
  end

  // BANK CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q <= 1'b0;
      bank_write_q <= 1'b0;
      window_written_q <= 1'b0;
    end
    else begin
      bank_read_q <= read_request;
      bank_write_q <= write_next;
      window_written_q <= write_next & write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      bank_address_q <= odd_beat ? beat_address : row_address_q;
    end
    else if (read_request) begin
      bank_address_q <= read_address;
    end
  end

  assign bank_enable = bank_read_q | bank_write_q;
  assign window_written = window_written_q;

  // BANKS
  // With four-sample beats the upper half of each word is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] even_word;
  logic [63:0] odd_word;
  /* verilator lint_on UNUSEDSIGNAL */

  mlsd_ram_256x64 u_bank_even (
    .clk    (clk),
    .ce_in  (bank_enable),
    .we_in  (bank_write_q),
    .addr_in(bank_address_q),
    .wd_in  (64'(row_even_q)),
    .rd_out (even_word)
  );

  mlsd_ram_256x64 u_bank_odd (
    .clk    (clk),
    .ce_in  (bank_enable),
    .we_in  (bank_write_q),
    .addr_in(bank_address_q),
    .wd_in  (64'(row_odd_q)),
    .rd_out (odd_word)
  );

  assign read_even = BEAT_BITS'(even_word);
  assign read_odd = BEAT_BITS'(odd_word);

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
      assert (!(write_next && read_request));
      assert (!(bank_write_q && frame_odd));
      assert (!(bank_read_q && !frame_odd));
    end
  end

endmodule
