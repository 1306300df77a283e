package pjc_pkg;

  // sizing
  localparam int ENGINES = 4;
  localparam int CONTEXTS = 8;
  localparam int TONES = CONTEXTS * ENGINES;

  // sample path
  localparam int SAMPLES = 18;
  localparam int PAIRS = 9;
  localparam int SAMPLE_W = 7;
  localparam int COEF_W = 7;
  localparam int OUT_W = 8;
  localparam int ROWS = 64;
  localparam int ROW_W = 4 * COEF_W;
  localparam int INDEX_W = 6;

  // error path
  localparam int ERROR_W = 14;
  localparam int STATE_W = 22;
  localparam int LOOP_W = 18;
  localparam int FRAC_W = 5;
  localparam int DITHER_W = 16;
  localparam int TONE_W = 16;
  localparam int PHASE_W = 12;
  localparam int RAMP_W = 10;
  localparam int SHIFT_W = 4;

endpackage
