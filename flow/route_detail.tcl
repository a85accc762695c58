# -----------------------------------------------------------------------------
# route_detail.tcl
# Detailed routing on the global routes
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/route_global.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer    $signal_layer_max \
  -output_drc           $reports/route_detail_drc.rpt \
  -droute_end_iter      $route_iterations \
  -verbose              1

save_stage route_detail
annotate_routed route_detail
read_constraints_on_wires route_detail
report_stage route_detail
