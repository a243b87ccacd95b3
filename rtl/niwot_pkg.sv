// ============================================================================
// niwot_pkg.sv : shared sizes and bus latencies
// ============================================================================

package niwot_pkg;

  // Frame structure
  localparam int PORTS             = 4;
  localparam int LANES             = 4;
  localparam int SLOTS             = 128;
  localparam int FRAMES_PER_WINDOW = 64;

  // Sample and gain formats
  localparam int SAMPLE_W   = 12;
  localparam int WORD_W     = 13;
  localparam int PAIR_W     = 48;
  localparam int GAIN_W     = 14;
  localparam int GAIN_UNITY = 4096;
  localparam int POWER_W    = 30;
  localparam int LOGP_W     = 8;

  // Memory-access bus between the top and each partition
  localparam int MEM_RD_LATENCY = 5;
  localparam int ACC_GUARD      = 8;

endpackage
