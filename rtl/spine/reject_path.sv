// Insert result delay line and reject queue

module reject_path
  import shakuhachi_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Accepted inserts and timeouts of this core
  input  logic                            accept,
  input  logic [AGE_BITS-1:0]             accept_age,
  input  logic                            timeout,
  input  logic                            in_order,
  input  logic                            drop,

  // Full-set rejects from the insert crossbar
  input  logic [BANKS-1:0]                outcome_full,
  input  logic [BANKS-1:0][CORE_BITS-1:0] outcome_core,
  input  logic [BANKS-1:0][1:0]           outcome_wait,

  // Core port
  output logic                            reject_valid,
  input  logic                            reject_ready,
  output logic [AGE_BITS-1:0]             reject_age,

  // Room after the edge, for the insert port ready
  output logic                            room,
  output logic                            full_event,
  output logic                            timeout_event
);

  localparam int SLOTS = 7;
  localparam int QUEUE = 8;

  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0][AGE_BITS-1:0]  slot_age;
  logic [SLOTS-1:4]                slot_full;
  logic [SLOTS-1:4]                slot_timeout;
  logic [SLOTS-1:0]                slot_in_order;
  logic [SLOTS-1:3]                full_hit;
  logic                            exit_full;
  logic                            exit_reject;
  logic [QUEUE-1:0][AGE_BITS-1:0]  queue_age;
  logic [2:0]                      queue_head;
  logic [2:0]                      queue_tail;
  logic [3:0]                      queue_count;
  logic                            queue_empty;
  logic [AGE_BITS-1:0]             next_age;
  logic                            taken_pop;
  logic                            taken_push;
  logic                            held_pop;
  logic                            held_push;
  logic [3:0]                      taken_count;
  logic [3:0]                      held_count;
  logic [2:0]                      taken_head;
  logic [2:0]                      held_head;
  logic [2:0]                      taken_tail;
  logic [2:0]                      held_tail;
  logic [3:0]                      later_slots;
  logic                            accept_drop;

  // Match full-set rejects to the slot of their insert. An insert granted
  // k cycles after acceptance has its outcome here while it sits in slot
  // k + 3, so no outcome or timeout reaches the slots below 4.
  always_comb begin
    for (int s = 3; s < SLOTS; s++) begin
      full_hit[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (outcome_full[b] && outcome_core[b] == CORE_BITS'(CORE) && outcome_wait[b] == 2'(s - 3)) begin
          full_hit[s] = 1'b1;
        end
      end
    end
  end

  // Shift the delay line, one slot per cycle since acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_full <= '0;
      slot_timeout <= '0;
      slot_in_order <= '0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-2:0], accept};
      slot_in_order <= {slot_in_order[SLOTS-2:1], slot_in_order[0] | (slot_valid[0] & accept_drop), accept & in_order};
      slot_full[4] <= full_hit[3];
      slot_timeout[4] <= timeout | slot_in_order[3];
      for (int s = 5; s < SLOTS; s++) begin
        slot_full[s] <= slot_full[s-1] | full_hit[s-1];
        slot_timeout[s] <= slot_timeout[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_age <= {slot_age[SLOTS-2:0], accept_age};
  end

  // An insert whose bank is mapped out at the edge that accepts it is marked
  // in slot 1 as an in-order insert is in slot 0, so it leaves as a reject
  // that no counter counts
  always_ff @(posedge clk) begin
    accept_drop <= drop;
  end

  // Leave the delay line seven cycles after acceptance. An insert taken in
  // order is marked as a timeout in slot 4, so it leaves as a reject, but is
  // not counted as one.
  assign exit_full = slot_full[SLOTS-1] | full_hit[SLOTS-1];
  assign exit_reject = slot_valid[SLOTS-1] & (exit_full | slot_timeout[SLOTS-1]);
  assign full_event = slot_valid[SLOTS-1] & exit_full;
  assign timeout_event = slot_valid[SLOTS-1] & slot_timeout[SLOTS-1] & !slot_in_order[SLOTS-1];

  // Queue behind the output register
  assign queue_empty = queue_count == 4'd0;
  assign next_age = queue_empty ? slot_age[SLOTS-1] : queue_age[queue_head];

  // Work out the queue both for a taken and for a held reject. The ready pin
  // only picks one, last before the flops, because the core interface leaves
  // little time behind the pins.
  assign taken_pop = !queue_empty;
  assign taken_push = exit_reject & !queue_empty;
  assign held_pop = !reject_valid & !queue_empty;
  assign held_push = exit_reject & (reject_valid | !queue_empty);
  assign taken_count = queue_count + {3'd0, taken_push} - {3'd0, taken_pop};
  assign held_count = queue_count + {3'd0, held_push} - {3'd0, held_pop};
  assign taken_head = queue_head + {2'd0, taken_pop};
  assign held_head = queue_head + {2'd0, held_pop};
  assign taken_tail = queue_tail + {2'd0, taken_push};
  assign held_tail = queue_tail + {2'd0, held_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
      reject_age <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      reject_valid <= reject_ready ? !queue_empty | exit_reject : reject_valid | !queue_empty | exit_reject;
      reject_age <= (reject_ready | !reject_valid) ? next_age : reject_age;
      queue_head <= reject_ready ? taken_head : held_head;
      queue_tail <= reject_ready ? taken_tail : held_tail;
      queue_count <= reject_ready ? taken_count : held_count;
    end
  end

  // Write every leaving reject at the tail, so that the ready pin does not
  // reach the write enables. A reject that is not queued leaves only while
  // the queue is empty, so it overwrites nothing.
  always_ff @(posedge clk) begin
    if (exit_reject) begin
      queue_age[queue_tail] <= slot_age[SLOTS-1];
    end
  end

  // Count the inserts in flight that stay in the delay line
  always_comb begin
    later_slots = '0;
    for (int s = 0; s < SLOTS-1; s++) begin
      later_slots = later_slots + {3'd0, slot_valid[s]};
    end
  end

  // Keep room for every insert in flight and one more. The ready input
  // selects last, because it arrives late in the cycle.
  assign room = reject_ready ? (taken_count + later_slots) <= 4'd6 : (held_count + later_slots) <= 4'd6;

endmodule
