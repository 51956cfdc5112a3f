// Shared parameters of the BELPER-FPE estimator.
package fpe_pkg;

  // SIZING
  localparam int LANES = 2;             // rotator lanes, 2 to 4; see the first synthesis
  localparam int LANE_LATENCY = 13;     // lane input register to lane output register
  localparam int PAIRS = 4;             // disjoint slot pairs per round
  localparam int CONTEXTS = (PAIRS + LANES - 1) / LANES;

  // At four lanes the solve has fewer spare cycles than the next procedure's colliding tones
  // would cost, and only the deep prefetch of the covariance builder hides them.
  localparam int PREFETCH_DEPTH = (LANES == 4) ? 19 : 2;

  // FORMATS
  localparam int OPW = 20;              // matrix and rotator operands
  localparam int CORDIC_W = 22;         // rotator datapath, two guard bits below the LSB
  localparam int MICRO_ROTATIONS = 18;
  localparam int PRODUCT_W = 16;        // calibrated product parts
  localparam int ACC_W = 40;            // saturating covariance sums
  localparam int CHANNELS = 72;
  localparam int PATHS = 4;
  localparam int TONES = CHANNELS * PATHS;

  // CONSTANTS
  localparam int GAIN_INV = 636752;     // 2^20 / K rounded up to a multiple of 16
  localparam int ONE_Q18 = 262144;

  // RESULT STATUS
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_NO_PATH = 4'd1;
  localparam logic [3:0] STATUS_INCOMPLETE = 4'd2;
  localparam logic [3:0] STATUS_ZERO_COV = 4'd3;

  // WORD KINDS
  localparam logic [1:0] KIND_TONE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

endpackage
