include = "signoff/mpa_top.limits.toml"
design = "designs/mpa_top.json"

[files]
synth = "build/mpa_top/synth.v"
def = "build/mpa_top/final.def"
gds = "build/mpa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_top.sdc"]

# Hardened partition, eight copies
[[macro]]
name = "mpa_ink"
lef = "build/mpa_top/views/mpa_ink.lef"
gds = "build/mpa_ink/views/mpa_ink.gds"
lib = { slow = "build/mpa_ink/views/mpa_ink_SS.lib", typical = "build/mpa_ink/views/mpa_ink_TT.lib", fast = "build/mpa_ink/views/mpa_ink_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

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
reason = "asynchronous resets, each released through a two-flop synchronizer in both domains"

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

# Feed points of the supply bumps, three on the M9 strap under each 16 um pad. Each rail has
# a bump every 40 um across and 50 um along the straps, and none over the notch.
[power]
sources.VDD = [
  ["M9", 15.0, 19.0], ["M9", 15.0, 25.0], ["M9", 15.0, 31.0],
  ["M9", 15.0, 69.0], ["M9", 15.0, 75.0], ["M9", 15.0, 81.0],
  ["M9", 15.0, 119.0], ["M9", 15.0, 125.0], ["M9", 15.0, 131.0],
  ["M9", 15.0, 169.0], ["M9", 15.0, 175.0], ["M9", 15.0, 181.0],
  ["M9", 15.0, 219.0], ["M9", 15.0, 225.0], ["M9", 15.0, 231.0],
  ["M9", 15.0, 269.0], ["M9", 15.0, 275.0], ["M9", 15.0, 281.0],
  ["M9", 15.0, 319.0], ["M9", 15.0, 325.0], ["M9", 15.0, 331.0],
  ["M9", 15.0, 369.0], ["M9", 15.0, 375.0], ["M9", 15.0, 381.0],
  ["M9", 15.0, 419.0], ["M9", 15.0, 425.0], ["M9", 15.0, 431.0],
  ["M9", 55.0, 19.0], ["M9", 55.0, 25.0], ["M9", 55.0, 31.0],
  ["M9", 55.0, 69.0], ["M9", 55.0, 75.0], ["M9", 55.0, 81.0],
  ["M9", 55.0, 119.0], ["M9", 55.0, 125.0], ["M9", 55.0, 131.0],
  ["M9", 55.0, 169.0], ["M9", 55.0, 175.0], ["M9", 55.0, 181.0],
  ["M9", 55.0, 219.0], ["M9", 55.0, 225.0], ["M9", 55.0, 231.0],
  ["M9", 55.0, 269.0], ["M9", 55.0, 275.0], ["M9", 55.0, 281.0],
  ["M9", 55.0, 319.0], ["M9", 55.0, 325.0], ["M9", 55.0, 331.0],
  ["M9", 55.0, 369.0], ["M9", 55.0, 375.0], ["M9", 55.0, 381.0],
  ["M9", 55.0, 419.0], ["M9", 55.0, 425.0], ["M9", 55.0, 431.0],
  ["M9", 95.0, 19.0], ["M9", 95.0, 25.0], ["M9", 95.0, 31.0],
  ["M9", 95.0, 69.0], ["M9", 95.0, 75.0], ["M9", 95.0, 81.0],
  ["M9", 95.0, 119.0], ["M9", 95.0, 125.0], ["M9", 95.0, 131.0],
  ["M9", 95.0, 169.0], ["M9", 95.0, 175.0], ["M9", 95.0, 181.0],
  ["M9", 95.0, 219.0], ["M9", 95.0, 225.0], ["M9", 95.0, 231.0],
  ["M9", 95.0, 269.0], ["M9", 95.0, 275.0], ["M9", 95.0, 281.0],
  ["M9", 95.0, 319.0], ["M9", 95.0, 325.0], ["M9", 95.0, 331.0],
  ["M9", 95.0, 369.0], ["M9", 95.0, 375.0], ["M9", 95.0, 381.0],
  ["M9", 95.0, 419.0], ["M9", 95.0, 425.0], ["M9", 95.0, 431.0],
  ["M9", 135.0, 269.0], ["M9", 135.0, 275.0], ["M9", 135.0, 281.0],
  ["M9", 135.0, 319.0], ["M9", 135.0, 325.0], ["M9", 135.0, 331.0],
  ["M9", 135.0, 369.0], ["M9", 135.0, 375.0], ["M9", 135.0, 381.0],
  ["M9", 135.0, 419.0], ["M9", 135.0, 425.0], ["M9", 135.0, 431.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
  ["M9", 175.0, 319.0], ["M9", 175.0, 325.0], ["M9", 175.0, 331.0],
  ["M9", 175.0, 369.0], ["M9", 175.0, 375.0], ["M9", 175.0, 381.0],
  ["M9", 175.0, 419.0], ["M9", 175.0, 425.0], ["M9", 175.0, 431.0],
  ["M9", 215.0, 269.0], ["M9", 215.0, 275.0], ["M9", 215.0, 281.0],
  ["M9", 215.0, 319.0], ["M9", 215.0, 325.0], ["M9", 215.0, 331.0],
  ["M9", 215.0, 369.0], ["M9", 215.0, 375.0], ["M9", 215.0, 381.0],
  ["M9", 215.0, 419.0], ["M9", 215.0, 425.0], ["M9", 215.0, 431.0],
]
sources.VSS = [
  ["M9", 45.0, 44.0], ["M9", 45.0, 50.0], ["M9", 45.0, 56.0],
  ["M9", 45.0, 94.0], ["M9", 45.0, 100.0], ["M9", 45.0, 106.0],
  ["M9", 45.0, 144.0], ["M9", 45.0, 150.0], ["M9", 45.0, 156.0],
  ["M9", 45.0, 194.0], ["M9", 45.0, 200.0], ["M9", 45.0, 206.0],
  ["M9", 45.0, 244.0], ["M9", 45.0, 250.0], ["M9", 45.0, 256.0],
  ["M9", 45.0, 294.0], ["M9", 45.0, 300.0], ["M9", 45.0, 306.0],
  ["M9", 45.0, 344.0], ["M9", 45.0, 350.0], ["M9", 45.0, 356.0],
  ["M9", 45.0, 394.0], ["M9", 45.0, 400.0], ["M9", 45.0, 406.0],
  ["M9", 45.0, 444.0], ["M9", 45.0, 450.0], ["M9", 45.0, 456.0],
  ["M9", 85.0, 44.0], ["M9", 85.0, 50.0], ["M9", 85.0, 56.0],
  ["M9", 85.0, 94.0], ["M9", 85.0, 100.0], ["M9", 85.0, 106.0],
  ["M9", 85.0, 144.0], ["M9", 85.0, 150.0], ["M9", 85.0, 156.0],
  ["M9", 85.0, 194.0], ["M9", 85.0, 200.0], ["M9", 85.0, 206.0],
  ["M9", 85.0, 244.0], ["M9", 85.0, 250.0], ["M9", 85.0, 256.0],
  ["M9", 85.0, 294.0], ["M9", 85.0, 300.0], ["M9", 85.0, 306.0],
  ["M9", 85.0, 344.0], ["M9", 85.0, 350.0], ["M9", 85.0, 356.0],
  ["M9", 85.0, 394.0], ["M9", 85.0, 400.0], ["M9", 85.0, 406.0],
  ["M9", 85.0, 444.0], ["M9", 85.0, 450.0], ["M9", 85.0, 456.0],
  ["M9", 125.0, 44.0], ["M9", 125.0, 50.0], ["M9", 125.0, 56.0],
  ["M9", 125.0, 94.0], ["M9", 125.0, 100.0], ["M9", 125.0, 106.0],
  ["M9", 125.0, 144.0], ["M9", 125.0, 150.0], ["M9", 125.0, 156.0],
  ["M9", 125.0, 194.0], ["M9", 125.0, 200.0], ["M9", 125.0, 206.0],
  ["M9", 125.0, 244.0], ["M9", 125.0, 250.0], ["M9", 125.0, 256.0],
  ["M9", 125.0, 294.0], ["M9", 125.0, 300.0], ["M9", 125.0, 306.0],
  ["M9", 125.0, 344.0], ["M9", 125.0, 350.0], ["M9", 125.0, 356.0],
  ["M9", 125.0, 394.0], ["M9", 125.0, 400.0], ["M9", 125.0, 406.0],
  ["M9", 125.0, 444.0], ["M9", 125.0, 450.0], ["M9", 125.0, 456.0],
  ["M9", 165.0, 244.0], ["M9", 165.0, 250.0], ["M9", 165.0, 256.0],
  ["M9", 165.0, 294.0], ["M9", 165.0, 300.0], ["M9", 165.0, 306.0],
  ["M9", 165.0, 344.0], ["M9", 165.0, 350.0], ["M9", 165.0, 356.0],
  ["M9", 165.0, 394.0], ["M9", 165.0, 400.0], ["M9", 165.0, 406.0],
  ["M9", 165.0, 444.0], ["M9", 165.0, 450.0], ["M9", 165.0, 456.0],
  ["M9", 205.0, 244.0], ["M9", 205.0, 250.0], ["M9", 205.0, 256.0],
  ["M9", 205.0, 294.0], ["M9", 205.0, 300.0], ["M9", 205.0, 306.0],
  ["M9", 205.0, 344.0], ["M9", 205.0, 350.0], ["M9", 205.0, 356.0],
  ["M9", 205.0, 394.0], ["M9", 205.0, 400.0], ["M9", 205.0, 406.0],
  ["M9", 205.0, 444.0], ["M9", 205.0, 450.0], ["M9", 205.0, 456.0],
  ["M9", 245.0, 244.0], ["M9", 245.0, 250.0], ["M9", 245.0, 256.0],
  ["M9", 245.0, 294.0], ["M9", 245.0, 300.0], ["M9", 245.0, 306.0],
  ["M9", 245.0, 344.0], ["M9", 245.0, 350.0], ["M9", 245.0, 356.0],
  ["M9", 245.0, 394.0], ["M9", 245.0, 400.0], ["M9", 245.0, 406.0],
  ["M9", 245.0, 444.0], ["M9", 245.0, 450.0], ["M9", 245.0, 456.0],
]
