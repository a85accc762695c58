# -----------------------------------------------------------------------------
# lielupe_ce.toml
# Sign-off configuration of the channel estimator macro
# -----------------------------------------------------------------------------
include = ["signoff/lielupe_ce.limits.toml", "signoff/lielupe_ce_common.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
[files]
synth = "build/lielupe_ce/synth/synth.v"
def   = "build/lielupe_ce/final/lielupe_ce.def"
gds   = "build/lielupe_ce/final/lielupe_ce.gds"

# -----------------------------------------------------------------------------
# Interface held from release 1.0
# -----------------------------------------------------------------------------
# The chip reserves the 1.0 outline and its LEF, so ports, pin shapes and the
# die and core stay as released. scripts/frozen_start.py cut the start DEF
# from the final DEF of release 1.0.
[frozen]
start  = "signoff/release_1_0.def"
keep   = ["ports", "pins", "outline"]
reason = "release 1.1 keeps the interface, pins and outline of release 1.0"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# make views writes these from the final layout, and make signoff builds them
# before the sign-off run.
[[rebuilt]]
committed = "views/lielupe_ce.lef"
built     = "build/lielupe_ce/views/lielupe_ce.lef"

[[rebuilt]]
committed = "views/lielupe_ce_*.lib"
built     = "build/lielupe_ce/views/lielupe_ce_*.lib"

[[rebuilt]]
committed = "views/lielupe_ce_*.sdc"
built     = "build/lielupe_ce/views/lielupe_ce_*.sdc"

[[rebuilt]]
committed = "views/lielupe_ce_spares.csv"
built     = "build/lielupe_ce/views/lielupe_ce_spares.csv"

# -----------------------------------------------------------------------------
# Release 1.1 power target
# -----------------------------------------------------------------------------
# Workload power at TT, with the SRAMs' fixed access power, is held to the
# release 1.1 target of 58.0 mW (73.5 mW in release 1.0).
[[goal]]
figure = "power_mw"
max    = 58.0
