// Broadcast from the feeder to the eight tiles in two register stages. Stage A
// keeps one copy of the samples, flags and code per tile column (tiles 2k and
// 2k + 1) at the west end of the spine, and stage B one copy per tile beside
// its pins. Each copy carries only the chips its tiles use, and the half-chip
// code window is formed from them by wiring.
module acq_broadcast
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [127:0]            sample,
  input  logic                    sample_valid,
  input  logic                    sample_dump,
  input  logic                    sample_first,
  input  logic                    sample_last,
  input  logic [WINDOW_CHIPS-1:0] window,

  output logic [127:0]            tile_sample [TILES],
  output logic [CORRELATORS+14:0] tile_code [TILES],
  output logic [TILES-1:0]        tile_valid,
  output logic [TILES-1:0]        tile_dump,
  output logic [TILES-1:0]        tile_first,
  output logic [TILES-1:0]        tile_last
);

  // Tile T takes window chips N(7 - T) / 2 to N(7 - T) / 2 + N/2 + 7, so
  // column k, with tiles 2k and 2k + 1, takes N + 8 chips from N(3 - k).
  localparam int COLUMN_CHIPS = CORRELATORS + 8;
  localparam int TILE_CHIPS = CORRELATORS / 2 + 8;

  for (genvar column = 0; column < TILES / 2; column++) begin : g_column
    // Stage A (edge 7)
    (* keep *) logic [127:0]            stage_a_sample;
    (* keep *) logic [COLUMN_CHIPS-1:0] stage_a_code;
    (* keep *) logic                    stage_a_valid;
    (* keep *) logic                    stage_a_dump;
    (* keep *) logic                    stage_a_first;
    (* keep *) logic                    stage_a_last;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_a_valid <= 1'b0;
        stage_a_dump <= 1'b0;
        stage_a_first <= 1'b0;
        stage_a_last <= 1'b0;
      end else begin
        stage_a_valid <= sample_valid;
        stage_a_dump <= sample_dump;
        stage_a_first <= sample_first;
        stage_a_last <= sample_last;
      end
    end

    always_ff @(posedge clk) begin
      stage_a_sample <= sample;
      stage_a_code <= window[CORRELATORS * (3 - column) +: COLUMN_CHIPS];
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int COLUMN = tile / 2;
    localparam int CHIP_OFFSET = tile % 2 == 0 ? CORRELATORS / 2 : 0;

    // Stage B (edge 8)
    (* keep *) logic [127:0]          stage_b_sample;
    (* keep *) logic [TILE_CHIPS-1:0] stage_b_code;
    (* keep *) logic                  stage_b_valid;
    (* keep *) logic                  stage_b_dump;
    (* keep *) logic                  stage_b_first;
    (* keep *) logic                  stage_b_last;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_b_valid <= 1'b0;
        stage_b_dump <= 1'b0;
        stage_b_first <= 1'b0;
        stage_b_last <= 1'b0;
      end else begin
        stage_b_valid <= g_column[COLUMN].stage_a_valid;
        stage_b_dump <= g_column[COLUMN].stage_a_dump;
        stage_b_first <= g_column[COLUMN].stage_a_first;
        stage_b_last <= g_column[COLUMN].stage_a_last;
      end
    end

    always_ff @(posedge clk) begin
      stage_b_sample <= g_column[COLUMN].stage_a_sample;
      stage_b_code <= g_column[COLUMN].stage_a_code[CHIP_OFFSET +: TILE_CHIPS];
    end

    // Half chip e of the tile's window is chip (e + 1) / 2 of its copy.
    for (genvar element = 0; element < CORRELATORS + 15; element++) begin : g_element
      assign tile_code[tile][element] = stage_b_code[(element + 1) / 2];
    end

    assign tile_sample[tile] = stage_b_sample;
    assign tile_valid[tile] = stage_b_valid;
    assign tile_dump[tile] = stage_b_dump;
    assign tile_first[tile] = stage_b_first;
    assign tile_last[tile] = stage_b_last;
  end

endmodule
