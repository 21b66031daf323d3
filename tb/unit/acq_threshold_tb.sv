// Bring-up bench of acq_threshold against a tally stand-in and a reference
`timescale 1ns / 1ps

module acq_threshold_tb;

  localparam int TALLY_LATENCY = 4;
  localparam int RANDOM_SCANS = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        scan_start = 1'b0;
  logic [7:0]  search_tag = 8'h00;
  logic [15:0] search_threshold = 16'h0800;
  logic        scan_read;
  logic [10:0] scan_phase;
  logic        scan_data_valid;
  logic [5:0]  scan_data_bin;
  logic [23:0] scan_data_energy;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b1;
  logic        scan_done;

  acq_threshold dut (
    .clk              (clk),
    .rst              (rst),
    .scan_start       (scan_start),
    .search_tag       (search_tag),
    .search_threshold (search_threshold),
    .scan_read        (scan_read),
    .scan_phase       (scan_phase),
    .scan_data_valid  (scan_data_valid),
    .scan_data_bin    (scan_data_bin),
    .scan_data_energy (scan_data_energy),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .scan_done        (scan_done)
  );

  // Tally stand-in with the tally's read latency
  int unsigned energy [2048];
  int unsigned bin [2048];
  logic        delay_valid [TALLY_LATENCY];
  logic [10:0] delay_phase [TALLY_LATENCY];

  always @(posedge clk) begin
    delay_valid[0] <= scan_read;
    delay_phase[0] <= scan_phase;
    for (int i = 1; i < TALLY_LATENCY; i++) begin
      delay_valid[i] <= delay_valid[i - 1];
      delay_phase[i] <= delay_phase[i - 1];
    end
  end

  assign scan_data_valid  = delay_valid[TALLY_LATENCY - 1] === 1'b1;
  assign scan_data_energy = scan_data_valid ? 24'(energy[delay_phase[TALLY_LATENCY - 1]]) : 24'hx;
  assign scan_data_bin    = scan_data_valid ? 6'(bin[delay_phase[TALLY_LATENCY - 1]]) : 6'hx;

  // Reference records
  logic [63:0] expected [4];
  int          expected_count;

  function automatic void reference(input logic [7:0] tag, input logic [15:0] threshold);
    longint unsigned sum = 0;
    longint unsigned mean;
    int              rank_phase [4];
    int              kept = 0;
    bit              detect [4];
    int              sends;

    for (int p = 0; p < 2048; p++) begin
      sum += energy[p];
    end
    mean = sum / 2048;

    for (int p = 0; p < 2048; p++) begin
      bit rises = (p == 0) || energy[p] > energy[p - 1];
      bit holds = (p == 2047) || energy[p] >= energy[p + 1];
      int place;
      if (!(rises && holds)) begin
        continue;
      end
      place = kept;
      while (place > 0 && energy[p] > energy[rank_phase[place - 1]]) begin
        place--;
      end
      if (place < 4) begin
        for (int k = 3; k > place; k--) begin
          rank_phase[k] = rank_phase[k - 1];
        end
        rank_phase[place] = p;
        if (kept < 4) begin
          kept++;
        end
      end
    end

    sends = 0;
    for (int k = 0; k < kept; k++) begin
      detect[k] = longint'(energy[rank_phase[k]]) * 256 > longint'(threshold) * mean;
      if (detect[k]) begin
        sends = k + 1;
      end
    end
    if (sends == 0) begin
      sends = 1;
    end

    for (int k = 0; k < sends; k++) begin
      expected[k] = {tag, 2'(k), detect[k], k == sends - 1, 1'b0, 8'd0, 11'(rank_phase[k]),
                     2'd0, 6'(bin[rank_phase[k]]), 24'(energy[rank_phase[k]])};
    end
    expected_count = sends;
  endfunction

  // One scan with its record check
  int errors = 0;
  int ready_mode = 0;

  task automatic run_scan(input logic [7:0] tag, input logic [15:0] threshold);
    int received = 0;
    int waited = 0;

    reference(tag, threshold);
    @(negedge clk);
    search_tag = tag;
    search_threshold = threshold;
    scan_start = 1'b1;
    @(negedge clk);
    scan_start = 1'b0;

    while (waited < 5000) begin
      @(posedge clk);
      waited++;
      if (rec_valid && rec_ready) begin
        if (received >= expected_count) begin
          $display("ERROR tag %02h: extra record %016h", tag, rec_data);
          errors++;
        end else if (rec_data !== expected[received]) begin
          $display("ERROR tag %02h record %0d: %016h, expected %016h", tag, received, rec_data,
                   expected[received]);
          errors++;
        end
        received++;
      end
      if (scan_done) begin
        break;
      end
      #0.1;
      case (ready_mode)
        0: rec_ready = 1'b1;
        1: rec_ready = ($urandom_range(3) == 0);
        default: rec_ready = ~rec_ready;
      endcase
    end
    if (received != expected_count || !scan_done) begin
      $display("ERROR tag %02h: %0d records, expected %0d, scan_done %b", tag, received,
               expected_count, scan_done);
      errors++;
    end
    repeat (3) @(posedge clk);
    if (rec_valid !== 1'b0) begin
      $display("ERROR tag %02h: rec_valid still high after scan_done", tag);
      errors++;
    end
  endtask

  // Scans
  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Three peaks, bar at 500: sum 7,500 gives mean 3 and 42,667 * 3 / 256 = 500
    for (int p = 0; p < 2048; p++) begin
      energy[p] = 0;
      bin[p] = p % 64;
    end
    energy[99] = 1000;
    energy[100] = 4000;
    energy[101] = 1000;
    energy[600] = 800;
    energy[1500] = 700;
    run_scan(8'h21, 16'd42667);
    if (expected_count != 3 || expected[0][42:32] != 11'd100 || expected[1][42:32] != 11'd600 ||
        expected[2][42:32] != 11'd1500) begin
      $display("ERROR three-peak reference gave %0d records", expected_count);
      errors++;
    end

    // The same tally with a bar above 4,000 sends rank 0 with detection clear
    run_scan(8'h22, 16'hFFFF);

    // Flat tally: phase 0 is the only local maximum
    for (int p = 0; p < 2048; p++) begin
      energy[p] = 1234;
    end
    run_scan(8'h23, 16'h0100);

    // Largest energies at both ends and ties between peaks
    for (int p = 0; p < 2048; p++) begin
      energy[p] = 10;
    end
    energy[0] = 24'hFFFFFF;
    energy[2047] = 24'hFFFFFF;
    energy[500] = 5000;
    energy[900] = 5000;
    energy[901] = 5000;
    run_scan(8'h24, 16'h0080);

    // Random tallies with every ready pattern
    for (int scan = 0; scan < RANDOM_SCANS; scan++) begin
      ready_mode = scan % 3;
      for (int p = 0; p < 2048; p++) begin
        energy[p] = (scan % 2) ? $urandom_range(24'hFFFFFF) : $urandom_range(40);
        bin[p] = $urandom_range(63);
      end
      for (int peak = 0; peak < 6; peak++) begin
        energy[$urandom_range(2047)] = $urandom_range(24'hFFFFFF);
      end
      run_scan(8'(scan), 16'($urandom_range(16'hFFFF)));
    end

    if (errors == 0) begin
      $display("PASS acq_threshold");
    end else begin
      $fatal(1, "FAIL acq_threshold: %0d errors", errors);
    end
    $finish;
  end

endmodule
