// Bring-up bench of the top's front units, looking inside acq_top
`timescale 1ns / 1ps

module acq_top_unit_tb;

  localparam int N = acq_pkg::CORRELATORS;
  localparam int GROUPS = (2048 + 8 * N - 1) / (8 * N);
  localparam int BURSTS = 2;
  localparam int WATCHDOG = 60000;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.3472 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic        rst_n = 1'b0;
  logic [63:0] smp_data = 64'h0;
  logic        smp_valid = 1'b0;
  logic        hof_ready = 1'b1;
  logic [63:0] hof_data;
  logic        hof_valid;
  logic [15:0] scan_out;

  acq_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .hof_data  (hof_data),
    .hof_valid (hof_valid),
    .hof_ready (hof_ready),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // Reference tables and code
  int cosine_table [256];
  int sine_table [256];

  function automatic int round_away(real value);
    return value < 0.0 ? -$rtoi(-value + 0.5) : $rtoi(value + 0.5);
  endfunction

  initial begin
    for (int index = 0; index < 256; index++) begin
      cosine_table[index] = round_away(63.0 * $cos(2.0 * 3.14159265358979 * index / 256.0));
      sine_table[index] = round_away(63.0 * $sin(2.0 * 3.14159265358979 * index / 256.0));
    end
  end

  function automatic void make_code(input logic [12:0] seed_a, input logic [12:0] seed_b,
                                    ref bit code [4096]);
    logic [12:0] a;
    logic [12:0] b;
    a = seed_a;
    b = seed_b;
    for (int chip = 0; chip < 4096; chip++) begin
      code[chip] = a[0] ^ b[0];
      a = {a[0] ^ a[1] ^ a[3] ^ a[4], a[12:1]};
      b = {b[0] ^ b[1] ^ b[6] ^ b[7], b[12:1]};
    end
  endfunction

  // Bursts in the order they are searched
  logic [63:0] burst_words [BURSTS][2048];
  bit          burst_code [BURSTS][4096];
  int          burst_start [BURSTS];
  int          burst_step [BURSTS];
  int          burst_bins [BURSTS];

  function automatic int quantize(int product);
    int magnitude;
    magnitude = ((product < 0 ? -product : product) + 512) >>> 10;
    if (magnitude > 7) begin
      magnitude = 7;
    end
    return product < 0 ? -magnitude : magnitude;
  endfunction

  // Signal of a burst: the code at phase tau in half chips, carried at
  // frequency f, plus a little noise.
  function automatic void make_burst(int burst, int tau, int frequency);
    for (int word = 0; word < 2048; word++) begin
      for (int part = 0; part < 4; part++) begin
        int  n;
        int  half_chip;
        real level;
        real angle;
        int  sample_i;
        int  sample_q;
        n = 4 * word + part;
        half_chip = n - tau;
        level = 0.0;
        if (half_chip >= 0 && half_chip < 8192) begin
          level = burst_code[burst][half_chip / 2] ? -40.0 : 40.0;
        end
        angle = 2.0 * 3.14159265358979 * (real'(frequency) / 16777216.0) * n;
        sample_i = round_away(level * $cos(angle)) + $urandom_range(6) - 3;
        sample_q = round_away(level * $sin(angle)) + $urandom_range(6) - 3;
        burst_words[burst][word][16 * part +: 8] = 8'(sample_i);
        burst_words[burst][word][16 * part + 8 +: 8] = 8'(sample_q);
      end
    end
  endfunction

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Cycles since reset was released
  int released = 0;

  // Read addresses on the SRAM pins
  int read_cycles [$];
  int last_reads [$];
  int read_count = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [7:0] enable;
      logic       write;
      enable = bank == 0 ? dut.u_sample_buffer.g_bank[0].pin_enable : dut.u_sample_buffer.g_bank[1].pin_enable;
      write = bank == 0 ? dut.u_sample_buffer.g_bank[0].pin_write : dut.u_sample_buffer.g_bank[1].pin_write;
      if (released > 1 && enable != 8'h00 && !write) begin
        read_cycles.push_back(cycle);
        read_count++;
        if (read_count % 384 == 0) begin
          last_reads.push_back(cycle);
        end
      end
    end
  end

  // Collector start against the last read of each pass
  int collects = 0;

  always @(posedge clk) begin
    if (released > 1 && dut.collect_start) begin
      collects++;
      if (last_reads.size() == 0) begin
        fail("collect_start without a finished pass");
      end else begin
        int read_at;
        read_at = last_reads.pop_front();
        if (cycle != read_at + N + 23) begin
          fail($sformatf("collect_start in cycle %0d, last read in %0d", cycle, read_at));
        end
      end
    end
  end

  // Tile ports against the reference
  int feed_count = 0;
  int feed_burst = 0;

  always @(posedge clk) begin
    if (released > 1 && dut.tile_valid != 8'h00) begin
      int pass;
      int offset;
      int step;
      int bin;
      int frequency;
      int read_at;

      if (dut.tile_valid != 8'hFF) begin
        fail("tiles see different valid flags");
      end

      read_at = read_cycles.pop_front();
      if (cycle != read_at + 8) begin
        fail($sformatf("sample on the tile ports in cycle %0d, read in %0d", cycle, read_at));
      end

      pass = feed_count / 384;
      step = feed_count % 384;
      offset = (pass % GROUPS) * 8 * N;
      if (offset > 2048 - 8 * N) begin
        offset = 2048 - 8 * N;
      end
      bin = pass / GROUPS;
      frequency = (burst_start[feed_burst] + bin * burst_step[feed_burst]) & 24'hFF_FFFF;

      for (int tile = 0; tile < 8; tile++) begin
        if (dut.tile_dump[tile] != (step % 128 == 127)
            || dut.tile_first[tile] != (step < 128)
            || dut.tile_last[tile] != (step >= 256)) begin
          fail($sformatf("flags of tile %0d in pass cycle %0d", tile, step));
        end
        for (int element = 0; element < N + 15; element++) begin
          int half_chip;
          half_chip = 16 * step + 1 + N * (7 - tile) + element;
          if (dut.tile_code[tile][element] != burst_code[feed_burst][half_chip / 2]) begin
            fail($sformatf("code of tile %0d element %0d in pass cycle %0d", tile, element, step));
            break;
          end
        end
        for (int lane = 0; lane < 16; lane++) begin
          int          n;
          int          sample_i;
          int          sample_q;
          longint      phase;
          int          index;
          logic [63:0] word;
          logic [7:0]  expected;
          n = offset + 8 * N + 16 * step + lane;
          word = burst_words[feed_burst][n / 4];
          sample_i = int'($signed(word[16 * (n % 4) +: 8]));
          sample_q = int'($signed(word[16 * (n % 4) + 8 +: 8]));
          phase = (longint'(frequency) * (16 * step + lane)) & 64'hFF_FFFF;
          index = int'(phase >> 16);
          expected[3:0] = 4'(quantize(sample_i * cosine_table[index] + sample_q * sine_table[index]));
          expected[7:4] = 4'(quantize(sample_q * cosine_table[index] - sample_i * sine_table[index]));
          if (dut.tile_sample[tile][8 * lane +: 8] != expected) begin
            fail($sformatf("tile %0d lane %0d pass %0d cycle %0d: %h, expected %h",
                           tile, lane, pass, step, dut.tile_sample[tile][8 * lane +: 8], expected));
          end
        end
      end

      feed_count++;
      if (feed_count == burst_bins[feed_burst] * GROUPS * 384) begin
        feed_count = 0;
        feed_burst++;
      end
    end
  end

  // No unknown control signal once reset has acted

  always @(posedge clk) begin
    released <= rst_n ? released + 1 : 0;
    if (released > 4) begin
      if ($isunknown({hof_valid, dut.tile_valid, dut.tile_dump, dut.read_valid, dut.take, dut.release_bank,
                      dut.write_valid, dut.drop_valid, dut.collect_start, dut.res_read, dut.preload_busy,
                      dut.u_sample_buffer.g_bank[0].pin_enable, dut.u_sample_buffer.g_bank[1].pin_enable})) begin
        fail($sformatf("unknown control signal after reset: %b %b %b %b %b %b %b %b %b %b %b %b %b",
                       hof_valid, dut.tile_valid, dut.tile_dump, dut.read_valid, dut.take, dut.release_bank,
                       dut.write_valid, dut.drop_valid, dut.collect_start, dut.res_read, dut.preload_busy,
                       dut.u_sample_buffer.g_bank[0].pin_enable, dut.u_sample_buffer.g_bank[1].pin_enable));
      end
    end
  end

  // Hand-off records
  logic [63:0] records [$];

  always @(posedge clk) begin
    if (rst_n && hof_valid && hof_ready) begin
      records.push_back(hof_data);
      $display("record cycle %0d: tag %0d rank %0d detect %0d last %0d dropped %0d phase %0d bin %0d energy %0d",
               cycle, hof_data[63:56], hof_data[55:54], hof_data[53], hof_data[52], hof_data[51],
               hof_data[42:32], hof_data[29:24], hof_data[23:0]);
    end
  end

  // Stimulus
  task automatic send(logic [63:0] value);
    @(negedge clk);
    smp_data = value;
    smp_valid = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data = 64'hDEAD_BEEF_DEAD_BEEF;
  endtask

  task automatic send_run(logic [63:0] value);
    @(negedge clk);
    smp_data = value;
    smp_valid = 1'b1;
  endtask

  function automatic logic [63:0] header(logic [7:0] opcode, logic [7:0] argument);
    return {48'h8080_8080_8080, opcode, argument};
  endfunction

  task automatic write_register(logic [7:0] address, logic [63:0] value);
    send(header(8'h01, address));
    send(value);
  endtask

  function automatic logic [63:0] doppler(int start, int step, int count);
    return {9'd0, 7'(count), 24'(step), 24'(start)};
  endfunction

  string test_name = "search";

  initial begin
    void'($value$plusargs("test=%s", test_name));

    if (test_name == "reset") begin
      // The first word taken after reset is the one sampled at E0 + 3.
      repeat (10) @(negedge clk);
      rst_n = 1'b1;
      smp_data = header(8'h02, 8'hA0);
      smp_valid = 1'b1;
      send_run(header(8'h02, 8'hA1));
      send_run(header(8'h02, 8'hA2));
      send_run(header(8'h02, 8'h05));
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (4) @(negedge clk);
      if (dut.u_capture.state[0] != 2'd1 || dut.u_capture.g_snapshot[0].kept.tag != 8'h05) begin
        fail($sformatf("START at E0 + 3 not accepted (bank 0 state %0d tag %h)",
                       dut.u_capture.state[0], dut.u_capture.g_snapshot[0].kept.tag));
      end
      if (dut.drop_pending) begin
        fail("a START before E0 + 3 was taken");
      end
    end else begin
      // Burst 1: two bins, signal at phase 300 in bin 1
      burst_start[0] = 24'h01_2345;
      burst_step[0] = 24'h00_3000;
      burst_bins[0] = 2;
      make_code(13'h1ACE, 13'h0BEE, burst_code[0]);
      make_burst(0, 300, burst_start[0] + burst_step[0]);

      // Burst 2: a bin count of 0 searches one bin, signal at phase 1900
      burst_start[1] = 24'hFF_8000;
      burst_step[1] = 24'h00_1000;
      burst_bins[1] = 1;
      make_code(13'h0123, 13'h1F00, burst_code[1]);
      make_burst(1, 1900, burst_start[1]);

      repeat (10) @(negedge clk);
      rst_n = 1'b1;
      repeat (5) @(negedge clk);

      write_register(8'h00, {35'd0, 13'h0BEE, 3'd0, 13'h1ACE});
      write_register(8'h01, doppler(burst_start[0], burst_step[0], 2));
      send(header(8'h02, 8'd5));
      for (int word = 0; word < 2048; word++) begin
        send_run(burst_words[0][word]);
      end

      send_run(header(8'h01, 8'h00));
      send_run({35'd0, 13'h1F00, 3'd0, 13'h0123});
      send_run(header(8'h01, 8'h01));
      send_run(doppler(burst_start[1], burst_step[1], 0));
      send_run(header(8'h02, 8'd6));
      for (int word = 0; word < 2048; word++) begin
        if (word == 1000) begin
          send_run(header(8'h01, 8'h02));
          send_run(64'h0400);
          send_run(header(8'h77, 8'h00));
        end
        send_run(burst_words[1][word]);
      end
      @(negedge clk);
      smp_valid = 1'b0;

      // Both banks busy, so this START is dropped.
      repeat (20) @(negedge clk);
      send(header(8'h02, 8'd9));

      wait (records.size() >= 3 || cycle > WATCHDOG);
      repeat (100) @(negedge clk);

      if (records.size() != 3) begin
        fail($sformatf("%0d records", records.size()));
      end else begin
        if (records[0] != {8'd9, 2'd0, 1'b0, 1'b1, 1'b1, 8'd0, 11'd0, 2'd0, 6'd0, 24'd1}) begin
          fail($sformatf("dropped record %h", records[0]));
        end
        if (records[1][63:32] != {8'd5, 2'd0, 1'b1, 1'b1, 1'b0, 8'd0, 11'd300}
            || records[1][29:24] != 6'd1) begin
          fail($sformatf("record of burst 5: %h", records[1]));
        end
        if (records[2][63:32] != {8'd6, 2'd0, 1'b1, 1'b1, 1'b0, 8'd0, 11'd1900}
            || records[2][29:24] != 6'd0) begin
          fail($sformatf("record of burst 6: %h", records[2]));
        end
      end
      if (collects != 2 * GROUPS + GROUPS) begin
        fail($sformatf("%0d collector starts", collects));
      end
      if (feed_burst != 2) begin
        fail($sformatf("feed checked %0d bursts", feed_burst));
      end
    end

    $display("unit bench %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
