// Configuration window sweep

`timescale 1ps/1ps

module window_sweep_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int CLK_FIRST = CLK_PERIOD / 2;
  localparam int RING_HALF = 2500;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_RING_CYCLES = 12;
  localparam int INSERT_LEAD = 12;
  localparam int INSERT_TRAIL = 16;
  localparam int SHOWN_BEFORE = 2;
  localparam int SHOWN_AFTER = 8;
  localparam int RING_WAIT_LIMIT = 200;
  localparam int NO_EDGE = -1000;
  localparam int REJECT_CYCLE = 7;
  localparam int CORES_USED = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        probe0_valid, probe1_valid, probe2_valid, probe3_valid;
  logic        probe0_ready, probe1_ready, probe2_ready, probe3_ready;
  logic [39:0] probe0_addr, probe1_addr, probe2_addr, probe3_addr;
  logic [2:0]  probe0_src, probe1_src, probe2_src, probe3_src;
  logic        core0_insert_valid, core1_insert_valid, core2_insert_valid, core3_insert_valid;
  logic        core0_insert_ready, core1_insert_ready, core2_insert_ready, core3_insert_ready;
  logic [39:0] core0_insert_addr, core1_insert_addr, core2_insert_addr, core3_insert_addr;
  logic [8:0]  core0_insert_age, core1_insert_age, core2_insert_age, core3_insert_age;
  logic [8:0]  core0_retire_age, core1_retire_age, core2_retire_age, core3_retire_age;
  logic        core0_squash_valid, core1_squash_valid, core2_squash_valid, core3_squash_valid;
  logic        core0_squash_ready, core1_squash_ready, core2_squash_ready, core3_squash_ready;
  logic [8:0]  core0_squash_age, core1_squash_age, core2_squash_age, core3_squash_age;
  logic        core0_reject_valid, core1_reject_valid, core2_reject_valid, core3_reject_valid;
  logic        core0_reject_ready, core1_reject_ready, core2_reject_ready, core3_reject_ready;
  logic [8:0]  core0_reject_age, core1_reject_age, core2_reject_age, core3_reject_age;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  shakuhachi dut (.*);

  // Annotate the routed delays
  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "window_sweep: no +sdf=FILE given");
    $sdf_annotate(sdf_file, dut);
  end

  // Main clock, edge n at CLK_FIRST + (n - 1) * CLK_PERIOD
  initial begin
    clk = 0;
    #(CLK_FIRST) clk = 1;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  function automatic longint edge_time(input int number);
    return longint'(CLK_FIRST) + longint'(number - 1) * CLK_PERIOD;
  endfunction

  // The last edge at or before a time
  function automatic int edge_before(input longint at);
    if (at < CLK_FIRST) return 0;
    return int'((at - CLK_FIRST) / CLK_PERIOD) + 1;
  endfunction

  // Registers along the crossing, from the probes that the sweep script writes
  wire toggle_clock = `SWEEP_TOGGLE_CLK;
  wire toggle_output = `SWEEP_TOGGLE_Q;
  wire meta_data = `SWEEP_META_D;
  wire meta_clock = `SWEEP_META_CLK;
  wire meta_state = `SWEEP_META_STATE;
  wire sync_state = `SWEEP_SYNC_STATE;
  wire control_state = `SWEEP_CONTROL_STATE;

  // Time of each rising edge at the synchronizer's clock pin
  longint meta_clock_times [$];
  always @(posedge meta_clock) meta_clock_times.push_back($time);

  // The swept CONTROL bit: 4 puts core 0 in in-order mode, 8 + b maps out bank b
  int control_bit;

  // The CONTROL word with the swept bit at a value, scrubbing left on
  function automatic logic [15:0] control_word(input logic value);
    return 16'h0001 | (16'(value) << control_bit);
  endfunction

  // Bank of each insert. Core 0's inserts are the judged ones: to the four banks in turn for the
  // in-order bit, all to the swept bank for a map-out bit. Core 1's never meet core 0's at a bank
  // and must never be rejected.
  function automatic logic [1:0] insert_bank(input int core, input int number);
    if (control_bit == 4) return 2'(number + 2 * core);
    if (core == 0) return 2'(control_bit - 8);
    return 2'(control_bit - 8 + 1 + number % 3);
  endfunction

  // Inserts of cores 0 and 1, one a cycle each
  bit inserting;
  int insert_sent [CORES_USED];
  int accepted_edge [CORES_USED][512];
  int rejects [CORES_USED][512];
  int reject_edge [CORES_USED][512];
  bit reject_unknown;
  initial begin
    {core0_insert_valid, core1_insert_valid} = '0;
    {core0_insert_addr, core1_insert_addr} = '0;
    {core0_insert_age, core1_insert_age} = '0;
    forever begin
      @(negedge clk);
      core0_insert_valid = inserting;
      core0_insert_age = 9'(insert_sent[0] + 1);
      core0_insert_addr = {32'h5000 + 32'(insert_sent[0]), 6'(insert_sent[0] / 4), insert_bank(0, insert_sent[0])};
      core1_insert_valid = inserting;
      core1_insert_age = 9'(insert_sent[1] + 1);
      core1_insert_addr = {32'h6000 + 32'(insert_sent[1]), 6'(insert_sent[1] / 4), insert_bank(1, insert_sent[1])};
    end
  end

  // Take acceptance and rejects at each edge, from the values before it
  always @(posedge clk) begin
    if (core0_insert_valid && core0_insert_ready === 1'b1) begin
      accepted_edge[0][core0_insert_age] = edge_before($time);
      insert_sent[0]++;
    end
    if (core1_insert_valid && core1_insert_ready === 1'b1) begin
      accepted_edge[1][core1_insert_age] = edge_before($time);
      insert_sent[1]++;
    end
    if (core0_reject_valid === 1'b1 && !$isunknown(core0_reject_age)) begin
      rejects[0][core0_reject_age]++;
      reject_edge[0][core0_reject_age] = edge_before($time);
    end
    if (core1_reject_valid === 1'b1 && !$isunknown(core1_reject_age)) begin
      rejects[1][core1_reject_age]++;
      reject_edge[1][core1_reject_age] = edge_before($time);
    end
    if (core0_reject_valid === 1'bx || (core0_reject_valid === 1'b1 && $isunknown(core0_reject_age))) reject_unknown = 1;
    if (core1_reject_valid === 1'bx || (core1_reject_valid === 1'b1 && $isunknown(core1_reject_age))) reject_unknown = 1;
  end

  // Inserts that reached each bank's stand-in
  function automatic int bank_taken(input int bank, input int core, input int age);
    case (bank)
      0: return `SWEEP_BANK0.taken[core][age];
      1: return `SWEEP_BANK1.taken[core][age];
      2: return `SWEEP_BANK2.taken[core][age];
      default: return `SWEEP_BANK3.taken[core][age];
    endcase
  endfunction

  function automatic int bank_races();
    return `SWEEP_BANK0.races + `SWEEP_BANK1.races + `SWEEP_BANK2.races + `SWEEP_BANK3.races;
  endfunction

  function automatic int bank_unknowns();
    return `SWEEP_BANK0.unknowns + `SWEEP_BANK1.unknowns + `SWEEP_BANK2.unknowns + `SWEEP_BANK3.unknowns;
  endfunction

  function automatic void clear_banks();
    `SWEEP_BANK0.clear();
    `SWEEP_BANK1.clear();
    `SWEEP_BANK2.clear();
    `SWEEP_BANK3.clear();
  endfunction

  // Whether one insert was answered exactly once, as the value it was judged by asks: by a reject at
  // cycle 7 that never reached a bank for 1, by its own bank alone and no reject for 0
  function automatic bit answered(input int core, input int age, input logic judged_by, input logic [1:0] bank);
    int reached;
    reached = 0;
    for (int b = 0; b < 4; b++) reached += bank_taken(b, core, age);
    if (judged_by)
      return rejects[core][age] == 1 && reject_edge[core][age] - accepted_edge[core][age] - 1 == REJECT_CYCLE
             && reached == 0;
    return rejects[core][age] == 0 && reached == 1 && bank_taken(bank, core, age) == 1;
  endfunction

  // Ring clock under the bench's control: low half, then high half
  task automatic ring_cycle();
    #(RING_HALF) ring_clk = 1;
    #(RING_HALF) ring_clk = 0;
  endtask

  // Offer one byte at the falling edge and hold it until the ring input takes it
  task automatic ring_byte(input logic [7:0] value, input bit first, input bit placed, input int offset,
                           output longint taken_at);
    int waited;
    ring_in_valid = 1;
    ring_in_first = first;
    ring_in_data = value;
    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      ring_cycle();
      waited++;
      if (waited > RING_WAIT_LIMIT) $fatal(1, "window_sweep: ring_in_ready stayed low for %0d ring cycles", waited);
    end
    if (placed) begin
      // Place the rising edge offset ps before a main clock edge, keeping the low half at least RING_HALF long
      longint earliest;
      longint rise;
      int target;
      earliest = longint'($time) + RING_HALF + longint'(offset);
      target = edge_before(earliest);
      if (edge_time(target) < earliest) target++;
      rise = edge_time(target) - longint'(offset);
      #(rise - longint'($time)) ring_clk = 1;
      taken_at = $time;
      #(RING_HALF) ring_clk = 0;
    end else begin
      #(RING_HALF) ring_clk = 1;
      taken_at = $time;
      #(RING_HALF) ring_clk = 0;
    end
    ring_in_valid = 0;
    ring_in_first = 0;
  endtask

  // Write CONTROL, with the last byte's edge placed when asked
  task automatic write_control(input logic [15:0] value, input bit placed, input int offset, output longint taken_at);
    longint unused;
    ring_byte(8'h00, 1, 0, 0, unused);
    ring_byte(8'h81, 0, 0, 0, unused);
    ring_byte(value[7:0], 0, 0, 0, unused);
    ring_byte(value[15:8], 0, placed, offset, taken_at);
  endtask

  // Both resets for a few ring cycles, then wait for the ring input. The resets change at a falling edge of
  // clk, so that the reset synchronizers of the main domain never see them inside their setup and hold.
  task automatic reset_all();
    inserting = 0;
    @(negedge clk);
    rst_n = 0;
    ring_rst_n = 0;
    repeat (RESET_RING_CYCLES) ring_cycle();
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (SETTLE_RING_CYCLES) ring_cycle();
    if (ring_in_ready !== 1'b1) $fatal(1, "window_sweep: ring_in_ready %b after the reset", ring_in_ready);
    // Check the probe's polarity on the reset value of the swept bit, which is 0
    if (control_state !== 1'b0) $fatal(1, "window_sweep: CONTROL bit %0d reads %b in the main domain after the reset",
                                       control_bit, control_state);
  endtask

  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // The first edge, from w on, at which a register leaves its old value; and the first at which it holds the new one
  task automatic stage_edges(input longint times [$], input logic values [$], input logic new_value,
                             input int w, output string text);
    int first_edge;
    int settled_edge;
    bit first_unknown;
    first_edge = 0;
    settled_edge = 0;
    first_unknown = 0;
    foreach (times[index]) begin
      int number;
      number = edge_before(times[index]);
      if (first_edge == 0 && values[index] !== !new_value) begin
        first_edge = number;
        first_unknown = values[index] !== new_value;
      end
      if (settled_edge == 0 && values[index] === new_value) settled_edge = number;
    end
    if (first_edge == 0 || settled_edge == 0) text = "none";
    else if (first_unknown) text = {signed_text(first_edge - w), "x", signed_text(settled_edge - w)};
    else text = signed_text(first_edge - w);
  endtask

  // Changes of the three main-domain registers, each taken with the clock edge that launched it
  longint meta_times [$];
  logic meta_values [$];
  longint sync_times [$];
  logic sync_values [$];
  longint control_times [$];
  logic control_values [$];
  longint toggle_clock_time;
  longint toggle_output_time;
  longint toggle_arrival;
  bit watching;

  function automatic longint launched_at(input longint at);
    longint launch;
    launch = -1;
    foreach (meta_clock_times[index]) if (meta_clock_times[index] < at) launch = meta_clock_times[index];
    return launch;
  endfunction

  always @(meta_state) if (watching) begin
    meta_times.push_back(launched_at($time));
    meta_values.push_back(meta_state);
  end
  always @(sync_state) if (watching) begin
    sync_times.push_back(launched_at($time));
    sync_values.push_back(sync_state);
  end
  always @(control_state) if (watching) begin
    control_times.push_back(launched_at($time));
    control_values.push_back(control_state);
  end
  always @(posedge toggle_clock) if (watching && toggle_output_time < 0) toggle_clock_time = $time;
  always @(toggle_output) if (watching && toggle_output_time < 0) toggle_output_time = $time;
  always @(meta_data) if (watching && toggle_arrival < 0) toggle_arrival = $time;

  // One write at one offset, judged at the synchronizer and at the insert port
  task automatic sweep_write(input int step, input int offset, input bit set);
    longint ring_edge;
    longint unused;
    longint clock_latency;
    longint margin;
    int w_register;
    int w;
    int effect;
    string inserts;
    string meta_text;
    string sync_text;
    string control_text;
    logic new_value;
    int checked [CORES_USED];
    int wrong [CORES_USED];

    reset_all();
    if (!set) begin
      // Set the bit half a period away from the swept edge, where the synchronizer's setup and hold are met
      write_control(control_word(1), 1, CLK_PERIOD / 2, unused);
      repeat (SETTLE_RING_CYCLES) ring_cycle();
      if (control_state !== 1'b1) $fatal(1, "window_sweep: CONTROL bit %0d is %b in the main domain after it was set",
                                         control_bit, control_state);
    end
    new_value = set;
    insert_sent = '{default: 0};
    foreach (accepted_edge[core, age]) accepted_edge[core][age] = 0;
    foreach (rejects[core, age]) rejects[core][age] = 0;
    foreach (reject_edge[core, age]) reject_edge[core][age] = 0;
    reject_unknown = 0;
    clear_banks();
    inserting = 1;
    repeat (2) ring_cycle();

    meta_times.delete();
    meta_values.delete();
    sync_times.delete();
    sync_values.delete();
    control_times.delete();
    control_values.delete();
    meta_clock_times.delete();
    toggle_clock_time = -1;
    toggle_output_time = -1;
    toggle_arrival = -1;
    watching = 1;
    write_control(control_word(set), 1, offset, ring_edge);
    w = edge_before(ring_edge) + 1;
    repeat (2) ring_cycle();
    inserting = 0;
    repeat (3) ring_cycle();
    watching = 0;

    stage_edges(meta_times, meta_values, new_value, w, meta_text);
    stage_edges(sync_times, sync_values, new_value, w, sync_text);
    stage_edges(control_times, control_values, new_value, w, control_text);

    // Judge each insert of core 0 accepted around the write by the value that its answer shows
    inserts = "";
    effect = NO_EDGE;
    for (int number = w - SHOWN_BEFORE; number <= w + SHOWN_AFTER; number++) begin
      string mark;
      mark = "-";
      for (int age = 1; age <= insert_sent[0]; age++) if (accepted_edge[0][age] == number) begin
        if (answered(0, age, new_value, insert_bank(0, age - 1))) mark = "n";
        else if (answered(0, age, !new_value, insert_bank(0, age - 1))) mark = "o";
        else mark = "!";
      end
      if (reject_unknown || bank_unknowns() > 0) mark = "x";
      if (effect == NO_EDGE && mark == "n") effect = number - w;
      inserts = {inserts, mark};
    end

    // Check every insert of the write: core 0's by the value that applies outside the window, each
    // answered once, and core 1's as never rejected
    checked = '{default: 0};
    wrong = '{default: 0};
    for (int age = 1; age <= insert_sent[0]; age++) begin
      logic judged_by;
      judged_by = accepted_edge[0][age] < w + 2 ? !new_value : new_value;
      checked[0]++;
      if (accepted_edge[0][age] >= w + 2 && accepted_edge[0][age] <= w + 3) begin
        if (!answered(0, age, 0, insert_bank(0, age - 1)) && !answered(0, age, 1, insert_bank(0, age - 1))) wrong[0]++;
      end else if (!answered(0, age, judged_by, insert_bank(0, age - 1))) begin
        wrong[0]++;
      end
    end
    for (int age = 1; age <= insert_sent[1]; age++) begin
      checked[1]++;
      if (!answered(1, age, 0, insert_bank(1, age - 1))) wrong[1]++;
    end

    // Time the crossing: ring clock latency, clock to output, wire, and the toggle's margin before edge w at the synchronizer
    clock_latency = -1;
    margin = 0;
    foreach (meta_clock_times[index]) if (edge_before(meta_clock_times[index]) == w) begin
      clock_latency = meta_clock_times[index] - edge_time(w);
      margin = meta_clock_times[index] - toggle_arrival;
    end
    // Count w again at the registers: the first clk edge at the synchronizer after the ring edge at the toggle flop
    w_register = NO_EDGE;
    foreach (meta_clock_times[index]) if (w_register == NO_EDGE && meta_clock_times[index] > toggle_clock_time)
      w_register = edge_before(meta_clock_times[index]);
    if (w_register == NO_EDGE || clock_latency < 0 || toggle_clock_time < 0 || toggle_output_time < 0 || toggle_arrival < 0)
      $fatal(1, "window_sweep: step %0d offset %0d: crossing not seen (clock %0d, toggle %0d %0d %0d)", step, offset,
             clock_latency, toggle_clock_time, toggle_output_time, toggle_arrival);
    $display("window_sweep: step %0d offset %0d direction %s ring_edge %0d w %0d w_register %s ring_latency %0d clock_to_output %0d wire %0d latency %0d margin %0d meta %s sync %s control %s effect %s inserts %s answers %0d wrong %0d others %0d wrong %0d races %0d",
             step, offset, set ? "set" : "clear", ring_edge, w, signed_text(w_register - w), toggle_clock_time - ring_edge,
             toggle_output_time - toggle_clock_time, toggle_arrival - toggle_output_time, clock_latency, margin,
             meta_text, sync_text, control_text, effect == NO_EDGE ? "none" : signed_text(effect), inserts,
             checked[0], wrong[0], checked[1], wrong[1], bank_races());
  endtask

  // Sweep the ring edge across a main clock edge
  int first_offset;
  int last_offset;
  int offset_step;
  initial begin
    if (!$value$plusargs("first=%d", first_offset)) $fatal(1, "window_sweep: no +first=PS given");
    if (!$value$plusargs("last=%d", last_offset)) $fatal(1, "window_sweep: no +last=PS given");
    if (!$value$plusargs("step=%d", offset_step) || offset_step <= 0) $fatal(1, "window_sweep: no positive +step=PS given");
    if (!$value$plusargs("bit=%d", control_bit) || !(control_bit == 4 || (control_bit >= 8 && control_bit <= 11)))
      $fatal(1, "window_sweep: no +bit=4 or +bit=8 to 11 given");

    // Hold the idle inputs
    {probe0_valid, probe1_valid, probe2_valid, probe3_valid} = '0;
    {probe0_addr, probe1_addr, probe2_addr, probe3_addr} = '0;
    {probe0_src, probe1_src, probe2_src, probe3_src} = '0;
    {core2_insert_valid, core3_insert_valid} = '0;
    {core2_insert_addr, core3_insert_addr} = '0;
    {core2_insert_age, core3_insert_age} = '0;
    {core0_retire_age, core1_retire_age, core2_retire_age, core3_retire_age} = '0;
    {core0_squash_ready, core1_squash_ready, core2_squash_ready, core3_squash_ready} = '1;
    {core0_reject_ready, core1_reject_ready, core2_reject_ready, core3_reject_ready} = '1;
    ring_clk = 0;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = '0;
    ring_out_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    watching = 0;
    inserting = 0;

    $display("window_sweep: sweep first %0d last %0d step %0d clk %0d ring %0d bit %0d", first_offset, last_offset,
             offset_step, CLK_PERIOD, 2 * RING_HALF, control_bit);
    for (int step = 0, offset = first_offset; offset <= last_offset; step++, offset += offset_step) begin
      sweep_write(step, offset, 1);
      sweep_write(step, offset, 0);
    end
    $display("window_sweep: done");
    $finish;
  end

endmodule
