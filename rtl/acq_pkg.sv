// Sizes shared by the units of the top
package acq_pkg;

  // Correlators per tile, for the tile too
  localparam int CORRELATORS = 40;

  localparam int TILES = 8;
  localparam int LANES = 16;
  localparam int PHASES = 2048;
  localparam int PASS_CYCLES = 384;
  localparam int SEGMENT_CYCLES = 128;

  // Phases of one pass, and the offset of a pulled-back last group
  localparam int PASS_PHASES = TILES * CORRELATORS;
  localparam int LAST_OFFSET = PHASES - PASS_PHASES;

  // Code window in chips, and its length in cycles of eight chips
  localparam int WINDOW_CHIPS = 4 * CORRELATORS + 8;
  localparam int PRELOAD_CYCLES = CORRELATORS / 2 + 1;

  // Configuration kept for one burst, taken when its START is accepted
  typedef struct packed {
    logic [12:0] seed_a;
    logic [12:0] seed_b;
    logic [23:0] doppler_start;
    logic [23:0] doppler_step;
    logic [5:0]  last_bin;
    logic [15:0] threshold;
    logic [7:0]  tag;
  } snapshot_t;

endpackage
