// Threshold unit. After a search we read the tally once, one phase per cycle
// from 0 to 2047, adding up every energy and keeping the four largest local
// maxima in rank order. The mean then gives the bar, threshold times mean
// over 256, and every kept maximum above it, up to the search's RECORDS,
// leaves as a hand-off record, best first. If even the best one misses, it
// leaves alone with detection clear.
module acq_threshold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        scan_start,
  input  logic [7:0]  search_tag,
  input  logic [15:0] search_threshold,
  input  logic [1:0]  search_records,

  output logic        scan_read,
  output logic [10:0] scan_phase,
  input  logic        scan_data_valid,
  input  logic [5:0]  scan_data_bin,
  input  logic [23:0] scan_data_energy,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        scan_done
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    MULTIPLY,
    BAR,
    JUDGE,
    LOAD,
    SEND
  } state_t;

  state_t state;
  logic   start;
  logic   insert_last;
  logic   multiply_done;
  logic   send_done;

  assign start = scan_start & (state == IDLE);

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (insert_last) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_done) begin
            state <= BAR;
          end
        end
        BAR: begin
          state <= JUDGE;
        end
        JUDGE: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= SEND;
        end
        SEND: begin
          if (send_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Tally reads
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_read  <= 1'b0;
      scan_phase <= 11'd0;
    end else if (start) begin
      scan_read  <= 1'b1;
      scan_phase <= 11'd0;
    end else if (scan_read) begin
      scan_phase <= scan_phase + 11'd1;
      if (scan_phase == 11'd2047) begin
        scan_read <= 1'b0;
      end
    end
  end

  // Returning phase count
  logic [10:0] data_phase;
  logic        data_last;

  assign data_last = scan_data_valid & (data_phase == 11'd2047);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_phase <= 11'd0;
    end else if (start) begin
      data_phase <= 11'd0;
    end else if (scan_data_valid) begin
      data_phase <= data_phase + 11'd1;
    end
  end

  // Energy sum
  // The 35-bit sum is kept in three parts of 12, 12 and 11 bits. Each part
  // runs a cycle behind the one below and adds its carry, so no add is
  // wider than 13 bits. The top part is final two cycles after the last
  // energy.
  logic [11:0] sum_low;
  logic [11:0] sum_middle;
  logic [10:0] sum_high;
  logic        low_carry;
  logic        middle_carry;
  logic [11:0] middle_pending;
  logic        middle_step;
  logic        high_step;
  logic [12:0] low_next;
  logic [12:0] middle_next;
  logic [23:0] mean;

  assign low_next    = {1'b0, sum_low} + {1'b0, scan_data_energy[11:0]};
  assign middle_next = {1'b0, sum_middle} + {1'b0, middle_pending} + {12'd0, low_carry};
  assign mean        = {sum_high, sum_middle, sum_low[11]};

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_step <= 1'b0;
      high_step   <= 1'b0;
    end else begin
      middle_step <= scan_data_valid;
      high_step   <= middle_step;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum_low        <= 12'd0;
      low_carry      <= 1'b0;
      middle_pending <= 12'd0;
    end else if (scan_data_valid) begin
      sum_low        <= low_next[11:0];
      low_carry      <= low_next[12];
      middle_pending <= scan_data_energy[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum_middle   <= 12'd0;
      middle_carry <= 1'b0;
    end else if (middle_step) begin
      sum_middle   <= middle_next[11:0];
      middle_carry <= middle_next[12];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum_high <= 11'd0;
    end else if (high_step) begin
      sum_high <= sum_high + {10'd0, middle_carry};
    end
  end

  // Peak window
  // A phase rises if it beats its left neighbour, and it is a local maximum
  // if it rises and the next phase does not. Phase 0 always rises and
  // phase 2047 has no right neighbour to beat it.
  logic        current_valid;
  logic        current_last;
  logic        current_rising;
  logic [23:0] current_energy;
  logic [10:0] current_phase;
  logic [5:0]  current_bin;
  logic        incoming_greater;
  logic        peak;

  assign incoming_greater = scan_data_energy > current_energy;
  assign peak             = current_valid & current_rising & (current_last | ~incoming_greater);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_last  <= 1'b0;
    end else begin
      current_valid <= scan_data_valid;
      current_last  <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_data_valid) begin
      current_rising <= (data_phase == 11'd0) | incoming_greater;
      current_energy <= scan_data_energy;
      current_phase  <= data_phase;
      current_bin    <= scan_data_bin;
    end
  end

  // Candidate register
  logic        candidate_valid;
  logic        candidate_last;
  logic [23:0] candidate_energy;
  logic [10:0] candidate_phase;
  logic [5:0]  candidate_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_last  <= 1'b0;
    end else begin
      candidate_valid <= peak;
      candidate_last  <= current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (peak) begin
      candidate_energy <= current_energy;
      candidate_phase  <= current_phase;
      candidate_bin    <= current_bin;
    end
  end

  // Rank compare
  // Candidates come in ascending phase, so a tie leaves the earlier one in
  // front. Two local maxima are never adjacent, which lets the compare and
  // the shift take one cycle each without a bypass.
  logic        slot_valid  [4];
  logic [23:0] slot_energy [4];
  logic [10:0] slot_phase  [4];
  logic [5:0]  slot_bin    [4];
  logic [3:0]  above;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      above[k] = ~slot_valid[k] | (candidate_energy > slot_energy[k]);
    end
  end

  logic        insert_valid;
  logic [3:0]  insert_above;
  logic [23:0] insert_energy;
  logic [10:0] insert_phase;
  logic [5:0]  insert_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_last  <= 1'b0;
    end else begin
      insert_valid <= candidate_valid;
      insert_last  <= candidate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      insert_above  <= above;
      insert_energy <= candidate_energy;
      insert_phase  <= candidate_phase;
      insert_bin    <= candidate_bin;
    end
  end

  // Rank shift
  // Valid bits move with their slots, so an empty slot stays empty when the
  // one above it is pushed down.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid[0] <= 1'b0;
    end else if (start) begin
      slot_valid[0] <= 1'b0;
    end else if (insert_valid & insert_above[0]) begin
      slot_valid[0] <= 1'b1;
    end
  end

  logic slot_clk;

  acq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (insert_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (insert_above[0]) begin
      slot_energy[0] <= insert_energy;
      slot_phase[0]  <= insert_phase;
      slot_bin[0]    <= insert_bin;
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_shift
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[k] <= 1'b0;
      end else if (start) begin
        slot_valid[k] <= 1'b0;
      end else if (insert_valid & insert_above[k]) begin
        slot_valid[k] <= insert_above[k - 1] ? slot_valid[k - 1] : 1'b1;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (insert_above[k]) begin
        if (insert_above[k - 1]) begin
          slot_energy[k] <= slot_energy[k - 1];
          slot_phase[k]  <= slot_phase[k - 1];
          slot_bin[k]    <= slot_bin[k - 1];
        end else begin
          slot_energy[k] <= insert_energy;
          slot_phase[k]  <= insert_phase;
          slot_bin[k]    <= insert_bin;
        end
      end
    end
  end

  // Threshold times mean
  // A shift-and-add over the 16 threshold bits keeps each step to one
  // 24-bit add. The mean holds still from the end of the scan on. Product
  // bits below 8 never reach the bar, so they are shifted out and dropped.
  // The gated mean is registered a step ahead to keep the multiplier bit's
  // fanout out of the adder path. The first of the 17 steps adds that
  // register's zero to a zero product, which leaves it zero.
  logic [39:8] product;
  logic [15:0] multiplier;
  logic [23:0] addend;
  logic [4:0]  multiply_step;
  logic [24:0] partial;

  assign partial       = {1'b0, product[39:16]} + {1'b0, addend};
  assign multiply_done = (state == MULTIPLY) & (multiply_step == 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_step <= 5'd0;
    end else if (state == MULTIPLY) begin
      multiply_step <= multiply_step + 5'd1;
    end else begin
      multiply_step <= 5'd0;
    end
  end

  logic        multiply_load;
  logic        multiply_clk;

  assign multiply_load = (state == SCAN) | (state == MULTIPLY);

  acq_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (state == SCAN) begin
      product    <= 32'd0;
      multiplier <= search_threshold;
      addend     <= 24'd0;
    end else begin
      product    <= {partial, product[15:9]};
      multiplier <= {1'b0, multiplier[15:1]};
      addend     <= multiplier[0] ? mean : 24'd0;
    end
  end

  // Bar and detections
  // E * 256 > T * mean holds exactly when E > floor(T * mean / 256), so we
  // compare the energies against the product's bits 39:8.
  logic        bar_reachable;
  logic [23:0] bar;
  logic [3:0]  detect;
  logic [3:0]  allowed;
  logic        bar_load;
  logic        bar_clk;

  assign bar_load = (state == BAR);

  acq_clock_gate u_bar_gate (
    .clk         (clk),
    .enable      (bar_load),
    .test_enable (scan_en),
    .gated_clk   (bar_clk)
  );

  always_ff @(posedge bar_clk) begin
    bar_reachable <= (product[39:32] == 8'd0);
    bar           <= product[31:8];
  end

  // RECORDS of 0 allows all four ranks.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      allowed[k] = (search_records == 2'd0) | (3'(k) < {1'b0, search_records});
    end
  end

  always_ff @(posedge clk) begin
    if (state == JUDGE) begin
      for (int k = 0; k < 4; k++) begin
        detect[k] <= slot_valid[k] & bar_reachable & (slot_energy[k] > bar) & allowed[k];
      end
    end
  end

  // Records
  // Ranks are sorted, so the detections form a prefix. With none, the last
  // index stays 0 and rank 0 goes out with detection clear.
  logic [1:0]  last_index;
  logic [1:0]  send_index;
  logic [63:0] record_word [4];

  always_comb begin
    if (detect[3]) begin
      last_index = 2'd3;
    end else if (detect[2]) begin
      last_index = 2'd2;
    end else if (detect[1]) begin
      last_index = 2'd1;
    end else begin
      last_index = 2'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      record_word[k] = {search_tag, 2'(k), detect[k], (2'(k) == last_index), 1'b0, 8'd0,
               slot_phase[k], 2'd0, slot_bin[k], slot_energy[k]};
    end
  end

  assign send_done = (state == SEND) & rec_ready & (send_index == last_index);

  logic        rec_valid_next;
  logic [1:0]  send_index_next;

  always_comb begin
    rec_valid_next  = rec_valid;
    send_index_next = send_index;
    if (state == LOAD) begin
      rec_valid_next  = 1'b1;
      send_index_next = 2'd0;
    end else if (state == SEND && rec_ready) begin
      send_index_next = send_index + 2'd1;
      if (send_done) begin
        rec_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid  <= 1'b0;
      send_index <= 2'd0;
      scan_done  <= 1'b0;
    end else begin
      rec_valid  <= rec_valid_next;
      send_index <= send_index_next;
      scan_done  <= send_done;
    end
  end

  // Record register
  logic record_load;
  logic record_clk;

  assign record_load = (state == LOAD) | ((state == SEND) & rec_ready);

  acq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (state == LOAD) begin
      rec_data <= record_word[0];
    end else begin
      rec_data <= record_word[send_index + 2'd1];
    end
  end

  // Invariants
  a_peaks_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    candidate_valid |-> ~peak);

  a_stream_unbroken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    current_valid & ~current_last |-> scan_data_valid);

  a_start_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scan_start |-> state == IDLE);

  a_best_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == JUDGE |-> slot_valid[0]);

  a_record_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == SEND |-> rec_valid);

endmodule
