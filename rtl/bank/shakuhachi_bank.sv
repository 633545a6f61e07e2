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

  localparam int DISTANCE_BITS = AGE_BITS - 1;

  // Pin registers (B0)
  logic                      probe_valid_b0;
  logic [SET_BITS-1:0]       probe_set_b0;
  logic [TAG_BITS-1:0]       probe_tag_b0;
  logic [SRC_BITS-1:0]       probe_src_b0;
  logic                      insert_valid_b0;
  logic [SET_BITS-1:0]       insert_set_b0;
  logic [TAG_BITS-1:0]       insert_tag_b0;
  logic [CORE_BITS-1:0]      insert_core_b0;
  logic [AGE_BITS-1:0]       insert_age_b0;
  logic [CORES*AGE_BITS-1:0] retire_now;
  logic [CORES*AGE_BITS-1:0] retire_last;
  logic                      scrub_enable_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_b0 <= 1'b0;
      insert_valid_b0 <= 1'b0;
    end else begin
      probe_valid_b0 <= probe_valid;
      insert_valid_b0 <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_set_b0 <= probe_set;
    probe_tag_b0 <= probe_tag;
    probe_src_b0 <= probe_src;
    insert_set_b0 <= insert_set;
    insert_tag_b0 <= insert_tag;
    insert_core_b0 <= insert_core;
    insert_age_b0 <= insert_age;
    retire_now <= retire_age;
    retire_last <= retire_now;
    scrub_enable_held <= scrub_enable;
  end

  // Quarter changes of the retire pointers
  logic [CORES-1:0]   quarter_clear;
  logic [CORES*2-1:0] old_quarter;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      old_quarter[c*2 +: 2] = retire_last[c*AGE_BITS+AGE_BITS-2 +: 2];
      quarter_clear[c] = retire_now[c*AGE_BITS+AGE_BITS-2 +: 2] != old_quarter[c*2 +: 2];
    end
  end

  // Insert liveness, way choice and outcome
  logic [AGE_BITS-1:0] insert_retire;
  logic [AGE_BITS-1:0] insert_ahead;
  logic                insert_live;
  logic [WAYS-1:0]     insert_row;
  logic [WAYS-1:0]     free_way;
  logic                set_full;
  logic                write_valid;
  logic [WAYS-1:0]     write_ways;

  assign insert_retire = retire_now[insert_core_b0*AGE_BITS +: AGE_BITS];
  assign insert_ahead = insert_age_b0 - insert_retire;
  assign insert_live = ~insert_ahead[AGE_BITS-1];

  bank_way_choice u_way_choice (
    .row  (insert_row),
    .way  (free_way),
    .full (set_full)
  );

  assign write_valid = insert_valid_b0 & insert_live & ~set_full;
  assign write_ways = write_valid ? free_way : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_done <= 1'b0;
      insert_reject <= 1'b0;
    end else begin
      insert_done <= insert_valid_b0;
      insert_reject <= insert_valid_b0 & insert_live & set_full;
    end
  end

  // Encode the entry and apply an armed injection
  logic [CODE_BITS-1:0] insert_code;
  logic [CODE_BITS-1:0] inject_flip;
  logic [CODE_BITS-1:0] write_code;

  bank_ecc_encode u_encode (
    .entry ({insert_tag_b0, insert_core_b0, insert_age_b0}),
    .code  (insert_code)
  );

  bank_error_inject u_inject (
    .clk      (clk),
    .rst_n    (rst_n),
    .arm      (inject_arm),
    .bit_a    (inject_bit_a),
    .bit_b    (inject_bit_b),
    .two_bits (inject_double),
    .write    (write_valid),
    .flip     (inject_flip),
    .done     (inject_done)
  );

  assign write_code = insert_code ^ inject_flip;

  // Read port, probe first and scrub in idle slots
  logic                scrub_read;
  logic [SET_BITS-1:0] scrub_set;
  logic                read_valid;
  logic [SET_BITS-1:0] read_set;
  logic [CORES-1:0]    check_cores;
  logic [WAYS-1:0]     read_row;

  bank_scrub u_scrub (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (scrub_enable_held),
    .port_busy (probe_valid_b0),
    .read      (scrub_read),
    .set       (scrub_set)
  );

  assign read_valid = probe_valid_b0 | scrub_read;
  assign read_set = probe_valid_b0 ? probe_set_b0 : scrub_set;

  // Mask the source core's entries, and every core for a scrub
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      check_cores[c] = probe_valid_b0 & (int'(probe_src_b0) != c);
    end
  end

  // Entry flags
  logic [SET_BITS-1:0]            set_s4;
  logic [WAYS-1:0]                clear_ways;
  logic [WAYS-1:0][CORE_BITS-1:0] read_core;
  logic [WAYS-1:0][1:0]           read_quarter;

  bank_entry_state u_entries (
    .clk           (clk),
    .rst_n         (rst_n),
    .insert_set    (insert_set_b0),
    .insert_row    (insert_row),
    .write_ways    (write_ways),
    .write_core    (insert_core_b0),
    .write_quarter (insert_age_b0[AGE_BITS-1 -: 2]),
    .read_set      (read_set),
    .read_row      (read_row),
    .read_core     (read_core),
    .read_quarter  (read_quarter),
    .clear_set     (set_s4),
    .clear_ways    (clear_ways),
    .quarter_clear (quarter_clear),
    .old_quarter   (old_quarter)
  );

  // Way memories
  logic [WAYS-1:0][WORD_BITS-1:0] read_word;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_memory
    sram_64x64_1r1w u_sram (
      .clk          (clk),
      .read_enable  (read_valid),
      .read_addr    (read_set),
      .read_data    (read_word[w]),
      .write_enable (write_ways[w]),
      .write_addr   (insert_set_b0),
      .write_data   ({{(WORD_BITS-CODE_BITS){1'b0}}, write_code})
    );
  end

  // Stage 2: SRAM read captured, valid row and bypass registered
  logic                  read_valid_s2;
  logic [WAYS-1:0]       valid_s2;
  logic [SET_BITS-1:0]   set_s2;
  logic [TAG_BITS-1:0]   tag_s2;
  logic [CORES-1:0]      check_cores_s2;
  logic [WAYS-1:0]       bypass_ways_s2;
  logic [CODE_BITS-1:0]  bypass_code_s2;
  logic [WAYS-1:0]       bypass_ways;
  logic [WAYS-1:0][CORE_BITS-1:0] snapshot_core;
  logic [WAYS-1:0][1:0]           snapshot_quarter;
  logic [WAYS-1:0]                retiring_b0;
  logic [WAYS-1:0][CORE_BITS-1:0] core_s2;
  logic [WAYS-1:0][1:0]           quarter_s2;

  // Hand a read the word written to its set on the same edge, because the macro returns the old word
  assign bypass_ways = (read_valid && read_set == insert_set_b0) ? write_ways : '0;

  // Snapshot core and quarter, the insert's for a bypassed way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      snapshot_core[w] = bypass_ways[w] ? insert_core_b0 : read_core[w];
      snapshot_quarter[w] = bypass_ways[w] ? insert_age_b0[AGE_BITS-1 -: 2] : read_quarter[w];
    end
  end

  // Drop the ways that a quarter clear empties while the read is in flight, because by stage 5 the pointer can
  // have moved so far that a retired age looks live again. Stage 5 itself judges against the new pointer.
  bank_retiring_ways u_retiring_b0 (
    .core          (snapshot_core),
    .quarter       (snapshot_quarter),
    .quarter_clear (quarter_clear),
    .old_quarter   (old_quarter),
    .retiring      (retiring_b0)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_s2 <= 1'b0;
      valid_s2 <= '0;
    end else begin
      read_valid_s2 <= read_valid;
      valid_s2 <= (read_row | bypass_ways) & ~retiring_b0;
    end
  end

  always_ff @(posedge clk) begin
    set_s2 <= read_set;
    core_s2 <= snapshot_core;
    quarter_s2 <= snapshot_quarter;
    tag_s2 <= probe_tag_b0;
    check_cores_s2 <= check_cores;
    bypass_ways_s2 <= bypass_ways;
    bypass_code_s2 <= write_code;
  end

  // Stage 3: read data registers beside the macros
  logic                  read_valid_s3;
  logic [WAYS-1:0]       valid_s3;
  logic [SET_BITS-1:0]   set_s3;
  logic [TAG_BITS-1:0]   tag_s3;
  logic [CORES-1:0]      check_cores_s3;
  logic [WAYS-1:0]       written_s3;
  logic [WAYS-1:0]       read_clk;
  logic [WAYS-1:0][CODE_BITS-1:0] code_s3;
  logic [WAYS-1:0]                retiring_s2;
  logic [WAYS-1:0][CORE_BITS-1:0] core_s3;
  logic [WAYS-1:0][1:0]           quarter_s3;

  for (genvar w = 0; w < WAYS; w++) begin : g_read_register
    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid_s2),
      .scan_en   (scan_en),
      .gated_clk (read_clk[w])
    );

    logic [CODE_BITS-1:0] code_held;

    always_ff @(posedge read_clk[w]) begin
      code_held <= bypass_ways_s2[w] ? bypass_code_s2 : read_word[w][CODE_BITS-1:0];
    end

    assign code_s3[w] = code_held;
  end

  bank_retiring_ways u_retiring_s2 (
    .core          (core_s2),
    .quarter       (quarter_s2),
    .quarter_clear (quarter_clear),
    .old_quarter   (old_quarter),
    .retiring      (retiring_s2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_s3 <= 1'b0;
      valid_s3 <= '0;
    end else begin
      read_valid_s3 <= read_valid_s2;
      valid_s3 <= valid_s2 & ~retiring_s2;
    end
  end

  // Track writes to the read set after the read, so that a later clear spares them
  always_ff @(posedge clk) begin
    set_s3 <= set_s2;
    core_s3 <= core_s2;
    quarter_s3 <= quarter_s2;
    tag_s3 <= tag_s2;
    check_cores_s3 <= check_cores_s2;
    written_s3 <= (insert_set_b0 == set_s2) ? write_ways : '0;
  end

  // Stage 4: SEC-DED correction
  logic                  read_valid_s4;
  logic [WAYS-1:0]       valid_s4;
  logic [TAG_BITS-1:0]   tag_s4;
  logic [CORES-1:0]      check_cores_s4;
  logic [WAYS-1:0]       written_s4;
  logic [WAYS-1:0]       correct_clk;
  logic [WAYS-1:0][ENTRY_BITS-1:0] entry_s4;
  logic [WAYS-1:0]       single_s4;
  logic [WAYS-1:0]       double_s4;
  logic [WAYS-1:0]       retiring_s3;

  for (genvar w = 0; w < WAYS; w++) begin : g_correct_register
    logic [ENTRY_BITS-1:0] entry;
    logic                  single_error;
    logic                  double_error;

    bank_ecc_decode u_decode (
      .code         (code_s3[w]),
      .entry        (entry),
      .single_error (single_error),
      .double_error (double_error)
    );

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid_s3),
      .scan_en   (scan_en),
      .gated_clk (correct_clk[w])
    );

    logic [ENTRY_BITS-1:0] entry_held;
    logic                  single_held;
    logic                  double_held;

    always_ff @(posedge correct_clk[w]) begin
      entry_held <= entry;
      single_held <= single_error;
      double_held <= double_error;
    end

    assign entry_s4[w] = entry_held;
    assign single_s4[w] = single_held;
    assign double_s4[w] = double_held;
  end

  bank_retiring_ways u_retiring_s3 (
    .core          (core_s3),
    .quarter       (quarter_s3),
    .quarter_clear (quarter_clear),
    .old_quarter   (old_quarter),
    .retiring      (retiring_s3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_s4 <= 1'b0;
      valid_s4 <= '0;
    end else begin
      read_valid_s4 <= read_valid_s3;
      valid_s4 <= valid_s3 & ~retiring_s3;
    end
  end

  always_ff @(posedge clk) begin
    set_s4 <= set_s3;
    tag_s4 <= tag_s3;
    check_cores_s4 <= check_cores_s3;
    written_s4 <= written_s3 | ((insert_set_b0 == set_s3) ? write_ways : '0);
  end

  // Stage 5: tag compare, core filter and liveness
  logic [WAYS-1:0]                     judged;
  logic [WAYS-1:0][CORES-1:0]          hit_core;
  logic [WAYS-1:0][DISTANCE_BITS-1:0]  distance;
  logic [WAYS-1:0]                     retired;
  logic [WAYS-1:0]                     corrected;
  logic [WAYS-1:0]                     uncorrectable;

  assign judged = read_valid_s4 ? valid_s4 : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_way_check
    bank_way_check u_check (
      .entry        (entry_s4[w]),
      .valid        (judged[w]),
      .double_error (double_s4[w]),
      .probe_tag    (tag_s4),
      .check_cores  (check_cores_s4),
      .retire_age   (retire_now),
      .hit_core     (hit_core[w]),
      .distance     (distance[w]),
      .retired      (retired[w])
    );
  end

  assign corrected = judged & single_s4;
  assign uncorrectable = judged & double_s4;

  // Clear retired and uncorrectable ways unless written after the read
  assign clear_ways = (retired | uncorrectable) & ~written_s4;

  logic [WAYS-1:0][CORES-1:0]         hit_core_s5;
  logic [WAYS-1:0][DISTANCE_BITS-1:0] distance_s5;
  logic [WAYS-1:0][AGE_BITS-1:0]      age_s5;
  logic                               uncorrectable_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_core_s5 <= '0;
      uncorrectable_s5 <= 1'b0;
      event_corrected <= 1'b0;
    end else begin
      hit_core_s5 <= hit_core;
      uncorrectable_s5 <= |uncorrectable;
      event_corrected <= |corrected;
    end
  end

  always_ff @(posedge clk) begin
    distance_s5 <= distance;
    for (int w = 0; w < WAYS; w++) begin
      age_s5[w] <= entry_s4[w][AGE_BITS-1:0];
    end
  end

  // Stage 6: per-core oldest select and result register
  logic [CORES-1:0]                     found;
  logic [CORES-1:0][AGE_BITS-1:0]       oldest;

  bank_oldest_select u_oldest (
    .hit_core (hit_core_s5),
    .distance (distance_s5),
    .age      (age_s5),
    .found    (found),
    .oldest   (oldest)
  );

  assign event_uncorrectable = uncorrectable_s5;

  // Squash every core at its stage 5 retire pointer, now in retire_last, after an uncorrectable read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= found | {CORES{uncorrectable_s5}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      result_age[c*AGE_BITS +: AGE_BITS] <= uncorrectable_s5 ? retire_last[c*AGE_BITS +: AGE_BITS] : oldest[c];
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Sink the inputs and word bits that the bank leaves unread
  logic unused_inputs;
  logic unused_word_bits;

  assign unused_inputs = test_mode ^ (^scan_in);

  always_comb begin
    unused_word_bits = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      unused_word_bits = unused_word_bits ^ (^read_word[w][WORD_BITS-1:CODE_BITS]);
    end
  end

endmodule
