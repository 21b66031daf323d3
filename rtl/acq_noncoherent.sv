// Noncoherent sums, result buffer and read-out. The sums form a ring of
// CORRELATORS words that moves by one word per energy, so the word at the head
// always belongs to the correlator whose energy arrives. After the last
// segment's final energy the whole ring is copied into the result buffer,
// which a read-out then sends out one word per cycle.
module acq_noncoherent #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        energy_valid,
  input  logic        energy_first,
  input  logic        energy_last,
  input  logic        energy_final,
  input  logic [23:0] energy,
  input  logic        read,
  output logic [23:0] res_energy,
  output logic        res_valid
);

  localparam int INDEX_WIDTH = CORRELATORS > 32 ? 6 : (CORRELATORS > 16 ? 5 : 4);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CORRELATORS - 1);

  // Sum ring
  logic sum_clk;
  logic [23:0] sums [CORRELATORS];
  logic [24:0] sum_wide;
  logic [23:0] sum_next;

  acq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (energy_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign sum_wide = {1'b0, sums[0]} + {1'b0, energy};

  always_comb begin
    if (energy_first) begin
      sum_next = energy;
    end else if (sum_wide[24]) begin
      sum_next = '1;
    end else begin
      sum_next = sum_wide[23:0];
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int index = 0; index < CORRELATORS - 1; index++) begin
      sums[index] <= sums[index+1];
    end
    sums[CORRELATORS-1] <= sum_next;
  end

  // Result buffer
  logic result_load;
  logic result_clk;
  logic [23:0] results [CORRELATORS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_load <= 1'b0;
    end else begin
      result_load <= energy_valid & energy_last & energy_final;
    end
  end

  acq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | reset_active),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    results <= sums;
  end

  // Read-out
  // The step and both outputs take rst_n in directly, so res_energy is zero
  // in every cycle in which res_valid is, reset included.
  logic read_step;
  logic read_busy;
  logic [INDEX_WIDTH-1:0] read_index;
  logic read_busy_next;
  logic [INDEX_WIDTH-1:0] read_index_next;

  assign read_step = rst_n & (read_busy | read);

  always_comb begin
    read_busy_next = read_busy;
    read_index_next = read_index;
    if (read_step) begin
      read_busy_next = read_index != LAST_INDEX;
      read_index_next = read_index == LAST_INDEX ? '0 : read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_index <= '0;
    end else begin
      read_busy <= read_busy_next;
      read_index <= read_index_next;
    end
  end

  // Indexes past the last result read zero. The counter never gets there,
  // but a read past the end would give an x that the equivalence proof
  // could match with any value.
  logic [23:0] read_words [2**INDEX_WIDTH];

  always_comb begin
    for (int index = 0; index < 2**INDEX_WIDTH; index++) begin
      read_words[index] = index < CORRELATORS ? results[index] : 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    res_valid <= read_step;
    res_energy <= read_step ? read_words[read_index] : 24'd0;
  end

endmodule
