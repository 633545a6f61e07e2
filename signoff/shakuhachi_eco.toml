# Checker top level sign-off after the bank map-out ECO of release 1.4

include = ["signoff/shakuhachi.limits.toml", "signoff/shakuhachi_bumps.toml"]
design = "designs/shakuhachi_eco.json"

# Build folder, which a trial run may point elsewhere
[vars]
build = "build"
# Power and static IR drop are judged at the slow corner, the worse one for the top, with
# each bank counted at its own run's power at that corner
pcorner = "SS"
bank_signoff = "signoff/shakuhachi_bank_SS"

# The changed RTL's synthesized netlist, and the changed top's layout from the ECO's layout stage
[files]
synth = "$build/eco/synth/netlist.v"
def = "$build/eco/shakuhachi_routed.def"
gds = "$build/shakuhachi/results/asap7/shakuhachi/eco/6_final.gds"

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
from = ["u_ring.scrub_enable", "u_ring.in_order", "u_ring.inject_double", "u_ring.inject_bit_a", "u_ring.inject_bit_b", "u_ring.inject_bank", "u_ring.arm_toggle"]
reason = "configuration word held in the ring domain and taken in the main domain when the synchronized configuration toggle moves"

[[crossing]]
scheme = "qualified"
from = ["spare_c10_sdfh_5", "spare_c10_sdfh_6", "spare_c10_sdfh_7", "spare_c10_sdfh_8"]
reason = "CONTROL bits 11:8, the map-out of banks 0 to 3 (u_ring.map_out[3:0] of the RTL), held in the ring domain by spare flops of release 1.3 that keep their spare names in the layout, and taken into u_config.map_out with the rest of the configuration word when the synchronized configuration toggle moves"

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

# Outline of release 1.1, which the ECO keeps
[[goal]]
figure = "die_area_um2"
max = 52600

# A metal-only change: no cell is added, removed, resized or moved, and only the nets that
# the change connects are routed again: the 378 nets of its changed net list (202 new nets
# on the used spares' outputs, 108 released logic nets that gain or lose a pin, and 68 tie
# nets that the used spares leave)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 378

# Faults of the in-order logic, planted in rtl/, and of the map-out logic, planted in the
# ECO's patch. Each runs the ECO's source build, so that the bench reads the faulty
# patched copy; make check-eco-faults checks that the patches still apply after each.
[[fault]]
patch = "tests/faults/in_order_never_set.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/in_order_mark_lost.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/in_order_ring_reset_keeps.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/in_order_counted_as_timeout.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_never_set.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_ring_reset_keeps.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_wrong_byte.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_mark_lost.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/map_out_tail_flag_lost.patch"
build = "make eco-sources"
fails = "bench"

[power]
corner = "$pcorner"

# Footprint and base layers of release 1.3
[frozen]
start = "$build/release_1_3/build/shakuhachi/shakuhachi_routed.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "The bank map-out of release 1.4 is a metal-only ECO on the routed top of release 1.3 (commit e36f0a8, built by make release-start), made from that release's spare cells: every cell, fill included, keeps its master, place and orientation, and only the wires below M8 change. The top keeps release 1.3's ports, pin shapes, pin order along each edge and die and core outline, on which the chip's placement of the checker rests, and its supply grid on M8, V8 and M9 stays as drawn, because the bump model and the chip's bumps rest on the M9 straps."
