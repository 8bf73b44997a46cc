set design mpa_ink
set macros {fakeram_256x64 fakeregfile_64x64}
set sdc constraints/mpa_ink.sdc
set build $::env(BUILD_DIR)

source flow/common/asap7.tcl
source flow/common/stage.tcl
set_thread_count 6

# OUTLINE
# 245 rows of 0.27 um; the width is set for 52% utilization of the placed design.
set core_rows 245
set core_sites 2037

# MACROS
# Bank and half of each mask macro, from its place in the mask reader
set mask_ram_pattern {g_bank\\?\[([01])\\?\]\.u_(low|high)\.}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# SCAN
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set chain_column 10.0
set chain_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set place_density 0.62
