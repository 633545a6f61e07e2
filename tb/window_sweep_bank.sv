// Quiet bank for the window sweep

// Every output is held low, so an insert that reaches the bank is accepted
// and never reported full, and no probe result or injection comes back. The
// inserts that reach it are counted by core and age for the bench.
module shakuhachi_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out,

  input  wire        probe_valid,
  input  wire [5:0]  probe_set,
  input  wire [31:0] probe_tag,
  input  wire [2:0]  probe_src,

  input  wire        insert_valid,
  input  wire [5:0]  insert_set,
  input  wire [31:0] insert_tag,
  input  wire [1:0]  insert_core,
  input  wire [8:0]  insert_age,
  output wire        insert_done,
  output wire        insert_reject,

  input  wire [35:0] retire_age,
  output wire [3:0]  result_valid,
  output wire [35:0] result_age,

  input  wire        scrub_enable,
  input  wire        inject_arm,
  input  wire [5:0]  inject_bit_a,
  input  wire [5:0]  inject_bit_b,
  input  wire        inject_double,
  output wire        inject_done,
  output wire        event_corrected,
  output wire        event_uncorrectable
);

  // Changes of the insert inputs closer than this to the clock edge make a count doubtful. The stand-in
  // samples at its clock pin, without the bank's own clock tree. The file keeps the time unit of the
  // cell models before it, so times are given with their unit.
  localparam realtime MARGIN = 20ps;

  int taken [4][512];
  int races;
  int unknowns;
  realtime changed_at = -1us;
  realtime edge_at = -1us;
  bit valid_at_edge;

  // Count the inserts taken at each edge
  always @(posedge clk) begin
    edge_at = $realtime;
    valid_at_edge = insert_valid !== 1'b0;
    if (valid_at_edge && $realtime - changed_at < MARGIN) races++;
    if (insert_valid === 1'b1 && !$isunknown({insert_core, insert_age})) taken[insert_core][insert_age]++;
    else if (valid_at_edge) unknowns++;
  end

  // Flag a change just after an edge, while an insert is offered on either side of it
  always @(insert_valid or insert_core or insert_age or insert_set or insert_tag) begin
    if ((valid_at_edge || insert_valid !== 1'b0) && $realtime - edge_at < MARGIN) races++;
    changed_at = $realtime;
  end

  function automatic void clear();
    foreach (taken[core, age]) taken[core][age] = 0;
    races = 0;
    unknowns = 0;
  endfunction

  assign scan_out = '0;
  assign insert_done = 1'b0;
  assign insert_reject = 1'b0;
  assign result_valid = '0;
  assign result_age = '0;
  assign inject_done = 1'b0;
  assign event_corrected = 1'b0;
  assign event_uncorrectable = 1'b0;

endmodule
