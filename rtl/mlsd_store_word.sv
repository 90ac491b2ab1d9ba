// Write pipeline of the stored forward word: smallest metric and the distances to it.
module mlsd_store_word (
  input  logic            clk,
  input  logic [3:0][8:0] metric,  // A(k), modulo 512
  input  logic [7:0]      sample,  // y(k)
  input  logic            check,   // a word of a window leaves the pipeline
  output logic [27:0]     word
);

  // COPY
  // Taken off the loop register at once so that the loop flops see one more load only.
  logic [3:0][8:0] metric_copy;
  logic [7:0]      sample_copy;

  always_ff @(posedge clk) begin
    metric_copy <= metric;
    sample_copy <= sample;
  end

  // SMALLEST METRIC
  // below[n] is metric(j) < metric(i) for the n-th pair i < j; the spread is at
  // most 63, so the sign of the 9-bit difference is exact.
  logic [5:0][8:0] difference;
  logic [5:0]      below;
  logic [1:0]      lowest_next;

  always_comb begin
    difference[0] = metric_copy[1] - metric_copy[0];
    difference[1] = metric_copy[2] - metric_copy[0];
    difference[2] = metric_copy[3] - metric_copy[0];
    difference[3] = metric_copy[2] - metric_copy[1];
    difference[4] = metric_copy[3] - metric_copy[1];
    difference[5] = metric_copy[3] - metric_copy[2];
  end

  for (genvar n = 0; n < 6; n++) begin : g_pair
    assign below[n] = difference[n][8];
  end

  // lowest index on a tie
  always_comb begin
    if (!below[0] && !below[1] && !below[2]) begin
      lowest_next = 2'd0;
    end else if (below[0] && !below[3] && !below[4]) begin
      lowest_next = 2'd1;
    end else if (below[1] && below[3] && !below[5]) begin
      lowest_next = 2'd2;
    end else begin
      lowest_next = 2'd3;
    end
  end

  logic [1:0]      lowest;
  logic [3:0][8:0] metric_held;
  logic [7:0]      sample_held;

  always_ff @(posedge clk) begin
    lowest <= lowest_next;
    metric_held <= metric_copy;
    sample_held <= sample_copy;
  end

  // DISTANCES
  logic [2:0][8:0] distance;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      distance[i] = ((i < int'(lowest)) ? metric_held[i] : metric_held[i+1]) - metric_held[lowest];
    end
  end

  // spread check before the cut to 6 bits
  always_ff @(posedge clk) begin
    if (check) begin
      assert (distance[0] <= 9'd63);
      assert (distance[1] <= 9'd63);
      assert (distance[2] <= 9'd63);
    end
  end

  assign word = {sample_held, lowest, distance[0][5:0], distance[1][5:0], distance[2][5:0]};

endmodule
