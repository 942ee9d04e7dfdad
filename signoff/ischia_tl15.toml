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
output_pct = [0.0, 40.0]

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
