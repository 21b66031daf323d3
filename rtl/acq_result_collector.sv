// Result collector. After each pass we read the eight tiles one after another,
// N results each, so the tally receives one result per cycle in phase order
// starting at the pass's offset. The tiles drive zero outside their own
// read-out, so the result bus is registered as it arrives and its eight fields
// are ORed in the next stage.
module acq_result_collector #(
  parameter int CORRELATORS = acq_pkg::CORRELATORS
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         collect_start,
  input  logic [10:0]  collect_offset,
  input  logic [5:0]   collect_bin,
  input  logic         collect_first_bin,
  input  logic         collect_last,

  output logic [7:0]   res_read,
  input  logic [7:0]   res_valid,
  input  logic [191:0] res_energy,

  output logic         upd_valid,
  output logic [10:0]  upd_phase,
  output logic [5:0]   upd_bin,
  output logic [23:0]  upd_energy,
  output logic         upd_first_bin,
  output logic         upd_search_end
);

  localparam int PASS_RESULTS = 8 * CORRELATORS;

  // Pass context
  logic [5:0] pass_bin;
  logic       pass_first_bin;
  logic       pass_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_bin       <= 6'd0;
      pass_first_bin <= 1'b0;
      pass_last      <= 1'b0;
    end else if (collect_start) begin
      pass_bin       <= collect_bin;
      pass_first_bin <= collect_first_bin;
      pass_last      <= collect_last;
    end
  end

  // Tile read sequence
  logic       read_active;
  logic [2:0] read_tile;
  logic [5:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_tile   <= 3'd0;
      read_count  <= 6'd0;
      res_read    <= 8'd0;
    end else if (collect_start) begin
      read_active <= 1'b1;
      read_tile   <= 3'd0;
      read_count  <= 6'd0;
      res_read    <= 8'd1;
    end else if (read_active) begin
      res_read <= 8'd0;
      if (read_count == 6'(CORRELATORS - 1)) begin
        read_count <= 6'd0;
        read_tile  <= read_tile + 3'd1;
        if (read_tile == 3'd7) begin
          read_active <= 1'b0;
        end else begin
          res_read <= 8'd1 << (read_tile + 3'd1);
        end
      end else begin
        read_count <= read_count + 6'd1;
      end
    end
  end

  // Result bus input registers
  logic [7:0]   bus_valid;
  logic [191:0] bus_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 8'd0;
    end else begin
      bus_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_energy <= res_energy;
  end

  // Merge of the tile fields
  logic        result_valid;
  logic [23:0] result_energy;

  always_comb begin
    result_valid  = |bus_valid;
    result_energy = 24'd0;
    for (int tile = 0; tile < 8; tile++) begin
      result_energy = result_energy | bus_energy[24 * tile +: 24];
    end
  end

  // Phase and result count
  logic [10:0] next_phase;
  logic [8:0]  result_count;
  logic        pass_end;

  assign pass_end = (result_count == 9'(PASS_RESULTS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_phase   <= 11'd0;
      result_count <= 9'd0;
    end else if (collect_start) begin
      next_phase   <= collect_offset;
      result_count <= 9'd0;
    end else if (result_valid) begin
      next_phase   <= next_phase + 11'd1;
      result_count <= result_count + 9'd1;
    end
  end

  // Update stream
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid      <= 1'b0;
      upd_search_end <= 1'b0;
    end else begin
      upd_valid      <= result_valid;
      upd_search_end <= result_valid & pass_last & pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      upd_phase     <= next_phase;
      upd_bin       <= pass_bin;
      upd_energy    <= result_energy;
      upd_first_bin <= pass_first_bin;
    end
  end

  // Invariants
  a_read_done: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    collect_start |-> ~read_active);

  a_one_tile: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(bus_valid));

  a_pass_size: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    result_valid |-> result_count < 9'(PASS_RESULTS));

endmodule
