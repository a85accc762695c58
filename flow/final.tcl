# -----------------------------------------------------------------------------
# final.tcl
# Fill, final checks and the sign-off views
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/vt_recovery.odb
foreach corner {slow fast} {
  read_spef -corner $corner $results/vt_recovery.spef
}
read_constraints_on_wires final

set final $::env(FINAL_DIR)
file mkdir $final

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Only plain fillers go in, because decaps added after routing can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Sign-off views
# -----------------------------------------------------------------------------
# The DEF is written before any later extraction, which would drop the router's patches.
save_stage final
write_def          $final/lielupe_ce.def
write_verilog      $final/lielupe_ce.v
write_abstract_lef $final/lielupe_ce.lef
report_stage final

# -----------------------------------------------------------------------------
# GDS merge
# -----------------------------------------------------------------------------
exec $::env(PYTHON_EXE) [file dirname [info script]]/gds_merge.py $final/lielupe_ce.def $final/lielupe_ce.gds >@ stdout 2>@ stderr
