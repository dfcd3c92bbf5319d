kind = "block"
kit = "asap7"
# twice the planned size: the specified function synthesizes to 26,871 cells at RAS_DEPTH 48
cells = 54000

# the block's share of the 3% static drop from the bumps to the cells, measured from its supply pins;
# the core's and chip's grids above those pins take the other 1.5%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# added to each macro for the drop analysis
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 1.2
fakeregfile_32x46 = 0.8

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# fetch, north edge
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

# redirect, south edge: the ECO revision's budget
[[timing.port]]
name = ["redirect_*"]
modes = ["func"]
input_ns = [0.0, 0.685]

# update, east edge: the ECO revision's budget
[[timing.port]]
name = ["update_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port, in every mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one block per cycle
[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.0

[[goal]]
figure = "bench_redirect_cycles_max"
max = 7

# the compact outline, held exactly: 163.998 x 109.350 um
[[goal]]
figure = "die_area_um2"
max = 18000

# register-file clocks gated by their enables: about 20% under the compact part's 143.1 mW on the workload
[[goal]]
figure = "power_mw"
max = 115
