// One correlator: despreads the 16 lanes with its 16 code bits, adds them in a
// two-stage tree and accumulates the sum for I and Q over a coherent segment.
// At a dump the segment total goes into the dump register and the accumulator
// restarts from zero. The dump registers keep only the bits above the six that
// the squarer drops, and those of all correlators form a shift chain towards
// correlator 0, where the squarer reads one correlator per cycle.
module acq_correlator (
  input  logic         clk,
  input  logic         despread_clk,
  input  logic         tree_clk,
  input  logic         accumulate_clk,
  input  logic         dump_clk,
  input  logic         dump_next,
  input  logic [127:0] sample,
  input  logic [15:0]  code,
  input  logic [23:0]  dump_in,
  output logic [23:0]  dump_out
);

  // Despread terms
  // A negation is the inverted value plus one. The inversion is applied here
  // and the ones enter the quad sums as carry bits, so no lane needs its own
  // incrementer.
  logic [5:0] term_i [16];
  logic [5:0] term_q [16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      term_i[lane] = {{2{sample[8*lane+3]}}, sample[8*lane +: 4]} ^ {6{code[lane]}};
      term_q[lane] = {{2{sample[8*lane+7]}}, sample[8*lane+4 +: 4]} ^ {6{code[lane]}};
    end
  end

  // Quad sums
  logic [5:0] quad_i [4];
  logic [5:0] quad_q [4];

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_i[quad] = term_i[4*quad] + term_i[4*quad+1] + term_i[4*quad+2] + term_i[4*quad+3]
                   + 6'(code[4*quad]) + 6'(code[4*quad+1]) + 6'(code[4*quad+2]) + 6'(code[4*quad+3]);
      quad_q[quad] = term_q[4*quad] + term_q[4*quad+1] + term_q[4*quad+2] + term_q[4*quad+3]
                   + 6'(code[4*quad]) + 6'(code[4*quad+1]) + 6'(code[4*quad+2]) + 6'(code[4*quad+3]);
    end
  end

  // Half sums (edge 10)
  // Two sign-extended quads always fit in seven bits, so the pipeline keeps
  // 28 bits here where four quads took 48.
  logic [6:0] half_i [2];
  logic [6:0] half_q [2];

  always_ff @(posedge despread_clk) begin
    for (int half = 0; half < 2; half++) begin
      half_i[half] <= {quad_i[2*half][5], quad_i[2*half]} + {quad_i[2*half+1][5], quad_i[2*half+1]};
      half_q[half] <= {quad_q[2*half][5], quad_q[2*half]} + {quad_q[2*half+1][5], quad_q[2*half+1]};
    end
  end

  // Lane sum (edge 11)
  logic [7:0] sum_i;
  logic [7:0] sum_q;

  always_ff @(posedge tree_clk) begin
    sum_i <= {half_i[0][6], half_i[0]} + {half_i[1][6], half_i[1]};
    sum_q <= {half_q[0][6], half_q[0]} + {half_q[1][6], half_q[1]};
  end

  // Dump enable copy
  // Every correlator keeps its own copy so that one flop drives only its 60
  // accumulator and dump-register bits.
  (* keep *) logic dump_clone;

  always_ff @(posedge clk) begin
    dump_clone <= dump_next;
  end

  // Accumulator and dump register (edge 12)
  logic [17:0] accumulator_i;
  logic [17:0] accumulator_q;
  logic [17:0] total_i;
  logic [17:0] total_q;
  logic [11:0] dump_i;
  logic [11:0] dump_q;

  assign total_i = accumulator_i + {{10{sum_i[7]}}, sum_i};
  assign total_q = accumulator_q + {{10{sum_q[7]}}, sum_q};

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= dump_clone ? 18'd0 : total_i;
    accumulator_q <= dump_clone ? 18'd0 : total_q;
  end

  always_ff @(posedge dump_clk) begin
    dump_i <= dump_clone ? total_i[17:6] : dump_in[11:0];
    dump_q <= dump_clone ? total_q[17:6] : dump_in[23:12];
  end

  assign dump_out = {dump_q, dump_i};

endmodule
