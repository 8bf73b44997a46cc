include = "signoff/mpa_ink.limits.toml"
design = "designs/mpa_ink.json"

# The partition's metal-only ECO stage (make ink-eco), kept for later fixes and not
# run by make signoff. As it stands it holds release 1.3's change, made on release
# 1.2.1's routed partition; a later fix starts from the routed partition in
# build/mpa_ink, replaces the edits of flow/mpa_ink/eco.tcl and this table's
# exceptions, and keeps the goals of a metal-only change.
[files]
synth = "build/mpa_ink_eco/resynth/synth.v"
def = "build/mpa_ink_eco/final.def"
gds = "build/mpa_ink_eco/final.gds"

# Every placed cell keeps its master, place and orientation, so only the
# routing layers that the mapped connections need may change (M2 to M4 and
# the vias between them, set before routing). M1 is not held: the check counts
# each new VIA12 on the spare cells' pins as an M1 change, though the M1 mask
# itself does not change (make ink-eco-masks). The line register is a spare
# flop whose clock pin leaves its gated leaf for a free-running one.
[frozen]
start = "build/mpa_ink/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c5_flop_0"]
reason = "spare_c5_flop_0 holds BALANCE.line, which every BALANCE write and reset must load, so its clock pin moves from the factor table's row 16 gate to the free-running leaf clknet_leaf_35_core_clk, 6.7 um away, that clocks the other BALANCE registers"

# ECO size, from the mapping before routing: nine spare gates and the spare
# flop connected, 21 nets that gain or lose a pin and are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

# Power goal since release 1.2: ink-21 less the hold cells that the plan removes, spares
# added (derived in the run record Costs of release 1.1 before recovery, section Power
# goals); eight times it and the top's own 3.92 mW make the top run's goal
[[goal]]
figure = "power_mw"
max = 40.62

[[mode]]
name = "func"
sdc = ["constraints/mpa_ink.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_ink.sdc"]

# Partition port budgets, against the mean clock arrival at the registers. The
# input minimums are the top's earliest arrivals on three layouts less 15 ps, at
# most 0.050 ns at FF and 0.100 ns at SS, in both modes; the figure here is the
# larger, slow corner's (Integration of the mask allocator, section
# Port budgets).
[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_ns = [0.090, 0.450]

[[timing.port]]
name = ["cfg_valid"]
modes = ["func"]
input_ns = [0.070, 0.450]

[[timing.port]]
name = ["mw_valid"]
modes = ["func"]
input_ns = [0.075, 0.450]

[[timing.port]]
name = ["cfg_addr*", "cfg_data*", "mw_addr*", "mw_data*", "thin_*", "rst_n"]
modes = ["func"]
input_ns = [0.100, 0.450]

[[timing.port]]
name = ["px_*"]
modes = ["shift"]
input_ns = [0.090, 3.0]

[[timing.port]]
name = ["cfg_valid"]
modes = ["shift"]
input_ns = [0.070, 3.0]

[[timing.port]]
name = ["mw_valid"]
modes = ["shift"]
input_ns = [0.075, 3.0]

[[timing.port]]
name = ["cfg_addr*", "cfg_data*", "mw_addr*", "mw_data*", "thin_*", "rst_n"]
modes = ["shift"]
input_ns = [0.100, 3.0]

[[timing.port]]
name = ["cov_*", "mw_credit"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

# Bound checks of the partition's clock gates, mask macro enables and mask
# write waits, in the top's second bench. They reach inside the design, so
# they run in a bench of their own, on the RTL only.
[[extra_bench]]
top = "mpa_tb"
files = ["rtl/mpa_sync.sv", "rtl/mpa_reset.sv", "rtl/mpa_ingress.sv", "rtl/mpa_ml_fifo.sv",
         "rtl/mpa_ml_router.sv", "rtl/mpa_limiter.sv", "rtl/mpa_top.sv", "model/mpa_model.sv",
         "tb/mpa_checks.sv", "tb/mpa_tb.sv"]
plusargs = ["+test=mask +test_pins", "+test=config +seed=1 +test_pins", "+test=core_reset +test_pins", "+test=write_wait"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the clock gates' test enable is off in the functional mode"

# Only the low nine bits of the line number enter the 512-word mask address,
# so a POSITION write's line bits 9 to 15 reach no register and no output.
[[allow]]
what = "unread_input"
names = ["cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "bits 9 to 15 of the line number of a POSITION write do not enter the 512-word mask address, so synthesis removes them"
