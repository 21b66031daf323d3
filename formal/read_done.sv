// Proof harness: the feeder reads a sample buffer read-data register only in
// the cycle after that register was loaded from its SRAM.
//
// The sample buffer and the feeder are wired as in acq_top (read_bank and
// read_half from the same search_bank and read_quad[0]). The SRAM macro is
// replaced by a stub whose read port gives any value in every cycle, so the
// proof does not depend on the memory's contents. Every other input is free,
// under two assumptions: reset in the first cycle, and the sample buffer's own
// rule a_one_user (no write and read of one bank in one cycle), which
// formal/one_user.sv proves at the top's wiring.
//
// For every bank b and SRAM s the harness asserts: when the feeder's select
// stage is valid and reads read_data[b][s] (bank[2] == b, half[2] == s / 4),
// that SRAM's read_done was high in the previous cycle. It also keeps a copy
// of each read-data register that is loaded in every cycle, as it would be
// with read_done held at 1, and asserts that each of the feeder's 16 lanes
// selects the same value from the copies as from the design's registers
// whenever the select stage is valid. The select stage, whose register loads
// only then, is the only reader of read_data in acq_top, and read_done feeds
// only the load enable of its register, so holding any read_done at 1
// changes no output of the top.
//
// BROKEN_HALF drives the feeder's half from an input of its own instead of
// read_quad[0]; the proof must then fail (the check of the check).

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  (* anyseq *) logic [63:0] any_data;

  // Registered, as the macro's output is, with any value after every edge.
  // (A combinational free output read through the harness's hierarchical
  // reference gave the harness a value of its own in this front end.)
  always @(posedge clk) rd_out <= any_data;
endmodule

module read_done_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [2:0]  write_sram,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [8:0]  read_quad,
  input  logic        other_half,
  input  logic        read_start,
  input  logic        read_dump,
  input  logic        read_first,
  input  logic        read_last,
  input  logic [23:0] frequency
);

  logic [63:0]  read_data [2][8];
  logic         read_half;
  logic         code_advance;
  logic         code_reload;
  logic [127:0] sample;
  logic         sample_valid;
  logic         sample_dump;
  logic         sample_first;
  logic         sample_last;

`ifdef BROKEN_HALF
  assign read_half = other_half;
`else
  assign read_half = read_quad[0];
`endif

  acq_sample_buffer u_sample_buffer (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_sram  (write_sram),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_quad   (read_quad),
    .read_data   (read_data)
  );

  acq_feeder u_feeder (
    .clk          (clk),
    .rst          (rst),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_half    (read_half),
    .read_start   (read_start),
    .read_dump    (read_dump),
    .read_first   (read_first),
    .read_last    (read_last),
    .frequency    (frequency),
    .read_data    (read_data),
    .code_advance (code_advance),
    .code_reload  (code_reload),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_dump  (sample_dump),
    .sample_first (sample_first),
    .sample_last  (sample_last)
  );

  // Assumptions
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (rst);
    if (!rst) assume (!(write_valid && read_valid && write_bank == read_bank));
  end

  // The select stage and what it reads
  logic       select_valid;
  logic       select_bank;
  logic       select_half;
  logic [1:0] select_valid_seen = 2'b00;

  assign select_valid = u_feeder.valid[2];
  assign select_bank = u_feeder.bank[2];
  assign select_half = u_feeder.half[2];

  // read_done of every SRAM, and its value one cycle back
  logic [7:0] read_done [2];
  logic [7:0] read_done_past [2];

  for (genvar sram = 0; sram < 8; sram++) begin : g_done
    assign read_done[0][sram] = u_sample_buffer.g_bank[0].g_sram[sram].read_done;
    assign read_done[1][sram] = u_sample_buffer.g_bank[1].g_sram[sram].read_done;
  end

  always @(posedge clk) begin
    read_done_past[0] <= read_done[0];
    read_done_past[1] <= read_done[1];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_check_bank
    for (genvar sram = 0; sram < 8; sram++) begin : g_check_sram
      always @* begin
        if (started && !rst && select_valid && select_bank == 1'(bank) && select_half == 1'(sram / 4))
          assert (read_done_past[bank][sram]);
      end
    end
  end

  // The same registers loaded in every cycle, as read_done held at 1 would
  // load them, and what the feeder's lanes would select from them
  logic [16*64-1:0] every_cycle;

  for (genvar bank = 0; bank < 2; bank++) begin : g_every_bank
    for (genvar sram = 0; sram < 8; sram++) begin : g_every_sram
      logic [63:0] copy;

      always @(posedge clk) begin
        copy <= u_sample_buffer.g_bank[bank].g_sram[sram].macro_data;
      end

      assign every_cycle[64 * (8 * bank + sram) +: 64] = copy;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_check_lane
    logic [3:0]  select_sram;
    logic [15:0] selected_every_cycle;

    assign select_sram = {select_bank, select_half, 2'(lane / 4)};
    assign selected_every_cycle = every_cycle[64 * select_sram + 16 * (lane % 4) +: 16];

    always @* begin
      if (started && !rst && select_valid)
        assert (u_feeder.g_lane[lane].selected == selected_every_cycle);
    end
  end

  // Cover: the select stage reads bank 1, SRAM 0 (mutant 103's register)
  always @* cover (started && select_valid && select_bank && !select_half);

endmodule
