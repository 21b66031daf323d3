// Capture of bursts into the two sample banks. Each bank is free, capturing,
// full or searched. An accepted START takes the lowest free bank and a copy
// of the configuration, and the next 2,048 sample words are written into it.
// Search control takes full banks in the order their captures ended and hands
// them back when its last read is issued.
module acq_capture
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
  input  logic [1:0]  records,

  input  logic        drop_pending,
  output logic        drop_valid,
  output logic [7:0]  drop_tag,

  output logic        write_valid,
  output logic        write_bank,
  output logic [2:0]  write_sram,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,

  output logic        bank_ready,
  output logic        ready_bank,
  input  logic        take,
  input  logic        release_bank,
  input  logic        search_bank,
  output snapshot_t   snapshot [2],
  output logic [1:0]  snapshot_records [2]
);

  typedef enum logic [1:0] {
    FREE,
    CAPTURING,
    FULL,
    SEARCHED
  } bank_state_t;

  bank_state_t state [2];
  logic        capture_bank;
  logic [10:0] word_count;
  logic        older_full;

  // Bank summary
  logic [1:0] free;
  logic [1:0] full;
  logic       capturing;

  for (genvar bank = 0; bank < 2; bank++) begin : g_summary
    assign free[bank] = (state[bank] == FREE);
    assign full[bank] = (state[bank] == FULL);
  end

  assign capturing = (state[0] == CAPTURING) | (state[1] == CAPTURING);

  // START acceptance
  // A drop issued last cycle is not yet in the hand-off slot, so it counts as
  // waiting here, which keeps the tags of one dropped record consecutive.
  logic accept;
  logic accept_bank;
  logic capture_end;

  assign accept = start_valid & ~capturing & (|free) & ~drop_pending & ~drop_valid;
  assign accept_bank = ~free[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= start_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      drop_tag <= word[7:0];
    end
  end

  // Sample writes
  assign write_valid = sample_valid & capturing;
  assign write_bank = capture_bank;
  assign write_sram = word_count[2:0];
  assign write_row = word_count[10:3];
  assign write_data = word;
  assign capture_end = write_valid & (word_count == 11'(PHASES - 1));

  logic [10:0] word_count_next;

  always_comb begin
    word_count_next = word_count;
    if (accept) begin
      word_count_next = 11'd0;
    end else if (write_valid) begin
      word_count_next = word_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      capture_bank <= accept_bank;
    end
    word_count <= word_count_next;
  end

  // Bank states
  for (genvar bank = 0; bank < 2; bank++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[bank] <= FREE;
      end else begin
        case (state[bank])
          FREE: begin
            if (accept && accept_bank == 1'(bank)) begin
              state[bank] <= CAPTURING;
            end
          end
          CAPTURING: begin
            if (capture_end) begin
              state[bank] <= FULL;
            end
          end
          FULL: begin
            if (take && ready_bank == 1'(bank)) begin
              state[bank] <= SEARCHED;
            end
          end
          default: begin
            if (release_bank && search_bank == 1'(bank)) begin
              state[bank] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // Order of full banks
  // The flag matters only while both banks are full, and that can only begin
  // at the end of a capture while the other bank stays full.
  logic other_bank;
  logic other_stays_full;

  assign other_bank = ~capture_bank;
  assign other_stays_full = full[other_bank] & ~(take & (ready_bank == other_bank));

  always_ff @(posedge clk) begin
    if (capture_end) begin
      older_full <= other_stays_full ? other_bank : capture_bank;
    end
  end

  assign bank_ready = |full;
  assign ready_bank = (&full) ? older_full : full[1];

  // Snapshots
  snapshot_t current;

  assign current.seed_a = seed_a;
  assign current.seed_b = seed_b;
  assign current.doppler_start = doppler_start;
  assign current.doppler_step = doppler_step;
  assign current.last_bin = last_bin;
  assign current.threshold = threshold;
  assign current.tag = word[7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_snapshot
    logic snapshot_enable;
    logic snapshot_clk;

    assign snapshot_enable = rst | (accept & (accept_bank == 1'(bank)));

    acq_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (snapshot_enable),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    snapshot_t  kept;
    logic [1:0] kept_records;

    always_ff @(posedge snapshot_clk) begin
      kept <= current;
      kept_records <= records;
    end

    assign snapshot[bank] = kept;
    assign snapshot_records[bank] = kept_records;
  end

  // Invariants
  a_one_capture: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(state[0] == CAPTURING && state[1] == CAPTURING));

  a_take_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take |-> bank_ready);

  a_release_searched: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    release_bank |-> state[search_bank] == SEARCHED);

endmodule
