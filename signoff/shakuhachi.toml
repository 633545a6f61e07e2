# Checker top level sign-off

include = ["signoff/shakuhachi.limits.toml", "signoff/shakuhachi_bumps.toml"]
design = "designs/shakuhachi.json"

# Build folder and layout stage, which a trial run may point elsewhere
[vars]
build = "build"
stage = "routed"
# Power and static IR drop are judged at the slow corner, the worse one for the top, with
# each bank counted at its own run's power at that corner
pcorner = "SS"
bank_signoff = "signoff/shakuhachi_bank_SS"

[files]
synth = "$build/shakuhachi/synth/netlist.v"
def = "$build/shakuhachi/shakuhachi_$stage.def"
gds = "$build/shakuhachi/results/asap7/shakuhachi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shakuhachi_func.sdc", "constraints/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shakuhachi_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"

# Hardened bank, its abstract and a timing view for each corner
[[macro]]
name = "shakuhachi_bank"
lef = "$build/shakuhachi_bank/views/shakuhachi_bank.lef"
gds = "$build/shakuhachi_bank/results/asap7/shakuhachi_bank/base/6_final.gds"
lib = { slow = "$build/shakuhachi_bank/views/shakuhachi_bank_slow.lib", typical = "$build/shakuhachi_bank/views/shakuhachi_bank_typical.lib", fast = "$build/shakuhachi_bank/views/shakuhachi_bank_fast.lib" }
report = "$build/$bank_signoff/report.json"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins, and each is synchronized in the main and in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_toggle", "u_ring.read_request", "u_config.fired_toggle", "u_counters.read_acknowledge"]
reason = "toggles and request and acknowledge levels that qualify the held words, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.scrub_enable", "u_ring.in_order", "u_ring.map_out", "u_ring.inject_double", "u_ring.inject_bit_a", "u_ring.inject_bit_b", "u_ring.inject_bank", "u_ring.arm_toggle"]
reason = "configuration word held in the ring domain and taken in the main domain when the synchronized configuration toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_data"]
to = ["u_ring.packet"]
reason = "counter snapshot held in the main domain from the request until the synchronized acknowledge reaches the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.packet"]
to = ["u_counters.read_data"]
reason = "register address of a counter read, held in the ring domain while the synchronized request is up"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Outline of release 1.1: the banks and channels as in release 1.0, the spine narrowed to what
# its pin rows need, 7 % under the outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 52600

# Faults of the in-order and map-out logic, which the mutant draw seldom reaches, of the
# merge's pointer test and the arm's main-reset gate, and of the bank's oldest select
[[fault]]
patch = "tests/faults/in_order_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/in_order_mark_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/in_order_ring_reset_keeps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/in_order_counted_as_timeout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_ring_reset_keeps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_wrong_byte.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_mark_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_tail_flag_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/squash_passed_one_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/inject_arm_in_main_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/way_distance_halved.patch"
fails = "bench"

[power]
corner = "$pcorner"

# Footprint of release 1.3. The chip has placed the checker by release 1.3's abstract and
# feeds its M9 straps from its own bumps, so every later top keeps them.
[frozen]
start = "$build/release_1_3/build/shakuhachi/shakuhachi_routed.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "The chip places the checker by the abstract of release 1.3 (commit e36f0a8), the routed top, so the top keeps that release's ports, pin shapes, pin order along each edge and die and core outline. Its supply grid on M8, V8 and M9 stays as drawn, because the bump model and the chip's bumps rest on the M9 straps. Cells, their places and the wires below M8 are not kept, since the top is implemented again from its RTL."
