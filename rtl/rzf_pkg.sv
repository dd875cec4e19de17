// fulmar-rzf package

package rzf_pkg;

  // array size
  localparam int LANES = 4;
  localparam int ANTENNAS = 64;
  localparam int LAYERS = 16;
  localparam int LANE_ANTENNAS = ANTENNAS / LANES;
  localparam int HALF_WORDS = LANE_ANTENNAS * LAYERS / 2;
  localparam int SUBBAND_BEATS = ANTENNAS * LAYERS / 2;
  localparam int ITERATIONS = 4;

  // formats
  localparam int H_WIDTH = 12;
  localparam int V_WIDTH = 16;
  localparam int S_WIDTH = 19;
  localparam int ACC_WIDTH = 40;
  localparam int QUOT_WIDTH = 18;
  localparam int LAMBDA_WIDTH = 16;

  // schedule
  localparam int PHASE_CYCLES = LANE_ANTENNAS * LAYERS;
  localparam int SLOT_CYCLES = 2 * PHASE_CYCLES;

  // unit latencies
  localparam int WRITE_DEPTH = 2;
  localparam int TREE_LATENCY = 3;
  localparam int RECIP_LATENCY = 24;

  // Size the final update window to the update of slot 63, which waits for
  // the last s pair, the alpha run and the beta run. The 89 cycles cover the
  // lane pipeline and the update unit's own stages.
  localparam int FINAL_WINDOW = 89 + TREE_LATENCY + 2 * RECIP_LATENCY;

  // sequencer to update unit
  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_PHASE1,
    MODE_WINDOW,
    MODE_MAP
  } seq_mode_t;

  typedef enum logic [1:0] {
    BCAST_NONE,
    BCAST_UNIT,
    BCAST_DIRECTION,
    BCAST_SOLUTION
  } bcast_op_t;

endpackage
