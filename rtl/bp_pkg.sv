// ============================================================================
// bp_pkg.sv
// Shared constants of the backprojector
// ============================================================================

package bp_pkg;

  // Reciprocal, weight and fraction precision (16 to 22), set at the first
  // synthesis to bring the engine nearest its planned 16,000 cells
  localparam int RECIP_WIDTH = 16;
  localparam int SEED_BITS   = RECIP_WIDTH / 2 - 1;
  localparam int SEED_WIDTH  = SEED_BITS + 2;
  localparam int FRAC_BITS   = RECIP_WIDTH - 8;

  // Pipeline
  localparam int ENGINE_LATENCY = 20;
  localparam int BUFFER_ENTRIES = 40;

  // Partial sums taken whose pixels have not left. A partial sum is taken
  // only below this count, so no pixel waits behind more than 31 others and
  // the latency stays within 32 cycles while px_tready is high.
  localparam int OUTSTANDING_LIMIT = 32;

  // Test
  localparam int TOP_SCAN_CHAINS    = 14;
  localparam int ENGINE_SCAN_CHAINS = 2;

endpackage
