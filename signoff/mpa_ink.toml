include = "signoff/mpa_ink.limits.toml"
design = "designs/mpa_ink.json"

[files]
synth = "build/mpa_ink/synth.v"
def = "build/mpa_ink/final.def"
gds = "build/mpa_ink/final.gds"

# The partition keeps release 1.3's pins, pin order and outline, since the top's
# floorplan and its interface to the partitions are those of release 1.3. The
# extract holds that layout's die area, rows and pins.
[frozen]
start = "archive/release-1.3/mpa_ink_interface.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top places eight copies of the partition in release 1.3's floorplan, whose channels and egress routes are drawn to the partition's pins and outline"

# Power goal of the 1.15 GHz grade: release 1.3's dynamic power scaled by the
# clock ratio, with the macros' stated power and the leakage as they were, and a
# quarter of the logic's power for the grade's VT and sizing (power record of
# release 1.4).
[[goal]]
figure = "power_mw"
max = 43.2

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
# The second seed of the configuration run and the count-wrap run stand here
# too, because the design's bench holds twelve runs at most and the mask-load
# and credit runs take two of them.
[[extra_bench]]
top = "mpa_tb"
files = ["rtl/mpa_sync.sv", "rtl/mpa_reset.sv", "rtl/mpa_ingress.sv", "rtl/mpa_ml_fifo.sv",
         "rtl/mpa_ml_router.sv", "rtl/mpa_limiter.sv", "rtl/mpa_top.sv", "model/mpa_model.sv",
         "tb/mpa_checks.sv", "tb/mpa_tb.sv"]
plusargs = ["+test=mask +test_pins", "+test=config +seed=1 +test_pins", "+test=core_reset +test_pins", "+test=write_wait",
            "+test=config +seed=2 +test_pins", "+test=wrap"]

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
