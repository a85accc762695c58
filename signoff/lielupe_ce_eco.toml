# -----------------------------------------------------------------------------
# lielupe_ce_eco.toml
# Sign-off configuration of a metal-only ECO on the release
# -----------------------------------------------------------------------------
include = ["signoff/lielupe_ce.limits.toml", "signoff/lielupe_ce_common.toml"]
name    = "lielupe_ce-eco"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
# make eco writes the ECO variant beside the release. A metal-only patch keeps
# the function, so the synthesized netlist stays the reference.
[files]
synth = "build/lielupe_ce/synth/synth.v"
def   = "build/lielupe_ce/eco/lielupe_ce.def"
gds   = "build/lielupe_ce/eco/lielupe_ce.gds"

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
