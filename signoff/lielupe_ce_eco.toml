# -----------------------------------------------------------------------------
# lielupe_ce_eco.toml
# Sign-off configuration of a metal-only ECO on the release
# -----------------------------------------------------------------------------
include = ["signoff/lielupe_ce.limits.toml", "signoff/lielupe_ce_common.toml"]
name    = "lielupe_ce-eco"

# The variant carries the fix of the AXI4-Lite response valids, so it is
# tested and proved against the fixed RTL that make eco-rtl writes.
design  = "build/eco_rtl/design.json"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
# make metal-eco writes the ECO variant beside the release. The patch changes
# the function, so the fixed RTL's synthesized netlist is the reference.
[files]
synth = "build/eco_rtl/synth/synth.v"
def   = "build/lielupe_ce/eco/lielupe_ce.def"
gds   = "build/lielupe_ce/eco/lielupe_ce.gds"

# -----------------------------------------------------------------------------
# Hand-off views of the ECO
# -----------------------------------------------------------------------------
# make eco-views writes these from the ECO database, and make signoff builds
# them before the sign-off run.
[[rebuilt]]
committed = "views/lielupe_ce-eco/lielupe_ce.lef"
built     = "build/lielupe_ce/eco/views/lielupe_ce.lef"

[[rebuilt]]
committed = "views/lielupe_ce-eco/lielupe_ce_*.lib"
built     = "build/lielupe_ce/eco/views/lielupe_ce_*.lib"

[[rebuilt]]
committed = "views/lielupe_ce-eco/lielupe_ce_*.sdc"
built     = "build/lielupe_ce/eco/views/lielupe_ce_*.sdc"

# -----------------------------------------------------------------------------
# Base layers held from the release
# -----------------------------------------------------------------------------
[frozen]
start  = "build/lielupe_ce/final/lielupe_ce.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "an ECO changes metal and vias only, on the released cells, ports and outline"

# -----------------------------------------------------------------------------
# ECO power target
# -----------------------------------------------------------------------------
# Workload power at TT, with the SRAMs' fixed access power, is held to the
# release's target of 58.0 mW.
[[goal]]
figure = "power_mw"
max    = 58.0
