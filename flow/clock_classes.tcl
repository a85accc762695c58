# -----------------------------------------------------------------------------
# clock_classes.tcl
# Clock arrival by register class and SRAM branch load
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Gate above a clock net
# -----------------------------------------------------------------------------
# The walk goes up through buffers and inverters to the first clock gate, or
# to the port, which makes the register free.
proc clock_gate_above {net} {
  global clock_gate_cache
  set name [$net getName]
  if {[info exists clock_gate_cache($name)]} {
    return $clock_gate_cache($name)
  }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set gate [clock_gate_above [[$inst findITerm A] getNet]]
    }
  }
  set clock_gate_cache($name) $gate
  return $gate
}

# -----------------------------------------------------------------------------
# Class of one register
# -----------------------------------------------------------------------------
# Gates are grouped by name with their indices taken out, so that the 96
# register file entries form one group and each SRAM wrapper's bank another.
proc clock_class {inst_name clock_pin} {
  if {[string match u_pass_through.stage1* $inst_name]} {
    return pass_through_stage1
  }
  if {[string match u_pass_through.data_out* $inst_name]} {
    return pass_through_stage2
  }
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set gate [clock_gate_above $net]
  if {$gate eq ""} {
    return free
  }
  regsub -all {\\?\[[0-9]+\\?\]} $gate {[*]} group
  regsub {\.u_icg$} $group {} group
  return "gated $group"
}

# -----------------------------------------------------------------------------
# Mean arrival of each class
# -----------------------------------------------------------------------------
# side is max or min, the late or early rising arrival at the clock pins, or
# mid, halfway between them, which is how sign-off reads a latency. With one
# corner loaded these are that corner's arrivals. The result holds core_clk's
# mean, its register count and each class's arrivals.
proc pin_arrival {pin side} {
  if {$side ne "mid"} {
    return [get_property $pin arrival_${side}_rise]
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_class_arrivals {side} {
  global clock_gate_cache
  array unset clock_gate_cache

  set found [dict create]
  set total 0.0
  set count 0
  foreach register [all_registers -clock core_clk -edge_triggered] {
    set name [get_full_name $register]
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [pin_arrival $pin $side]
      if {$arrival eq "" || $arrival > 1e20} {
        continue
      }
      dict lappend found [clock_class $name $pin] $arrival
      set total [expr {$total + $arrival}]
      incr count
    }
  }

  # SRAM clock pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend found sram_clock_pins [pin_arrival [get_pins [$inst getName]/clk] $side]
    }
  }

  # cfg_clk registers against core_clk's mean
  foreach register [all_registers -clock cfg_clk -edge_triggered] {
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [pin_arrival $pin $side]
      if {$arrival ne "" && $arrival < 1e20} {
        dict lappend found cfg_clk $arrival
      }
    }
  }
  return [list [expr {$total / $count}] $count $found]
}

proc report_clock_classes {label {side max} {limit 10.0}} {
  lassign [clock_class_arrivals $side] mean count found
  puts [format "clock_classes %s: core_clk %d registers, mean %.1f ps (%s arrival)" $label $count $mean $side]
  set outside 0
  foreach class [lsort [dict keys $found]] {
    set values [dict get $found $class]
    set class_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$class_mean - $mean}]
    set flag ""
    if {abs($offset) > $limit && $class ne "sram_clock_pins"} {
      set flag " beyond $limit ps"
      incr outside
    }
    puts [format "clock_classes %s: %-60s %6d  mean %6.1f  offset %+6.1f ps%s" \
      $label $class [llength $values] $class_mean $offset $flag]
  }
  puts [format "clock_classes %s: %d register classes beyond %.0f ps of the mean" $label $outside $limit]
  return $outside
}

# -----------------------------------------------------------------------------
# Load of the net that feeds the SRAM clock driver
# -----------------------------------------------------------------------------
# The feed net's siblings are the other nets driven from the net above it.
proc net_capacitance {net_name} {
  with_output_to_variable text [list report_net $net_name]
  if {![regexp {Total capacitance:\s*([0-9.]+)-([0-9.]+)} $text -> low high]} {
    error "clock_classes: no capacitance for $net_name in report_net"
  }
  return $high
}

# Ratio of the feed's load to its siblings' mean, or to its own load before
# the driver where it has no siblings, such as the trunk, which drives every
# register and so moves none against another.
proc sram_feed_load {driver feed_before} {
  set feed  [[$driver findITerm A] getNet]
  set above [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  set siblings {}
  foreach iterm [$above getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] ne [$feed getName]} {
      lappend siblings [net_capacitance [[$output getNet] getName]]
    }
  }
  set feed_load [net_capacitance [$feed getName]]
  if {[llength $siblings] > 0} {
    set reference [expr {[tcl::mathop::+ {*}$siblings] / [llength $siblings]}]
    set against   "mean of [llength $siblings] siblings"
  } else {
    set reference $feed_before
    set against   "its load before the driver"
  }
  return [list [expr {$feed_load / $reference}] $feed_load $reference $against]
}

