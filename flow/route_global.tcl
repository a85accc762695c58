# -----------------------------------------------------------------------------
# route_global.tcl
# Global routing and repair on routed estimates
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/cts.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Lower layers lose part of their tracks to pin access and the rails.
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $route_upper_from-$signal_layer_max $route_adjustment_upper

global_route -congestion_iterations 50 -congestion_report_file $reports/route_global_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global route parasitics
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints_on_wires route_global
report_stage route_global_before_repair

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
report_hold_classes route_global $hold_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
save_stage route_global
report_stage route_global
