// One lane of the derotator: (I + jQ) times (c - js), divided by 1,024,
// rounded half away from zero and saturated to -7 to +7. Each 8-by-7
// multiply is split at bit 4 of the table value: the two partial sums are
// registered at edge 4 and joined at edge 5, where we also round, and edge 6
// saturates.
module acq_derotator (
  input  logic              clk,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic signed [6:0] cosine,
  input  logic signed [6:0] sine,
  output logic signed [3:0] out_i,
  output logic signed [3:0] out_q
);

  // Table value halves
  // The low half is unsigned, so it gets a zero above it.
  logic signed [4:0] cosine_low;
  logic signed [4:0] sine_low;
  logic signed [2:0] cosine_high;
  logic signed [2:0] sine_high;

  assign cosine_low = {1'b0, cosine[3:0]};
  assign sine_low = {1'b0, sine[3:0]};
  assign cosine_high = cosine[6:4];
  assign sine_high = sine[6:4];

  // Partial products (edge 4)
  logic signed [12:0] i_low;
  logic signed [12:0] q_low;
  logic signed [10:0] i_high;
  logic signed [10:0] q_high;

  always_ff @(posedge clk) begin
    i_low <= sample_i * cosine_low + sample_q * sine_low;
    q_low <= sample_q * cosine_low - sample_i * sine_low;
    i_high <= sample_i * cosine_high + sample_q * sine_high;
    q_high <= sample_q * cosine_high - sample_i * sine_high;
  end

  // Sums and rounding (edge 5)
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [5:0]  rounded_i;
  logic signed [5:0]  rounded_q;

  assign sum_i = 16'(i_low) + (16'(i_high) <<< 4);
  assign sum_q = 16'(q_low) + (16'(q_high) <<< 4);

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
