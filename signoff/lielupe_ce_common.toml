# -----------------------------------------------------------------------------
# lielupe_ce_common.toml
# Sign-off settings shared by the release and its ECOs
# -----------------------------------------------------------------------------
# cfg_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Runs beyond the bench list
# -----------------------------------------------------------------------------
# design.json holds the sign-off limit of twelve bench runs, so the tracker's
# mantissa hold and two more random starts of each reset test run as a second
# bench of the same testbench. They count for the mutant and coverage checks,
# but not in the bench check or at a release.
[[extra_bench]]
top      = "lielupe_ce_tb"
files    = ["tb/lielupe_ce_tb.sv"]
plusargs = ["+test=rounding",
            "+test=resets_core +verilator+rand+reset+2 +verilator+seed+10",
            "+test=resets_core +verilator+rand+reset+2 +verilator+seed+18",
            "+test=resets_cfg +power_up=alone +verilator+rand+reset+2 +verilator+seed+10",
            "+test=resets_cfg +power_up=alone +verilator+rand+reset+2 +verilator+seed+18"]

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
# Structure
# -----------------------------------------------------------------------------
# Registers are word-aligned and at most 16 bits wide, so the two low address
# bits, the upper half of the write data and its two byte strobes are unread.
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]",
             "s_axi_awaddr[1]",
             "s_axi_araddr[0]",
             "s_axi_araddr[1]",
             "s_axi_wstrb[2]",
             "s_axi_wstrb[3]",
             "s_axi_wdata[16]",
             "s_axi_wdata[17]",
             "s_axi_wdata[18]",
             "s_axi_wdata[19]",
             "s_axi_wdata[20]",
             "s_axi_wdata[21]",
             "s_axi_wdata[22]",
             "s_axi_wdata[23]",
             "s_axi_wdata[24]",
             "s_axi_wdata[25]",
             "s_axi_wdata[26]",
             "s_axi_wdata[27]",
             "s_axi_wdata[28]",
             "s_axi_wdata[29]",
             "s_axi_wdata[30]",
             "s_axi_wdata[31]"]
reason = "AXI4-Lite registers are word-aligned and hold at most 16 bits, so these address, data and strobe bits are not decoded"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# The ready outputs take the second stage and the domain reset a third, so
# the synchronizer proper is the first two stages of reset_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
stages = 2
modes  = ["func"]
reason = "raw resets are asynchronous at the pins and enter reset_sync"

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

