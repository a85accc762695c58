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
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# ahead of their registers, so their clock pins wait outside until the
# register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst
  $pin disconnect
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
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own at its clock pin, driven from the branch
# that feeds the leaf buffer of its nearest read data register, so it arrives
# with those registers and loads no leaf.
set library [ord::get_db]
foreach inst $sram_clocks {
  regsub {\.u_macro$} [$inst getName] {} wrapper
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach flop [get_cells -quiet [string map {\\ {}} $wrapper].rdata*] {
    set db_flop [sta::sta_to_db_inst $flop]
    lassign [[$db_flop findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $db_flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no read data register beside [$inst getName]"
  }
  set leaf   [[$best findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  if {[$driver findITerm A] eq "NULL"} {
    error "cts: the clock of [$best getName] comes from [$driver getName], not from a tree buffer"
  }
  set branch [[$driver findITerm A] getNet]
  set name   [string map {\\ {} [ _ ] _ . _} $wrapper]_clock
  set buffer [odb::dbInst_create $block [$library findMaster $sram_clock_buffer] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock_tree: [$inst getName] on [$branch getName], beside the leaf of [$driver getName]"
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
