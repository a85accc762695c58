# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair on extracted parasitics of the routed design
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_classes.tcl
load_stage $results/route_detail.odb
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

foreach corner {slow fast} {
  read_spef -corner $corner $results/route_detail.spef
}
read_constraints_on_wires eco
report_stage eco_before_repair

# -----------------------------------------------------------------------------
# cfg_clk latency on extracted wires
# -----------------------------------------------------------------------------
# The tree stage matches cfg_clk's delay chain to core_clk on estimated
# wires, which put core_clk's long wires 40 ps too late at SS. Chain buffers
# from the port inwards take the faster flavour of the same footprint, which
# needs no new wire, until cfg_clk's mean lies within half of
# latency_tolerance of core_clk's at SS, both read halfway between early and
# late arrival as the clock report and sign-off read them.
proc slow_mean {clock} {
  ::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] slow]
}

set core_mean [slow_mean core_clk]
set gap       [expr {$core_mean - [slow_mean cfg_clk]}]
set swapped   0
foreach inst [lsort -dictionary -decreasing [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match cfg_clk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  if {$gap >= -$latency_tolerance / 2.0} {
    break
  }
  set buffer [[ord::get_db_block] findInst $inst]
  $buffer swapMaster [[ord::get_db] findMaster $latency_buffer_fast]
  set gap [expr {$core_mean - [slow_mean cfg_clk]}]
  incr swapped
}
puts [format "eco: cfg_clk %d chain buffers to %s, %.1f ps from core_clk's mean arrival at SS" $swapped $latency_buffer_fast $gap]

# -----------------------------------------------------------------------------
# Repair where routed timing misses
# -----------------------------------------------------------------------------
# Repair runs where routed timing misses, hold lies under its margin, or a
# slew or capacitance limit is broken, and the router then mends the nets
# that changed.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set slew_faults [sta::max_slew_violation_count]
set cap_faults  [sta::max_capacitance_violation_count]
puts "eco: routed setup [sta::format_time $setup_slack 1] ps, hold [sta::format_time $hold_slack 1] ps, $slew_faults slew and $cap_faults capacitance faults"
if {$setup_slack < $setup_margin * 1e-12 || $hold_slack < $eco_hold_margin * 1e-12 || $slew_faults > 0 || $cap_faults > 0} {
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  if {$setup_slack < $setup_margin * 1e-12} {
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  }
  report_hold_classes eco $eco_hold_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $reports/eco_drc.rpt \
    -droute_end_iter      $route_iterations

  # The database is saved before extraction, which drops the router's patches.
  save_stage eco
  annotate_routed eco
  puts "eco: repaired setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance faults"
} else {
  save_stage eco
  file copy -force $results/route_detail.spef $results/eco.spef
}

report_stage eco
