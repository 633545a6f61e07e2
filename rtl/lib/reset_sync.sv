// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // Sample the raw reset twice; the flops have no reset of their own
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    held <= meta;
  end

  // Hold the domain out of reset in test mode
  assign rst_n_sync = held | test_mode;

endmodule
