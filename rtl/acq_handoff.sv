// Hand-off to tracking. Search records wait in a four-entry queue and a
// dropped START is counted into a single slot, which goes out ahead of the
// queue. Both feed an output register with a skid buffer behind it. A record
// moves forward whenever the skid buffer is empty, whatever hof_ready is, so
// a record is offered without waiting for tracking, and hof_ready only steers
// the load enables of the output and skid registers.
module acq_handoff (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  input  logic        drop_valid,
  input  logic [7:0]  drop_tag,
  output logic        drop_pending,

  output logic        hof_valid,
  output logic [63:0] hof_data,
  input  logic        hof_ready
);

  // Search record queue
  logic [63:0] queue_data [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_clk;

  assign rec_ready  = (queue_count != 3'd4);
  assign queue_push = rec_valid & rec_ready;

  acq_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data[queue_tail] <= rec_data;
  end

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push & ~queue_pop) begin
      queue_count_next = queue_count + 3'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count_next = queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // Dropped record slot
  logic       slot_valid;
  logic [7:0] slot_tag;
  logic [7:0] slot_count;
  logic       slot_unload;

  assign drop_pending = slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (drop_valid) begin
      slot_valid <= 1'b1;
    end else if (slot_unload) begin
      slot_valid <= 1'b0;
    end
  end

  // A drop in the cycle the slot is unloaded starts a new record, since
  // the old one is already on its way to the output. Later drops are counted
  // into the slot's record while it waits behind a full skid buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_tag   <= 8'd0;
      slot_count <= 8'd0;
    end else if (drop_valid) begin
      if (slot_valid & ~slot_unload) begin
        if (slot_count != 8'hFF) begin
          slot_count <= slot_count + 8'd1;
        end
      end else begin
        slot_tag   <= drop_tag;
        slot_count <= 8'd1;
      end
    end
  end

  // Next record for the output
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        forward_valid;
  logic [63:0] forward_data;
  logic [63:0] dropped_record;

  assign dropped_record = {slot_tag, 2'd0, 1'b0, 1'b1, 1'b1, 8'd0, 11'd0, 2'd0, 6'd0,
                           16'd0, slot_count};

  // The slot goes ahead of the queue. Neither waits for hof_ready: a record
  // waits only behind one that the output offers.
  assign forward_valid = ~skid_valid & (slot_valid | (queue_count != 3'd0));
  assign forward_data  = slot_valid ? dropped_record : queue_data[queue_head];
  assign slot_unload   = forward_valid & slot_valid;
  assign queue_pop     = forward_valid & ~slot_valid;

  // Output and skid registers
  // hof_ready arrives late in the cycle, so it only drives the load enables
  // of the output register and of skid_valid. Everything else here comes
  // from registers.
  logic output_load;
  logic skid_load;

  assign output_load = hof_ready | ~hof_valid;
  assign skid_load   = hof_ready ? skid_valid : (hof_valid & ~skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      hof_valid <= 1'b0;
    end else if (output_load) begin
      hof_valid <= skid_valid | forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      hof_data <= skid_valid ? skid_data : forward_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= forward_valid;
    end
  end

  // An empty skid buffer takes the forward data every cycle, which keeps
  // hof_ready off these 64 enables.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= forward_data;
    end
  end

  // Invariants
  a_queue_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    queue_pop |-> queue_count != 3'd0);

  a_skid_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    skid_valid |-> ~forward_valid);

  a_output_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hof_valid & ~hof_ready |=> hof_valid & $stable(hof_data));

  // A record that waits in the slot or the queue is offered at the output by
  // the next edge, or waits behind one that is offered.
  a_never_held_back: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot_valid | (queue_count != 3'd0) |=> hof_valid);

endmodule
