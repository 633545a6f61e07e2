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

  // Synchronized resets, each in both domains
  logic main_rst_n;
  logic ring_rst_main_n;
  logic main_rst_ring_n;
  logic ring_rst_n_sync;

  reset_sync u_main_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (main_rst_n)
  );

  reset_sync u_ring_reset_main (
    .clk         (clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_rst_main_n)
  );

  reset_sync u_main_reset_ring (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (main_rst_ring_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // Gather the ports into arrays
  logic [PROBE_PORTS-1:0]                probe_valid;
  logic [PROBE_PORTS-1:0]                probe_ready;
  logic [PROBE_PORTS-1:0][ADDR_BITS-1:0] probe_addr;
  logic [PROBE_PORTS-1:0][SRC_BITS-1:0]  probe_src;
  logic [CORES-1:0]                      insert_valid;
  logic [CORES-1:0]                      insert_ready;
  logic [CORES-1:0][ADDR_BITS-1:0]       insert_addr;
  logic [CORES-1:0][AGE_BITS-1:0]        insert_age;
  logic [CORES-1:0][AGE_BITS-1:0]        retire_in;
  logic [CORES-1:0]                      squash_valid;
  logic [CORES-1:0]                      squash_ready;
  logic [CORES-1:0][AGE_BITS-1:0]        squash_age;
  logic [CORES-1:0]                      reject_valid;
  logic [CORES-1:0]                      reject_ready;
  logic [CORES-1:0][AGE_BITS-1:0]        reject_age;

  assign probe_valid[0] = probe0_valid;
  assign probe0_ready = probe_ready[0];
  assign probe_addr[0] = probe0_addr;
  assign probe_src[0] = probe0_src;

  assign probe_valid[1] = probe1_valid;
  assign probe1_ready = probe_ready[1];
  assign probe_addr[1] = probe1_addr;
  assign probe_src[1] = probe1_src;

  assign probe_valid[2] = probe2_valid;
  assign probe2_ready = probe_ready[2];
  assign probe_addr[2] = probe2_addr;
  assign probe_src[2] = probe2_src;

  assign probe_valid[3] = probe3_valid;
  assign probe3_ready = probe_ready[3];
  assign probe_addr[3] = probe3_addr;
  assign probe_src[3] = probe3_src;

  assign insert_valid[0] = core0_insert_valid;
  assign core0_insert_ready = insert_ready[0];
  assign insert_addr[0] = core0_insert_addr;
  assign insert_age[0] = core0_insert_age;
  assign retire_in[0] = core0_retire_age;
  assign core0_squash_valid = squash_valid[0];
  assign squash_ready[0] = core0_squash_ready;
  assign core0_squash_age = squash_age[0];
  assign core0_reject_valid = reject_valid[0];
  assign reject_ready[0] = core0_reject_ready;
  assign core0_reject_age = reject_age[0];

  assign insert_valid[1] = core1_insert_valid;
  assign core1_insert_ready = insert_ready[1];
  assign insert_addr[1] = core1_insert_addr;
  assign insert_age[1] = core1_insert_age;
  assign retire_in[1] = core1_retire_age;
  assign core1_squash_valid = squash_valid[1];
  assign squash_ready[1] = core1_squash_ready;
  assign core1_squash_age = squash_age[1];
  assign core1_reject_valid = reject_valid[1];
  assign reject_ready[1] = core1_reject_ready;
  assign core1_reject_age = reject_age[1];

  assign insert_valid[2] = core2_insert_valid;
  assign core2_insert_ready = insert_ready[2];
  assign insert_addr[2] = core2_insert_addr;
  assign insert_age[2] = core2_insert_age;
  assign retire_in[2] = core2_retire_age;
  assign core2_squash_valid = squash_valid[2];
  assign squash_ready[2] = core2_squash_ready;
  assign core2_squash_age = squash_age[2];
  assign core2_reject_valid = reject_valid[2];
  assign reject_ready[2] = core2_reject_ready;
  assign core2_reject_age = reject_age[2];

  assign insert_valid[3] = core3_insert_valid;
  assign core3_insert_ready = insert_ready[3];
  assign insert_addr[3] = core3_insert_addr;
  assign insert_age[3] = core3_insert_age;
  assign retire_in[3] = core3_retire_age;
  assign core3_squash_valid = squash_valid[3];
  assign squash_ready[3] = core3_squash_ready;
  assign core3_squash_age = squash_age[3];
  assign core3_reject_valid = reject_valid[3];
  assign reject_ready[3] = core3_reject_ready;
  assign core3_reject_age = reject_age[3];

  // Retire pointers, registered at the south port
  logic [CORES-1:0][AGE_BITS-1:0] retire_age;

  always_ff @(posedge clk) begin
    retire_age <= retire_in;
  end

  // Probe port buffers
  logic [PROBE_PORTS-1:0][BANKS-1:0]     probe_head_request;
  logic [PROBE_PORTS-1:0][BANKS-1:0]     probe_allow;
  logic [PROBE_PORTS-1:0][ADDR_BITS-1:0] probe_head_addr;
  logic [PROBE_PORTS-1:0][SRC_BITS-1:0]  probe_head_src;
  logic [PROBE_PORTS-1:0][1:0]           probe_head_next_wait;
  logic [PROBE_PORTS-1:0]                probe_pop;

  for (genvar p = 0; p < PROBE_PORTS; p++) begin : g_probe
    logic                 unused_head_valid;
    logic [1:0]           unused_head_wait;
    logic                 unused_tail_valid;
    logic [BANK_BITS-1:0] unused_tail_bank;
    logic [1:0]           unused_tail_wait;

    port_buffer #(
      .WIDTH    (SRC_BITS + ADDR_BITS),
      .KEY_BITS (BANK_BITS)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (main_rst_n),
      .in_valid       (probe_valid[p]),
      .in_ready       (probe_ready[p]),
      .in_data        ({probe_src[p], probe_addr[p]}),
      .room           (1'b1),
      .drop_key       ('0),
      .pop            (probe_pop[p]),
      .head_live      (unused_head_valid),
      .head_data      ({probe_head_src[p], probe_head_addr[p]}),
      .head_wait      (unused_head_wait),
      .tail_valid     (unused_tail_valid),
      .tail_key       (unused_tail_bank),
      .tail_wait      (unused_tail_wait),
      .head_next_wait (probe_head_next_wait[p]),
      .allow          (probe_allow[p]),
      .head_request   (probe_head_request[p])
    );
  end

  // Insert port buffers
  logic [CORES-1:0]                  insert_head_valid;
  logic [CORES-1:0][BANKS-1:0]       insert_head_request;
  logic [CORES-1:0][ADDR_BITS-1:0]   insert_head_addr;
  logic [CORES-1:0][AGE_BITS-1:0]    insert_head_age;
  logic [CORES-1:0][1:0]             insert_head_wait;
  logic [CORES-1:0]                  insert_granted;
  logic [CORES-1:0]                  insert_timeout;
  logic [CORES-1:0]                  insert_room;
  logic [2*CORES-1:0]                waiting_stay;
  logic [2*CORES-1:0][BANK_BITS-1:0] waiting_bank;
  logic [2*CORES-1:0][1:0]           waiting_wait;

  // Cores whose inserts are all rejected, from the configuration
  logic [CORES-1:0]                  in_order;

  // Banks taken out of use: inserts to them are rejected, from the configuration
  logic [BANKS-1:0]                  map_out;
  logic [CORES-1:0]                  insert_drop;

  for (genvar c = 0; c < CORES; c++) begin : g_insert
    logic [1:0] unused_head_next_wait;

    port_buffer #(
      .WIDTH    (AGE_BITS + ADDR_BITS),
      .KEY_BITS (BANK_BITS),
      .DROP     (1'b1)
    ) u_buffer (
      .clk            (clk),
      .rst_n          (main_rst_n),
      .in_valid       (insert_valid[c] & !in_order[c]),
      .in_ready       (insert_ready[c]),
      .in_data        ({insert_age[c], insert_addr[c]}),
      .room           (insert_room[c]),
      .drop_key       (map_out),
      .pop            (insert_granted[c] | insert_timeout[c]),
      .head_live      (insert_head_valid[c]),
      .head_data      ({insert_head_age[c], insert_head_addr[c]}),
      .head_wait      (insert_head_wait[c]),
      .tail_valid     (waiting_stay[2*c+1]),
      .tail_key       (waiting_bank[2*c+1]),
      .tail_wait      (waiting_wait[2*c+1]),
      .head_next_wait (unused_head_next_wait),
      .allow          ('1),
      .head_request   (insert_head_request[c])
    );

    // The insert's bank is mapped out, judged at the edge that accepts it
    assign insert_drop[c] = map_out[insert_addr[c][BANK_BITS-1:0]];

    // Give up on a head not granted by its fourth cycle
    assign insert_timeout[c] = insert_head_valid[c] & (insert_head_wait[c] == 2'd3) & !insert_granted[c];

    // Show the entries that stay to the probe crossbar
    assign waiting_stay[2*c] = insert_head_valid[c] & !insert_granted[c] & !insert_timeout[c];
    assign waiting_bank[2*c] = insert_head_addr[c][BANK_BITS-1:0];
    assign waiting_wait[2*c] = insert_head_wait[c];
  end

  // Crossbars
  logic [BANKS-1:0]            bank_probe_valid;
  logic [BANKS-1:0][SET_BITS-1:0]    bank_probe_set;
  logic [BANKS-1:0][TAG_BITS-1:0]    bank_probe_tag;
  logic [BANKS-1:0][SRC_BITS-1:0]    bank_probe_src;
  logic [BANKS-1:0]            bank_insert_valid;
  logic [BANKS-1:0][SET_BITS-1:0]    bank_insert_set;
  logic [BANKS-1:0][TAG_BITS-1:0]    bank_insert_tag;
  logic [BANKS-1:0][CORE_BITS-1:0]   bank_insert_core;
  logic [BANKS-1:0][AGE_BITS-1:0]    bank_insert_age;
  logic [BANKS-1:0]            bank_insert_done;
  logic [BANKS-1:0]            bank_insert_reject;
  logic [BANKS-1:0]            outcome_full;
  logic [BANKS-1:0][CORE_BITS-1:0]   outcome_core;
  logic [BANKS-1:0][1:0]             outcome_wait;

  probe_crossbar u_probe_crossbar (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .head_request   (probe_head_request),
    .head_addr      (probe_head_addr),
    .head_src       (probe_head_src),
    .head_next_wait (probe_head_next_wait),
    .allow          (probe_allow),
    .pop            (probe_pop),
    .insert_stay    (waiting_stay),
    .insert_bank    (waiting_bank),
    .insert_wait    (waiting_wait),
    .bank_valid     (bank_probe_valid),
    .bank_set       (bank_probe_set),
    .bank_tag       (bank_probe_tag),
    .bank_src       (bank_probe_src)
  );

  insert_crossbar u_insert_crossbar (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .head_request (insert_head_request),
    .head_addr    (insert_head_addr),
    .head_age     (insert_head_age),
    .head_wait    (insert_head_wait),
    .granted      (insert_granted),
    .bank_valid   (bank_insert_valid),
    .bank_set     (bank_insert_set),
    .bank_tag     (bank_insert_tag),
    .bank_core    (bank_insert_core),
    .bank_age     (bank_insert_age),
    .bank_done    (bank_insert_done),
    .bank_reject  (bank_insert_reject),
    .outcome_full (outcome_full),
    .outcome_core (outcome_core),
    .outcome_wait (outcome_wait)
  );

  // Bank controls and events
  logic             scrub_enable;
  logic [5:0]       inject_bit_a;
  logic [5:0]       inject_bit_b;
  logic             inject_double;
  logic [BANKS-1:0] inject_arm;
  logic [BANKS-1:0] inject_done;
  logic [BANKS-1:0] event_corrected;
  logic [BANKS-1:0] event_uncorrectable;

  // Bank 0
  logic [CORES-1:0]          bank0_result_valid;
  logic [CORES*AGE_BITS-1:0] bank0_result_age;

  shakuhachi_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[9:0]),
    .scan_out            (scan_out[9:0]),
    .probe_valid         (bank_probe_valid[0]),
    .probe_set           (bank_probe_set[0]),
    .probe_tag           (bank_probe_tag[0]),
    .probe_src           (bank_probe_src[0]),
    .insert_valid        (bank_insert_valid[0]),
    .insert_set          (bank_insert_set[0]),
    .insert_tag          (bank_insert_tag[0]),
    .insert_core         (bank_insert_core[0]),
    .insert_age          (bank_insert_age[0]),
    .insert_done         (bank_insert_done[0]),
    .insert_reject       (bank_insert_reject[0]),
    .retire_age          (retire_age),
    .result_valid        (bank0_result_valid),
    .result_age          (bank0_result_age),
    .scrub_enable        (scrub_enable),
    .inject_arm          (inject_arm[0]),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_double       (inject_double),
    .inject_done         (inject_done[0]),
    .event_corrected     (event_corrected[0]),
    .event_uncorrectable (event_uncorrectable[0])
  );

  // Bank 1
  logic [CORES-1:0]          bank1_result_valid;
  logic [CORES*AGE_BITS-1:0] bank1_result_age;

  shakuhachi_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:10]),
    .scan_out            (scan_out[19:10]),
    .probe_valid         (bank_probe_valid[1]),
    .probe_set           (bank_probe_set[1]),
    .probe_tag           (bank_probe_tag[1]),
    .probe_src           (bank_probe_src[1]),
    .insert_valid        (bank_insert_valid[1]),
    .insert_set          (bank_insert_set[1]),
    .insert_tag          (bank_insert_tag[1]),
    .insert_core         (bank_insert_core[1]),
    .insert_age          (bank_insert_age[1]),
    .insert_done         (bank_insert_done[1]),
    .insert_reject       (bank_insert_reject[1]),
    .retire_age          (retire_age),
    .result_valid        (bank1_result_valid),
    .result_age          (bank1_result_age),
    .scrub_enable        (scrub_enable),
    .inject_arm          (inject_arm[1]),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_double       (inject_double),
    .inject_done         (inject_done[1]),
    .event_corrected     (event_corrected[1]),
    .event_uncorrectable (event_uncorrectable[1])
  );

  // Bank 2
  logic [CORES-1:0]          bank2_result_valid;
  logic [CORES*AGE_BITS-1:0] bank2_result_age;

  shakuhachi_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[29:20]),
    .scan_out            (scan_out[29:20]),
    .probe_valid         (bank_probe_valid[2]),
    .probe_set           (bank_probe_set[2]),
    .probe_tag           (bank_probe_tag[2]),
    .probe_src           (bank_probe_src[2]),
    .insert_valid        (bank_insert_valid[2]),
    .insert_set          (bank_insert_set[2]),
    .insert_tag          (bank_insert_tag[2]),
    .insert_core         (bank_insert_core[2]),
    .insert_age          (bank_insert_age[2]),
    .insert_done         (bank_insert_done[2]),
    .insert_reject       (bank_insert_reject[2]),
    .retire_age          (retire_age),
    .result_valid        (bank2_result_valid),
    .result_age          (bank2_result_age),
    .scrub_enable        (scrub_enable),
    .inject_arm          (inject_arm[2]),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_double       (inject_double),
    .inject_done         (inject_done[2]),
    .event_corrected     (event_corrected[2]),
    .event_uncorrectable (event_uncorrectable[2])
  );

  // Bank 3
  logic [CORES-1:0]          bank3_result_valid;
  logic [CORES*AGE_BITS-1:0] bank3_result_age;

  shakuhachi_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[39:30]),
    .scan_out            (scan_out[39:30]),
    .probe_valid         (bank_probe_valid[3]),
    .probe_set           (bank_probe_set[3]),
    .probe_tag           (bank_probe_tag[3]),
    .probe_src           (bank_probe_src[3]),
    .insert_valid        (bank_insert_valid[3]),
    .insert_set          (bank_insert_set[3]),
    .insert_tag          (bank_insert_tag[3]),
    .insert_core         (bank_insert_core[3]),
    .insert_age          (bank_insert_age[3]),
    .insert_done         (bank_insert_done[3]),
    .insert_reject       (bank_insert_reject[3]),
    .retire_age          (retire_age),
    .result_valid        (bank3_result_valid),
    .result_age          (bank3_result_age),
    .scrub_enable        (scrub_enable),
    .inject_arm          (inject_arm[3]),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_double       (inject_double),
    .inject_done         (inject_done[3]),
    .event_corrected     (event_corrected[3]),
    .event_uncorrectable (event_uncorrectable[3])
  );

  // Regroup bank results by core
  logic [CORES-1:0][BANKS-1:0]               result_valid;
  logic [CORES-1:0][BANKS-1:0][AGE_BITS-1:0] result_age;

  for (genvar c = 0; c < CORES; c++) begin : g_regroup
    assign result_valid[c] = {bank3_result_valid[c], bank2_result_valid[c], bank1_result_valid[c], bank0_result_valid[c]};
    assign result_age[c][0] = bank0_result_age[c*AGE_BITS +: AGE_BITS];
    assign result_age[c][1] = bank1_result_age[c*AGE_BITS +: AGE_BITS];
    assign result_age[c][2] = bank2_result_age[c*AGE_BITS +: AGE_BITS];
    assign result_age[c][3] = bank3_result_age[c*AGE_BITS +: AGE_BITS];
  end

  // Merge, squash and reject per core
  logic [CORES-1:0] full_event;
  logic [CORES-1:0] timeout_event;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic                merged_valid;
    logic [AGE_BITS-1:0] merged_age;

    result_merge u_merge (
      .clk          (clk),
      .rst_n        (main_rst_n),
      .retire_age   (retire_age[c]),
      .result_valid (result_valid[c]),
      .result_age   (result_age[c]),
      .merged_valid (merged_valid),
      .merged_age   (merged_age)
    );

    squash_output u_squash (
      .clk          (clk),
      .rst_n        (main_rst_n),
      .retire_age   (retire_age[c]),
      .merged_valid (merged_valid),
      .merged_age   (merged_age),
      .squash_valid (squash_valid[c]),
      .squash_ready (squash_ready[c]),
      .squash_age   (squash_age[c])
    );

    reject_path #(
      .CORE (c)
    ) u_reject (
      .clk           (clk),
      .rst_n         (main_rst_n),
      .accept        (insert_valid[c] & insert_ready[c]),
      .accept_age    (insert_age[c]),
      .timeout       (insert_timeout[c]),
      .in_order      (in_order[c]),
      .drop          (insert_drop[c]),
      .outcome_full  (outcome_full),
      .outcome_core  (outcome_core),
      .outcome_wait  (outcome_wait),
      .reject_valid  (reject_valid[c]),
      .reject_ready  (reject_ready[c]),
      .reject_age    (reject_age[c]),
      .room          (insert_room[c]),
      .full_event    (full_event[c]),
      .timeout_event (timeout_event[c])
    );
  end

  // Register bank events before counting
  logic [BANKS-1:0] corrected_q;
  logic [BANKS-1:0] uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
    end else begin
      corrected_q <= event_corrected;
      uncorrectable_q <= event_uncorrectable;
    end
  end

  // Counters and their read handshake
  logic        read_request;
  logic [3:0]  read_address;
  logic        read_acknowledge;
  logic [15:0] read_data;

  event_counters u_counters (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .corrected        (corrected_q),
    .uncorrectable    (uncorrectable_q),
    .full_reject      (full_event),
    .timeout_reject   (timeout_event),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_data)
  );

  // Configuration crossing. The main-side copy is reset by the ring reset
  // alone, so a main reset keeps the configuration and cannot re-arm an
  // injection that has already fired.
  logic       config_toggle;
  logic       word_scrub_enable;
  logic [3:0] word_in_order;
  logic [3:0] word_map_out;
  logic [5:0] word_bit_a;
  logic [5:0] word_bit_b;
  logic       word_double;
  logic [1:0] word_bank;
  logic       word_arm;
  logic       fired_toggle;

  config_receiver u_config (
    .clk               (clk),
    .rst_n             (ring_rst_main_n),
    .config_toggle     (config_toggle),
    .word_scrub_enable (word_scrub_enable),
    .word_in_order     (word_in_order),
    .word_map_out      (word_map_out),
    .word_bit_a        (word_bit_a),
    .word_bit_b        (word_bit_b),
    .word_double       (word_double),
    .word_bank         (word_bank),
    .word_arm          (word_arm),
    .scrub_enable      (scrub_enable),
    .in_order          (in_order),
    .map_out           (map_out),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_double     (inject_double),
    .inject_arm        (inject_arm),
    .inject_done       (inject_done),
    .fired_toggle      (fired_toggle)
  );

  // Register ring station
  ring_station u_ring (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n_sync),
    .main_rst_n       (main_rst_ring_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .config_toggle    (config_toggle),
    .scrub_enable     (word_scrub_enable),
    .in_order         (word_in_order),
    .map_out          (word_map_out),
    .inject_bit_a     (word_bit_a),
    .inject_bit_b     (word_bit_b),
    .inject_double    (word_double),
    .inject_bank      (word_bank),
    .arm_toggle       (word_arm),
    .fired_toggle     (fired_toggle),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_data)
  );

  // Spine and ring chains are stitched after placement
  logic [SPINE_SCAN_CHAINS+RING_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
