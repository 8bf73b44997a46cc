kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 0.869

# Scan shift: both clocks at 100 MHz
[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.028]

# Ingress stream, both directions
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Egress credit links, to the serializer in the notch
[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Mask-load stream on the fabric clock
[[timing.port]]
name = ["ml_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Test ports outside scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.4

# The static drop at SS, like every target
[power]
corner = "SS"

[[goal]]
figure = "bench_ink_pixels_per_cycle"
min = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "bench_loop_cycles"
max = 8

# Outline at RTL freeze: bounding box of 250.992 x 471.96 um around the notch
[[goal]]
figure = "die_area_um2"
max = 118460
