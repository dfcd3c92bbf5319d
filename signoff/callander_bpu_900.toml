include = "signoff/callander_bpu_900.limits.toml"
design = "design_900.json"
# the routed design holds about 35,000 cells and 230,000 fillers, and its DRC and extraction run long
patience = 2

# the 900 MHz grade, built from synthesis on in its own folder
[files]
synth = "build/grade_900/synth/callander_bpu.v"
def = "build/grade_900/final/callander_bpu.def"
gds = "build/grade_900/final/callander_bpu.gds"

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
sdc = ["constraints/callander_bpu_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/callander_bpu_900.sdc"]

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
reason = "counter snapshot and flush busy flag, held from the acknowledge toggle until the next request and taken on ring_clk when the synchronized acknowledge equals the request; a core reset loads the snapshot outside the handshake, an erratum of this revision that the ECO 2 revisions, the compact derivative and the low-power revision correct"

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

# the grade's abstract must equal the ECO revision's in every pin, supply pins included
[[fault]]
name = "grade_supply_pin_moved"
build = "python3 tests/cases/abstract_pin_moved.py build/handoff/900/callander_bpu.lef build/handoff/900/callander_bpu.lef VDD"
command = "make check-abstracts"
says = "FAIL  900: pin VDD has"
needs = ["build/handoff/base/callander_bpu.lef", "build/handoff/base/callander_bpu.def", "build/handoff/eco/callander_bpu.lef", "build/handoff/eco/callander_bpu.def", "build/handoff/900/callander_bpu.lef", "build/handoff/900/callander_bpu.def", "build/handoff/eco2/callander_bpu.lef", "build/handoff/eco2/callander_bpu.def", "build/handoff/eco2-900/callander_bpu.lef", "build/handoff/eco2-900/callander_bpu.def", "build/handoff/compact/callander_bpu.lef", "build/handoff/compact/callander_bpu.def", "build/handoff/low_power/callander_bpu.lef", "build/handoff/low_power/callander_bpu.def"]
