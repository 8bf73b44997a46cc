source flow/mpa_ink/setup.tcl

read_kit SS
load_stage pdn

# Every register of the partition goes on a chain.
set plain_flop_pattern {}
source flow/common/scan_swap.tcl

check_supplies
save_stage scan
