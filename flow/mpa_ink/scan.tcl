source flow/mpa_ink/setup.tcl

read_kit SS
load_stage pdn
source flow/common/scan_swap.tcl
check_supplies
save_stage scan