proc report_sram_branch {label driver_name feed_before limit} {
  set driver [[ord::get_db_block] findInst $driver_name]
  if {$driver eq "NULL"} {
    error "clock_classes: no SRAM clock driver $driver_name"
  }
  lassign [sram_feed_load $driver $feed_before] ratio feed_load reference against
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  puts [format "clock_classes %s: SRAM feed %s %.1f fF against %.1f fF, %s, ratio %.2f %s" \
    $label [[[$driver findITerm A] getNet] getName] $feed_load $reference $against $ratio $verdict]
  return [expr {$verdict eq "PASS" ? 0 : 1}]
}

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------
# Clock, reset and scan enable ports carry no budget.
proc port_register_names {} {
  set skipped {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}
  set inputs  [lmap port [all_inputs] {
    expr {[get_full_name $port] in $skipped ? [continue] : $port}
  }]
  set names {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    lappend names [get_full_name $cell]
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    lappend names [get_full_name $cell]
  }
  return [lsort -unique $names]
}

# Worst core_clk port register against the mean of the class report
proc report_port_registers {label side window} {
  lassign [clock_class_arrivals $side] mean count found
  set core_registers [lmap cell [all_registers -clock core_clk -edge_triggered] {get_full_name $cell}]
  set worst_offset 0.0
  set worst_name   ""
  set outside      0
  foreach name [port_register_names] {
    set pins [get_pins -quiet $name/CLK]
    if {[llength $pins] == 0 || $name ni $core_registers} {
      continue
    }
    set arrival [pin_arrival $pins $side]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_name   $name
    }
    if {abs($offset) > $window} {
      incr outside
    }
  }
  puts [format "clock_classes %s: worst port register %+.1f ps (%s), %d beyond %.0f ps" \
    $label $worst_offset $worst_name $outside $window]
  return $outside
}

# -----------------------------------------------------------------------------
# Offsets on the current estimate
# -----------------------------------------------------------------------------
# How far the SRAM clock pins come ahead of the register mean, and how far a
# class lies from it, on a fresh placement estimate.
proc sram_clock_offset {side} {
  estimate_parasitics -placement
  lassign [clock_class_arrivals $side] mean count found
  set values [dict get $found sram_clock_pins]
  return [expr {$mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Offsets of the SRAM clock pins at each loaded corner, from mid arrivals
# as sign-off reads them: the registers through the constraints' own
# latency measure, the macro pins from their reported arrivals.
proc sram_corner_offsets {} {
  set ::clock_tree_built 1
  set offsets [dict create]
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set sum   0.0
    set count 0
    dict for {pin latency} $pins {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      set sum [expr {$sum + $latency}]
      incr count
    }
    set sram_sum 0.0
    set sram_count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins [$inst getName]/clk]]
      if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "clock_classes: no $corner arrival at [$inst getName]/clk"
      }
      set sram_sum [expr {$sram_sum + ($early + $late) / 2.0}]
      incr sram_count
    }
    dict set offsets $corner [expr {$sum / $count - $sram_sum / $sram_count}]
  }
  return $offsets
}

proc class_offset {class side} {
  estimate_parasitics -placement
  lassign [clock_class_arrivals $side] mean count found
  set values [dict get $found $class]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
}

# Tree buffers that clock only the class's registers, below the trunk
proc class_tree_buffers {class skipped} {
  global clock_gate_cache
  array unset clock_gate_cache
  set total   [dict create]
  set members [dict create]
  set handles [dict create]
  foreach register [all_registers -clock core_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin    [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
    set inside [expr {[clock_class [get_full_name $register] $pin] eq $class}]
    set net    [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set name   [$buffer getName]
      if {![string match BUF* [[$buffer getMaster] getName]] || $name in $skipped} {
        break
      }
      dict incr total $name
      if {$inside} {
        dict incr members $name
      }
      dict set handles $name $buffer
      set net [[$buffer findITerm A] getNet]
    }
  }
  set private {}
  dict for {name count} $members {
    if {$count == [dict get $total $name]} {
      lappend private [dict get $handles $name]
    }
  }
  return $private
}

# -----------------------------------------------------------------------------
# Mean late arrival of a clock at its registers
# -----------------------------------------------------------------------------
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
