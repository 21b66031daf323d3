// One lane of the derotator: (I + jQ) times (c - js), divided by 1,024,
// rounded half away from zero and saturated to -7 to +7. Each sample is split
// into its signed upper and unsigned lower four bits, and the eight short
// products are registered at edge 4. Edge 5 adds them into the two sums in
// two parts, and edge 6 joins the parts, rounds and saturates.
module acq_derotator (
  input  logic              clk,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic signed [6:0] cosine,
  input  logic signed [6:0] sine,
  output logic signed [3:0] out_i,
  output logic signed [3:0] out_q
);

  // Sample halves
  logic signed [4:0] i_upper;
  logic signed [4:0] i_lower;
  logic signed [4:0] q_upper;
  logic signed [4:0] q_lower;

  assign i_upper = {sample_i[7], sample_i[7:4]};
  assign q_upper = {sample_q[7], sample_q[7:4]};
  assign i_lower = {1'b0, sample_i[3:0]};
  assign q_lower = {1'b0, sample_q[3:0]};

  // Short products (edge 4)
  // The upper products carry a weight of 16.
  logic signed [10:0] i_cosine_upper;
  logic signed [10:0] i_cosine_lower;
  logic signed [10:0] q_sine_upper;
  logic signed [10:0] q_sine_lower;
  logic signed [10:0] q_cosine_upper;
  logic signed [10:0] q_cosine_lower;
  logic signed [10:0] i_sine_upper;
  logic signed [10:0] i_sine_lower;

  always_ff @(posedge clk) begin
    i_cosine_upper <= i_upper * cosine;
    i_cosine_lower <= i_lower * cosine;
    q_sine_upper <= q_upper * sine;
    q_sine_lower <= q_lower * sine;
    q_cosine_upper <= q_upper * cosine;
    q_cosine_lower <= q_lower * cosine;
    i_sine_upper <= i_upper * sine;
    i_sine_lower <= i_lower * sine;
  end

  // Terms of the two sums
  // The subtracted products enter sum_q inverted, with their two carry-ins
  // added to the lower part.
  logic [15:0] term_i [4];
  logic [15:0] term_q [4];

  assign term_i[0] = 16'(i_cosine_upper) << 4;
  assign term_i[1] = 16'(i_cosine_lower);
  assign term_i[2] = 16'(q_sine_upper) << 4;
  assign term_i[3] = 16'(q_sine_lower);
  assign term_q[0] = 16'(q_cosine_upper) << 4;
  assign term_q[1] = 16'(q_cosine_lower);
  assign term_q[2] = ~(16'(i_sine_upper) << 4);
  assign term_q[3] = ~16'(i_sine_lower);

  // Split sums (edge 5)
  // Each sum is added in two parts, bits 8 to 0 and bits 15 to 9, so that no
  // carry runs through all 16 bits in one cycle. The lower part keeps only its
  // carry into bit 9 (0 to 3) and whether any of its bits is set.
  logic [10:0] lower_i;
  logic [10:0] lower_q;
  logic [6:0]  partial_i;
  logic [6:0]  partial_q;
  logic [6:0]  upper_i;
  logic [6:0]  upper_q;
  logic [1:0]  carry_i;
  logic [1:0]  carry_q;
  logic        sticky_i;
  logic        sticky_q;

  assign lower_i = 11'(term_i[0][8:0]) + 11'(term_i[1][8:0]) + 11'(term_i[2][8:0]) + 11'(term_i[3][8:0]);
  assign lower_q = 11'(term_q[0][8:0]) + 11'(term_q[1][8:0]) + 11'(term_q[2][8:0]) + 11'(term_q[3][8:0]) + 11'd2;
  assign partial_i = term_i[0][15:9] + term_i[1][15:9] + term_i[2][15:9] + term_i[3][15:9];
  assign partial_q = term_q[0][15:9] + term_q[1][15:9] + term_q[2][15:9] + term_q[3][15:9];

  always_ff @(posedge clk) begin
    upper_i <= partial_i;
    upper_q <= partial_q;
    carry_i <= lower_i[10:9];
    carry_q <= lower_q[10:9];
    sticky_i <= |lower_i[8:0];
    sticky_q <= |lower_q[8:0];
  end

  // Rounding, saturation and lane output (edge 6)
  // Bits 15 to 9 of a sum, with round half away from zero on bit 9.
  function automatic logic signed [3:0] round_saturate(input logic [6:0] partial, input logic [1:0] carry,
                                                       input logic sticky);
    logic [6:0]        upper;
    logic              up;
    logic signed [5:0] value;
    upper = partial + 7'(carry);
    up = upper[0] & (~upper[6] | sticky);
    value = upper[6:1] + 6'(up);
    if (value > 6'sd7) begin
      return 4'sd7;
    end else if (value < -6'sd7) begin
      return -4'sd7;
    end
    return value[3:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= round_saturate(upper_i, carry_i, sticky_i);
    out_q <= round_saturate(upper_q, carry_q, sticky_q);
  end

endmodule
