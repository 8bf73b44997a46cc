set design mpa_ink
set macros {fakeram_256x64 fakeregfile_64x64}
set sdc constraints/mpa_ink.sdc
set build $::env(BUILD_DIR)

source flow/common/asap7.tcl
source flow/common/stage.tcl
set_thread_count 6

# OUTLINE
# 245 rows of 0.27 um. The width keeps utilization within 52% +-1 both placed
# and on the final layout, so it must be checked again when the netlist changes.
# The rows stand one M1 track (36 nm) inside the south and north edges, since the
# kit's cells and the rails and via stacks on the first and last rows reach up to
# 23 nm past a row. The die is then 72 nm taller, and two sites narrower to stay
# within its area.
set core_rows 245
set core_sites 2114
set row_inset 0.036

# MACROS
# Bank and half of each mask macro, from its place in the mask reader
set mask_ram_pattern {g_bank\\?\[([01])\\?\]\.u_(low|high)\.}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set bottom_routing_layer M2
set top_routing_layer M6
set layer_adjustment 0.25

# HOLD REPAIR
# The HB delay cells are barred from synthesis and kept for hold alone. They
# give about twice the delay of a buffer of the same area, and the SRAM inputs
# take several each.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10

# SCAN
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set chain_column 10.0
set chain_out_buffer BUFx2_ASAP7_75t_R
# A scan input reaches its first flop with no logic between, against an input
# budget of 0 ps, and the register that the budget counts from can move by
# several picoseconds from one extraction to the next (scan_in[0] missed hold by
# 5 ps in ink-19). A delay cell ahead of each chain keeps that path clear of it.
# At 869 ps the largest one left the top's scan input to ink 2 1.1 ps short in
# flat timing (ink-30, top-36), so the chain takes the next smaller.
set chain_in_delay HB2xp67_ASAP7_75t_R

# PLACEMENT
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
