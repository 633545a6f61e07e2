// Error and reject counters

module event_counters
  import shakuhachi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Events
  input  logic [BANKS-1:0]   corrected,
  input  logic [BANKS-1:0]   uncorrectable,
  input  logic [CORES-1:0]   full_reject,
  input  logic [CORES-1:0]   timeout_reject,

  // Read handshake from the ring domain
  input  logic               read_request,
  input  logic [3:0]         read_address,
  output logic               read_acknowledge,
  output logic [15:0]        read_data
);

  logic [15:0][15:0] count;
  logic [15:0]       increment;
  logic              request_sync;

  assign increment = {timeout_reject, full_reject, uncorrectable, corrected};

  // Counters in register map order
  for (genvar i = 0; i < 16; i++) begin : g_counter
    saturating_counter #(
      .WIDTH (16)
    ) u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (increment[i]),
      .value     (count[i])
    );
  end

  // Synchronize the read request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_request),
    .q     (request_sync)
  );

  // Four-phase handshake, so that a reset on either side leaves both at rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_acknowledge <= 1'b0;
    end else begin
      read_acknowledge <= request_sync;
    end
  end

  // Snapshot on the request edge and hold it until the next request
  always_ff @(posedge clk) begin
    if (request_sync && !read_acknowledge) begin
      read_data <= count[read_address];
    end
  end

endmodule
