// Kuching-DRE sizes

package dre_pkg;

  // DFA
  localparam int NSTATES = 20;
  localparam int SW = $clog2(NSTATES);
  localparam int NCLASSES = 16;
  localparam int CW = 4;
  localparam int MAPW = NSTATES * SW;

  // windows and chunks
  localparam int NTILES = 8;
  localparam int CHUNK_BEATS = 4;
  localparam int WINDOW_BEATS = NTILES * CHUNK_BEATS;
  localparam int MARK_SLOTS = 48;

  // replacement and matching
  localparam int RMAX = 32;
  localparam int MATCH_POSITIONS = 256;

  // staging path
  localparam int RING_WINDOWS = 16;
  localparam int MARK_WINDOWS = 3;
  localparam int QUEUE_DEPTH = 64;

  // scan
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 7;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + NTILES * TILE_SCAN_CHAINS;

endpackage
