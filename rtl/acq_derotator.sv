// One lane of the derotator: (I + jQ) times (c - js), divided by 1,024,
// rounded half away from zero and saturated to -7 to +7. Each sample is split
// into its signed upper and unsigned lower four bits, and the eight short
// products are registered at edge 4. Edge 5 adds them into the two sums and
// keeps the bits that rounding needs, and edge 6 rounds and saturates.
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

  // Sums (edge 5)
  // Rounding needs bits 15 to 9 of each sum and whether any bit below 9 is
  // set.
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [6:0]  upper_i;
  logic signed [6:0]  upper_q;
  logic               sticky_i;
  logic               sticky_q;

  assign sum_i = (16'(i_cosine_upper) <<< 4) + 16'(i_cosine_lower)
               + (16'(q_sine_upper) <<< 4) + 16'(q_sine_lower);
  assign sum_q = (16'(q_cosine_upper) <<< 4) + 16'(q_cosine_lower)
               - (16'(i_sine_upper) <<< 4) - 16'(i_sine_lower);

  always_ff @(posedge clk) begin
    upper_i <= sum_i[15:9];
    upper_q <= sum_q[15:9];
    sticky_i <= |sum_i[8:0];
    sticky_q <= |sum_q[8:0];
  end

  // Rounding, saturation and lane output (edge 6)
  function automatic logic signed [3:0] round_saturate(input logic signed [6:0] upper, input logic sticky);
    logic              up;
    logic signed [5:0] value;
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
    out_i <= round_saturate(upper_i, sticky_i);
    out_q <= round_saturate(upper_q, sticky_q);
  end

endmodule
