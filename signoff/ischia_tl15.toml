# ============================================================================
# ischia_tl15.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/ischia_tl15.limits.toml"
design  = "designs/ischia_tl15.json"

[files]
synth = "build/ischia_tl15/synth/ischia_tl15.v"
def   = "build/ischia_tl15/final.def"
gds   = "build/ischia_tl15/ischia_tl15.gds"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# Each rail has its own 50 um lattice of bumps, VDD offset from VSS by 25 um
# in both directions, each centred on a crossing of its rail's M8 and M9
# straps. A bump feeds the M9 strap under its 16 um pad, so each is given as
# three points along that strap, 6 um apart. The columns follow the outline:
# 31 of VDD and 32 of VSS on a die 1582.4 um wide.
[power]
sources.VDD = [
    ["M9", 51.08, 49.40], ["M9", 51.08, 55.40], ["M9", 51.08, 61.40], ["M9", 101.08, 49.40],
    ["M9", 101.08, 55.40], ["M9", 101.08, 61.40], ["M9", 151.08, 49.40], ["M9", 151.08, 55.40],
    ["M9", 151.08, 61.40], ["M9", 201.08, 49.40], ["M9", 201.08, 55.40], ["M9", 201.08, 61.40],
    ["M9", 251.08, 49.40], ["M9", 251.08, 55.40], ["M9", 251.08, 61.40], ["M9", 301.08, 49.40],
    ["M9", 301.08, 55.40], ["M9", 301.08, 61.40], ["M9", 351.08, 49.40], ["M9", 351.08, 55.40],
    ["M9", 351.08, 61.40], ["M9", 401.08, 49.40], ["M9", 401.08, 55.40], ["M9", 401.08, 61.40],
    ["M9", 451.08, 49.40], ["M9", 451.08, 55.40], ["M9", 451.08, 61.40], ["M9", 501.08, 49.40],
    ["M9", 501.08, 55.40], ["M9", 501.08, 61.40], ["M9", 551.08, 49.40], ["M9", 551.08, 55.40],
    ["M9", 551.08, 61.40], ["M9", 601.08, 49.40], ["M9", 601.08, 55.40], ["M9", 601.08, 61.40],
    ["M9", 651.08, 49.40], ["M9", 651.08, 55.40], ["M9", 651.08, 61.40], ["M9", 701.08, 49.40],
    ["M9", 701.08, 55.40], ["M9", 701.08, 61.40], ["M9", 751.08, 49.40], ["M9", 751.08, 55.40],
    ["M9", 751.08, 61.40], ["M9", 801.08, 49.40], ["M9", 801.08, 55.40], ["M9", 801.08, 61.40],
    ["M9", 851.08, 49.40], ["M9", 851.08, 55.40], ["M9", 851.08, 61.40], ["M9", 901.08, 49.40],
    ["M9", 901.08, 55.40], ["M9", 901.08, 61.40], ["M9", 951.08, 49.40], ["M9", 951.08, 55.40],
    ["M9", 951.08, 61.40], ["M9", 1001.08, 49.40], ["M9", 1001.08, 55.40], ["M9", 1001.08, 61.40],
    ["M9", 1051.08, 49.40], ["M9", 1051.08, 55.40], ["M9", 1051.08, 61.40], ["M9", 1101.08, 49.40],
    ["M9", 1101.08, 55.40], ["M9", 1101.08, 61.40], ["M9", 1151.08, 49.40], ["M9", 1151.08, 55.40],
    ["M9", 1151.08, 61.40], ["M9", 1201.08, 49.40], ["M9", 1201.08, 55.40], ["M9", 1201.08, 61.40],
    ["M9", 1251.08, 49.40], ["M9", 1251.08, 55.40], ["M9", 1251.08, 61.40], ["M9", 1301.08, 49.40],
    ["M9", 1301.08, 55.40], ["M9", 1301.08, 61.40], ["M9", 1351.08, 49.40], ["M9", 1351.08, 55.40],
    ["M9", 1351.08, 61.40], ["M9", 1401.08, 49.40], ["M9", 1401.08, 55.40], ["M9", 1401.08, 61.40],
    ["M9", 1451.08, 49.40], ["M9", 1451.08, 55.40], ["M9", 1451.08, 61.40], ["M9", 1501.08, 49.40],
    ["M9", 1501.08, 55.40], ["M9", 1501.08, 61.40], ["M9", 1551.08, 49.40], ["M9", 1551.08, 55.40],
    ["M9", 1551.08, 61.40], ["M9", 51.08, 99.40], ["M9", 51.08, 105.40], ["M9", 51.08, 111.40],
    ["M9", 101.08, 99.40], ["M9", 101.08, 105.40], ["M9", 101.08, 111.40], ["M9", 151.08, 99.40],
    ["M9", 151.08, 105.40], ["M9", 151.08, 111.40], ["M9", 201.08, 99.40], ["M9", 201.08, 105.40],
    ["M9", 201.08, 111.40], ["M9", 251.08, 99.40], ["M9", 251.08, 105.40], ["M9", 251.08, 111.40],
    ["M9", 301.08, 99.40], ["M9", 301.08, 105.40], ["M9", 301.08, 111.40], ["M9", 351.08, 99.40],
    ["M9", 351.08, 105.40], ["M9", 351.08, 111.40], ["M9", 401.08, 99.40], ["M9", 401.08, 105.40],
    ["M9", 401.08, 111.40], ["M9", 451.08, 99.40], ["M9", 451.08, 105.40], ["M9", 451.08, 111.40],
    ["M9", 501.08, 99.40], ["M9", 501.08, 105.40], ["M9", 501.08, 111.40], ["M9", 551.08, 99.40],
    ["M9", 551.08, 105.40], ["M9", 551.08, 111.40], ["M9", 601.08, 99.40], ["M9", 601.08, 105.40],
    ["M9", 601.08, 111.40], ["M9", 651.08, 99.40], ["M9", 651.08, 105.40], ["M9", 651.08, 111.40],
    ["M9", 701.08, 99.40], ["M9", 701.08, 105.40], ["M9", 701.08, 111.40], ["M9", 751.08, 99.40],
    ["M9", 751.08, 105.40], ["M9", 751.08, 111.40], ["M9", 801.08, 99.40], ["M9", 801.08, 105.40],
    ["M9", 801.08, 111.40], ["M9", 851.08, 99.40], ["M9", 851.08, 105.40], ["M9", 851.08, 111.40],
    ["M9", 901.08, 99.40], ["M9", 901.08, 105.40], ["M9", 901.08, 111.40], ["M9", 951.08, 99.40],
    ["M9", 951.08, 105.40], ["M9", 951.08, 111.40], ["M9", 1001.08, 99.40], ["M9", 1001.08, 105.40],
    ["M9", 1001.08, 111.40], ["M9", 1051.08, 99.40], ["M9", 1051.08, 105.40], ["M9", 1051.08, 111.40],
    ["M9", 1101.08, 99.40], ["M9", 1101.08, 105.40], ["M9", 1101.08, 111.40], ["M9", 1151.08, 99.40],
    ["M9", 1151.08, 105.40], ["M9", 1151.08, 111.40], ["M9", 1201.08, 99.40], ["M9", 1201.08, 105.40],
    ["M9", 1201.08, 111.40], ["M9", 1251.08, 99.40], ["M9", 1251.08, 105.40], ["M9", 1251.08, 111.40],
    ["M9", 1301.08, 99.40], ["M9", 1301.08, 105.40], ["M9", 1301.08, 111.40], ["M9", 1351.08, 99.40],
    ["M9", 1351.08, 105.40], ["M9", 1351.08, 111.40], ["M9", 1401.08, 99.40], ["M9", 1401.08, 105.40],
    ["M9", 1401.08, 111.40], ["M9", 1451.08, 99.40], ["M9", 1451.08, 105.40], ["M9", 1451.08, 111.40],
    ["M9", 1501.08, 99.40], ["M9", 1501.08, 105.40], ["M9", 1501.08, 111.40], ["M9", 1551.08, 99.40],
    ["M9", 1551.08, 105.40], ["M9", 1551.08, 111.40],
]
sources.VSS = [
    ["M9", 26.08, 24.40], ["M9", 26.08, 30.40], ["M9", 26.08, 36.40], ["M9", 76.08, 24.40],
    ["M9", 76.08, 30.40], ["M9", 76.08, 36.40], ["M9", 126.08, 24.40], ["M9", 126.08, 30.40],
    ["M9", 126.08, 36.40], ["M9", 176.08, 24.40], ["M9", 176.08, 30.40], ["M9", 176.08, 36.40],
    ["M9", 226.08, 24.40], ["M9", 226.08, 30.40], ["M9", 226.08, 36.40], ["M9", 276.08, 24.40],
    ["M9", 276.08, 30.40], ["M9", 276.08, 36.40], ["M9", 326.08, 24.40], ["M9", 326.08, 30.40],
    ["M9", 326.08, 36.40], ["M9", 376.08, 24.40], ["M9", 376.08, 30.40], ["M9", 376.08, 36.40],
    ["M9", 426.08, 24.40], ["M9", 426.08, 30.40], ["M9", 426.08, 36.40], ["M9", 476.08, 24.40],
    ["M9", 476.08, 30.40], ["M9", 476.08, 36.40], ["M9", 526.08, 24.40], ["M9", 526.08, 30.40],
    ["M9", 526.08, 36.40], ["M9", 576.08, 24.40], ["M9", 576.08, 30.40], ["M9", 576.08, 36.40],
    ["M9", 626.08, 24.40], ["M9", 626.08, 30.40], ["M9", 626.08, 36.40], ["M9", 676.08, 24.40],
    ["M9", 676.08, 30.40], ["M9", 676.08, 36.40], ["M9", 726.08, 24.40], ["M9", 726.08, 30.40],
    ["M9", 726.08, 36.40], ["M9", 776.08, 24.40], ["M9", 776.08, 30.40], ["M9", 776.08, 36.40],
    ["M9", 826.08, 24.40], ["M9", 826.08, 30.40], ["M9", 826.08, 36.40], ["M9", 876.08, 24.40],
    ["M9", 876.08, 30.40], ["M9", 876.08, 36.40], ["M9", 926.08, 24.40], ["M9", 926.08, 30.40],
    ["M9", 926.08, 36.40], ["M9", 976.08, 24.40], ["M9", 976.08, 30.40], ["M9", 976.08, 36.40],
    ["M9", 1026.08, 24.40], ["M9", 1026.08, 30.40], ["M9", 1026.08, 36.40], ["M9", 1076.08, 24.40],
    ["M9", 1076.08, 30.40], ["M9", 1076.08, 36.40], ["M9", 1126.08, 24.40], ["M9", 1126.08, 30.40],
    ["M9", 1126.08, 36.40], ["M9", 1176.08, 24.40], ["M9", 1176.08, 30.40], ["M9", 1176.08, 36.40],
    ["M9", 1226.08, 24.40], ["M9", 1226.08, 30.40], ["M9", 1226.08, 36.40], ["M9", 1276.08, 24.40],
    ["M9", 1276.08, 30.40], ["M9", 1276.08, 36.40], ["M9", 1326.08, 24.40], ["M9", 1326.08, 30.40],
    ["M9", 1326.08, 36.40], ["M9", 1376.08, 24.40], ["M9", 1376.08, 30.40], ["M9", 1376.08, 36.40],
    ["M9", 1426.08, 24.40], ["M9", 1426.08, 30.40], ["M9", 1426.08, 36.40], ["M9", 1476.08, 24.40],
    ["M9", 1476.08, 30.40], ["M9", 1476.08, 36.40], ["M9", 1526.08, 24.40], ["M9", 1526.08, 30.40],
    ["M9", 1526.08, 36.40], ["M9", 1576.08, 24.40], ["M9", 1576.08, 30.40], ["M9", 1576.08, 36.40],
    ["M9", 26.08, 74.40], ["M9", 26.08, 80.40], ["M9", 26.08, 86.40], ["M9", 76.08, 74.40],
    ["M9", 76.08, 80.40], ["M9", 76.08, 86.40], ["M9", 126.08, 74.40], ["M9", 126.08, 80.40],
    ["M9", 126.08, 86.40], ["M9", 176.08, 74.40], ["M9", 176.08, 80.40], ["M9", 176.08, 86.40],
    ["M9", 226.08, 74.40], ["M9", 226.08, 80.40], ["M9", 226.08, 86.40], ["M9", 276.08, 74.40],
    ["M9", 276.08, 80.40], ["M9", 276.08, 86.40], ["M9", 326.08, 74.40], ["M9", 326.08, 80.40],
    ["M9", 326.08, 86.40], ["M9", 376.08, 74.40], ["M9", 376.08, 80.40], ["M9", 376.08, 86.40],
    ["M9", 426.08, 74.40], ["M9", 426.08, 80.40], ["M9", 426.08, 86.40], ["M9", 476.08, 74.40],
    ["M9", 476.08, 80.40], ["M9", 476.08, 86.40], ["M9", 526.08, 74.40], ["M9", 526.08, 80.40],
    ["M9", 526.08, 86.40], ["M9", 576.08, 74.40], ["M9", 576.08, 80.40], ["M9", 576.08, 86.40],
    ["M9", 626.08, 74.40], ["M9", 626.08, 80.40], ["M9", 626.08, 86.40], ["M9", 676.08, 74.40],
    ["M9", 676.08, 80.40], ["M9", 676.08, 86.40], ["M9", 726.08, 74.40], ["M9", 726.08, 80.40],
    ["M9", 726.08, 86.40], ["M9", 776.08, 74.40], ["M9", 776.08, 80.40], ["M9", 776.08, 86.40],
    ["M9", 826.08, 74.40], ["M9", 826.08, 80.40], ["M9", 826.08, 86.40], ["M9", 876.08, 74.40],
    ["M9", 876.08, 80.40], ["M9", 876.08, 86.40], ["M9", 926.08, 74.40], ["M9", 926.08, 80.40],
    ["M9", 926.08, 86.40], ["M9", 976.08, 74.40], ["M9", 976.08, 80.40], ["M9", 976.08, 86.40],
    ["M9", 1026.08, 74.40], ["M9", 1026.08, 80.40], ["M9", 1026.08, 86.40], ["M9", 1076.08, 74.40],
    ["M9", 1076.08, 80.40], ["M9", 1076.08, 86.40], ["M9", 1126.08, 74.40], ["M9", 1126.08, 80.40],
    ["M9", 1126.08, 86.40], ["M9", 1176.08, 74.40], ["M9", 1176.08, 80.40], ["M9", 1176.08, 86.40],
    ["M9", 1226.08, 74.40], ["M9", 1226.08, 80.40], ["M9", 1226.08, 86.40], ["M9", 1276.08, 74.40],
    ["M9", 1276.08, 80.40], ["M9", 1276.08, 86.40], ["M9", 1326.08, 74.40], ["M9", 1326.08, 80.40],
    ["M9", 1326.08, 86.40], ["M9", 1376.08, 74.40], ["M9", 1376.08, 80.40], ["M9", 1376.08, 86.40],
    ["M9", 1426.08, 74.40], ["M9", 1426.08, 80.40], ["M9", 1426.08, 86.40], ["M9", 1476.08, 74.40],
    ["M9", 1476.08, 80.40], ["M9", 1476.08, 86.40], ["M9", 1526.08, 74.40], ["M9", 1526.08, 80.40],
    ["M9", 1526.08, 86.40], ["M9", 1576.08, 74.40], ["M9", 1576.08, 80.40], ["M9", 1576.08, 86.40],
    ["M9", 26.08, 124.40], ["M9", 26.08, 130.40], ["M9", 26.08, 136.40], ["M9", 76.08, 124.40],
    ["M9", 76.08, 130.40], ["M9", 76.08, 136.40], ["M9", 126.08, 124.40], ["M9", 126.08, 130.40],
    ["M9", 126.08, 136.40], ["M9", 176.08, 124.40], ["M9", 176.08, 130.40], ["M9", 176.08, 136.40],
    ["M9", 226.08, 124.40], ["M9", 226.08, 130.40], ["M9", 226.08, 136.40], ["M9", 276.08, 124.40],
    ["M9", 276.08, 130.40], ["M9", 276.08, 136.40], ["M9", 326.08, 124.40], ["M9", 326.08, 130.40],
    ["M9", 326.08, 136.40], ["M9", 376.08, 124.40], ["M9", 376.08, 130.40], ["M9", 376.08, 136.40],
    ["M9", 426.08, 124.40], ["M9", 426.08, 130.40], ["M9", 426.08, 136.40], ["M9", 476.08, 124.40],
    ["M9", 476.08, 130.40], ["M9", 476.08, 136.40], ["M9", 526.08, 124.40], ["M9", 526.08, 130.40],
    ["M9", 526.08, 136.40], ["M9", 576.08, 124.40], ["M9", 576.08, 130.40], ["M9", 576.08, 136.40],
    ["M9", 626.08, 124.40], ["M9", 626.08, 130.40], ["M9", 626.08, 136.40], ["M9", 676.08, 124.40],
    ["M9", 676.08, 130.40], ["M9", 676.08, 136.40], ["M9", 726.08, 124.40], ["M9", 726.08, 130.40],
    ["M9", 726.08, 136.40], ["M9", 776.08, 124.40], ["M9", 776.08, 130.40], ["M9", 776.08, 136.40],
    ["M9", 826.08, 124.40], ["M9", 826.08, 130.40], ["M9", 826.08, 136.40], ["M9", 876.08, 124.40],
    ["M9", 876.08, 130.40], ["M9", 876.08, 136.40], ["M9", 926.08, 124.40], ["M9", 926.08, 130.40],
    ["M9", 926.08, 136.40], ["M9", 976.08, 124.40], ["M9", 976.08, 130.40], ["M9", 976.08, 136.40],
    ["M9", 1026.08, 124.40], ["M9", 1026.08, 130.40], ["M9", 1026.08, 136.40], ["M9", 1076.08, 124.40],
    ["M9", 1076.08, 130.40], ["M9", 1076.08, 136.40], ["M9", 1126.08, 124.40], ["M9", 1126.08, 130.40],
    ["M9", 1126.08, 136.40], ["M9", 1176.08, 124.40], ["M9", 1176.08, 130.40], ["M9", 1176.08, 136.40],
    ["M9", 1226.08, 124.40], ["M9", 1226.08, 130.40], ["M9", 1226.08, 136.40], ["M9", 1276.08, 124.40],
    ["M9", 1276.08, 130.40], ["M9", 1276.08, 136.40], ["M9", 1326.08, 124.40], ["M9", 1326.08, 130.40],
    ["M9", 1326.08, 136.40], ["M9", 1376.08, 124.40], ["M9", 1376.08, 130.40], ["M9", 1376.08, 136.40],
    ["M9", 1426.08, 124.40], ["M9", 1426.08, 130.40], ["M9", 1426.08, 136.40], ["M9", 1476.08, 124.40],
    ["M9", 1476.08, 130.40], ["M9", 1476.08, 136.40], ["M9", 1526.08, 124.40], ["M9", 1526.08, 130.40],
    ["M9", 1526.08, 136.40], ["M9", 1576.08, 124.40], ["M9", 1576.08, 130.40], ["M9", 1576.08, 136.40],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The slice is hardened once and placed eight times.
[[macro]]
name = "ischia_slice"
lef  = "build/ischia_slice/views/ischia_slice.lef"
gds  = "build/ischia_slice/ischia_slice.gds"
lib  = { slow = "build/ischia_slice/views/ischia_slice_slow.lib", typical = "build/ischia_slice/views/ischia_slice_typical.lib", fast = "build/ischia_slice/views/ischia_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The kit's own model of this macro is an empty stub.
[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ischia_tl15.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ischia_tl15.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ischia_tl15.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ischia_tl15.sdc"]

[[mode]]
name = "extest"
sdc  = ["constraints/ischia_tl15.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# In shift mode the functional ports keep the budgets they have at speed.
[[timing.port]]
name      = ["client*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["l2_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name     = ["cfg_in_*"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["cfg_out_*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# The tester drives scan and test mode pins, and strobes scan outputs, within
# 40% of the core_clk period.
[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 40.0]

# Outside shift mode scan outputs are not strobed and need only settle
# within the period, with 10% kept for the tester.
[[timing.port]]
name       = ["scan_out*"]
modes      = ["func", "capture", "mbist", "extest"]
output_pct = [0.0, 10.0]

# cfg_rst_n is released by the ring master from cfg_clk, as cfg_in is.
[[timing.port]]
name     = ["cfg_rst_n"]
input_ns = [0.0, 2.0]

# trst_n comes from the tester's tck timing generator, as tms and tdi do.
[[timing.port]]
name     = ["trst_n"]
input_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous core reset pin, released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge_cfg.request$*"]
reason = "configuration bridge request level, through a two-stage synchronizer on the core side"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge_cfg.request_*"]
reason = "request fields are held while request is high, and the core side reads them only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge_core.acknowledge$*", "u_core_reset.g_chain*"]
reason = "configuration bridge acknowledge level and the synchronized core_clk reset, each through a two-stage synchronizer on the cfg_clk side"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge_core.acknowledge_*"]
reason = "reply fields are held while acknowledge is high, and the cfg_clk side reads them only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test.u_tap.*"]
reason = "wrapper interface port and XTEST levels leave the TAP on falling tck edges and are synchronized once into core_clk, ahead of the equal-depth pipelines to the slices"

[[crossing]]
scheme = "other"
from   = ["u_slice7"]
to     = ["u_test.u_tap.tdo_q*"]
reason = "the last slice's wso settles about ten core_clk cycles after a wrapper operation starts on a falling tck edge, and the tdo stage samples it on the next falling edge, 20 ns later. The path is bounded to one core_clk period."

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by placement during layout"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, transparent in the low phase of the launching clock"
