// Two-entry request buffer

module port_buffer #(
  parameter int WIDTH = 8,
  parameter int KEY_BITS = 2,
  parameter int KEYS = 1 << KEY_BITS,
  // Drop the entries whose key is mapped out, where they would become the head
  parameter bit DROP = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,

  // Port side
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  input  logic                room,
  input  logic [KEYS-1:0]     drop_key,

  // Crossbar side
  input  logic                pop,
  output logic                head_live,
  output logic [WIDTH-1:0]    head_data,
  output logic [1:0]          head_wait,
  output logic                tail_valid,
  output logic [KEY_BITS-1:0] tail_key,
  output logic [1:0]          tail_wait,
  output logic [1:0]          head_next_wait,

  // Head requests by key, one-hot
  input  logic [KEYS-1:0]     allow,
  output logic [KEYS-1:0]     head_request
);

  logic             ready_q;
  logic             head_valid;
  logic             push;
  logic             head_free;
  logic [WIDTH-1:0] tail_data;
  logic             head_next_valid;
  logic             tail_next_valid;
  logic [1:0]       tail_next_wait;
  logic [WIDTH-1:0] head_data_next;
  logic [WIDTH-1:0] tail_data_next;
  logic [1:0]       head_wait_step;
  logic [1:0]       tail_wait_step;
  logic [KEYS-1:0]  in_request;
  logic [KEYS-1:0]  tail_request;
  logic [KEYS-1:0]  held_request;
  logic [KEYS-1:0]  head_request_next;
  logic [KEYS-1:0]  drop_request;

  // Gate with the synchronized reset, so that ready is low in the first cycle of reset
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign head_free = pop | !head_live;

  // Age both entries, saturating at three cycles
  assign head_wait_step = (head_wait == 2'd3) ? 2'd3 : head_wait + 2'd1;
  assign tail_wait_step = (tail_wait == 2'd3) ? 2'd3 : tail_wait + 2'd1;

  // Work out the entries after the edge
  always_comb begin
    tail_data_next = tail_data;
    tail_next_wait = tail_wait_step;
    if (head_free) begin
      head_next_valid = tail_valid | push;
      tail_next_valid = tail_valid & push;
      head_data_next = tail_valid ? tail_data : in_data;
      head_next_wait = tail_valid ? tail_wait_step : 2'd0;
      if (tail_valid) begin
        tail_data_next = in_data;
        tail_next_wait = 2'd0;
      end
    end else begin
      head_next_valid = 1'b1;
      tail_next_valid = tail_valid | push;
      head_data_next = head_data;
      head_next_wait = head_wait_step;
      if (!tail_valid) begin
        tail_data_next = in_data;
        tail_next_wait = 2'd0;
      end
    end
  end

  assign tail_key = tail_data[KEY_BITS-1:0];

  // Decode the key of each candidate head, so that the crossbar gets its
  // requests straight from flops. Only the decode and the push lie between
  // the input pins and these flops.
  always_comb begin
    in_request = '0;
    in_request[in_data[KEY_BITS-1:0]] = push;
    tail_request = '0;
    tail_request[tail_key] = 1'b1;
    held_request = '0;
    held_request[head_data[KEY_BITS-1:0]] = 1'b1;
    if (head_free) begin
      head_request_next = tail_valid ? tail_request : in_request;
    end else begin
      head_request_next = held_request;
    end
  end

  // Map-out. An entry is judged by the mapped-out keys at the edge that
  // accepts it: one that goes straight to the head by the key's own bit, one
  // that waits in the tail by the flag that it takes with it. A dropped entry
  // reaches the head without a request, so it is no live head: there it holds
  // back no probe, can't time out, and its place is free again at once. While
  // it waits in the tail it holds back probes to its bank as any tail entry
  // does. The push and the pins' paths into the ready and request flops don't
  // see the map-out.
  if (DROP) begin : g_drop
    logic in_drop;
    logic tail_drop;

    assign in_drop = drop_key[in_data[KEY_BITS-1:0]];

    // The tail's flag is loaded and kept as the tail's data is
    always_ff @(posedge clk) begin
      if (head_free == tail_valid) begin
        tail_drop <= in_drop;
      end
    end

    assign head_live = head_valid & |head_request;
    for (genvar k = 0; k < KEYS; k++) begin : g_key
      assign drop_request[k] = head_free & (tail_valid ? tail_drop : drop_key[k]);
    end
  end else begin : g_keep
    logic [KEYS-1:0] unused_drop_key;

    assign unused_drop_key = drop_key;
    assign head_live = head_valid;
    assign drop_request = '0;
  end

  // Control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      head_valid <= 1'b0;
      head_request <= '0;
      tail_valid <= 1'b0;
      head_wait <= 2'd0;
      tail_wait <= 2'd0;
    end else begin
      ready_q <= !tail_next_valid & room;
      head_valid <= head_next_valid;
      head_request <= head_request_next & allow & ~drop_request;
      tail_valid <= tail_next_valid;
      head_wait <= head_next_wait;
      tail_wait <= tail_next_wait;
    end
  end

  // Request payload
  always_ff @(posedge clk) begin
    head_data <= head_data_next;
    tail_data <= tail_data_next;
  end

endmodule
