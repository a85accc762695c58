# -----------------------------------------------------------------------------
# lielupe_ce_wide.toml
# Sign-off configuration of the wide derivative
# -----------------------------------------------------------------------------
include = ["signoff/lielupe_ce.limits.toml", "signoff/lielupe_ce_common.toml"]
name    = "lielupe_ce-wide"
design  = "design.json"

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------
# make OUTLINE=wide lays out the release's synthesized netlist in the
# derivative's outline, in a build folder of its own.
[files]
synth = "build/lielupe_ce/synth/synth.v"
def   = "build/lielupe_ce-wide/final/lielupe_ce.def"
gds   = "build/lielupe_ce-wide/final/lielupe_ce.gds"

# -----------------------------------------------------------------------------
# Ports held from release 1.0
# -----------------------------------------------------------------------------
# The derivative has an outline and pins of its own, so only the ports are
# held to the released interface.
[frozen]
start  = "signoff/release_1_0.def"
keep   = ["ports"]
reason = "the derivative keeps the ports of release 1.0 in an outline and pin plan of its own"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The views lie in a folder of their own, which the release's patterns do not
# reach.
[[rebuilt]]
committed = "views/lielupe_ce-wide/lielupe_ce.lef"
built     = "build/lielupe_ce-wide/views/lielupe_ce.lef"

[[rebuilt]]
committed = "views/lielupe_ce-wide/lielupe_ce_*.lib"
built     = "build/lielupe_ce-wide/views/lielupe_ce_*.lib"

[[rebuilt]]
committed = "views/lielupe_ce-wide/lielupe_ce_*.sdc"
built     = "build/lielupe_ce-wide/views/lielupe_ce_*.sdc"

[[rebuilt]]
committed = "views/lielupe_ce-wide/lielupe_ce_spares.csv"
built     = "build/lielupe_ce-wide/views/lielupe_ce_spares.csv"

# -----------------------------------------------------------------------------
# Power target
# -----------------------------------------------------------------------------
# Workload power at TT, with the SRAMs' fixed access power, is held to the
# release's target of 58.0 mW.
[[goal]]
figure = "power_mw"
max    = 58.0
