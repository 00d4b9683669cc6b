package trfe_pkg;

  // sizing
  localparam int EQ_TAPS = 14;
  localparam int INGRESS_BEATS = (EQ_TAPS - 1 + 5) / 6;
  localparam int KEPT_BEATS = (EQ_TAPS + 4) / 6;

  localparam int LANES = 6;
  localparam int SAMPLE_BITS = 6;
  localparam int Y_BITS = 10;
  localparam int TAP_BITS = 10;
  localparam int COEF_BITS = 10;
  localparam int ACC_BITS = 18;
  localparam int TAP_INDEX_BITS = 4;

  // NCO time in samples with 13 fraction bits
  localparam int NCO_FRAC = 13;
  localparam int PERIOD_MIN = 12288;
  localparam int PERIOD_MAX = 22118;
  localparam int BEAT_SAMPLES = 6 * (1 << NCO_FRAC);

  localparam int REVISION = 0;

endpackage
