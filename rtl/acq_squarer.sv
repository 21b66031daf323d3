// Shared squarer. After every dump it walks the dump chain for CORRELATORS
// cycles, taking the head of the chain (correlator 0 first) each cycle, and
// forms e = (D_I >>> 6)^2 + (D_Q >>> 6)^2 in two pipeline stages. The chain
// already holds D >>> 6. The segment flags of the dump travel with every
// energy.
module acq_squarer #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_first,
  input  logic        start_last,
  input  logic [23:0] head,
  output logic        walking,
  output logic        energy_valid,
  output logic        energy_first,
  output logic        energy_last,
  output logic        energy_final,
  output logic [23:0] energy
);

  localparam int INDEX_WIDTH = CORRELATORS > 32 ? 6 : (CORRELATORS > 16 ? 5 : 4);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CORRELATORS - 1);

  // Walk over the chain
  logic [INDEX_WIDTH-1:0] walk_index;
  logic walk_first;
  logic walk_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_index <= '0;
    end else if (start) begin
      walking <= 1'b1;
      walk_index <= '0;
    end else if (walking) begin
      walking <= walk_index != LAST_INDEX;
      walk_index <= walk_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_first <= start_first;
      walk_last <= start_last;
    end
  end

  // Partial squares
  // With x = D >>> 6 split as x = 64a + b (a signed, b unsigned, six bits
  // each), x^2 = 4096 a^2 + 128 ab + b^2. The three small products fit in one
  // stage where a 12-bit square would not.
  logic signed [5:0] high_i;
  logic signed [5:0] high_q;
  logic signed [6:0] low_i;
  logic signed [6:0] low_q;

  assign high_i = head[11:6];
  assign high_q = head[23:18];
  assign low_i = {1'b0, head[5:0]};
  assign low_q = {1'b0, head[17:12]};

  // Product stage
  logic product_clk;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_final;
  logic [10:0] high_square_i;
  logic [10:0] high_square_q;
  logic [11:0] cross_i;
  logic [11:0] cross_q;
  logic [11:0] low_square_i;
  logic [11:0] low_square_q;

  acq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (walking | reset_active),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= walking;
    end
  end

  always_ff @(posedge product_clk) begin
    product_first <= walk_first;
    product_last <= walk_last;
    product_final <= walk_index == LAST_INDEX;
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * low_i;
    cross_q <= high_q * low_q;
    low_square_i <= head[5:0] * head[5:0];
    low_square_q <= head[17:12] * head[17:12];
  end

  // Energy
  logic energy_clk;

  acq_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (product_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= product_valid;
    end
  end

  always_ff @(posedge energy_clk) begin
    energy_first <= product_first;
    energy_last <= product_last;
    energy_final <= product_final;
    energy <= {1'b0, high_square_i, 12'd0} + {{5{cross_i[11]}}, cross_i, 7'd0} + {12'd0, low_square_i}
            + {1'b0, high_square_q, 12'd0} + {{5{cross_q[11]}}, cross_q, 7'd0} + {12'd0, low_square_q};
  end

endmodule
