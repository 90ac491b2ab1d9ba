// Feed bus registers: each ring row goes out as two beats in consecutive cycles.
module mlsd_feed #(
  parameter int BEAT_BITS = 64
) (
  input  logic                   clk,           // gated
  input  logic                   rst_n,
  input  logic                   row_valid,
  input  logic [2:0]             row_engine,
  input  logic                   row_first,
  input  logic                   row_tail,
  input  logic                   row_last,
  input  logic [25:0]            row_target,
  input  logic [BEAT_BITS-1:0]   read_even,
  input  logic [BEAT_BITS-1:0]   read_odd,
  output logic                   feed_valid,
  output logic [2:0]             feed_engine,
  output logic                   feed_first,
  output logic                   feed_tail,
  output logic [12:0]            feed_side,
  output logic [BEAT_BITS-1:0]   feed_data
);

  logic                 valid_q;
  logic                 second_q;          // the second beat of the row goes out next
  logic [2:0]           engine_q;
  logic                 first_q;
  logic                 tail_q;
  logic [12:0]          side_q;
  logic [BEAT_BITS-1:0] data_q;
  logic [12:0]          second_side_q;
  logic [BEAT_BITS-1:0] second_data_q;

  // BEAT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      second_q <= 1'b0;
      engine_q <= '0;
      first_q <= 1'b0;
      tail_q <= 1'b0;
    end
    else begin
      valid_q <= row_valid | second_q;
      second_q <= row_valid;

      if (row_valid) begin
        engine_q <= row_engine;
        first_q <= row_first;
        tail_q <= row_tail;
      end
    end
  end

  // BEAT CONTENTS
  // The SRAM output is undefined after a cycle without a read, so the odd half is held for the
  // second beat.
  always_ff @(posedge clk) begin
    if (row_valid) begin
      side_q <= row_first ? row_target[12:0] : {12'd0, row_last};
      data_q <= read_even;
      second_side_q <= row_first ? row_target[25:13] : 13'd0;
      second_data_q <= read_odd;
    end
    else if (second_q) begin
      side_q <= second_side_q;
      data_q <= second_data_q;
    end
  end

  assign feed_valid = valid_q;
  assign feed_engine = engine_q;
  assign feed_first = first_q;
  assign feed_tail = tail_q;
  assign feed_side = side_q;
  assign feed_data = data_q;

endmodule
