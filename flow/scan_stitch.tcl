# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, and the scan_en tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/spares.odb

set block   [ord::get_db_block]
set library [ord::get_db]

# -----------------------------------------------------------------------------
# Clock domain of every scan flop
# -----------------------------------------------------------------------------
# The clock is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops(core_clk) {}
set flops(cfg_clk)  {}
set synchronizers(core_clk) {}
set synchronizers(cfg_clk)  {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_to}x* [[$inst getMaster] getName]]} {
    continue
  }

  # Spare flops stay off the chains, with every input tied low.
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  if {[regexp {^u_(core|cfg)_reset\.stage([123])} [$inst getName]]} {
    lappend synchronizers($clock) $inst
  } else {
    lappend flops($clock) $inst
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Flops are taken in a serpentine over bands of rows, so that each chain
# covers one compact stretch of the core.
set band_height [ord::microns_to_dbu 10.8]

proc serpentine {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Synchronizer stages lead their chain in order, so no chain ends on a first stage.
proc synchronizer_order {insts} {
  return [lsort -command {apply {{a b} {
    string compare [$a getName] [$b getName]
  }}} $insts]
}

puts "scan_stitch: $spare_flops spare flops left off the chains"

set core_order [serpentine $flops(core_clk)]
set core_count [llength $core_order]
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $scan_core_chains}]
  set last  [expr {($chain + 1) * $core_count / $scan_core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lset chains 0 [concat [synchronizer_order $synchronizers(core_clk)] [lindex $chains 0]]
lappend chains [concat [synchronizer_order $synchronizers(cfg_clk)] [serpentine $flops(cfg_clk)]]

if {[llength $chains] != $scan_chains} {
  error "scan_stitch: [llength $chains] chains, not $scan_chains"
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# scan_out stands tied low in the netlist: its port leaves the tie net and
# takes the last flop's output.
set tie_nets {}
set index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $tie
  }
  $scan_out connect $previous
  puts [format "scan_stitch: chain %2d  %5d flops  from %s" $index [llength $chain] [[lindex $chain 0] getName]]
  incr index
}

# Tie cells and nets left without a load are removed.
foreach net [lsort -unique $tie_nets] {
  if {[$net getBTermCount] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# scan_en buffer tree
# -----------------------------------------------------------------------------
# Leaf buffers drive nearby SE pins in serpentine order, branch buffers drive
# the leaves, and one root buffer at the port drives the branches.
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master   [$library findMaster BUFx4_ASAP7_75t_R]
set branch_master [$library findMaster BUFx6f_ASAP7_75t_R]
set root_master   [$library findMaster BUFx12f_ASAP7_75t_R]

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc drive_group {master name iterms} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[centre $iterms]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc serpentine_iterms {iterms} {
  global band_height
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Buffers and inverter pairs that placement put on scan_en are taken out
# first, so the tree is built whole.
proc scan_enable_sinks {net parity} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $name kind]} {
      set output [[$inst findITerm Y] getNet]
      set next   [expr {$kind eq "INV" ? !$parity : $parity}]
      lappend sinks {*}[scan_enable_sinks $output $next]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$parity} {
      error "scan_stitch: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set sinks [scan_enable_sinks $scan_enable 0]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable
}
set sinks [serpentine_iterms $sinks]
set leaves {}
for {set first 0} {$first < [llength $sinks]} {incr first $scan_leaf_fanout} {
  set group [lrange $sinks $first [expr {$first + $scan_leaf_fanout - 1}]]
  lappend leaves [drive_group $leaf_master scan_en_leaf_[llength $leaves] $group]
}
set branches {}
for {set first 0} {$first < [llength $leaves]} {incr first $scan_branch_fanout} {
  set group [lrange $leaves $first [expr {$first + $scan_branch_fanout - 1}]]
  lappend branches [drive_group $branch_master scan_en_branch_[llength $branches] $group]
}
set root [drive_group $root_master scan_en_root $branches]
$root connect $scan_enable
lassign [[$block findBTerm scan_en] getFirstPinLocation] found x y
[$root getInst] setLocation $x [expr {$y - [ord::microns_to_dbu 4.0]}]

puts "scan_stitch: scan_en drives [llength $sinks] pins through [llength $leaves] leaves and [llength $branches] branches"

save_stage scan_stitch
