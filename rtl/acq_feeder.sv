// Feeder: turns each four-word read into 16 derotated 4-bit lanes. Lane l of
// pass cycle t is rotated by phi = f * (16t + l) mod 2^24, which restarts at
// zero in every pass. We keep four group phases f * (16t + 4k) that step by
// 16f and add 0 to 3 times f for the lanes of a group, so only the top eight
// bits of each lane phase, the table index, are registered. The pass flags
// travel through the same stages as the data.
module acq_feeder
  import acq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic         read_half,
  input  logic         read_start,
  input  logic         read_dump,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [23:0]  frequency,

  input  logic [63:0]  read_data [2][8],

  output logic         code_advance,
  output logic         code_reload,

  output logic [127:0] sample,
  output logic         sample_valid,
  output logic         sample_dump,
  output logic         sample_first,
  output logic         sample_last
);

  localparam int STAGES = 7;

  // Flag pipeline (edges 0 to 6)
  logic [STAGES-1:0] valid;
  logic [5:0]        start;
  logic [STAGES-1:0] dump;
  logic [STAGES-1:0] first;
  logic [STAGES-1:0] last;
  logic [2:0]        bank;
  logic [2:0]        half;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      start <= '0;
      dump <= '0;
      first <= '0;
      last <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], read_valid};
      start <= {start[4:0], read_start};
      dump <= {dump[STAGES-2:0], read_dump};
      first <= {first[STAGES-2:0], read_first};
      last <= {last[STAGES-2:0], read_last};
    end
  end

  always_ff @(posedge clk) begin
    bank <= {bank[1:0], read_bank};
    half <= {half[1:0], read_half};
  end

  // Pass frequency (edge 0)
  logic [23:0] frequency_0;

  always_ff @(posedge clk) begin
    if (read_valid && read_start) begin
      frequency_0 <= frequency;
    end
  end

  // Group phases (edge 1)
  logic [23:0] group_phase [4];
  logic [23:0] frequency_1;
  logic [23:0] triple_1;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [23:0] restart;

    assign restart = 24'(frequency_0 * 24'(4 * group));

    always_ff @(posedge clk) begin
      if (valid[0] && start[0]) begin
        group_phase[group] <= restart;
      end else if (valid[0]) begin
        group_phase[group] <= group_phase[group] + (frequency_0 << 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[0] && start[0]) begin
      frequency_1 <= frequency_0;
      triple_1 <= frequency_0 + (frequency_0 << 1);
    end
  end

  // Lane table indexes (edge 2)
  logic [7:0] table_index [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_index
    localparam int MULTIPLE = lane % 4;

    logic [23:0] offset;
    logic [7:0]  lane_index;

    assign offset = MULTIPLE == 0 ? 24'd0
                  : MULTIPLE == 1 ? frequency_1
                  : MULTIPLE == 2 ? frequency_1 << 1
                  : triple_1;
    assign lane_index = 8'((group_phase[lane / 4] + offset) >> 16);

    always_ff @(posedge clk) begin
      if (valid[1]) begin
        table_index[lane] <= lane_index;
      end
    end
  end

  // Lane select and table lookup (edge 3), then derotation (edges 4 to 6)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [6:0] cosine;
    logic signed [6:0] sine;
    logic signed [6:0] lane_cosine;
    logic signed [6:0] lane_sine;
    logic [15:0]       selected;
    logic [15:0]       lane_sample;
    logic signed [3:0] out_i;
    logic signed [3:0] out_q;

    acq_trig_table u_table (
      .index  (table_index[lane]),
      .cosine (cosine),
      .sine   (sine)
    );

    assign selected = read_data[bank[2]][4 * half[2] + lane / 4][16 * (lane % 4) +: 16];

    always_ff @(posedge clk) begin
      if (valid[2]) begin
        lane_sample <= selected;
        lane_cosine <= cosine;
        lane_sine <= sine;
      end
    end

    acq_derotator u_derotator (
      .clk      (clk),
      .sample_i (lane_sample[7:0]),
      .sample_q (lane_sample[15:8]),
      .cosine   (lane_cosine),
      .sine     (lane_sine),
      .out_i    (out_i),
      .out_q    (out_q)
    );

    assign sample[8 * lane +: 8] = {out_q, out_i};
  end

  // Outputs
  assign code_advance = valid[5];
  assign code_reload = start[5];
  assign sample_valid = valid[6];
  assign sample_dump = dump[6];
  assign sample_first = first[6];
  assign sample_last = last[6];

  a_pass_on_half_zero: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_valid && read_start |-> !read_half);

endmodule
