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
# the update pins, and the first cell behind each of them, which the ECO moves to the pin (build/eco/comparison.txt
# lists the moved cells)
except = [
  "update_*",
  "hold6168", "input3614", "input3615", "input3616", "input3617", "input3618", "input3619", "input3620",
  "input3622", "input3623", "input3624", "input3625", "input3626", "input3627", "input3628", "input3629",
  "input3630", "input3631", "input3632", "input3633", "input3634", "input3635", "input3636", "input3637",
  "input3638", "input3639", "input3640", "input3641", "input3642", "input3643", "input3644", "input3645",
  "input3646", "input3647", "input3648", "input3649", "input3650", "input3651", "input3652", "input3653",
  "input3654", "input3655", "input3656", "input3657", "input3658", "input3659", "input3660", "input3661",
  "input3662", "input3663", "input3664", "input3665", "input3666", "input3667", "input3668", "input3669",
  "input3670", "input3671", "input3672", "input3673", "input3674", "input3675", "input3676", "input3677",
  "input3678", "input3679", "input3680", "input3681", "input3682", "input3683", "input3684", "input3685",
  "input3686", "input3687", "input3688", "input3689", "input3690", "input3691", "input3692", "input3693",
  "input3694", "input3695", "input3696", "input3697", "input3698", "input3699", "input3700", "input3701",
  "input3702", "input3703", "input3704", "input3705", "input3706", "input3707", "input3708", "input3709",
  "input3710", "input3711", "input3712", "input3713", "input3714", "input3715", "input3716", "input3717",
  "input3718", "input3719", "input3720", "input3721", "input3722"
]
reason = "the update pins move to the east edge in the same order, and the buffer that each feeds moves beside it"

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
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by the two-stage chain core_reset on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset pin, sampled by the two-stage chain ring_reset on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset.second*"]
modes = ["func"]
reason = "synchronized core reset, read on ring_clk through ring.core_reset_sync as the core-in-reset flag"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring.request*"]
modes = ["func"]
reason = "request toggle of the control bundle, into ring.core_side.request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring.core_side.acknowledge*"]
modes = ["func"]
reason = "acknowledge toggle of the counter snapshot, into ring.acknowledge_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring.sent_control*", "ring.sent_flush*", "ring.sent_fresh*", "ring.sent_live*"]
modes = ["func"]
reason = "control bundle, held from the request toggle until its acknowledge and taken on clk when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring.core_side.snapshot*"]
modes = ["func"]
reason = "counter snapshot and flush busy flag, held from the acknowledge toggle until the next request and taken on ring_clk when the synchronized acknowledge equals the request"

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
