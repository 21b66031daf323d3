// Bring-up bench for acq_tile against a behavioural model of the tile

module acq_tile_unit_tb;

  parameter int N = 40;

  localparam int CODE_WIDTH = N + 15;
  localparam int PERIOD = 694;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] bc_sample = '0;
  logic [CODE_WIDTH-1:0] bc_code = '0;
  logic bc_valid = 1'b0;
  logic bc_dump = 1'b0;
  logic bc_first = 1'b0;
  logic bc_last = 1'b0;
  logic res_read = 1'b0;
  logic [23:0] res_energy;
  logic res_valid;
  logic [1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  acq_tile #(
    .CORRELATORS (N)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_sample  (bc_sample),
    .bc_code    (bc_code),
    .bc_valid   (bc_valid),
    .bc_dump    (bc_dump),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .res_read   (res_read),
    .res_energy (res_energy),
    .res_valid  (res_valid),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // Accumulator probes for the latency check
  logic [17:0] probe_i [N];
  logic [17:0] probe_q [N];

  for (genvar index = 0; index < N; index++) begin : g_probe
    assign probe_i[index] = dut.g_correlator[index].u_correlator.accumulator_i;
    assign probe_q[index] = dut.g_correlator[index].u_correlator.accumulator_q;
  end

  // Cycle count
  // Inputs change and outputs are looked at on the falling edge, so the
  // value of cycle at that point is the cycle being driven or observed.
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Behavioural model
  int accumulator_i [N];
  int accumulator_q [N];
  longint noncoherent [N];
  longint results [$][N];
  int sum_i [N];
  int sum_q [N];

  function automatic int wrap18(int value);
    int wrapped;
    wrapped = value & 18'h3ffff;
    if (wrapped >= 2 ** 17) begin
      wrapped -= 2 ** 18;
    end
    return wrapped;
  endfunction

  function automatic int floor64(int value);
    return value >>> 6;
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < N; index++) begin
      accumulator_i[index] = 0;
      accumulator_q[index] = 0;
    end
  endfunction

  function automatic int lane_i(logic [127:0] sample, int lane);
    return int'(signed'(sample[8*lane +: 4]));
  endfunction

  function automatic int lane_q(logic [127:0] sample, int lane);
    return int'(signed'(sample[8*lane+4 +: 4]));
  endfunction

  function automatic void model_sums(logic [127:0] sample, logic [CODE_WIDTH-1:0] code);
    for (int index = 0; index < N; index++) begin
      sum_i[index] = 0;
      sum_q[index] = 0;
      for (int lane = 0; lane < 16; lane++) begin
        if (code[N-1-index+lane]) begin
          sum_i[index] -= lane_i(sample, lane);
          sum_q[index] -= lane_q(sample, lane);
        end else begin
          sum_i[index] += lane_i(sample, lane);
          sum_q[index] += lane_q(sample, lane);
        end
      end
    end
  endfunction

  // One valid sample into the model, with the segment flags of the port
  function automatic void model_sample(logic [127:0] sample, logic [CODE_WIDTH-1:0] code,
                                       bit dump, bit first, bit last);
    longint energy;
    longint updated;
    longint pass_results [N];
    model_sums(sample, code);
    for (int index = 0; index < N; index++) begin
      if (dump) begin
        int dump_i;
        int dump_q;
        dump_i = floor64(wrap18(accumulator_i[index] + sum_i[index]));
        dump_q = floor64(wrap18(accumulator_q[index] + sum_q[index]));
        energy = longint'(dump_i) * dump_i + longint'(dump_q) * dump_q;
        updated = first ? energy : noncoherent[index] + energy;
        if (updated > 24'hffffff) begin
          updated = 24'hffffff;
        end
        noncoherent[index] = updated;
        pass_results[index] = updated;
        accumulator_i[index] = 0;
        accumulator_q[index] = 0;
      end else begin
        accumulator_i[index] = wrap18(accumulator_i[index] + sum_i[index]);
        accumulator_q[index] = wrap18(accumulator_q[index] + sum_q[index]);
      end
    end
    if (dump && last) begin
      results.push_back(pass_results);
    end
  endfunction

  // Read requests and expected outputs, by cycle
  bit read_at [int];
  longint expected [int];

  task automatic schedule_read(int at_cycle, int pass, bit accepted);
    read_at[at_cycle] = 1'b1;
    if (accepted) begin
      for (int index = 0; index < N; index++) begin
        expected[at_cycle+2+index] = results[pass][index];
      end
    end
  endtask

  always @(negedge clk) begin
    res_read <= read_at.exists(cycle);
  end

  always @(negedge clk) begin
    if (rst_n && cycle > 2) begin
      checks++;
      if (expected.exists(cycle)) begin
        if (!res_valid || res_energy !== expected[cycle][23:0]) begin
          $display("cycle %0d: expected %0d, got valid %b energy %0d", cycle, expected[cycle], res_valid, res_energy);
          errors++;
        end
        expected.delete(cycle);
      end else if (res_valid !== 1'b0 || res_energy !== 24'd0) begin
        $display("cycle %0d: unexpected output, valid %b energy %0d", cycle, res_valid, res_energy);
        errors++;
      end
    end
  end

  // Stimulus
  // Samples are random, or follow the code of one correlator with a
  // given amplitude so that its dump values are large.
  int target = 0;
  int amplitude = 0;

  function automatic logic [3:0] clamp7(int value);
    if (value > 7) begin
      return 4'd7;
    end else if (value < -7) begin
      return 4'(-7);
    end
    return 4'(value);
  endfunction

  function automatic logic [127:0] make_sample(logic [CODE_WIDTH-1:0] code);
    logic [127:0] sample;
    int sign;
    for (int lane = 0; lane < 16; lane++) begin
      sign = code[N-1-target+lane] ? -1 : 1;
      if (amplitude == 0) begin
        sample[8*lane +: 4] = clamp7($urandom_range(14) - 7);
        sample[8*lane+4 +: 4] = clamp7($urandom_range(14) - 7);
      end else begin
        sample[8*lane +: 4] = clamp7(sign * amplitude + $urandom_range(2) - 1);
        sample[8*lane+4 +: 4] = clamp7(-sign * amplitude + $urandom_range(2) - 1);
      end
    end
    return sample;
  endfunction

  function automatic logic [CODE_WIDTH-1:0] make_code();
    logic [CODE_WIDTH-1:0] code;
    for (int bit_index = 0; bit_index < CODE_WIDTH; bit_index++) begin
      code[bit_index] = 1'($urandom_range(1));
    end
    return code;
  endfunction

  // One cycle on the ports, and into the model if valid
  int probe_cycle = -1;
  int probe_sum_i [N];
  int probe_sum_q [N];
  bit probe_done = 1'b0;

  task automatic drive(bit valid, bit dump, bit first, bit last);
    logic [CODE_WIDTH-1:0] code;
    logic [127:0] sample;
    code = make_code();
    sample = make_sample(code);
    bc_valid = valid;
    bc_dump = dump;
    bc_first = first;
    bc_last = last;
    bc_code = code;
    bc_sample = sample;
    if (valid && rst_n) begin
      model_sample(sample, code, dump, first, last);
      if (cycle == probe_cycle) begin
        probe_sum_i = sum_i;
        probe_sum_q = sum_q;
      end
    end
    @(negedge clk);
  endtask

  // A pass of three segments. Returns the cycle of its last dump.
  int gap_percent = 0;

  task automatic run_pass(int segment, output int last_dump);
    for (int part = 0; part < 3; part++) begin
      int sent;
      sent = 0;
      while (sent < segment) begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          drive(1'b0, 1'b1, 1'b0, 1'b1);
        end else begin
          if (sent == segment - 1 && part == 2) begin
            last_dump = cycle;
          end
          drive(1'b1, sent == segment - 1, part == 0, part == 2);
          sent++;
        end
      end
    end
  endtask

  task automatic wait_until(int target_cycle);
    while (cycle < target_cycle) begin
      drive(1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  int dump_a;
  int dump_b;
  int dump_c;
  int dump_d;
  int dump_f;
  int read_f;

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // Two passes back to back. Pass A is read at the earliest cycle and
    // again at the last cycle its results must still hold, and pass B at its
    // own earliest cycle.
    target = 5;
    amplitude = 6;
    run_pass(128, dump_a);
    schedule_read(dump_a + N + 16, 0, 1'b1);
    target = N - 1;
    amplitude = 7;
    run_pass(128, dump_b);
    if (dump_b != dump_a + 384) begin
      $display("pass B ended %0d cycles after pass A", dump_b - dump_a);
      errors++;
    end
    schedule_read(dump_b + 4, 0, 1'b1);
    schedule_read(dump_b + N + 16, 1, 1'b1);
    wait_until(dump_b + 3 * N);

    // Random data, gaps in the valid and short segments
    target = 0;
    amplitude = 0;
    gap_percent = 20;
    run_pass(N + 3, dump_c);
    gap_percent = 0;
    schedule_read(dump_c + N + 16, 2, 1'b1);
    wait_until(dump_c + 3 * N);

    // Long segments that saturate the noncoherent sum of one correlator
    target = N / 2;
    amplitude = 7;
    run_pass(1100, dump_d);
    schedule_read(dump_d + N + 16, 3, 1'b1);
    wait_until(dump_d + 3 * N);
    if (results[3][N/2] != 24'hffffff) begin
      $display("saturation case did not saturate: %0d", results[3][N/2]);
      errors++;
    end

    // Reset in mid-pass, with res_read held during reset
    target = 3;
    amplitude = 5;
    for (int step = 0; step < 200; step++) begin
      drive(1'b1, step == 127, step < 128, 1'b0);
    end
    rst_n = 1'b0;
    for (int step = 0; step < 4; step++) begin
      schedule_read(cycle + step, 0, 1'b0);
    end
    repeat (4) drive(1'b1, 1'b0, 1'b0, 1'b0);
    model_reset();
    rst_n = 1'b1;

    // Pass F starts in the first cycle after reset. Its first sample must
    // reach every accumulator at the fourth edge after it.
    probe_cycle = cycle;
    run_pass(128, dump_f);

    // Read-out of pass F. Requests one cycle and N - 1 cycles later are
    // ignored, and one N cycles later starts a second read-out right behind.
    read_f = dump_f + N + 16;
    schedule_read(read_f, 4, 1'b1);
    schedule_read(read_f + 1, 4, 1'b0);
    schedule_read(read_f + N - 1, 4, 1'b0);
    schedule_read(read_f + N, 4, 1'b1);
    wait_until(read_f + 3 * N);

    if (!probe_done) begin
      $display("latency probe did not run");
      errors++;
    end
    if (expected.num() != 0) begin
      $display("%0d expected results never came", expected.num());
      errors++;
    end
    $display("N = %0d, seed %0d, %0d passes, %0d cycles checked, %0d errors", N, seed, results.size(), checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

  // Latency probe on the first sample of pass F
  initial begin
    wait (probe_cycle >= 0);
    wait (cycle == probe_cycle + 3);
    @(negedge clk);
    for (int index = 0; index < N; index++) begin
      if (probe_i[index] !== 18'd0 || probe_q[index] !== 18'd0) begin
        $display("correlator %0d changed before the fourth edge", index);
        errors++;
      end
    end
    @(negedge clk);
    for (int index = 0; index < N; index++) begin
      if (int'(signed'(probe_i[index])) != probe_sum_i[index]
          || int'(signed'(probe_q[index])) != probe_sum_q[index]) begin
        $display("correlator %0d missed its first sample at the fourth edge", index);
        errors++;
      end
    end
    probe_done = 1'b1;
  end

  // Watchdog
  initial begin
    #(PERIOD * 40000);
    $error("watchdog expired");
    $finish;
  end

endmodule
