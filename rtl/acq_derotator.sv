// One lane of the derotator: (I + jQ) times (c - js), divided by 1,024,
// rounded half away from zero and saturated to -7 to +7. The four real
// products are registered at edge 4, their sums are formed and rounded at
// edge 5, and edge 6 saturates.
module acq_derotator (
  input  logic              clk,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic signed [6:0] cosine,
  input  logic signed [6:0] sine,
  output logic signed [3:0] out_i,
  output logic signed [3:0] out_q
);

  // Products (edge 4)
  logic signed [13:0] i_cosine;
  logic signed [13:0] q_sine;
  logic signed [13:0] q_cosine;
  logic signed [13:0] i_sine;

  always_ff @(posedge clk) begin
    i_cosine <= sample_i * cosine;
    q_sine <= sample_q * sine;
    q_cosine <= sample_q * cosine;
    i_sine <= sample_i * sine;
  end

  // Sums and rounding (edge 5)
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [5:0]  rounded_i;
  logic signed [5:0]  rounded_q;

  assign sum_i = 16'(i_cosine) + 16'(q_sine);
  assign sum_q = 16'(q_cosine) - 16'(i_sine);

  function automatic logic signed [5:0] round_sum(input logic signed [15:0] sum);
    logic up;
    up = sum[9] & (~sum[15] | (|sum[8:0]));
    return sum[15:10] + 6'(up);
  endfunction

  always_ff @(posedge clk) begin
    rounded_i <= round_sum(sum_i);
    rounded_q <= round_sum(sum_q);
  end

  // Saturation and lane output (edge 6)
  function automatic logic signed [3:0] saturate(input logic signed [5:0] value);
    if (value > 6'sd7) begin
      return 4'sd7;
    end else if (value < -6'sd7) begin
      return -4'sd7;
    end
    return value[3:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(rounded_i);
    out_q <= saturate(rounded_q);
  end

endmodule
