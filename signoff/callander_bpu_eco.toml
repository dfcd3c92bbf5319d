include = "signoff/callander_bpu.limits.toml"
design = "design.json"
# the routed design holds about 35,000 cells and 230,000 fillers, and its DRC and extraction run long
patience = 2

# the logic is unchanged, so the synthesized netlist of the base stands
[files]
synth = "build/synth/callander_bpu.v"
def = "build/eco/final/callander_bpu.def"
gds = "build/eco/final/callander_bpu.gds"

# against the base's routed design
[frozen]
start = "build/final/callander_bpu.def"
keep = ["ports", "logic", "clock_tree", "outline", "placement", "pins", "pin_order"]
# the update pins, the buffers that the ECO moves beside them, and the hold buffers that its repair resizes (the
# buffers that it adds are new, so the frozen check does not hold them)
# The list is written by eco/frozen_except.py from build/eco/comparison.txt (make eco-except), because the
# cell names change with each synthesis.
except = [
  "update_*",
  "hold6103", "hold6112", "hold6115", "hold6118", "hold6121", "hold6124", "hold6127", "hold6130",
  "hold6133", "hold6136", "hold6139", "hold6142", "hold6145", "hold6148", "hold6154", "hold6157",
  "hold6160", "hold6166", "hold6196", "input3815", "input3816", "input3817", "input3818", "input3820",
  "input3821", "input3824", "input3825", "input3826", "input3827", "input3829", "input3831", "input3832",
  "input3833", "input3834", "input3835", "input3836", "input3837", "input3839", "input3840", "input3842",
  "input3843", "input3844", "input3847", "input3848", "input3849", "input3851", "input3855", "input3856",
  "input3857", "input3858", "input3859", "input3860", "input3862", "input3863", "input3864", "input3866",
  "input3867", "input3869", "input3870", "input3871", "input3872", "input3873", "input3874", "input3875",
  "input3876", "input3877", "input3878", "input3879", "input3880", "input3881", "input3882", "input3883",
  "input3884", "input3885", "input3886", "input3887", "input3888", "input3889", "input3890", "input3891",
  "input3892", "input3893", "input3894", "input3895", "input3896", "input3897", "input3898", "input3899",
  "input3900", "input3901", "input3902", "input3904", "input3905", "input3906", "input3907", "input3908",
  "input3909", "input3911", "input3912", "input3913", "input3914", "input3915", "input3916", "input3917",
  "input3918", "input3919", "input3921", "input3922", "input3923"
]
reason = "the update pins move to the east edge in the same order, the buffer that each feeds moves beside it, and hold repair on the moved paths adds or resizes buffers"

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

# the ECO's own checks, each made to fail once on a damaged copy of its routed design
# The base's and the ECO's DEFs and the floorplan are named with -o, so that make takes them as built and starts
# no stage of the layout or the ECO in the copy.
[[fault]]
name = "eco_update_pin_south"
build = "python3 tests/cases/eco_faults.py update_pin_south build/eco/final/callander_bpu.def build/eco/final/callander_bpu.def"
command = "make -o build/final/callander_bpu.def -o build/eco/final/callander_bpu.def -o build/floorplan/callander_bpu.odb eco-check-floorplan"
says = "FAIL  pins of update on the east edge"
needs = ["build/eco/final/callander_bpu.def", "build/final/callander_bpu.def", "build/floorplan/callander_bpu.def"]

[[fault]]
name = "eco_update_bits_swapped"
build = "python3 tests/cases/eco_faults.py update_bits_swapped build/eco/final/callander_bpu.def build/eco/final/callander_bpu.def"
command = "make -o build/final/callander_bpu.def -o build/eco/final/callander_bpu.def -o build/floorplan/callander_bpu.odb eco-check-floorplan"
says = "FAIL  pins of update in the base's order"
needs = ["build/eco/final/callander_bpu.def", "build/final/callander_bpu.def", "build/floorplan/callander_bpu.def"]

[[fault]]
name = "eco_clock_buffer_moved"
build = "python3 tests/cases/eco_faults.py clock_buffer_moved build/eco/final/callander_bpu.def build/eco/final/callander_bpu.def"
command = "make -o build/final/callander_bpu.def -o build/eco/final/callander_bpu.def eco-compare"
says = "COMPARISON FAIL: clock tree changed"
needs = ["build/eco/final/callander_bpu.def", "build/final/callander_bpu.def"]

[[fault]]
name = "eco_cells_moved"
build = "python3 tests/cases/eco_faults.py cells_moved build/eco/final/callander_bpu.def build/eco/final/callander_bpu.def"
command = "make -o build/final/callander_bpu.def -o build/eco/final/callander_bpu.def eco-compare"
says = "standard cells touched, over the"
needs = ["build/eco/final/callander_bpu.def", "build/final/callander_bpu.def"]
