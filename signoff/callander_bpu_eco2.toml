include = "signoff/callander_bpu.limits.toml"
design = "design_eco2.json"
# the routed design holds about 35,000 cells and 230,000 fillers, and its DRC and extraction run long
patience = 2

# the patched RTL's synthesized netlist is the reference of the routed netlist's equivalence
[files]
synth = "build/eco2/synth/callander_bpu.v"
def = "build/eco2/final/callander_bpu.def"
gds = "build/eco2/final/callander_bpu.gds"

# against the ECO revision's routed design
[frozen]
start = "build/eco/final/callander_bpu.def"
keep = ["ports", "logic", "clock_tree", "outline", "placement", "pins", "pin_order"]
# the units whose registers ECO 2 and its fixes change: the ring node and its core half, the update unit, and
# the write registers of the target buffer, the direction tables and the side lookup, which training feeds;
# the four flip-flops that the fixes add are update registers
# Every other register, the clock tree, placement, pins and outline stay held. The routed netlist is proved
# equal to the fixed RTL, and the comparison with the start bounds the cells touched.
except = ["ring.*", "update.*", "dir.*", "side.write_*", "btb.g_group*.group.write_*"]
reason = "ECO 2 sets the ring node's busy copy during a ring reset and ORs the launched-but-unacknowledged flush toggle into STATUS[0], and its training and snapshot fixes gate training with a new stale count, add the target buffer removal, free the acknowledge and the snapshot from the core reset and take the node's copies from the second exchange, so registers of the ring node, the update unit and the table write registers take new next-state logic, and four flip-flops join a leaf of the update unit"

# register files, with the project's own models on the LEF pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/callander_bpu_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/callander_bpu_eco.sdc"]

# budgets of the ECO revision
[[timing.port]]
name = ["redirect_*"]
modes = ["func"]
input_ns = [0.0, 0.685]

[[timing.port]]
name = ["update_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

# resets
# Shift mode leaves scan_en free, and the crossing check takes it as 0 there, so each functional crossing
# is found in both modes.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous core reset pin, sampled by the two-stage chain core_reset on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous ring reset pin, sampled by the two-stage chain ring_reset on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset.second*"]
modes = ["func", "shift"]
reason = "synchronized core reset, read on ring_clk through ring.core_reset_sync as the core-in-reset flag"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring.request*"]
modes = ["func", "shift"]
reason = "request toggle of the control bundle, into ring.core_side.request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring.core_side.acknowledge*"]
modes = ["func", "shift"]
reason = "acknowledge toggle of the counter snapshot, into ring.acknowledge_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring.sent_control*", "ring.sent_flush*", "ring.sent_fresh*", "ring.sent_live*"]
modes = ["func", "shift"]
reason = "control bundle, held from the request toggle until its acknowledge and taken on clk when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring.core_side.snapshot*"]
modes = ["func", "shift"]
reason = "counter snapshot and flush busy flag, loaded on clk only in an exchange of the loop (the synchronized request differs from the acknowledge, which follows it in a core reset too), so held from the acknowledge toggle until the next request, and taken on ring_clk when the synchronized acknowledge equals the request, from the second exchange after a ring reset"

# insertion delay of the core clock, the specification's 350 ps
[[goal]]
figure = "clock_latency_ns"
max = 0.350

# inputs that the design reads nowhere, as the interface specification lists them
[[allow]]
what = "unread_input"
names = ["update_not_taken", "update_reserved", "update_target[44]", "update_target[45]", "update_target[46]", "update_target[47]"]
reason = "update_not_taken counts conditional branches passed not taken, which exit-based tables never train; update_reserved is reserved and driven 0; the tables keep target bits 43:0 and take bits 47:44 from the predicted block's own start"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement, so the RTL leaves scan_in unread and scan_out tied low"

# both RTL patches taken back on the copy, which the directed ring runs catch
[[fault]]
name = "ring_status_patch_reversed"
build = "patch --quiet --reverse -p1 -d build/eco2/source < eco/training_snapshot.patch && patch --quiet --reverse build/eco2/source/rtl/bpu_ring.sv eco/ring_status.patch"
fails = "bench"

# the training and snapshot fixes taken back on the copy, which the directed sweep and target buffer runs catch
[[fault]]
name = "training_snapshot_patch_reversed"
build = "patch --quiet --reverse -p1 -d build/eco2/source < eco/training_snapshot.patch"
fails = "bench"

# the comparison with the start, on a damaged copy of the routed design
[[fault]]
name = "eco2_clock_buffer_moved"
build = "python3 tests/cases/eco_faults.py clock_buffer_moved build/eco2/final/callander_bpu.def build/eco2/final/callander_bpu.def"
command = "make -o build/eco/final/callander_bpu.def -o build/eco2/final/callander_bpu.def eco2-compare"
says = "COMPARISON FAIL: clock tree changed"
needs = ["build/eco2/final/callander_bpu.def", "build/eco/final/callander_bpu.def"]
