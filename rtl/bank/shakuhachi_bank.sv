// Bank partition

module shakuhachi_bank
  import shakuhachi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // Probe request
  input  logic                        probe_valid,
  input  logic [SET_BITS-1:0]         probe_set,
  input  logic [TAG_BITS-1:0]         probe_tag,
  input  logic [SRC_BITS-1:0]         probe_src,

  // Insert request
  input  logic                        insert_valid,
  input  logic [SET_BITS-1:0]         insert_set,
  input  logic [TAG_BITS-1:0]         insert_tag,
  input  logic [CORE_BITS-1:0]        insert_core,
  input  logic [AGE_BITS-1:0]         insert_age,

  // Insert outcome
  output logic                        insert_done,
  output logic                        insert_reject,

  // Retire pointers
  input  logic [CORES*AGE_BITS-1:0]   retire_age,

  // Probe result, oldest offender per core
  output logic [CORES-1:0]            result_valid,
  output logic [CORES*AGE_BITS-1:0]   result_age,

  // Configuration and events
  input  logic                        scrub_enable,
  input  logic                        inject_arm,
  input  logic [5:0]                  inject_bit_a,
  input  logic [5:0]                  inject_bit_b,
  input  logic                        inject_double,
  output logic                        inject_done,
  output logic                        event_corrected,
  output logic                        event_uncorrectable
);

endmodule
