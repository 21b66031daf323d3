// Self-checking testbench of acq_top, one case of tests/cases per run
`timescale 1ns / 1ps

module acq_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 4096;
  localparam int MARK_DEPTH = 16;
  localparam int QUIET_CYCLES = 2000;
  localparam int ERROR_LIMIT = 10;
  localparam int MIN_RESET_CYCLES = 8;

  localparam logic [7:0] CMD_WORD = 8'h00;
  localparam logic [7:0] CMD_RESET = 8'h01;
  localparam logic [7:0] CMD_READY = 8'h02;
  localparam logic [7:0] CMD_IDLE = 8'h03;
  localparam logic [7:0] CMD_WAIT_RECORDS = 8'h04;
  localparam logic [7:0] CMD_MARK = 8'h05;
  localparam logic [7:0] CMD_END = 8'hFF;

  // Stands in every line that $readmemh leaves untouched, so a file without END is caught.
  localparam logic [95:0] STIM_UNUSED = {8'hEE, 88'h0};

  // Run options
  string test_name;
  real period_ns = 0.6944;
  int watchdog_cycles = 600000;
  int max_cycles = 3000000;
  bit verbose = 1'b0;

  // Clock
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Rising edges so far, counted by the hand-off monitor
  int edge_count = 0;

  // Design under test
  // rst_n is low from time zero, as at power-up, so no flop runs from an unknown state before the
  // first reset. That reset counts its cycles from the first clock edge.
  logic        rst_n = 1'b0;
  bit          powered_up = 1'b0;

  // Design assertions off until the first reset has ended
  // From a random or all-ones start the synchronized reset is itself random
  // for the first edges, so the design's assertions would judge state that
  // no reset has touched yet.
  initial begin
    $assertoff;
    wait (powered_up);
    $asserton;
  end
  logic [63:0] smp_data = 64'h0;
  logic        smp_valid = 1'b0;
  logic        hof_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire  [63:0] hof_data;
  wire         hof_valid;
  wire  [15:0] scan_out;

  acq_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .hof_data  (hof_data),
    .hof_valid (hof_valid),
    .hof_ready (hof_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Results and failure handling
  int errors = 0;
  int received = 0;
  int expected_count = 0;
  int matched_count = 0;

  logic [95:0] stim [STIM_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  bit          matched [EXPECT_DEPTH];

  logic [7:0] mark_tag [MARK_DEPTH];
  int         mark_edge [MARK_DEPTH];
  int         mark_cycles [MARK_DEPTH];
  int         mark_start [MARK_DEPTH];
  int         mark_end [MARK_DEPTH];
  bit         mark_done [MARK_DEPTH];
  int         mark_count = 0;
  bit         finished = 1'b0;

  task automatic finish_run();
    int search_cycles;
    int first_start;
    int last_end;

    if (finished)
      return;
    finished = 1'b1;
    $display("records: %0d received, %0d expected, %0d matched", received, expected_count,
             matched_count);

    search_cycles = -1;
    first_start = 0;
    last_end = 0;
    for (int i = 0; i < mark_count; i++) begin
      if (!mark_done[i])
        continue;
      $display("burst %02h: search %0d cycles, edge %0d to %0d", mark_tag[i], mark_cycles[i],
               mark_start[i], mark_end[i]);
      if (mark_cycles[i] > search_cycles)
        search_cycles = mark_cycles[i];
      if (first_start == 0 || mark_start[i] < first_start)
        first_start = mark_start[i];
      if (mark_end[i] > last_end)
        last_end = mark_end[i];
    end
    if (search_cycles >= 0) begin
      $display("FIGURE search_cycles %0d", search_cycles);
      $display("FIGURE search_start_ns %0d", $rtoi(first_start * period_ns));
      $display("FIGURE search_end_ns %0d", $rtoi(last_end * period_ns));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // Case files
  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string stim_path;
    string expect_path;

    stim_path = {"tests/cases/", test_name, "/stim.hex"};
    expect_path = {"tests/cases/", test_name, "/expect.hex"};

    foreach (stim[i])
      stim[i] = STIM_UNUSED;
    foreach (expected[i]) begin
      expected[i] = 64'h0;
      matched[i] = 1'b0;
    end

    if (!readable(stim_path) || !readable(expect_path)) begin
      fail({"cannot read ", stim_path, " or ", expect_path});
      finish_run();
      return;
    end
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);

    // Every record has last or detection set, so an all-zero line ends the list.
    while (expected_count < EXPECT_DEPTH && expected[expected_count] != 64'h0)
      expected_count++;
    for (int i = expected_count; i < EXPECT_DEPTH; i++)
      if (expected[i] != 64'h0) begin
        fail($sformatf("expect.hex has records after the zero line %0d", expected_count + 1));
        finish_run();
        return;
      end
    $display("test %s: %0d expected records", test_name, expected_count);
  endtask

  // Input drivers
  logic [2:0]  ready_mode = 3'd0;
  logic        ready_toggle = 1'b0;
  logic [15:0] ready_random = 16'h1;
  int          driven_edge = 0;

  function automatic logic [63:0] junk_word();
    return {$urandom, $urandom};
  endfunction

  // Inputs change at the falling edge, half a cycle away from every sampling edge, also in netlists
  // whose clock tree adds delta cycles.
  task automatic drive(input logic reset_n, input logic valid, input logic [63:0] data);
    logic ready;

    case (ready_mode)
      3'd0: ready = 1'b1;
      3'd1: ready = 1'b0;
      3'd2: begin
        ready_toggle = ~ready_toggle;
        ready = ready_toggle;
      end
      3'd3: begin
        ready_random ^= ready_random << 7;
        ready_random ^= ready_random >> 9;
        ready_random ^= ready_random << 8;
        ready = ready_random[0];
      end
      default: ready = 1'b0;
    endcase

    @(negedge clk);

    // Mode 4 is a receiver that raises hof_ready only while a record is
    // offered, which a valid/ready receiver may do.
    if (ready_mode == 3'd4)
      ready = hof_valid === 1'b1;

    rst_n = reset_n & powered_up;
    smp_valid = valid;
    smp_data = data;
    hof_ready = ready;
    driven_edge = edge_count + 1;
  endtask

  task automatic idle_gap(input int cycles);
    repeat (cycles)
      drive(1'b1, 1'b0, junk_word());
  endtask

  task automatic hold(input int cycles);
    repeat (cycles)
      drive(1'b1, 1'b0, smp_data);
  endtask

  task automatic pulse_reset(input int cycles);
    if (cycles < MIN_RESET_CYCLES)
      fail($sformatf("stimulus asks for a reset of %0d cycles", cycles));

    // The first edge already saw the power-up reset.
    repeat (powered_up ? cycles : cycles - 1)
      drive(1'b0, 1'b0, junk_word());
    powered_up = 1'b1;
    drive(1'b1, 1'b0, junk_word());
  endtask

  // Waits with a watchdog on progress
  int last_record_edge = 0;

  task automatic wait_for_records(input int count, input string reason);
    int start_edge;

    start_edge = edge_count;
    while (received < count) begin
      hold(1);
      if (edge_count - (last_record_edge > start_edge ? last_record_edge : start_edge) >
          watchdog_cycles) begin
        fail($sformatf("watchdog: %0d of %0d records after %0d quiet cycles (%s)", received,
                       count, watchdog_cycles, reason));
        finish_run();
      end
    end
  endtask

  always @(negedge clk)
    if (edge_count > max_cycles) begin
      fail($sformatf("run passed %0d cycles", max_cycles));
      finish_run();
    end

  // Stimulus
  initial begin
    logic [95:0] entry;
    logic [7:0]  command;
    int          gap;
    logic [63:0] argument;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    load_case();

    for (int index = 0; index < STIM_DEPTH && !finished; index++) begin
      entry = stim[index];
      command = entry[95:88];
      gap = int'(entry[87:72]);
      argument = entry[63:0];

      if (index == 0 && command != CMD_RESET) begin
        fail("stimulus does not begin with RESET");
        finish_run();
      end

      case (command)
        CMD_WORD: begin
          idle_gap(gap);
          drive(1'b1, 1'b1, argument);
        end

        CMD_RESET: begin
          idle_gap(gap);
          pulse_reset(int'(argument[15:0]));
        end

        CMD_READY: begin
          if (argument[15:0] > 16'd4) begin
            fail($sformatf("stim line %0d: unknown ready mode %0d", index + 1, argument[15:0]));
            finish_run();
          end
          ready_mode = argument[2:0];
          ready_random = argument[31:16] == 16'h0 ? 16'h1 : argument[31:16];
        end

        CMD_IDLE:
          hold(int'(argument[31:0]));

        CMD_WAIT_RECORDS:
          wait_for_records(int'(argument[15:0]), $sformatf("stim line %0d", index + 1));

        CMD_MARK: begin
          if (mark_count == MARK_DEPTH) begin
            fail("too many MARK entries");
            finish_run();
          end
          mark_tag[mark_count] = argument[7:0];
          mark_edge[mark_count] = driven_edge;
          mark_done[mark_count] = 1'b0;
          mark_count++;
        end

        CMD_END: begin
          wait_for_records(expected_count, "END");
          hold(QUIET_CYCLES);
          if (hof_valid !== 1'b0)
            fail($sformatf("record %016h still offered after the last expected one", hof_data));
          for (int i = 0; i < expected_count; i++)
            if (!matched[i])
              fail($sformatf("expected record %016h (line %0d) never arrived", expected[i], i + 1));
          for (int i = 0; i < mark_count; i++)
            if (!mark_done[i])
              fail($sformatf("marked burst %02h sent no last record", mark_tag[i]));
          finish_run();
        end

        default: begin
          if (entry == STIM_UNUSED)
            fail("stimulus has no END entry");
          else
            fail($sformatf("stim line %0d: unknown command %02h", index + 1, command));
          finish_run();
        end
      endcase
    end
    if (!finished) begin
      fail("stimulus has no END entry");
      finish_run();
    end
  end

  // Record matching
  int last_search_end = 0;

  task automatic take_record(input logic [63:0] record);
    int   slot;
    logic dropped;

    received++;
    last_record_edge = edge_count;
    dropped = record[51];
    if (verbose)
      $display("edge %0d: record %016h", edge_count, record);

    // First unmatched expectation of the same tag and kind; tags interleave freely.
    slot = -1;
    for (int i = 0; i < expected_count; i++)
      if (!matched[i] && expected[i][63:56] == record[63:56] && expected[i][51] == dropped) begin
        slot = i;
        break;
      end

    if (slot < 0) begin
      fail($sformatf("unexpected record %016h", record));
    end else begin
      matched[slot] = 1'b1;
      if (expected[slot] == record)
        matched_count++;
      else
        fail($sformatf("record %016h, expected %016h (line %0d)", record, expected[slot],
                       slot + 1));
    end

    // Search time of marked bursts
    if (record[52] && !dropped) begin
      for (int i = 0; i < mark_count; i++)
        if (!mark_done[i] && mark_tag[i] == record[63:56]) begin
          mark_start[i] = mark_edge[i] > last_search_end ? mark_edge[i] : last_search_end;
          mark_end[i] = edge_count;
          mark_cycles[i] = mark_end[i] - mark_start[i];
          mark_done[i] = 1'b1;
          break;
        end
      last_search_end = edge_count;
    end
  endtask

  // Hand-off monitor
  // It samples at the rising edge, where the inputs have been steady since the falling edge and
  // the outputs still hold the values that the edge takes.
  bit          armed = 1'b0;
  bit          in_reset = 1'b0;
  int          reset_low_edge = 0;
  int          reset_high_edge = -1;
  logic        waiting = 1'b0;
  logic [63:0] waiting_data = 64'h0;
  logic        took_last = 1'b0;
  logic [63:0] took_data = 64'h0;

  always @(posedge clk) begin
    bit took;
    bit guard;

    edge_count = edge_count + 1;

    // Reset window, F0 to E0
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1'b1;
      reset_low_edge = edge_count;
    end
    if (rst_n === 1'b1 && in_reset) begin
      in_reset = 1'b0;
      reset_high_edge = edge_count;
      if (verbose)
        $display("edge %0d: reset from edge %0d released", edge_count, reset_low_edge);
    end
    if (in_reset && edge_count >= reset_low_edge + 4)
      armed = 1'b1;
    guard = in_reset || (reset_high_edge >= 0 && edge_count <= reset_high_edge + 4);

    if (armed) begin
      if ($isunknown(hof_valid))
        fail("hof_valid is unknown");
      else if (hof_valid && $isunknown(hof_data))
        fail($sformatf("hof_data %016h has unknown bits", hof_data));

      // hof_valid is low after edge F0 + 3 and stays low until the first word can be taken.
      if (guard && edge_count >= reset_low_edge + 4 && hof_valid !== 1'b0)
        fail("hof_valid high during or right after reset");

      if (waiting && !guard) begin
        if (hof_valid !== 1'b1)
          fail($sformatf("hof_valid fell without a transfer of %016h", waiting_data));
        else if (hof_data !== waiting_data)
          fail($sformatf("hof_data changed from %016h to %016h while waiting", waiting_data,
                         hof_data));
      end

      // A record that leaves in the edges after F0 is one that the reset discards.
      took = hof_valid === 1'b1 && hof_ready === 1'b1;
      if (took && in_reset && edge_count > reset_low_edge) begin
        $display("edge %0d: record %016h taken during reset, not counted", edge_count, hof_data);
      end else if (took) begin
        if (took_last && took_data == hof_data)
          fail($sformatf("record %016h taken twice", hof_data));
        take_record(hof_data);
      end

      took_last = took;
      took_data = hof_data;
      waiting = hof_valid === 1'b1 && !took;
      waiting_data = hof_data;
    end
  end

endmodule
