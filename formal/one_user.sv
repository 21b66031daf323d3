// Proof harness: the capture unit never writes the bank that search control
// reads in the same cycle (the sample buffer's rule a_one_user, which the
// read_done proof assumes).
//
// The capture unit and search control are wired to each other as in acq_top.
// Every input from the rest of the top (configuration words, samples, STARTs,
// the hand-off's drop_pending, the preload's busy flag and the threshold
// unit's scan_done) is free, so the proof holds for any behaviour of those
// units. Reset is high in the first cycle and scan_en is low.
//
// The clock gate of each configuration snapshot is replaced by a stub that
// passes every clock edge, so a snapshot follows the free configuration
// inputs in every cycle instead of only at an accepted START. That allows
// more behaviours than the design has, never fewer, so a proof still holds.
//
// The RECORDS field is a free input as well.
//
// Two bad inputs must make the proof fail. BROKEN_READY gives search control
// a free bank_ready in place of the capture unit's, so that it may take a
// bank that is still being captured, which a bounded search finds within a
// few cycles (the lemmas are left out there, so that the rule itself fails). BROKEN_BANK gives the sample buffer the complement of the
// search bank, which breaks the rule only once a bank is full (2,048 words),
// far beyond the proof's depth, so that proof ends undecided.

module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module one_user_proof
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] word,
  input  logic        sample_valid,
  input  logic        start_valid,
  input  logic [12:0] seed_a,
  input  logic [12:0] seed_b,
  input  logic [23:0] doppler_start,
  input  logic [23:0] doppler_step,
  input  logic [5:0]  last_bin,
  input  logic [15:0] threshold,
  input  logic        drop_pending,
  input  logic        preload_busy,
  input  logic        scan_done,
  input  logic [1:0]  records,
  input  logic        other_ready
);

  logic        drop_valid;
  logic [7:0]  drop_tag;
  logic        write_valid;
  logic        write_bank;
  logic [2:0]  write_sram;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic        bank_ready;
  logic        ready_bank;
  logic        take;
  logic        release_bank;
  logic        search_bank;
  snapshot_t   snapshot [2];
  logic [1:0]  snapshot_records [2];
  logic [1:0]  search_records;

  acq_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .word          (word),
    .sample_valid  (sample_valid),
    .start_valid   (start_valid),
    .seed_a        (seed_a),
    .seed_b        (seed_b),
    .doppler_start (doppler_start),
    .doppler_step  (doppler_step),
    .last_bin      (last_bin),
    .threshold     (threshold),
    .drop_pending  (drop_pending),
    .drop_valid    (drop_valid),
    .drop_tag      (drop_tag),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_sram    (write_sram),
    .write_row     (write_row),
    .write_data    (write_data),
    .bank_ready    (bank_ready),
    .ready_bank    (ready_bank),
    .take          (take),
    .release_bank  (release_bank),
    .search_bank   (search_bank),
    .records          (records),
    .snapshot_records (snapshot_records),
    .snapshot      (snapshot)
  );

  logic        preload_start;
  logic [12:0] preload_seed_a;
  logic [12:0] preload_seed_b;
  logic        read_valid;
  logic [8:0]  read_quad;
  logic        read_start;
  logic        read_dump;
  logic        read_first;
  logic        read_last;
  logic [23:0] frequency;
  logic        collect_start;
  logic [10:0] collect_offset;
  logic [5:0]  collect_bin;
  logic        collect_first_bin;
  logic        collect_last;
  logic [7:0]  search_tag;
  logic [15:0] search_threshold;

  logic search_ready;

`ifdef BROKEN_READY
  assign search_ready = other_ready;
`else
  assign search_ready = bank_ready;
`endif

  acq_search_control u_search_control (
    .clk               (clk),
    .rst               (rst),
    .bank_ready        (search_ready),
    .ready_bank        (ready_bank),
    .take              (take),
    .release_bank      (release_bank),
    .search_bank       (search_bank),
    .snapshot          (snapshot),
    .snapshot_records  (snapshot_records),
    .search_records    (search_records),
    .preload_start     (preload_start),
    .preload_seed_a    (preload_seed_a),
    .preload_seed_b    (preload_seed_b),
    .preload_busy      (preload_busy),
    .read_valid        (read_valid),
    .read_quad         (read_quad),
    .read_start        (read_start),
    .read_dump         (read_dump),
    .read_first        (read_first),
    .read_last         (read_last),
    .frequency         (frequency),
    .collect_start     (collect_start),
    .collect_offset    (collect_offset),
    .collect_bin       (collect_bin),
    .collect_first_bin (collect_first_bin),
    .collect_last      (collect_last),
    .search_tag        (search_tag),
    .search_threshold  (search_threshold),
    .scan_done         (scan_done)
  );

  logic read_bank;

`ifdef BROKEN_BANK
  assign read_bank = ~search_bank;
`else
  assign read_bank = search_bank;
`endif

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (rst);
    assume (!scan_en);
  end

  // Lemmas that make the rule inductive, each asserted and so proved too:
  // one bank captures at a time, and it is the bank that the writes name;
  // while search control preloads or reads, the bank that it reads is in the
  // capture unit's SEARCHED state.
  logic cap_capturing [2];
  logic cap_searched [2];
  logic searching;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
    assign cap_capturing[bank] = u_capture.state[bank] == 2'd1;
    assign cap_searched[bank] = u_capture.state[bank] == 2'd3;
  end

  assign searching = u_search_control.state == 2'd1 || u_search_control.state == 2'd2;

  always @* begin
    if (started && !rst) begin
`ifndef BROKEN_READY
      assert (!(cap_capturing[0] && cap_capturing[1]));
      assert (!u_capture.capturing || cap_capturing[u_capture.capture_bank]);
      assert (!searching || cap_searched[search_bank]);
`endif
      // The rule itself
      assert (!(write_valid && read_valid && write_bank == read_bank));
    end
  end

  // Covers: a capture write, and a search read (beyond the depth, see
  // formal/README.rst)
  always @* cover (started && !rst && write_valid);

endmodule
