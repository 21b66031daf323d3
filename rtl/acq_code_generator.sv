// Spreading code generator. Two 13-bit LFSRs give eight chips per cycle into
// a window of 4N + 8 chips, where chip i in pass cycle t is code chip 8t + i.
// At the start of a search we run them from the seeds until the first window
// is full and keep that window and the LFSR states, and every pass reloads
// both, because the window does not depend on the group or the bin.
module acq_code_generator
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    preload_start,
  input  logic [12:0]             seed_a,
  input  logic [12:0]             seed_b,
  output logic                    preload_busy,

  input  logic                    advance,
  input  logic                    reload,

  output logic [WINDOW_CHIPS-1:0] window
);

  logic [12:0] lfsr_a;
  logic [12:0] lfsr_b;

  // Eight steps of both registers
  logic [12:0] next_a;
  logic [12:0] next_b;
  logic [7:0]  chips;
  logic [WINDOW_CHIPS-1:0] shifted;

  always_comb begin
    next_a = lfsr_a;
    next_b = lfsr_b;
    for (int step = 0; step < 8; step++) begin
      chips[step] = next_a[0] ^ next_b[0];
      next_a = {next_a[0] ^ next_a[1] ^ next_a[3] ^ next_a[4], next_a[12:1]};
      next_b = {next_b[0] ^ next_b[1] ^ next_b[6] ^ next_b[7], next_b[12:1]};
    end
  end

  assign shifted = {chips, window[WINDOW_CHIPS-1:8]};

  // Preload count
  logic [5:0] preload_count;
  logic       preload_step;
  logic       preload_end;

  assign preload_busy = (preload_count != 6'd0);
  assign preload_step = preload_busy;
  assign preload_end = (preload_count == 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      preload_count <= 6'd0;
    end else if (preload_start) begin
      preload_count <= 6'(PRELOAD_CYCLES);
    end else if (preload_step) begin
      preload_count <= preload_count - 6'd1;
    end
  end

  // Saved first window
  logic [WINDOW_CHIPS-1:0] first_window;
  logic [12:0]             first_a;
  logic [12:0]             first_b;
  logic                    first_clk;

  acq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (preload_end),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_window <= shifted;
    first_a <= next_a;
    first_b <= next_b;
  end

  // Working window (edge 6 of the feed)
  always_ff @(posedge clk) begin
    if (preload_start) begin
      lfsr_a <= seed_a;
      lfsr_b <= seed_b;
    end else if (advance && reload) begin
      window <= first_window;
      lfsr_a <= first_a;
      lfsr_b <= first_b;
    end else if (advance || preload_step) begin
      window <= shifted;
      lfsr_a <= next_a;
      lfsr_b <= next_b;
    end
  end

  a_quiet_preload: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    preload_busy |-> !advance);

endmodule
