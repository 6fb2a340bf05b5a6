// Sizes, formats and the per-occasion configuration of the estimator.
package prse_pkg;

  // SIZE
  parameter int LANES = 2;                 // solver lanes, 2 to 4; set from the trial synthesis
  parameter int CELLS = 4;
  parameter int OBS_MAX = 8;
  parameter int TONES = 512;
  parameter int TAPS = 256;
  parameter int SEEDS = CELLS * OBS_MAX;   // one c_init per cell and observation
  parameter int TONE_PERIOD = 24;          // cycles between tones of one lane

  // FORMATS
  parameter int RE_WIDTH = 16;             // I and Q of a resource element
  parameter int GRAM_WIDTH = 6;            // off-diagonal Gram term, [-16, 16]
  parameter int MF_WIDTH = 21;             // matched-filter output
  parameter int WEIGHT_WIDTH = 16;         // unsigned, 8 fraction bits
  parameter int EST_WIDTH = 16;            // I and Q of an estimate
  parameter int SEED_WIDTH = 31;

  // OCCASION CONFIGURATION
  typedef struct packed {
    logic                                    profile_restart;
    logic [3:0]                              obs_count;      // 1 to 8
    logic [CELLS-1:0]                        cell_enable;
    logic [CELLS-1:0][WEIGHT_WIDTH-1:0]      weight;
  } occasion_cfg_t;

  typedef logic [SEEDS-1:0][SEED_WIDTH-1:0] seed_set_t;   // index 8*cell + observation

endpackage
