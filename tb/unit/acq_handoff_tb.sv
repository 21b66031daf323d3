// Bring-up bench of acq_handoff with ready high, low, toggling and random
`timescale 1ns / 1ps

module acq_handoff_tb;

  localparam int PHASE_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        rec_valid = 1'b0;
  logic [63:0] rec_data = 64'd0;
  logic        rec_ready;
  logic        drop_valid = 1'b0;
  logic [7:0]  drop_tag = 8'd0;
  logic        drop_pending;
  logic        hof_valid;
  logic [63:0] hof_data;
  logic        hof_ready = 1'b0;

  acq_handoff dut (
    .clk          (clk),
    .rst          (rst),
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

  int errors = 0;

  // Stimulus settings per phase
  int ready_mode = 0;
  int record_chance = 50;
  int drop_chance = 5;
  bit stimulus_on = 1'b1;

  // Search records: the energy field carries a sequence number
  logic [63:0] sent [$];
  int          sequence_number = 0;

  // Drops: tags in order, one per pulse, with a mark where a new record starts
  logic [7:0]  drop_tags [$];
  bit          drop_opens [$];
  logic [7:0]  next_drop_tag = 8'd0;
  int          drops_in_unload = 0;
  logic        rec_ready_sampled = 1'b0;

  // Stimulus, changed just after each rising edge
  always @(posedge clk) begin
    #0.1;
    if (rec_valid && rec_ready_sampled) begin
      rec_valid = 1'b0;
    end
    if (!rec_valid && stimulus_on && !rst && $urandom_range(99) < record_chance) begin
      rec_data = {8'hA5, 2'(sequence_number % 4), 1'b1, 1'b0, 1'b0, 8'd0,
                  11'(sequence_number % 2048), 2'd0, 6'd5, 24'(sequence_number)};
      rec_valid = 1'b1;
      sequence_number++;
    end

    drop_valid = stimulus_on && !rst && $urandom_range(99) < drop_chance;
    if (drop_valid) begin
      drop_tag = next_drop_tag;
      drop_tags.push_back(next_drop_tag);
      next_drop_tag++;
    end

    case (ready_mode)
      0: hof_ready = 1'b1;
      1: hof_ready = 1'b0;
      2: hof_ready = ~hof_ready;
      default: hof_ready = $urandom_range(1);
    endcase
  end

  // Checks at each rising edge
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  int          taken = 0;
  int          dropped_records = 0;
  int          dropped_total = 0;
  bit          after_saturation = 1'b0;

  always @(posedge clk) begin
    rec_ready_sampled = rec_ready;
    if (!rst) begin
      if (rec_valid && rec_ready) begin
        sent.push_back(rec_data);
      end
      if (drop_valid) begin
        drop_opens.push_back(!drop_pending || dut.slot_unload);
      end
      if (drop_valid && dut.slot_unload) begin
        drops_in_unload++;
      end

      if (held_valid && (hof_valid !== 1'b1 || hof_data !== held_data)) begin
        $display("ERROR %t: record %016h withdrawn or changed while waiting", $time, held_data);
        errors++;
      end

      if (hof_valid && hof_ready) begin
        taken++;
        if (hof_data[51]) begin
          check_dropped(hof_data);
        end else if (sent.size() == 0) begin
          $display("ERROR %t: search record %016h never sent", $time, hof_data);
          errors++;
        end else begin
          logic [63:0] want;
          want = sent.pop_front();
          if (hof_data !== want) begin
            $display("ERROR %t: search record %016h, expected %016h", $time, hof_data, want);
            errors++;
          end
        end
      end
      held_valid = hof_valid && !hof_ready;
      held_data = hof_data;
    end
  end

  task automatic check_dropped(input logic [63:0] record);
    logic [7:0] tag = record[63:56];
    logic [7:0] count = record[7:0];

    dropped_records++;
    if (record[55:52] != 4'b0001 || record[50:8] != 43'd0 || count == 8'd0) begin
      $display("ERROR %t: malformed dropped record %016h", $time, record);
      errors++;
    end

    // After a saturated record the lost drops are skipped up to the next
    // one that opened a record. Tags wrap, so the tag alone cannot find it.
    if (after_saturation) begin
      while (drop_tags.size() > 0 && !drop_opens[0]) begin
        void'(drop_tags.pop_front());
        void'(drop_opens.pop_front());
        dropped_total++;
      end
      after_saturation = 1'b0;
    end

    if (drop_tags.size() < int'(count) || drop_tags[0] != tag || !drop_opens[0]) begin
      $display("ERROR %t: dropped record tag %02h count %0d does not follow the drops", $time,
               tag, count);
      errors++;
      return;
    end
    for (int i = 0; i < int'(count); i++) begin
      if (i > 0 && drop_opens[0]) begin
        $display("ERROR %t: dropped record %02h counts a drop that opened a new one", $time, tag);
        errors++;
      end
      void'(drop_tags.pop_front());
      void'(drop_opens.pop_front());
    end
    dropped_total += int'(count);
    if (count == 8'hFF) begin
      after_saturation = 1'b1;
    end
  endtask

  // Phases
  task automatic run_phase(input int mode, input int records, input int drops, input int cycles);
    ready_mode = mode;
    record_chance = records;
    drop_chance = drops;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.2;
    rst = 1'b0;

    run_phase(0, 100, 0, PHASE_CYCLES);
    run_phase(0, 60, 5, PHASE_CYCLES);
    run_phase(2, 80, 5, PHASE_CYCLES);
    run_phase(3, 50, 10, PHASE_CYCLES);
    run_phase(1, 50, 20, PHASE_CYCLES);
    run_phase(3, 30, 30, PHASE_CYCLES);
    run_phase(2, 20, 40, PHASE_CYCLES);
    run_phase(0, 10, 50, PHASE_CYCLES);

    // Drain
    stimulus_on = 1'b0;
    run_phase(0, 0, 0, 100);
    if (after_saturation) begin
      dropped_total += drop_tags.size();
      drop_tags.delete();
      drop_opens.delete();
    end

    if (sent.size() != 0 || drop_tags.size() != 0 || hof_valid !== 1'b0) begin
      $display("ERROR: %0d search records and %0d drops left over", sent.size(), drop_tags.size());
      errors++;
    end
    if (drops_in_unload == 0) begin
      $display("ERROR: no drop met an unloading slot");
      errors++;
    end
    $display("%0d records taken, %0d dropped records for %0d drops, %0d drops met an unload",
             taken, dropped_records, dropped_total, drops_in_unload);
    if (errors == 0) begin
      $display("PASS acq_handoff");
    end else begin
      $fatal(1, "FAIL acq_handoff: %0d errors", errors);
    end
    $finish;
  end

endmodule
