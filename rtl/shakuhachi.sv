// Load-ordering checker

module shakuhachi
  import shakuhachi_pkg::*;
(
  // Main clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Probe ports, L2 slice side
  input  logic                   probe0_valid,
  output logic                   probe0_ready,
  input  logic [ADDR_BITS-1:0]   probe0_addr,
  input  logic [SRC_BITS-1:0]    probe0_src,
  input  logic                   probe1_valid,
  output logic                   probe1_ready,
  input  logic [ADDR_BITS-1:0]   probe1_addr,
  input  logic [SRC_BITS-1:0]    probe1_src,
  input  logic                   probe2_valid,
  output logic                   probe2_ready,
  input  logic [ADDR_BITS-1:0]   probe2_addr,
  input  logic [SRC_BITS-1:0]    probe2_src,
  input  logic                   probe3_valid,
  output logic                   probe3_ready,
  input  logic [ADDR_BITS-1:0]   probe3_addr,
  input  logic [SRC_BITS-1:0]    probe3_src,

  // Core 0
  input  logic                   core0_insert_valid,
  output logic                   core0_insert_ready,
  input  logic [ADDR_BITS-1:0]   core0_insert_addr,
  input  logic [AGE_BITS-1:0]    core0_insert_age,
  input  logic [AGE_BITS-1:0]    core0_retire_age,
  output logic                   core0_squash_valid,
  input  logic                   core0_squash_ready,
  output logic [AGE_BITS-1:0]    core0_squash_age,
  output logic                   core0_reject_valid,
  input  logic                   core0_reject_ready,
  output logic [AGE_BITS-1:0]    core0_reject_age,

  // Core 1
  input  logic                   core1_insert_valid,
  output logic                   core1_insert_ready,
  input  logic [ADDR_BITS-1:0]   core1_insert_addr,
  input  logic [AGE_BITS-1:0]    core1_insert_age,
  input  logic [AGE_BITS-1:0]    core1_retire_age,
  output logic                   core1_squash_valid,
  input  logic                   core1_squash_ready,
  output logic [AGE_BITS-1:0]    core1_squash_age,
  output logic                   core1_reject_valid,
  input  logic                   core1_reject_ready,
  output logic [AGE_BITS-1:0]    core1_reject_age,

  // Core 2
  input  logic                   core2_insert_valid,
  output logic                   core2_insert_ready,
  input  logic [ADDR_BITS-1:0]   core2_insert_addr,
  input  logic [AGE_BITS-1:0]    core2_insert_age,
  input  logic [AGE_BITS-1:0]    core2_retire_age,
  output logic                   core2_squash_valid,
  input  logic                   core2_squash_ready,
  output logic [AGE_BITS-1:0]    core2_squash_age,
  output logic                   core2_reject_valid,
  input  logic                   core2_reject_ready,
  output logic [AGE_BITS-1:0]    core2_reject_age,

  // Core 3
  input  logic                   core3_insert_valid,
  output logic                   core3_insert_ready,
  input  logic [ADDR_BITS-1:0]   core3_insert_addr,
  input  logic [AGE_BITS-1:0]    core3_insert_age,
  input  logic [AGE_BITS-1:0]    core3_retire_age,
  output logic                   core3_squash_valid,
  input  logic                   core3_squash_ready,
  output logic [AGE_BITS-1:0]    core3_squash_age,
  output logic                   core3_reject_valid,
  input  logic                   core3_reject_ready,
  output logic [AGE_BITS-1:0]    core3_reject_age,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic                   ring_in_first,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic                   ring_out_first,
  output logic [7:0]             ring_out_data,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
