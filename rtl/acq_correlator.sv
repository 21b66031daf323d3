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

  // Quad sums (edge 10)
  logic [5:0] quad_i_next [4];
  logic [5:0] quad_q_next [4];
  logic [5:0] quad_i [4];
  logic [5:0] quad_q [4];

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_i_next[quad] = term_i[4*quad] + term_i[4*quad+1] + term_i[4*quad+2] + term_i[4*quad+3]
                        + 6'(code[4*quad]) + 6'(code[4*quad+1]) + 6'(code[4*quad+2]) + 6'(code[4*quad+3]);
      quad_q_next[quad] = term_q[4*quad] + term_q[4*quad+1] + term_q[4*quad+2] + term_q[4*quad+3]
                        + 6'(code[4*quad]) + 6'(code[4*quad+1]) + 6'(code[4*quad+2]) + 6'(code[4*quad+3]);
    end
  end

  always_ff @(posedge despread_clk) begin
    quad_i <= quad_i_next;
    quad_q <= quad_q_next;
  end

  // Lane sum (edge 11)
  logic [7:0] sum_i;
  logic [7:0] sum_q;

  always_ff @(posedge tree_clk) begin
    sum_i <= {{2{quad_i[0][5]}}, quad_i[0]} + {{2{quad_i[1][5]}}, quad_i[1]}
           + {{2{quad_i[2][5]}}, quad_i[2]} + {{2{quad_i[3][5]}}, quad_i[3]};
    sum_q <= {{2{quad_q[0][5]}}, quad_q[0]} + {{2{quad_q[1][5]}}, quad_q[1]}
           + {{2{quad_q[2][5]}}, quad_q[2]} + {{2{quad_q[3][5]}}, quad_q[3]};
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
