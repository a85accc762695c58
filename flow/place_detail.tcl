# -----------------------------------------------------------------------------
# place_detail.tcl
# Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/scan_stitch.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# -----------------------------------------------------------------------------
# Setup repair before the tree
# -----------------------------------------------------------------------------
repair_timing -setup -skip_pin_swap

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place_detail
write_verilog $results/place_detail.v
report_stage place_detail
