// Correlator tile: CORRELATORS correlators at adjacent half-chip phases, one
// shared squarer, the noncoherent sums and a result buffer. Every input is
// registered once at the ports.
// A sample on the ports in cycle c reaches the accumulators at the edge that
// ends cycle c + 3, and after each dump the squarer walks the correlators in
// order while the next segment accumulates.
module acq_tile #(
  parameter int CORRELATORS = acq_pkg::CORRELATORS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [127:0]          bc_sample,
  input  logic [CORRELATORS+14:0] bc_code,
  input  logic                  bc_valid,
  input  logic                  bc_dump,
  input  logic                  bc_first,
  input  logic                  bc_last,
  input  logic                  res_read,
  output logic [23:0]           res_energy,
  output logic                  res_valid,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // Size check
  // CORRELATORS must be even and within 16 to 40. Any other value makes GROUPS
  // negative, and the arrays sized by it stop elaboration.
  localparam bit SIZE_LEGAL = CORRELATORS % 2 == 0 && CORRELATORS >= 16 && CORRELATORS <= 40;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = SIZE_LEGAL ? (CORRELATORS + GROUP_SIZE - 1) / GROUP_SIZE : -1;

  // Scan chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 2'b00;

  // Tile input register (edge 9)
  logic in_valid;
  logic in_dump;
  logic in_first;
  logic in_last;
  logic in_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_read <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_read <= res_read;
    end
  end

  always_ff @(posedge clk) begin
    in_dump <= bc_dump;
    in_first <= bc_first;
    in_last <= bc_last;
  end

  // Reset register
  // Only the edge-9 flags above take rst_n from the port. Everything behind
  // them takes this copy, which is in step with the data that they pass on,
  // so a sample or read in the first cycle after reset is still taken.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Despread stage control (edge 10)
  logic despread_valid;
  logic despread_dump;
  logic despread_first;
  logic despread_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      despread_valid <= 1'b0;
      despread_dump <= 1'b0;
    end else begin
      despread_valid <= in_valid;
      despread_dump <= in_valid & in_dump;
    end
  end

  always_ff @(posedge clk) begin
    despread_first <= in_first;
    despread_last <= in_last;
  end

  // Tree stage control (edge 11)
  logic tree_valid;
  logic tree_dump;
  logic tree_first;
  logic tree_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tree_valid <= 1'b0;
      tree_dump <= 1'b0;
    end else begin
      tree_valid <= despread_valid;
      tree_dump <= despread_dump;
    end
  end

  always_ff @(posedge clk) begin
    tree_first <= despread_first;
    tree_last <= despread_last;
  end

  // Gate enables
  // Reset holds every gate open, so the accumulators see their restart. The
  // port's rst_n opens them at once and reset_n keeps them open for the
  // cycle in which the stages behind edge 9 are reset.
  logic walking;
  logic despread_enable;
  logic tree_enable;
  logic accumulate_enable;
  logic dump_enable;
  logic dump_next;
  logic reset_active;

  assign reset_active = ~rst_n | ~reset_n;
  assign despread_enable = in_valid | reset_active;
  assign tree_enable = despread_valid | reset_active;
  assign accumulate_enable = tree_valid | reset_active;
  assign dump_enable = tree_dump | walking | reset_active;
  assign dump_next = despread_dump | ~reset_n;

  // Sample and code registers
  // One register feeds every correlator: the placed tile meets timing from
  // it, and each copy more costs a register clocked every cycle.
  logic [127:0] in_sample;
  logic [CORRELATORS+14:0] in_code;

  always_ff @(posedge clk) begin
    in_sample <= bc_sample;
    in_code <= bc_code;
  end

  // Correlator groups
  logic despread_clk [GROUPS];
  logic tree_clk [GROUPS];
  logic accumulate_clk [GROUPS];
  logic dump_clk [GROUPS];
  logic [15:0] correlator_code [CORRELATORS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;
    localparam int SIZE = CORRELATORS - FIRST < GROUP_SIZE ? CORRELATORS - FIRST : GROUP_SIZE;
    localparam int CODE_LOW = CORRELATORS - FIRST - SIZE;

    // Correlator i uses code bits CORRELATORS - 1 - i + lane.
    for (genvar member = 0; member < SIZE; member++) begin : g_code
      assign correlator_code[FIRST+member] = in_code[CODE_LOW+SIZE-1-member +: 16];
    end

    acq_clock_gate u_despread_gate (
      .clk         (clk),
      .enable      (despread_enable),
      .test_enable (scan_en),
      .gated_clk   (despread_clk[group])
    );

    acq_clock_gate u_tree_gate (
      .clk         (clk),
      .enable      (tree_enable),
      .test_enable (scan_en),
      .gated_clk   (tree_clk[group])
    );

    acq_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_enable),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk[group])
    );

    acq_clock_gate u_dump_gate (
      .clk         (clk),
      .enable      (dump_enable),
      .test_enable (scan_en),
      .gated_clk   (dump_clk[group])
    );
  end

  // Correlators
  // The dump registers shift towards correlator 0. The last one takes zeros.
  logic [23:0] dump_chain [CORRELATORS+1];

  assign dump_chain[CORRELATORS] = 24'd0;

  for (genvar index = 0; index < CORRELATORS; index++) begin : g_correlator
    acq_correlator u_correlator (
      .clk            (clk),
      .despread_clk   (despread_clk[index / GROUP_SIZE]),
      .tree_clk       (tree_clk[index / GROUP_SIZE]),
      .accumulate_clk (accumulate_clk[index / GROUP_SIZE]),
      .dump_clk       (dump_clk[index / GROUP_SIZE]),
      .dump_next      (dump_next),
      .sample         (in_sample),
      .code           (correlator_code[index]),
      .dump_in        (dump_chain[index+1]),
      .dump_out       (dump_chain[index])
    );
  end

  // Squarer
  logic energy_valid;
  logic energy_first;
  logic energy_last;
  logic energy_final;
  logic [23:0] energy;

  acq_squarer #(
    .CORRELATORS (CORRELATORS)
  ) u_squarer (
    .clk          (clk),
    .rst_n        (reset_n),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .start        (tree_dump),
    .start_first  (tree_first),
    .start_last   (tree_last),
    .head         (dump_chain[0]),
    .walking      (walking),
    .energy_valid (energy_valid),
    .energy_first (energy_first),
    .energy_last  (energy_last),
    .energy_final (energy_final),
    .energy       (energy)
  );

  // Noncoherent sums and read-out
  acq_noncoherent #(
    .CORRELATORS (CORRELATORS)
  ) u_noncoherent (
    .clk          (clk),
    .rst_n        (reset_n),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .energy_valid (energy_valid),
    .energy_first (energy_first),
    .energy_last  (energy_last),
    .energy_final (energy_final),
    .energy       (energy),
    .read         (in_read),
    .res_energy   (res_energy),
    .res_valid    (res_valid)
  );

endmodule
