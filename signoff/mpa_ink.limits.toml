kind = "block"
kit = "asap7"
cells = 48000

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.6

# Macro power for the drop analysis, at SS like every target
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# Outline at RTL freeze: 114.264 x 66.15 um for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7560
