# -----------------------------------------------------------------------------
# lielupe_ce.toml
# Sign-off configuration of the channel estimator macro
# -----------------------------------------------------------------------------
include = "signoff/lielupe_ce.limits.toml"
design  = "design.json"

# cfg_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "build/lielupe_ce/synth/synth.v"
def   = "build/lielupe_ce/final/lielupe_ce.def"
gds   = "build/lielupe_ce/final/lielupe_ce.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------
# The chains carry no data in func, and half a core_clk period keeps them timed
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.508]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.508]

# -----------------------------------------------------------------------------
# Shift mode ports
# -----------------------------------------------------------------------------
# The tester drives and strobes every port at 40% of the 10 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
stages = 3
modes  = ["func"]
reason = "raw resets are asynchronous at the pins and enter reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizer flops load the chain, and the raw resets reach no capture"

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement; scan_out is tied low in the RTL"
