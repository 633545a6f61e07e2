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
  logic [AGE_BITS-1:0] squash_offset;
  logic [AGE_BITS-1:0] held_offset;
  logic [AGE_BITS-1:0] merged_offset;
  logic                squash_retired;
  logic                held_retired;
  logic                merged_retired;
  logic                held_wraps;
  logic                merged_wraps;
  logic                squash_wraps;
  logic                merged_older;
  logic [AGE_BITS-1:0] held_live_age;
  logic [AGE_BITS-1:0] merged_live_age;
  logic                acknowledge;
  logic                held_covered;
  logic                merged_covered;
  logic                oldest_valid;
  logic [AGE_BITS-1:0] oldest_age;
  logic                after_valid;
  logic [AGE_BITS-1:0] after_age;
  logic                kept_valid;
  logic                kept_held_valid;
  logic [AGE_BITS-1:0] kept_age;
  logic [AGE_BITS-1:0] kept_held_age;

  assign acknowledge = squash_valid & squash_ready;

  // Measure ages from the retire pointer
  assign squash_offset = squash_age - retire_age;
  assign held_offset = held_age - retire_age;
  assign merged_offset = merged_age - retire_age;
  assign squash_retired = squash_offset[AGE_BITS-1];
  assign held_retired = held_offset[AGE_BITS-1];
  assign merged_retired = merged_offset[AGE_BITS-1];

  // Replace a retired offender with the retire pointer. A younger live
  // offender merged behind it would otherwise rest on the core's handling of
  // a retired age, so the pointer is named instead, which covers every live
  // entry of the core.
  assign held_live_age = held_retired ? retire_age : held_age;
  assign merged_live_age = merged_retired ? retire_age : merged_age;

  // Order two ages by their distance from the retire pointer. The ages are
  // compared with each other and with the pointer side by side rather than
  // after the subtraction, because this path closes the cycle. A retired age
  // counts as distance 0.
  assign held_wraps = held_age < retire_age;
  assign merged_wraps = merged_age < retire_age;
  assign squash_wraps = squash_age < retire_age;

  always_comb begin
    if (held_retired) begin
      merged_older = 1'b0;
    end else if (merged_retired) begin
      merged_older = held_age != retire_age;
    end else if (merged_wraps == held_wraps) begin
      merged_older = merged_age < held_age;
    end else begin
      merged_older = held_wraps;
    end
  end

  // Oldest of the held and the new offender
  always_comb begin
    oldest_valid = held_valid | merged_valid;
    if (merged_valid && (!held_valid || merged_older)) begin
      oldest_age = merged_live_age;
    end else begin
      oldest_age = held_live_age;
    end
  end

  // Drop what the acknowledged squash already covers. An acknowledged age
  // that has since retired is taken to cover nothing, which at worst repeats
  // a squash.
  always_comb begin
    if (squash_retired) begin
      held_covered = 1'b0;
      merged_covered = 1'b0;
    end else begin
      if (held_retired) begin
        held_covered = squash_age == retire_age;
      end else if (squash_wraps == held_wraps) begin
        held_covered = squash_age <= held_age;
      end else begin
        held_covered = !squash_wraps;
      end
      if (merged_retired) begin
        merged_covered = squash_age == retire_age;
      end else if (squash_wraps == merged_wraps) begin
        merged_covered = squash_age <= merged_age;
      end else begin
        merged_covered = !squash_wraps;
      end
    end
  end

  always_comb begin
    if (merged_valid && !merged_covered && (!held_valid || held_covered || merged_older)) begin
      after_valid = 1'b1;
      after_age = merged_live_age;
    end else begin
      after_valid = held_valid && !held_covered;
      after_age = held_live_age;
    end
  end

  // Present, hold or merge. The first cycle after reset presents the retire
  // pointer, because the reset lost every entry that the core registered.
  always_comb begin
    if (restart) begin
      kept_valid = 1'b1;
      kept_held_valid = oldest_valid;
      kept_age = retire_age;
      kept_held_age = oldest_age;
    end else if (!squash_valid) begin
      kept_valid = oldest_valid;
      kept_held_valid = 1'b0;
      kept_age = oldest_age;
      kept_held_age = held_age;
    end else begin
      kept_valid = 1'b1;
      kept_held_valid = oldest_valid;
      kept_age = squash_age;
      kept_held_age = oldest_age;
    end
  end

  // Let the ready pin pick between the two outcomes, last before the flops,
  // because the core interface leaves little time behind the pins. A squash
  // is never valid in the restart cycle, so the acknowledge cannot meet it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
      squash_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      restart <= 1'b0;
      squash_valid <= acknowledge ? after_valid : kept_valid;
      held_valid <= acknowledge ? 1'b0 : kept_held_valid;
    end
  end

  always_ff @(posedge clk) begin
    squash_age <= acknowledge ? after_age : kept_age;
    held_age <= acknowledge ? held_age : kept_held_age;
  end

endmodule
