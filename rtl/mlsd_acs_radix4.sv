// One radix-4 add-compare-select step for one next state.
module mlsd_acs_radix4 (
  input  logic [3:0][8:0] metric,  // modulo 512
  input  logic [3:0][5:0] branch,  // branch metric from each candidate state
  input  logic [5:0][6:0] delta,   // branch(i) - branch(j) for pairs 01 02 03 12 13 23
  output logic [8:0]      next_metric
);

  // Sign of a + b + c + 1 modulo 512. The three inputs go through one carry-save
  // stage, the +1 enters the free low bit of the carry word, and the carry into
  // bit 8 comes from a generate-propagate tree.
  function automatic logic sum_negative(input logic [8:0] a,
                                        input logic [8:0] b,
                                        input logic [8:0] c);
    logic [8:0] sum_word;
    logic [7:0] majority;
    logic [8:0] carry_word;
    logic [7:0] generate_bit;
    logic [7:0] propagate_bit;
    logic [3:0] generate_pair;
    logic [3:0] propagate_pair;
    logic [1:0] generate_quad;
    logic       propagate_upper;
    logic       carry_into_sign;

    // carry-save
    sum_word = a ^ b ^ c;
    majority = (a[7:0] & b[7:0]) | (a[7:0] & c[7:0]) | (b[7:0] & c[7:0]);
    carry_word = {majority, 1'b1};

    // generate and propagate
    generate_bit = sum_word[7:0] & carry_word[7:0];
    propagate_bit = sum_word[7:0] | carry_word[7:0];

    // prefix tree
    for (int i = 0; i < 4; i++) begin
      generate_pair[i] = generate_bit[2*i+1] | (propagate_bit[2*i+1] & generate_bit[2*i]);
      propagate_pair[i] = propagate_bit[2*i+1] & propagate_bit[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      generate_quad[i] = generate_pair[2*i+1] | (propagate_pair[2*i+1] & generate_pair[2*i]);
    end
    propagate_upper = propagate_pair[3] & propagate_pair[2];
    carry_into_sign = generate_quad[1] | (propagate_upper & generate_quad[0]);

    sum_negative = sum_word[8] ^ carry_word[8] ^ carry_into_sign;
  endfunction

  // CANDIDATES
  logic [3:0][8:0] candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = metric[i] + 9'(branch[i]);
    end
  end

  // COMPARE
  // less_pair[n] is candidate(i) < candidate(j) for the n-th pair i < j. The true
  // candidates differ by at most 126, so the sign of the 9-bit difference is exact.
  logic [5:0] less_pair;

  always_comb begin
    less_pair[0] = sum_negative(metric[0], ~metric[1], {{2{delta[0][6]}}, delta[0]});
    less_pair[1] = sum_negative(metric[0], ~metric[2], {{2{delta[1][6]}}, delta[1]});
    less_pair[2] = sum_negative(metric[0], ~metric[3], {{2{delta[2][6]}}, delta[2]});
    less_pair[3] = sum_negative(metric[1], ~metric[2], {{2{delta[3][6]}}, delta[3]});
    less_pair[4] = sum_negative(metric[1], ~metric[3], {{2{delta[4][6]}}, delta[4]});
    less_pair[5] = sum_negative(metric[2], ~metric[3], {{2{delta[5][6]}}, delta[5]});
  end

  // SELECT
  // A tie goes to the higher index, so exactly one candidate wins.
  logic [3:0] winner;

  always_comb begin
    winner[0] = less_pair[0] & less_pair[1] & less_pair[2];
    winner[1] = ~less_pair[0] & less_pair[3] & less_pair[4];
    winner[2] = ~less_pair[1] & ~less_pair[3] & less_pair[5];
    winner[3] = ~less_pair[2] & ~less_pair[4] & ~less_pair[5];
  end

  always_comb begin
    next_metric = '0;
    for (int i = 0; i < 4; i++) begin
      next_metric = next_metric | ({9{winner[i]}} & candidate[i]);
    end
  end

endmodule
