// Tag compare, core filter and liveness of one way

module bank_way_check
  import shakuhachi_pkg::*;
(
  input  logic [ENTRY_BITS-1:0]       entry,
  input  logic                        valid,
  input  logic                        double_error,
  input  logic [TAG_BITS-1:0]         probe_tag,
  input  logic [CORES-1:0]            check_cores,
  input  logic [CORES*AGE_BITS-1:0]   retire_age,
  output logic [CORES-1:0]            hit_core,
  output logic [AGE_BITS-2:0]         distance,
  output logic                        retired
);

  logic [TAG_BITS-1:0]  tag;
  logic [CORE_BITS-1:0] core;
  logic [AGE_BITS-1:0]  age;
  logic [AGE_BITS-1:0]  retire;
  logic [AGE_BITS-1:0]  ahead;
  logic                 usable;
  logic                 live;
  logic                 hit;

  // Split the entry
  assign tag = entry[ENTRY_BITS-1 -: TAG_BITS];
  assign core = entry[AGE_BITS +: CORE_BITS];
  assign age = entry[AGE_BITS-1:0];

  // Judge the age against its core's retire pointer
  assign retire = retire_age[core*AGE_BITS +: AGE_BITS];
  assign ahead = age - retire;
  assign live = ~ahead[AGE_BITS-1];
  assign distance = ahead[AGE_BITS-2:0];

  // Match the tag for a core that the probe checks
  assign usable = valid & ~double_error;
  assign hit = usable & live & check_cores[core] & (tag == probe_tag);
  assign retired = usable & ~live;

  always_comb begin
    hit_core = '0;
    hit_core[core] = hit;
  end

endmodule
