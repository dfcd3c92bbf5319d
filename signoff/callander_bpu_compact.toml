include = "signoff/callander_bpu_compact.limits.toml"
design = "design_compact.json"
# the routed design holds about 35,000 cells and 200,000 fillers, and its DRC and extraction run long
patience = 2

# the build folder and the stage whose DEF the layout checks read: -D stage=place judges the drop at the first
# placement, and -D part=NAME a trial layout in build/NAME
[vars]
part = "compact"
stage = "final"

# the compact derivative, built from the patched RTL's synthesis on in its own folder
[files]
synth = "build/$part/synth/callander_bpu.v"
def = "build/$part/$stage/callander_bpu.def"
gds = "build/$part/final/callander_bpu.gds"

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
sdc = ["constraints/callander_bpu_compact.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/callander_bpu_compact.sdc"]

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
name = "compact_ring_status_patch_reversed"
build = "patch --quiet --reverse -p1 -d build/eco2/source < eco/training_snapshot.patch && patch --quiet --reverse build/eco2/source/rtl/bpu_ring.sv eco/ring_status.patch"
fails = "bench"

# the training and snapshot fixes taken back on the copy, which the directed sweep and target buffer runs catch
[[fault]]
name = "compact_training_snapshot_patch_reversed"
build = "patch --quiet --reverse -p1 -d build/eco2/source < eco/training_snapshot.patch"
fails = "bench"

# the abstract's signal pins must keep the ECO revision's edges and order
[[fault]]
name = "compact_pin_order_swapped"
build = "python3 tests/cases/abstract_pin_swapped.py build/handoff/compact/callander_bpu.lef build/handoff/compact/callander_bpu.lef"
command = "make check-abstracts"
says = "FAIL  compact: signal pins of the south edge out of eco's order"
needs = ["build/handoff/base/callander_bpu.lef", "build/handoff/base/callander_bpu.def", "build/handoff/eco/callander_bpu.lef", "build/handoff/eco/callander_bpu.def", "build/handoff/900/callander_bpu.lef", "build/handoff/900/callander_bpu.def", "build/handoff/eco2/callander_bpu.lef", "build/handoff/eco2/callander_bpu.def", "build/handoff/eco2-900/callander_bpu.lef", "build/handoff/eco2-900/callander_bpu.def", "build/handoff/compact/callander_bpu.lef", "build/handoff/compact/callander_bpu.def", "build/handoff/low_power/callander_bpu.lef", "build/handoff/low_power/callander_bpu.def"]
