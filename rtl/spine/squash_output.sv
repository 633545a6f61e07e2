// Squash output and merge registers

module squash_output
  import shakuhachi_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [AGE_BITS-1:0] retire_age,
  input  logic                merged_valid,
  input  logic [AGE_BITS-1:0] merged_age,
  output logic                squash_valid,
  input  logic                squash_ready,
  output logic [AGE_BITS-1:0] squash_age
);

  logic                restart;
  logic                held_valid;
  logic [AGE_BITS-1:0] held_age;
  logic [AGE_BITS-1:0] squash_distance;
  logic [AGE_BITS-1:0] held_distance;
  logic [AGE_BITS-1:0] merged_distance;
  logic [AGE_BITS-1:0] held_offset;
  logic [AGE_BITS-1:0] merged_offset;
  logic [AGE_BITS-1:0] held_live_age;
  logic [AGE_BITS-1:0] merged_live_age;
  logic                acknowledge;
  logic                held_covered;
  logic                merged_covered;
  logic                oldest_valid;
  logic [AGE_BITS-1:0] oldest_age;
  logic                after_valid;
  logic [AGE_BITS-1:0] after_age;

  assign acknowledge = squash_valid & squash_ready;

  // Measure ages from the retire pointer
  assign squash_distance = squash_age - retire_age;
  assign held_offset = held_age - retire_age;
  assign merged_offset = merged_age - retire_age;

  // Replace a retired offender with the retire pointer. The core ignores a
  // squash of a retired age, and a younger live offender merged behind it
  // would be lost, so the pointer is named instead, which covers every live
  // entry of the core.
  assign held_live_age = held_offset[AGE_BITS-1] ? retire_age : held_age;
  assign merged_live_age = merged_offset[AGE_BITS-1] ? retire_age : merged_age;
  assign held_distance = held_offset[AGE_BITS-1] ? '0 : held_offset;
  assign merged_distance = merged_offset[AGE_BITS-1] ? '0 : merged_offset;

  // Oldest of the held and the new offender
  always_comb begin
    oldest_valid = held_valid | merged_valid;
    if (merged_valid && (!held_valid || merged_distance < held_distance)) begin
      oldest_age = merged_live_age;
    end else begin
      oldest_age = held_live_age;
    end
  end

  // Drop what the acknowledged squash already covers. An acknowledged age
  // that has since retired covers nothing, because the core ignores it.
  assign held_covered = !squash_distance[AGE_BITS-1] && squash_distance <= held_distance;
  assign merged_covered = !squash_distance[AGE_BITS-1] && squash_distance <= merged_distance;

  always_comb begin
    if (merged_valid && !merged_covered && (!held_valid || held_covered || merged_distance < held_distance)) begin
      after_valid = 1'b1;
      after_age = merged_live_age;
    end else begin
      after_valid = held_valid && !held_covered;
      after_age = held_live_age;
    end
  end

  // Present, hold or merge. The first cycle after reset presents the retire
  // pointer, because the reset lost every entry that the core registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
      squash_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (restart) begin
        squash_valid <= 1'b1;
        held_valid <= oldest_valid;
      end else if (acknowledge) begin
        squash_valid <= after_valid;
        held_valid <= 1'b0;
      end else if (!squash_valid) begin
        squash_valid <= oldest_valid;
        held_valid <= 1'b0;
      end else begin
        held_valid <= oldest_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      squash_age <= retire_age;
      held_age <= oldest_age;
    end else if (acknowledge) begin
      squash_age <= after_age;
    end else if (!squash_valid) begin
      squash_age <= oldest_age;
    end else begin
      held_age <= oldest_age;
    end
  end

endmodule
