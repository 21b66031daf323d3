// Search control. We take the oldest full bank, preload the code window, and
// then issue the reads of passes (b, g) back to back, bins outside and groups
// inside, one four-word read per cycle with the pass flags beside it. After
// the last read the bank goes back to the capture unit, and the next search
// waits until the threshold unit has finished with this one.
module acq_search_control
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        bank_ready,
  input  logic        ready_bank,
  output logic        take,
  output logic        release_bank,
  output logic        search_bank,
  input  snapshot_t   snapshot [2],
  input  logic [1:0]  snapshot_records [2],

  output logic        preload_start,
  output logic [12:0] preload_seed_a,
  output logic [12:0] preload_seed_b,
  input  logic        preload_busy,

  output logic        read_valid,
  output logic [8:0]  read_quad,
  output logic        read_start,
  output logic        read_dump,
  output logic        read_first,
  output logic        read_last,
  output logic [23:0] frequency,

  output logic        collect_start,
  output logic [10:0] collect_offset,
  output logic [5:0]  collect_bin,
  output logic        collect_first_bin,
  output logic        collect_last,

  output logic [7:0]  search_tag,
  output logic [15:0] search_threshold,
  output logic [1:0]  search_records,
  input  logic        scan_done
);

  // A pass's first sample is 8N after its offset, so its first read is
  // quad (offset + 8N) / 16.
  localparam int QUAD_STEP = PASS_PHASES / 16;

  // The collector starts N + 23 cycles after the last read is on the pins,
  // and that read is presented one cycle before.
  localparam int COLLECT_DELAY = CORRELATORS + 23;

  typedef enum logic [1:0] {
    IDLE,
    PRELOAD,
    PASSES,
    WAIT_SCAN
  } state_t;

  state_t      state;
  logic [8:0]  cycle;
  logic [10:0] offset;
  logic [5:0]  bin;
  logic [5:0]  last_bin;
  logic [23:0] doppler_step;
  logic        pass_end;
  logic        last_group;
  logic        last_pass;

  assign last_bin = snapshot[search_bank].last_bin;
  assign doppler_step = snapshot[search_bank].doppler_step;
  assign take = (state == IDLE) & bank_ready;
  assign pass_end = (state == PASSES) & (cycle == 9'(PASS_CYCLES - 1));
  assign last_group = (offset == 11'(LAST_OFFSET));
  assign last_pass = last_group & (bin == last_bin);
  assign release_bank = pass_end & last_pass;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (bank_ready) begin
            state <= PRELOAD;
          end
        end
        PRELOAD: begin
          if (!preload_busy) begin
            state <= PASSES;
          end
        end
        PASSES: begin
          if (release_bank) begin
            state <= WAIT_SCAN;
          end
        end
        default: begin
          if (scan_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Search start
  always_ff @(posedge clk) begin
    if (take) begin
      search_bank <= ready_bank;
      search_tag <= snapshot[ready_bank].tag;
      search_threshold <= snapshot[ready_bank].threshold;
      search_records <= snapshot_records[ready_bank];
    end
  end

  assign preload_start = take;
  assign preload_seed_a = snapshot[ready_bank].seed_a;
  assign preload_seed_b = snapshot[ready_bank].seed_b;

  // Pass counters
  logic [10:0] next_offset;

  always_comb begin
    if (last_group) begin
      next_offset = 11'd0;
    end else if (offset >= 11'(LAST_OFFSET - PASS_PHASES)) begin
      next_offset = 11'(LAST_OFFSET);
    end else begin
      next_offset = offset + 11'(PASS_PHASES);
    end
  end

  logic [10:0] offset_next;
  logic [5:0]  bin_next;
  logic [23:0] frequency_next;

  always_comb begin
    offset_next = offset;
    bin_next = bin;
    frequency_next = frequency;
    if (take) begin
      offset_next = 11'd0;
      bin_next = 6'd0;
      frequency_next = snapshot[ready_bank].doppler_start;
    end else if (pass_end) begin
      offset_next = next_offset;
      if (last_group) begin
        bin_next = bin + 6'd1;
        frequency_next = frequency + doppler_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    offset <= offset_next;
    bin <= bin_next;
    frequency <= frequency_next;
    if (take) begin
      cycle <= 9'd0;
      read_quad <= 9'(QUAD_STEP);
    end else if (pass_end) begin
      cycle <= 9'd0;
      read_quad <= 9'((12'(next_offset) + 12'(PASS_PHASES)) >> 4);
    end else if (state == PASSES) begin
      cycle <= cycle + 9'd1;
      read_quad <= read_quad + 9'd1;
    end
  end

  // Read request and pass flags
  assign read_valid = (state == PASSES);
  assign read_start = read_valid & (cycle == 9'd0);
  assign read_dump = read_valid & (cycle[6:0] == 7'(SEGMENT_CYCLES - 1));
  assign read_first = read_valid & (cycle < 9'(SEGMENT_CYCLES));
  assign read_last = read_valid & (cycle >= 9'(2 * SEGMENT_CYCLES));

  // Collector start
  logic [5:0] collect_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_count <= 6'd0;
      collect_start <= 1'b0;
    end else begin
      collect_start <= (collect_count == 6'd1);
      if (pass_end) begin
        collect_count <= 6'(COLLECT_DELAY);
      end else if (collect_count != 6'd0) begin
        collect_count <= collect_count - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      collect_offset <= offset;
      collect_bin <= bin;
      collect_first_bin <= (bin == 6'd0);
      collect_last <= last_pass;
    end
  end

  // Invariants
  a_aligned_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_start |-> read_quad[0] == 1'b0);

  a_last_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_end |-> read_quad == 9'(((12'(offset) + 12'(PASS_PHASES)) >> 4) + 12'(PASS_CYCLES - 1)));

  a_collect_gap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_end |-> collect_count == 6'd0);

endmodule
