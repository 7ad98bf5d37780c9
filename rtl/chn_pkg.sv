// ============================================================================
// chn_pkg.sv: block-wide sizes
// ============================================================================

package chn_pkg;

  // Filter bank
  localparam int TAPS        = 10;
  localparam int BANKS       = TAPS / 2;
  localparam int BRANCHES    = 64;

  // Back end
  localparam int SLOTS       = 8;

  // Input FIFO
  localparam int FIFO_DEPTH  = 16;

  // Scan
  localparam int SCAN_CHAINS = 9;

endpackage
