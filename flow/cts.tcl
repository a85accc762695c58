# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins and timing repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/place_detail.odb

set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock gates off the tree
# -----------------------------------------------------------------------------
# The tree builder would put each SRAM on a macro tree of its own, clocked
# ahead of its registers, so the gate that drives the macro's clock pin waits
# outside with its output net intact until the register tree stands.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set gate_net [[$inst findITerm clk] getNet]
  if {$gate_net eq "NULL"} {
    error "cts: the clock pin of [$inst getName] is open"
  }
  set gate [[$gate_net getFirstOutput] getInst]
  if {[[$gate getMaster] getName] ne $sram_clock_gate} {
    error "cts: [$inst getName] is clocked by [$gate getName], not by a $sram_clock_gate"
  }
  $gate_net setSigType CLOCK
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $inst $gate]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf               $clock_root_buffer \
  -buf_list               $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size   $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# -----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# -----------------------------------------------------------------------------
# Each SRAM's gate takes its clock sram_clock_levels above the leaf of its
# wrapper's read data gate. The gate is slower than a tree buffer, and the
# SRAM's 50 ps hold at its inputs wants the macro clock ahead of the registers
# that launch into it, so it hangs above the leaf buffer and loads no leaf.
foreach pair $sram_gates {
  lassign $pair inst gate
  regsub {\.u_macro$} [$inst getName] {} wrapper
  set read_gate [$block findInst $wrapper.u_read_gate.u_icg]
  if {$read_gate eq "NULL"} {
    error "cts: no read data gate in $wrapper"
  }
  set net [[$read_gate findITerm CLK] getNet]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm A] eq "NULL"} {
      error "cts: the clock of $wrapper comes from [$driver getName], not from a tree buffer"
    }
    set net [[$driver findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $net

  # The RTL's one-drive gate left the macro clock at 385 ps of slew at SS,
  # so the gate is resized and moved beside the macro's clock pin.
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_sized]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts "clock_tree: [$gate getName] on [$net getName], $sram_clock_levels levels above the read data gate"
}

# -----------------------------------------------------------------------------
# Scan chains in leaf order
# -----------------------------------------------------------------------------
if {$scan_leaf_order} {
  source [file dirname [info script]]/scan_order.tcl
}

# -----------------------------------------------------------------------------
# cfg_clk latency matched to core_clk
# -----------------------------------------------------------------------------
# Paths between the clocks see both trees, so the shorter cfg_clk tree gets
# delay buffers at its root until its mean arrival at the registers meets
# core_clk's.
proc mean_arrival {clock} {
  set sum   0.0
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e20} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

set library      [ord::get_db]
set delay_master [$library findMaster $latency_buffer]
set cfg_port [$block findBTerm cfg_clk]
lassign [$cfg_port getFirstPinLocation] found port_x port_y
estimate_parasitics -placement
set gap [expr {[mean_arrival core_clk] - [mean_arrival cfg_clk]}]
set stage 0
while {$gap > $latency_tolerance && $stage < $latency_stages_max} {
  set root   [$cfg_port getNet]
  set buffer [odb::dbInst_create $block $delay_master cfg_clk_delay_$stage]
  set net    [odb::dbNet_create $block cfg_clk_delay_${stage}_net]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $port_x [expr {$port_y - [ord::microns_to_dbu [expr {2.0 + 0.54 * $stage}]]}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_arrival core_clk] - [mean_arrival cfg_clk]}]

  # A last buffer that leaves the arrivals further apart than before comes out again.
  if {-$gap > $previous} {
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set gap [expr {[mean_arrival core_clk] - [mean_arrival cfg_clk]}]
    break
  }
  incr stage
}
puts [format "clock_tree: cfg_clk delayed by %d buffers, %.1f ps from core_clk's mean arrival" $stage $gap]

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the SDC reads once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_timing -setup -skip_pin_swap
report_hold_classes cts $hold_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_stage cts
