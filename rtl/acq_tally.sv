// Tally of the best energy and its bin for every phase, in eight 256x32 SRAMs
// with phase p at SRAM p mod 8, row p / 8. In the first bin of a search an
// update is written straight away. In later bins the stored word is read,
// compared and replaced only by a strictly greater energy, four cycles after
// the read. The same read path serves the threshold unit's scan.
module acq_tally (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [10:0] upd_phase,
  input  logic [5:0]  upd_bin,
  input  logic [23:0] upd_energy,
  input  logic        upd_first_bin,
  input  logic        upd_search_end,

  output logic        scan_start,
  input  logic        scan_read,
  input  logic [10:0] scan_phase,
  output logic        scan_data_valid,
  output logic [5:0]  scan_data_bin,
  output logic [23:0] scan_data_energy
);

  // Requests entering the pipeline
  logic        request_read;
  logic        request_write;
  logic [10:0] request_phase;

  assign request_read  = (upd_valid & ~upd_first_bin) | scan_read;
  assign request_write = upd_valid & upd_first_bin;
  assign request_phase = scan_read ? scan_phase : upd_phase;

  // Read and compare pipeline
  // Stage 1 is the cycle the SRAM pins carry the request, stage 2 the cycle
  // its read data is out, stage 3 the per-SRAM read register and stage 4 the
  // selected word, where an update is compared and a scan word leaves. A
  // replacing write is on the pins in stage 5, and scan_start follows the
  // last update of a search one cycle after that.
  logic        stage1_read;
  logic        stage1_update;
  logic        stage1_end;
  logic [10:0] stage1_phase;
  logic [5:0]  stage1_bin;
  logic [23:0] stage1_energy;

  logic        stage2_read;
  logic        stage2_update;
  logic        stage2_end;
  logic [10:0] stage2_phase;
  logic [5:0]  stage2_bin;
  logic [23:0] stage2_energy;

  logic        stage3_read;
  logic        stage3_update;
  logic        stage3_end;
  logic [10:0] stage3_phase;
  logic [5:0]  stage3_bin;
  logic [23:0] stage3_energy;

  logic        stage4_scan;
  logic        stage4_update;
  logic        stage4_end;
  logic        stage5_end;
  logic [10:0] stage4_phase;
  logic [5:0]  stage4_bin;
  logic [23:0] stage4_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_read   <= 1'b0;
      stage1_update <= 1'b0;
      stage1_end    <= 1'b0;
      stage2_read   <= 1'b0;
      stage2_update <= 1'b0;
      stage2_end    <= 1'b0;
      stage3_read   <= 1'b0;
      stage3_update <= 1'b0;
      stage3_end    <= 1'b0;
      stage4_scan   <= 1'b0;
      stage4_update <= 1'b0;
      stage4_end    <= 1'b0;
      stage5_end    <= 1'b0;
      scan_start    <= 1'b0;
    end else begin
      stage1_read   <= request_read;
      stage1_update <= upd_valid & ~upd_first_bin;
      stage1_end    <= upd_valid & upd_search_end;
      stage2_read   <= stage1_read;
      stage2_update <= stage1_update;
      stage2_end    <= stage1_end;
      stage3_read   <= stage2_read;
      stage3_update <= stage2_update;
      stage3_end    <= stage2_end;
      stage4_scan   <= stage3_read & ~stage3_update;
      stage4_update <= stage3_update;
      stage4_end    <= stage3_end;
      stage5_end    <= stage4_end;
      scan_start    <= stage5_end;
    end
  end

  always_ff @(posedge clk) begin
    stage1_phase  <= request_phase;
    stage1_bin    <= upd_bin;
    stage1_energy <= upd_energy;
    stage2_phase  <= stage1_phase;
    stage2_bin    <= stage1_bin;
    stage2_energy <= stage1_energy;
    stage3_phase  <= stage2_phase;
    stage3_bin    <= stage2_bin;
    stage3_energy <= stage2_energy;
    stage4_phase  <= stage3_phase;
    stage4_bin    <= stage3_bin;
    stage4_energy <= stage3_energy;
  end

  // SRAMs with their pin and read registers
  // The fakeram output is unknown except in the cycle after a read, so each
  // read register loads only in that cycle.
  logic [29:0] read_word [8];
  logic [29:0] selected_word;
  logic        replace;
  logic [7:0]  late_write;

  assign replace = stage4_update & (stage4_energy > selected_word[23:0]);

  for (genvar index = 0; index < 8; index++) begin : g_bank
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [31:0] sram_write_data;
    // Bits 31:30 of a tally word are always written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] sram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        early_read;
    logic        early_write;
    logic        read_load;
    logic        read_clk;
    logic [29:0] read_register;

    assign early_read            = request_read & (request_phase[2:0] == 3'(index));
    assign early_write           = request_write & (request_phase[2:0] == 3'(index));
    assign late_write[index]     = replace & (stage4_phase[2:0] == 3'(index));

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_enable <= 1'b0;
        sram_write  <= 1'b0;
      end else begin
        sram_enable <= early_read | early_write | late_write[index];
        sram_write  <= early_write | late_write[index];
      end
    end

    always_ff @(posedge clk) begin
      if (late_write[index]) begin
        sram_address    <= stage4_phase[10:3];
        sram_write_data <= {2'b00, stage4_bin, stage4_energy};
      end else begin
        sram_address    <= request_phase[10:3];
        sram_write_data <= {2'b00, upd_bin, upd_energy};
      end
    end

    acq_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data)
    );

    assign read_load = stage2_read & (stage2_phase[2:0] == 3'(index));

    acq_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_register <= sram_read_data[29:0];
    end

    assign read_word[index] = read_register;

    a_one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      late_write[index] |-> ~early_read & ~early_write);
  end

  always_ff @(posedge clk) begin
    if (stage3_read) begin
      selected_word <= read_word[stage3_phase[2:0]];
    end
  end

  // Scan data
  assign scan_data_valid  = stage4_scan;
  assign scan_data_bin    = selected_word[29:24];
  assign scan_data_energy = selected_word[23:0];

  // Invariants
  a_scan_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scan_read |-> ~upd_valid);

  a_scan_after_updates: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scan_read |-> ~stage1_update & ~stage2_update & ~stage3_update & ~stage4_update);

endmodule
