// Configuration copy in the main domain

module config_receiver
  import shakuhachi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Held word and its toggle from the ring domain
  input  logic             config_toggle,
  input  logic             word_scrub_enable,
  input  logic [CORES-1:0] word_in_order,
  input  logic [BANKS-1:0] word_map_out,
  input  logic [5:0]       word_bit_a,
  input  logic [5:0]       word_bit_b,
  input  logic             word_double,
  input  logic [1:0]       word_bank,
  input  logic             word_arm,

  // Bank controls
  output logic             scrub_enable,
  output logic [CORES-1:0] in_order,
  output logic [BANKS-1:0] map_out,
  output logic [5:0]       inject_bit_a,
  output logic [5:0]       inject_bit_b,
  output logic             inject_double,
  output logic [BANKS-1:0] inject_arm,
  input  logic [BANKS-1:0] inject_done,

  // Back to the ring domain
  output logic             fired_toggle
);

  logic       toggle_sync;
  logic       toggle_seen;
  logic       change;
  logic       arm_seen;

  // Synchronize the write toggle
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_toggle),
    .q     (toggle_sync)
  );

  assign change = toggle_sync ^ toggle_seen;

  // Take the held word when its toggle moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      scrub_enable <= 1'b1;
      in_order <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_double <= 1'b0;
      map_out <= '0;
      arm_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      if (change) begin
        scrub_enable <= word_scrub_enable;
        in_order <= word_in_order;
        inject_bit_a <= word_bit_a;
        inject_bit_b <= word_bit_b;
        inject_double <= word_double;
        map_out <= word_map_out;
        arm_seen <= word_arm;
      end
    end
  end

  // Pulse the selected bank once for each new arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        inject_arm[b] <= change && (word_arm != arm_seen) && word_bank == 2'(b);
      end
    end
  end

  // Report each applied injection as a toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired_toggle <= 1'b0;
    end else if (|inject_done) begin
      fired_toggle <= !fired_toggle;
    end
  end

endmodule
