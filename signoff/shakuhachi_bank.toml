# Bank partition sign-off

include = "signoff/shakuhachi_bank.limits.toml"
name = "shakuhachi_bank$variant"
design = "designs/shakuhachi_bank.json"

# Build folder and layout stage, which a trial run may point elsewhere
[vars]
build = "build"
stage = "routed"
# Power and static IR drop are judged at the fast corner, the worse one for the bank. The run
# at the slow corner, whose power the top takes, is a variant with figures of its own.
pcorner = "FF"
variant = ""

[files]
synth = "$build/shakuhachi_bank/synth/netlist.v"
def = "$build/shakuhachi_bank/shakuhachi_bank_$stage.def"
gds = "$build/shakuhachi_bank/results/asap7/shakuhachi_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shakuhachi_bank_func.sdc", "constraints/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shakuhachi_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

# Spine interface: every bank pin is registered, and the spine takes about
# 60 % of the cycle (706 ps) to reach it
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank holds no reset synchronizer, so test_mode reaches nothing inside it; the port keeps the test pins of every partition alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
corner = "$pcorner"

# Footprint of release 1.3. The chip has placed the bank by release 1.3's abstract, so every
# later bank must keep its outline and every pin where that abstract has it.
[frozen]
start = "$build/release_1_3/build/release_1_2/build/shakuhachi_bank/shakuhachi_bank_routed.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The chip places the banks by the abstract that release 1.2 (commit b90d37b) drew and releases 1.3 and 1.4 kept, so the bank keeps that release's ports, pin shapes, pin order along each edge and die and core outline. Release 1.4's bank is release 1.3's layout unchanged (make check-bank-release compares them), so the check starts from release 1.2's bank, built by release 1.3's own release start inside the release 1.3 build, as release 1.3's sign-off did; against release 1.3 it would have nothing to compare. Cells, their places, the wires and the bank's own grid are not kept, since release 1.3 implemented the bank again from its RTL."
