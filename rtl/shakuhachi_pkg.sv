// Checker parameters

package shakuhachi_pkg;

  // Sizing
  parameter int WAYS = 8;
  parameter int SETS = 64;
  parameter int BANKS = 4;
  parameter int CORES = 4;
  parameter int PROBE_PORTS = 4;

  // Address split
  parameter int ADDR_BITS = 40;
  parameter int BANK_BITS = 2;
  parameter int SET_BITS = 6;
  parameter int TAG_BITS = ADDR_BITS - BANK_BITS - SET_BITS;

  // Entry and code
  parameter int AGE_BITS = 9;
  parameter int CORE_BITS = 2;
  parameter int SRC_BITS = 3;
  parameter int ENTRY_BITS = TAG_BITS + CORE_BITS + AGE_BITS;
  parameter int CHECK_BITS = 7;
  parameter int CODE_BITS = ENTRY_BITS + CHECK_BITS;
  parameter int WORD_BITS = 64;

  // Probe sources
  parameter logic [SRC_BITS-1:0] SRC_SNOOP = 3'd4;
  parameter logic [SRC_BITS-1:0] SRC_EVICT = 3'd5;

  // Scan chains
  parameter int BANK_SCAN_CHAINS = 10;
  parameter int SPINE_SCAN_CHAINS = 7;
  parameter int RING_SCAN_CHAINS = 1;
  parameter int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + SPINE_SCAN_CHAINS + RING_SCAN_CHAINS;

endpackage
