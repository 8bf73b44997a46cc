include = ["signoff/mpa_top.limits.toml", "signoff/mpa_top.bumps.toml"]
design = "designs/mpa_top.json"

[files]
synth = "build/mpa_top/synth.v"
def = "build/mpa_top/final.def"
gds = "build/mpa_top/final.gds"

# The top's interface is release 1.1's: the extract holds that release's die area, rows and
# pins, written by scripts/interface_extract.py from its routed DEF. This start differs from
# the final layout, so the check judges the ports, pins, pin order and outline for real.
[frozen]
start = "archive/release-1.1/mpa_top_interface.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top keeps release 1.1's interface (ports, pins, pin order and outline), to which chip integration has planned since that release"

# Power goal of the 1.15 GHz grade for the top run: eight partitions at their goal of
# 43.2 mW and the top's own cells at 4.66 mW, which add up to it (power record of
# release 1.4).
[[goal]]
figure = "power_mw"
max = 350.3

# Release 1.2 cell bar: at most 18,200 placed cells without taps and spares (21,207 at
# release 1.1), and the 185 spare cells, which sign-off counts as placed
[[goal]]
figure = "placed_cells"
max = 18385

[[mode]]
name = "func"
sdc = ["constraints/mpa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_top.sdc"]

# Hardened partition, eight copies. The levels check needs the partition's own run to
# pass on the same GDS and RTL, so signoff/mpa_ink.toml signs it off first.
[[macro]]
name = "mpa_ink"
lef = "build/mpa_ink/views/mpa_ink.lef"
gds = "build/mpa_ink/views/mpa_ink.gds"
lib = { slow = "build/mpa_ink/views/mpa_ink_SS.lib", typical = "build/mpa_ink/views/mpa_ink_TT.lib", fast = "build/mpa_ink/views/mpa_ink_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

# Bound checks of the clock gates, the mask macro enables and the mask write
# waits. They reach inside the design, so they run in a bench of their own, on
# the RTL only.
# The second seed of the configuration run and the count-wrap run stand here
# too, because the design's bench holds twelve runs at most and the mask-load
# and credit runs take two of them.
[[extra_bench]]
top = "mpa_tb"
files = ["model/mpa_model.sv", "tb/mpa_checks.sv", "tb/mpa_tb.sv"]
plusargs = ["+test=mask +test_pins", "+test=config +seed=1 +test_pins", "+test=core_reset +test_pins", "+test=write_wait",
            "+test=config +seed=2 +test_pins", "+test=wrap"]

# The mask-load port's credit loop, at the ports: a load behind a write that waits
# for its bank, with one-beat lines read back to back
[[extra_bench]]
top = "mpa_load_tb"
files = ["model/mpa_model.sv", "tb/mpa_load_tb.sv"]
plusargs = ["+test=blocked_load"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ml_fifo.write_gray", "u_ml_fifo.read_gray"]
reason = "Gray pointers of the mask-load FIFO, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_ml_fifo.g_entry*"]
reason = "FIFO entries, read only after their write pointer has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer: core_rst_n in both domains, fab_rst_n in the fabric domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains are put in after the floorplan, and the clock gates' test enable is off in the functional mode"

# Bump feed points, written by flow/mpa_top/bumps.py
[[rebuilt]]
committed = "signoff/mpa_top.bumps.toml"
built = "build/mpa_top/bumps.toml"

# Faults planted for the bound checks, run by scripts/bound_check.sh
[[fault]]
patch = "tests/cases/faults/gate_clock_inverted.patch"
command = "bash scripts/bound_check.sh"
says = "clock pin follows neither core_clk nor fab_clk"

[[fault]]
patch = "tests/cases/faults/gate_test_enable_cut.patch"
command = "bash scripts/bound_check.sh"
says = "test enable 0 with scan_en 1 and test_mode 0"

[[fault]]
patch = "tests/cases/faults/gate_reset_inverted.patch"
command = "bash scripts/bound_check.sh"
says = "core clock gate closed while the core is in reset"

[[fault]]
patch = "tests/cases/faults/mask_read_idle.patch"
command = "bash scripts/bound_check.sh"
says = "ink 0: macros read with no pixel beat due"

[[fault]]
patch = "tests/cases/faults/ink5_read_idle.patch"
command = "bash scripts/bound_check.sh"
says = "ink 5: macros read with no pixel beat due"

[[fault]]
patch = "tests/cases/faults/mask_read_blocked.patch"
command = "bash scripts/bound_check.sh"
says = "ink 0: none read for a pixel beat, expected both halves of one bank"

[[fault]]
patch = "tests/cases/faults/mask_halves_crossed.patch"
command = "bash scripts/bound_check.sh"
says = "ink 0: bank 0 low, bank 1 high read for a pixel beat"

[[fault]]
patch = "tests/cases/faults/mask_write_held.patch"
command = "bash scripts/bound_check.sh"
says = "ink 0: word 0 waits more than 3 cycles along a line"

[[fault]]
patch = "tests/cases/faults/mask_write_wrong_row.patch"
command = "bash scripts/bound_check.sh"
says = "ink 0: word 0 written, word 2 has waited longest"

# The limiter's floor of one drop in sixteen, in the limiter run of the bench
[[fault]]
patch = "tests/cases/faults/limit_floor_removed.patch"
command = "bash scripts/bench_run.sh +test=limiter"
says = "limit 1, total 17: ink 0 thinned by factor 0, expected 1"

# The router's mw_valid raised for every partition while it sends to any ink, and for
# the ink of its head entry while that waits: the spurious halves return credits, so
# a load behind a write that waits for its bank takes beats that the ink's credits
# would have held back, in the run of the load bench
[[fault]]
patch = "tests/cases/faults/router_valid_widened.patch"
command = "bash scripts/bench_run.sh --top mpa_load_tb +test=blocked_load"
says = "ink 2: the mask-load port took"
