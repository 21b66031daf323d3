// Tile testbench on its own ports, showing that cycles without bc_valid change no result
`timescale 1ns / 1ps

module acq_tile_ports_tb;

  localparam int N = acq_pkg::CORRELATORS;
  localparam int CODE_BITS = N + 15;
  localparam int LANES = 16;
  localparam int SEGMENTS = 3;
  localparam int SEGMENT_CYCLES = 128;
  localparam int PASS_CYCLES = SEGMENTS * SEGMENT_CYCLES;
  localparam int PASSES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MESSAGE_LIMIT = 10;
  localparam int SATURATION = 2 ** 24 - 1;

  // Run options
  real period_ns = 0.6944;
  int seed = 1;

  // Clock
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Design under test
  logic                 rst_n = 1'b0;
  logic [127:0]         bc_sample = '0;
  logic [CODE_BITS-1:0] bc_code = '0;
  logic                 bc_valid = 1'b0;
  logic                 bc_dump = 1'b0;
  logic                 bc_first = 1'b0;
  logic                 bc_last = 1'b0;
  logic                 res_read = 1'b0;
  wire  [23:0]          res_energy;
  wire                  res_valid;
  wire  [1:0]           scan_out;

  acq_tile dut (
    .scan_en (1'b0),
    .scan_in (2'b00),
    .*
  );

  // Pass contents and results
  logic [127:0]         samples [PASSES][PASS_CYCLES];
  logic [CODE_BITS-1:0] codes [PASSES][PASS_CYCLES];
  logic [23:0]          expected [PASSES][N];
  logic [23:0]          clean_results [PASSES][N];
  logic [23:0]          readout [N];

  int cycle = 0;
  int read_cycle = -1000;
  bit read_pending = 1'b0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed, seed %0d", errors, seed);
    end
    $finish;
  endtask

  // Output check
  // Outputs are read at the falling edge, so the values seen belong to the cycle being driven.
  task automatic check_outputs();
    int slot = cycle - read_cycle - 2;

    if (slot >= 0 && slot < N) begin
      if (res_valid !== 1'b1)
        fail($sformatf("res_valid is %b in read-out slot %0d", res_valid, slot));
      readout[slot] = res_energy;
    end else if (res_valid !== 1'b0 || res_energy !== 24'd0) begin
      fail($sformatf("res_valid %b, res_energy %h outside a read-out", res_valid, res_energy));
    end
  endtask

  // One cycle on the ports
  task automatic drive(logic valid, logic dump, logic first, logic last, logic [127:0] sample,
                       logic [CODE_BITS-1:0] code);
    @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    bc_valid = valid;
    bc_dump = dump;
    bc_first = first;
    bc_last = last;
    bc_sample = sample;
    bc_code = code;
    res_read = read_pending;
    if (read_pending)
      read_cycle = cycle;
    read_pending = 1'b0;
    cycle++;
  endtask

  // Cycle without bc_valid
  // A noisy one raises bc_dump, bc_first and bc_last together or at random, with random data.
  task automatic idle(bit noisy, bit all_flags = 1'b0);
    logic [2:0] flags = all_flags ? 3'b111 : 3'($urandom);

    if (noisy)
      drive(1'b0, flags[0], flags[1], flags[2], {$urandom, $urandom, $urandom, $urandom},
            CODE_BITS'({$urandom, $urandom}));
    else
      drive(1'b0, 1'b0, 1'b0, 1'b0, '0, '0);
  endtask

  // Stimulus
  // I follows the code of one target correlator, so its energy is large, and Q is random.
  task automatic make_stimulus();
    for (int pass = 0; pass < PASSES; pass++) begin
      int target = $urandom_range(N - 1);

      for (int t = 0; t < PASS_CYCLES; t++) begin
        logic [CODE_BITS-1:0] code = CODE_BITS'({$urandom, $urandom});

        for (int l = 0; l < LANES; l++) begin
          int in_phase = $urandom_range(7);
          int quadrature = $urandom_range(14) - 7;

          if (code[N - 1 - target + l])
            in_phase = -in_phase;
          samples[pass][t][8 * l +: 8] = {4'(quadrature), 4'(in_phase)};
        end
        codes[pass][t] = code;
      end
    end
  endtask

  // Reference results
  task automatic make_reference();
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int i = 0; i < N; i++) begin
        int total = 0;

        for (int segment = 0; segment < SEGMENTS; segment++) begin
          logic signed [17:0] sum_i = '0;
          logic signed [17:0] sum_q = '0;
          int energy;

          for (int t = segment * SEGMENT_CYCLES; t < (segment + 1) * SEGMENT_CYCLES; t++) begin
            for (int l = 0; l < LANES; l++) begin
              int in_phase = int'(signed'(samples[pass][t][8 * l +: 4]));
              int quadrature = int'(signed'(samples[pass][t][8 * l + 4 +: 4]));

              if (codes[pass][t][N - 1 - i + l]) begin
                in_phase = -in_phase;
                quadrature = -quadrature;
              end
              sum_i += 18'(in_phase);
              sum_q += 18'(quadrature);
            end
          end
          energy = (int'(sum_i) >>> 6) ** 2 + (int'(sum_q) >>> 6) ** 2;
          total = segment == 0 ? energy : total + energy;
          if (total > SATURATION)
            total = SATURATION;
        end
        expected[pass][i] = 24'(total);
      end
    end
  endtask

  // One pass and its read-out
  // The read is at the earliest cycle that the results allow.
  task automatic run_pass(int pass, bit noisy);
    int last_dump = 0;

    for (int t = 0; t < PASS_CYCLES; t++) begin
      bit dump = t % SEGMENT_CYCLES == SEGMENT_CYCLES - 1;
      bit first = dump && t < SEGMENT_CYCLES;
      bit last = dump && t == PASS_CYCLES - 1;

      if (noisy && (dump || $urandom_range(3) == 0))
        repeat ($urandom_range(3, 1)) idle(1'b1);
      if (noisy && dump)
        idle(1'b1, 1'b1);
      if (last)
        last_dump = cycle;
      drive(1'b1, dump, first, last, samples[pass][t], codes[pass][t]);
      if (noisy && dump)
        idle(1'b1, 1'b1);
    end

    while (cycle < last_dump + N + 16)
      idle(noisy);
    read_pending = 1'b1;
    repeat (N + 4)
      idle(noisy);
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    make_stimulus();
    make_reference();

    // Reset
    // Outputs must be zero once the shortest legal reset has passed.
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (cycle >= MIN_RESET_CYCLES)
        check_outputs();
      cycle++;
    end

    // Clean passes against the reference
    for (int pass = 0; pass < PASSES; pass++) begin
      run_pass(pass, 1'b0);
      for (int i = 0; i < N; i++) begin
        clean_results[pass][i] = readout[i];
        if (readout[i] !== expected[pass][i])
          fail($sformatf("pass %0d correlator %0d: %0d, expected %0d", pass, i, readout[i],
                         expected[pass][i]));
      end
    end

    // Same passes with cycles to ignore
    // The last clean pass is not repeated, so a result buffer that stops
    // updating still holds results that no repeated pass expects.
    for (int pass = 0; pass < PASSES - 1; pass++) begin
      run_pass(pass, 1'b1);
      for (int i = 0; i < N; i++)
        if (readout[i] !== clean_results[pass][i])
          fail($sformatf("pass %0d correlator %0d with idle cycles: %0d, clean run %0d", pass, i,
                         readout[i], clean_results[pass][i]));
    end

    repeat (N)
      idle(1'b1);
    $display("seed %0d, %0d passes, %0d cycles, %0d errors", seed, 2 * PASSES - 1, cycle, errors);
    finish_run();
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    fail("watchdog expired");
    finish_run();
  end

endmodule
