// Bring-up bench of the collector, tally, threshold and hand-off chain
`timescale 1ns / 1ps

module acq_back_tb;

  parameter int CORRELATORS = 32;

  localparam int PASS_CYCLES = 384;
  localparam int PASS_PHASES = 8 * CORRELATORS;
  localparam int GROUPS = (2048 + PASS_PHASES - 1) / PASS_PHASES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Search control stand-in
  logic         collect_start = 1'b0;
  logic [10:0]  collect_offset = 11'd0;
  logic [5:0]   collect_bin = 6'd0;
  logic         collect_first_bin = 1'b0;
  logic         collect_last = 1'b0;
  logic [7:0]   search_tag = 8'd0;
  logic [15:0]  search_threshold = 16'h0800;
  logic         hof_ready = 1'b1;

  logic [7:0]   res_read;
  logic [7:0]   res_valid;
  logic [191:0] res_energy;

  logic         upd_valid;
  logic [10:0]  upd_phase;
  logic [5:0]   upd_bin;
  logic [23:0]  upd_energy;
  logic         upd_first_bin;
  logic         upd_search_end;
  logic         scan_start;
  logic         scan_read;
  logic [10:0]  scan_phase;
  logic         scan_data_valid;
  logic [5:0]   scan_data_bin;
  logic [23:0]  scan_data_energy;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_ready;
  logic         scan_done;
  logic         drop_pending;
  logic         hof_valid;
  logic [63:0]  hof_data;

  acq_result_collector #(.CORRELATORS(CORRELATORS)) u_collector (
    .clk               (clk),
    .rst               (rst),
    .collect_start     (collect_start),
    .collect_offset    (collect_offset),
    .collect_bin       (collect_bin),
    .collect_first_bin (collect_first_bin),
    .collect_last      (collect_last),
    .res_read          (res_read),
    .res_valid         (res_valid),
    .res_energy        (res_energy),
    .upd_valid         (upd_valid),
    .upd_phase         (upd_phase),
    .upd_bin           (upd_bin),
    .upd_energy        (upd_energy),
    .upd_first_bin     (upd_first_bin),
    .upd_search_end    (upd_search_end)
  );

  acq_tally u_tally (
    .clk              (clk),
    .rst              (rst),
    .upd_valid        (upd_valid),
    .upd_phase        (upd_phase),
    .upd_bin          (upd_bin),
    .upd_energy       (upd_energy),
    .upd_first_bin    (upd_first_bin),
    .upd_search_end   (upd_search_end),
    .scan_start       (scan_start),
    .scan_read        (scan_read),
    .scan_phase       (scan_phase),
    .scan_data_valid  (scan_data_valid),
    .scan_data_bin    (scan_data_bin),
    .scan_data_energy (scan_data_energy)
  );

  acq_threshold u_threshold (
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

  acq_handoff u_handoff (
    .clk          (clk),
    .rst          (rst),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .drop_valid   (1'b0),
    .drop_tag     (8'd0),
    .drop_pending (drop_pending),
    .hof_valid    (hof_valid),
    .hof_data     (hof_data),
    .hof_ready    (hof_ready)
  );

  // Energies of the current search, by bin and phase
  int unsigned energy [64][2048];

  // Tile stand-ins: read-out two cycles after res_read, zero otherwise
  int pass_offset;
  int pass_bin;
  int tile_left [8];
  int tile_index [8];

  always @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_left[tile] > 0) begin
        tile_left[tile]--;
        tile_index[tile]++;
      end
      if (rst) begin
        tile_left[tile] = 0;
      end else if (res_read[tile] === 1'b1) begin
        tile_left[tile] = CORRELATORS + 1;
        tile_index[tile] = -1;
      end
    end
    #0.1;
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_left[tile] > 0 && tile_index[tile] >= 0) begin
        res_valid[tile] = 1'b1;
        res_energy[24 * tile +: 24] =
            24'(energy[pass_bin][pass_offset + tile * CORRELATORS + tile_index[tile]]);
      end else begin
        res_valid[tile] = 1'b0;
        res_energy[24 * tile +: 24] = 24'd0;
      end
    end
  end

  // Reference records
  logic [63:0] expected [4];
  int          expected_count;

  function automatic void reference(input int bin_count, input logic [7:0] tag,
                                    input logic [15:0] threshold);
    int unsigned     best [2048];
    int unsigned     best_bin [2048];
    longint unsigned sum = 0;
    longint unsigned mean;
    int              rank_phase [4];
    int              kept = 0;
    bit              detect [4];
    int              sends;

    for (int p = 0; p < 2048; p++) begin
      best[p] = energy[0][p];
      best_bin[p] = 0;
      for (int b = 1; b < bin_count; b++) begin
        if (energy[b][p] > best[p]) begin
          best[p] = energy[b][p];
          best_bin[p] = b;
        end
      end
      sum += best[p];
    end
    mean = sum / 2048;

    for (int p = 0; p < 2048; p++) begin
      bit rises = (p == 0) || best[p] > best[p - 1];
      bit holds = (p == 2047) || best[p] >= best[p + 1];
      int place;
      if (!(rises && holds)) begin
        continue;
      end
      place = kept;
      while (place > 0 && best[p] > best[rank_phase[place - 1]]) begin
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
      detect[k] = longint'(best[rank_phase[k]]) * 256 > longint'(threshold) * mean;
      if (detect[k]) begin
        sends = k + 1;
      end
    end
    if (sends == 0) begin
      sends = 1;
    end
    for (int k = 0; k < sends; k++) begin
      expected[k] = {tag, 2'(k), detect[k], k == sends - 1, 1'b0, 8'd0, 11'(rank_phase[k]),
                     2'd0, 6'(best_bin[rank_phase[k]]), 24'(best[rank_phase[k]])};
    end
    expected_count = sends;
  endfunction

  // Record check at the hand-off output
  int errors = 0;
  int received = 0;
  int ready_mode = 0;

  always @(posedge clk) begin
    if (!rst && hof_valid === 1'b1 && hof_ready === 1'b1) begin
      if (received >= expected_count) begin
        $display("ERROR tag %02h: extra record %016h", search_tag, hof_data);
        errors++;
      end else if (hof_data !== expected[received]) begin
        $display("ERROR tag %02h record %0d: %016h, expected %016h", search_tag, received,
                 hof_data, expected[received]);
        errors++;
      end
      received++;
    end
    #0.1;
    case (ready_mode)
      0: hof_ready = 1'b1;
      1: hof_ready = ($urandom_range(2) == 0);
      default: hof_ready = 1'b0;
    endcase
  end

  // Reset of the whole chain for eight cycles, with its outputs checked
  // before it ends
  task automatic pulse_reset();
    @(posedge clk);
    #0.2;
    rst = 1'b1;
    repeat (8) @(posedge clk);
    #0.2;
    if (res_read !== 8'd0 || upd_valid !== 1'b0 || scan_start !== 1'b0 || scan_read !== 1'b0 ||
        scan_data_valid !== 1'b0 || rec_valid !== 1'b0 || scan_done !== 1'b0 ||
        hof_valid !== 1'b0 || drop_pending !== 1'b0 || rec_ready !== 1'b1) begin
      $display("ERROR %t: outputs not idle in reset", $time);
      errors++;
    end
    rst = 1'b0;
  endtask

  // One search: passes every 384 cycles, then wait for scan_done. A search
  // with abort set is cut by a reset during its passes (1), its scan (2) or
  // while its records wait for hof_ready (3), and must send nothing.
  task automatic run_search(input int bin_count, input logic [7:0] tag,
                            input logic [15:0] threshold, input int abort = 0);
    int passes = bin_count * GROUPS;
    int waited = 0;

    reference(bin_count, tag, threshold);
    if (abort != 0) begin
      expected_count = 0;
    end
    received = 0;
    search_tag = tag;
    search_threshold = threshold;

    for (int pass = 0; pass < passes; pass++) begin
      int group = pass % GROUPS;
      @(posedge clk);
      #0.2;
      pass_bin = pass / GROUPS;
      pass_offset = (group * PASS_PHASES < 2048 - PASS_PHASES) ? group * PASS_PHASES
                                                               : 2048 - PASS_PHASES;
      collect_start = 1'b1;
      collect_offset = 11'(pass_offset);
      collect_bin = 6'(pass_bin);
      collect_first_bin = (pass_bin == 0);
      collect_last = (pass == passes - 1);
      @(posedge clk);
      #0.2;
      collect_start = 1'b0;
      if (abort == 1 && pass == passes / 2) begin
        repeat (2 * CORRELATORS) @(posedge clk);
        pulse_reset();
        return;
      end
      repeat (PASS_CYCLES - 2) @(posedge clk);
    end

    if (abort == 2) begin
      while (scan_read !== 1'b1) begin
        @(posedge clk);
      end
      repeat (700) @(posedge clk);
      pulse_reset();
      return;
    end

    while (scan_done !== 1'b1 && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    if (abort == 3) begin
      pulse_reset();
      return;
    end
    while (received < expected_count && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (received != expected_count || scan_done !== 1'b0 || hof_valid !== 1'b0) begin
      $display("ERROR tag %02h: %0d records, expected %0d, after %0d cycles", tag, received,
               expected_count, waited);
      errors++;
    end
  endtask

  task automatic fill(input int bin_count, input int floor, input int peaks);
    for (int b = 0; b < 64; b++) begin
      for (int p = 0; p < 2048; p++) begin
        energy[b][p] = (b < bin_count) ? $urandom_range(floor) : 0;
      end
    end
    for (int peak = 0; peak < peaks; peak++) begin
      energy[$urandom_range(bin_count - 1)][$urandom_range(2047)] = $urandom_range(24'hFFFFFF);
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    #0.2;
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // Three peaks spread over bins, and a fourth at phase 1000 tied between
    // bins 0 and 2, where bin 0 must stay
    fill(3, 0, 0);
    energy[0][99] = 1000;
    energy[1][100] = 4000;
    energy[2][101] = 1000;
    energy[2][600] = 800;
    energy[1][1500] = 700;
    energy[0][1000] = 600;
    energy[2][1000] = 600;
    run_search(3, 8'h40, 16'd42667);

    // Random searches, one of a single bin, the last two under a random ready
    fill(2, 5000, 6);
    run_search(2, 8'h41, 16'h0400);
    fill(1, 100000, 3);
    run_search(1, 8'h42, 16'h0200);
    ready_mode = 1;
    fill(4, 300, 8);
    run_search(4, 8'h43, 16'h1000);
    fill(3, 24'hFFFFFF, 0);
    run_search(3, 8'h44, 16'h0180);


    // Resets during the passes, the scan and a hand-off stall, each followed
    // by a search whose first pass starts in the first cycle after reset
    ready_mode = 0;
    fill(3, 2000, 4);
    run_search(3, 8'h50, 16'h0300, 1);
    fill(2, 2000, 4);
    run_search(2, 8'h51, 16'h0300);
    run_search(2, 8'h52, 16'h0300, 2);
    fill(2, 50, 6);
    run_search(2, 8'h53, 16'h0100);
    ready_mode = 2;
    run_search(2, 8'h54, 16'h0100, 3);
    ready_mode = 1;
    fill(3, 24'hFFFF, 5);
    run_search(3, 8'h55, 16'h0200);

    if (errors == 0) begin
      $display("PASS back chain, N = %0d", CORRELATORS);
    end else begin
      $fatal(1, "FAIL back chain, N = %0d: %0d errors", CORRELATORS, errors);
    end
    $finish;
  end

endmodule
