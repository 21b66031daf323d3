// Top of the acquisition engine: the front units that capture a burst and
// feed it to the eight correlator tiles, and the back units that collect,
// tally and threshold the results and hand records to tracking.
module acq_top
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic [63:0] hof_data,
  output logic        hof_valid,
  input  logic        hof_ready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset synchronizer and distribution register
  logic rst_n_sync;
  logic rst;

  acq_synchronizer u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

  // Tile reset pipeline
  // One register, then one per tile column and one per tile, so the reset
  // crosses the spine in short steps.
  (* keep *) logic                 tile_reset_n_1;
  (* keep *) logic [TILES/2-1:0]   tile_reset_n_2;
  (* keep *) logic [TILES-1:0]     tile_reset_n_3;

  always_ff @(posedge clk) begin
    tile_reset_n_1 <= ~rst;
  end

  for (genvar column = 0; column < TILES / 2; column++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      tile_reset_n_2[column] <= tile_reset_n_1;
      tile_reset_n_3[2 * column] <= tile_reset_n_2[column];
      tile_reset_n_3[2 * column + 1] <= tile_reset_n_2[column];
    end
  end

  // Configuration
  logic [63:0] word;
  logic        sample_valid;
  logic        start_valid;
  logic [12:0] seed_a;
  logic [12:0] seed_b;
  logic [23:0] doppler_start;
  logic [23:0] doppler_step;
  logic [5:0]  last_bin;
  logic [15:0] threshold;
  logic [1:0]  records;

  acq_config u_config (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .word          (word),
    .sample_valid  (sample_valid),
    .start_valid   (start_valid),
    .seed_a        (seed_a),
    .seed_b        (seed_b),
    .doppler_start (doppler_start),
    .doppler_step  (doppler_step),
    .last_bin      (last_bin),
    .threshold     (threshold),
    .records       (records)
  );

  // Capture
  logic        drop_valid;
  logic [7:0]  drop_tag;
  logic        drop_pending;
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
    .records       (records),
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
    .snapshot      (snapshot),
    .snapshot_records (snapshot_records)
  );

  // Search control
  logic        preload_start;
  logic [12:0] preload_seed_a;
  logic [12:0] preload_seed_b;
  logic        preload_busy;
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
  logic [1:0]  search_records;
  logic        scan_done;

  acq_search_control u_search_control (
    .clk               (clk),
    .rst               (rst),
    .bank_ready        (bank_ready),
    .ready_bank        (ready_bank),
    .take              (take),
    .release_bank      (release_bank),
    .search_bank       (search_bank),
    .snapshot          (snapshot),
    .snapshot_records  (snapshot_records),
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
    .search_records    (search_records),
    .scan_done         (scan_done)
  );

  // Sample buffer
  logic [63:0] read_data [2][8];

  acq_sample_buffer u_sample_buffer (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_sram  (write_sram),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (search_bank),
    .read_quad   (read_quad),
    .read_data   (read_data)
  );

  // Feeder and code generator
  logic                    code_advance;
  logic                    code_reload;
  logic [127:0]            sample;
  logic                    feed_valid;
  logic                    feed_dump;
  logic                    feed_first;
  logic                    feed_last;
  logic [WINDOW_CHIPS-1:0] window;

  acq_feeder u_feeder (
    .clk          (clk),
    .rst          (rst),
    .read_valid   (read_valid),
    .read_bank    (search_bank),
    .read_half    (read_quad[0]),
    .read_start   (read_start),
    .read_dump    (read_dump),
    .read_first   (read_first),
    .read_last    (read_last),
    .frequency    (frequency),
    .read_data    (read_data),
    .code_advance (code_advance),
    .code_reload  (code_reload),
    .sample       (sample),
    .sample_valid (feed_valid),
    .sample_dump  (feed_dump),
    .sample_first (feed_first),
    .sample_last  (feed_last)
  );

  acq_code_generator u_code_generator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .preload_start (preload_start),
    .seed_a        (preload_seed_a),
    .seed_b        (preload_seed_b),
    .preload_busy  (preload_busy),
    .advance       (code_advance),
    .reload        (code_reload),
    .window        (window)
  );

  // Broadcast
  logic [127:0]            tile_sample [TILES];
  logic [CORRELATORS+14:0] tile_code [TILES];
  logic [TILES-1:0]        tile_valid;
  logic [TILES-1:0]        tile_dump;
  logic [TILES-1:0]        tile_first;
  logic [TILES-1:0]        tile_last;

  acq_broadcast u_broadcast (
    .clk          (clk),
    .rst          (rst),
    .sample       (sample),
    .sample_valid (feed_valid),
    .sample_dump  (feed_dump),
    .sample_first (feed_first),
    .sample_last  (feed_last),
    .window       (window),
    .tile_sample  (tile_sample),
    .tile_code    (tile_code),
    .tile_valid   (tile_valid),
    .tile_dump    (tile_dump),
    .tile_first   (tile_first),
    .tile_last    (tile_last)
  );

  // Correlator tiles
  // Top chain c enters tile c / 2 as its chain c mod 2. The flow stitches the
  // rest of each chain and its scan_out, so both stay open here.
  logic [7:0]   res_read;
  logic [7:0]   res_valid;
  logic [191:0] res_energy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   tile_scan_out [TILES];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'h0000;

  acq_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[0]),
    .bc_sample  (tile_sample[0]),
    .bc_code    (tile_code[0]),
    .bc_valid   (tile_valid[0]),
    .bc_dump    (tile_dump[0]),
    .bc_first   (tile_first[0]),
    .bc_last    (tile_last[0]),
    .res_read   (res_read[0]),
    .res_energy (res_energy[23:0]),
    .res_valid  (res_valid[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (tile_scan_out[0])
  );

  acq_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[1]),
    .bc_sample  (tile_sample[1]),
    .bc_code    (tile_code[1]),
    .bc_valid   (tile_valid[1]),
    .bc_dump    (tile_dump[1]),
    .bc_first   (tile_first[1]),
    .bc_last    (tile_last[1]),
    .res_read   (res_read[1]),
    .res_energy (res_energy[47:24]),
    .res_valid  (res_valid[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (tile_scan_out[1])
  );

  acq_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[2]),
    .bc_sample  (tile_sample[2]),
    .bc_code    (tile_code[2]),
    .bc_valid   (tile_valid[2]),
    .bc_dump    (tile_dump[2]),
    .bc_first   (tile_first[2]),
    .bc_last    (tile_last[2]),
    .res_read   (res_read[2]),
    .res_energy (res_energy[71:48]),
    .res_valid  (res_valid[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (tile_scan_out[2])
  );

  acq_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[3]),
    .bc_sample  (tile_sample[3]),
    .bc_code    (tile_code[3]),
    .bc_valid   (tile_valid[3]),
    .bc_dump    (tile_dump[3]),
    .bc_first   (tile_first[3]),
    .bc_last    (tile_last[3]),
    .res_read   (res_read[3]),
    .res_energy (res_energy[95:72]),
    .res_valid  (res_valid[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (tile_scan_out[3])
  );

  acq_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[4]),
    .bc_sample  (tile_sample[4]),
    .bc_code    (tile_code[4]),
    .bc_valid   (tile_valid[4]),
    .bc_dump    (tile_dump[4]),
    .bc_first   (tile_first[4]),
    .bc_last    (tile_last[4]),
    .res_read   (res_read[4]),
    .res_energy (res_energy[119:96]),
    .res_valid  (res_valid[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (tile_scan_out[4])
  );

  acq_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[5]),
    .bc_sample  (tile_sample[5]),
    .bc_code    (tile_code[5]),
    .bc_valid   (tile_valid[5]),
    .bc_dump    (tile_dump[5]),
    .bc_first   (tile_first[5]),
    .bc_last    (tile_last[5]),
    .res_read   (res_read[5]),
    .res_energy (res_energy[143:120]),
    .res_valid  (res_valid[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (tile_scan_out[5])
  );

  acq_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[6]),
    .bc_sample  (tile_sample[6]),
    .bc_code    (tile_code[6]),
    .bc_valid   (tile_valid[6]),
    .bc_dump    (tile_dump[6]),
    .bc_first   (tile_first[6]),
    .bc_last    (tile_last[6]),
    .res_read   (res_read[6]),
    .res_energy (res_energy[167:144]),
    .res_valid  (res_valid[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (tile_scan_out[6])
  );

  acq_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_reset_n_3[7]),
    .bc_sample  (tile_sample[7]),
    .bc_code    (tile_code[7]),
    .bc_valid   (tile_valid[7]),
    .bc_dump    (tile_dump[7]),
    .bc_first   (tile_first[7]),
    .bc_last    (tile_last[7]),
    .res_read   (res_read[7]),
    .res_energy (res_energy[191:168]),
    .res_valid  (res_valid[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (tile_scan_out[7])
  );

  // Result collector
  logic        upd_valid;
  logic [10:0] upd_phase;
  logic [5:0]  upd_bin;
  logic [23:0] upd_energy;
  logic        upd_first_bin;
  logic        upd_search_end;

  acq_result_collector #(
    .CORRELATORS (CORRELATORS)
  ) u_collector (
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

  // Tally
  logic        scan_start;
  logic        scan_read;
  logic [10:0] scan_phase;
  logic        scan_data_valid;
  logic [5:0]  scan_data_bin;
  logic [23:0] scan_data_energy;

  acq_tally u_tally (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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

  // Threshold
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;

  acq_threshold u_threshold (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .scan_start       (scan_start),
    .search_tag       (search_tag),
    .search_threshold (search_threshold),
    .search_records   (search_records),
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

  // Hand-off
  acq_handoff u_handoff (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .drop_valid   (drop_valid),
    .drop_tag     (drop_tag),
    .drop_pending (drop_pending),
    .hof_valid    (hof_valid),
    .hof_data     (hof_data),
    .hof_ready    (hof_ready)
  );

endmodule
