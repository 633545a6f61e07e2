# Registers of release 1.1 whose next state the in-order mode changes

# Insert port buffers: an insert taken in order is never pushed
g_insert[*].u_buffer.ready_q
g_insert[*].u_buffer.head_valid
g_insert[*].u_buffer.tail_valid
g_insert[*].u_buffer.head_request[*]

# Delay line: an insert taken in order is marked as a timeout in slot 4
g_core[*].u_reject.slot_timeout[4]

# Timeout counters of cores 0 to 3, which don't count in-order rejects
u_counters.g_counter[12].u_counter.value[*]
u_counters.g_counter[13].u_counter.value[*]
u_counters.g_counter[14].u_counter.value[*]
u_counters.g_counter[15].u_counter.value[*]

# Ring response data byte 2: VERSION bit 0 and CONTROL bits 7:4
u_ring.packet[16]
u_ring.packet[20]
u_ring.packet[21]
u_ring.packet[22]
u_ring.packet[23]
