# -----------------------------------------------------------------------------
# metal_eco.tcl
# Metal-only ECO on spare cells of the released layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set step_start [clock milliseconds]

proc step_done {name} {
  global step_start
  set now [clock milliseconds]
  puts [format "metal_eco: step %-14s %7.1f s" $name [expr {($now - $step_start) / 1000.0}]]
  set step_start $now
}

proc refuse {line_number message} {
  puts "metal_eco: refused [file tail $::env(ECO_PATCH)] line $line_number: $message"
  exit 1
}

proc report_timing_summary {label} {
  set slow [sta::find_corner slow]
  set fast [sta::find_corner fast]
  puts [format "metal_eco: %-6s setup slow worst %8s tns %9s  hold fast worst %8s tns %9s" $label \
    [sta::format_time [sta::worst_slack_scene $slow max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] \
    [sta::format_time [sta::worst_slack_scene $fast min] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]]
}

# -----------------------------------------------------------------------------
# Released database, constraints and parasitics
# -----------------------------------------------------------------------------
load_stage $::env(ECO_START)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints_on_wires metal_eco

set block   [ord::get_db_block]
set library [ord::get_db]
step_done load

report_timing_summary before

# -----------------------------------------------------------------------------
# Spare kinds
# -----------------------------------------------------------------------------
# A spare is known by its name and its cluster's master for that kind, so a
# logic cell renamed to look like one is still refused.
set spare_kinds {}
foreach {master count} $spare_cluster {
  regsub {x[0-9p]+f?_ASAP7_75t_[RLS]+$} $master {} kind
  dict set spare_kinds [string tolower $kind] $master
}
set spare_pattern "^${spare_prefix}(\[bc\]\[0-9\]+_\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$"

proc spare_cluster_of {inst} {
  global spare_kinds spare_pattern
  if {![regexp $spare_pattern [$inst getName] -> cluster kind]} {
    return ""
  }
  if {![dict exists $spare_kinds $kind]} {
    return ""
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
    return ""
  }
  return $cluster
}

# A spare is in use once its dont_touch is clear (combinational cells), an
# input leaves its cluster's tie net or its output carries a net.
proc spare_use {inst cluster} {
  global spare_prefix scan_flop_to
  set tie_name ${spare_prefix}${cluster}_tie
  if {![string match ${scan_flop_to}* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    return "its dont_touch is clear"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne $tie_name} {
        return "input [$mterm getName] is off $tie_name"
      }
    } elseif {$net ne "NULL"} {
      return "output [$mterm getName] drives [$net getName]"
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Patch check
# -----------------------------------------------------------------------------
# Every line is checked against the database, and against the lines before
# it, before the first edit, so a refused patch leaves nothing changed.
set patch [open $::env(ECO_PATCH)]
set line_number 0
set edits {}
set used  {}
set new_nets {}
set pin_state [dict create]

proc find_pin {line_number token} {
  global block
  set cut [string last / $token]
  if {$cut <= 0} {
    refuse $line_number "$token is not INSTANCE/PIN"
  }
  set inst_name [string range $token 0 [expr {$cut - 1}]]
  set pin_name  [string range $token [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $line_number "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $line_number "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $line_number "$token is a supply pin"
  }
  return $iterm
}

proc check_spare_named {line_number inst} {
  global used
  if {[spare_cluster_of $inst] ne "" && ![dict exists $used [$inst getName]]} {
    refuse $line_number "spare [$inst getName] is edited without a use line"
  }
}

proc current_net {iterm} {
  global pin_state
  set key [$iterm getId]
  if {[dict exists $pin_state $key]} {
    return [dict get $pin_state $key]
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

while {[gets $patch line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set command [lindex $words 0]
  switch -- $command {
    use {
      if {[llength $words] != 2} {
        refuse $line_number "use takes one instance"
      }
      set name [lindex $words 1]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        refuse $line_number "no instance $name"
      }
      set cluster [spare_cluster_of $inst]
      if {$cluster eq ""} {
        refuse $line_number "$name ([[$inst getMaster] getName]) is not a spare cell"
      }
      if {[dict exists $used $name]} {
        refuse $line_number "spare $name is named twice"
      }
      set reason [spare_use $inst $cluster]
      if {$reason ne ""} {
        refuse $line_number "spare $name is already in use: $reason"
      }
      dict set used $name $cluster
      lappend edits [list use $inst]
    }
    net {
      if {[llength $words] != 2} {
        refuse $line_number "net takes one name"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
        refuse $line_number "net $name exists already"
      }
      lappend new_nets $name
      lappend edits [list net $name]
    }
    connect {
      if {[llength $words] != 3} {
        refuse $line_number "connect takes INSTANCE/PIN and a net"
      }
      set iterm [find_pin $line_number [lindex $words 1]]
      check_spare_named $line_number [$iterm getInst]
      set name [lindex $words 2]
      set net  [$block findNet $name]
      if {$net eq "NULL" && $name ni $new_nets} {
        refuse $line_number "no net $name"
      }
      if {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [string match ${spare_prefix}*_tie $name])} {
        refuse $line_number "net $name is a supply or spare tie net"
      }
      set held [current_net $iterm]
      if {$held ne ""} {
        refuse $line_number "[lindex $words 1] is on $held, disconnect it first"
      }
      dict set pin_state [$iterm getId] $name
      lappend edits [list connect $iterm $name]
    }
    disconnect {
      if {[llength $words] != 2} {
        refuse $line_number "disconnect takes INSTANCE/PIN"
      }
      set iterm [find_pin $line_number [lindex $words 1]]
      check_spare_named $line_number [$iterm getInst]
      if {[current_net $iterm] eq ""} {
        refuse $line_number "[lindex $words 1] has no net"
      }
      dict set pin_state [$iterm getId] ""
      lappend edits [list disconnect $iterm]
    }
    default {
      refuse $line_number "unknown command $command"
    }
  }
}
close $patch

if {[dict size $used] == 0} {
  refuse $line_number "the patch uses no spare"
}
puts "metal_eco: patch [file tail $::env(ECO_PATCH)] accepted, [dict size $used] spares, [llength $new_nets] new nets, [llength $edits] lines"
step_done check

# -----------------------------------------------------------------------------
# Cells before the edits
# -----------------------------------------------------------------------------
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc wire_snapshot {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $wires
}

set cells_before [cell_snapshot]
set wires_before [wire_snapshot]
step_done snapshot

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $route_upper_from-$signal_layer_max $route_adjustment_upper

global_route -start_incremental

set touched {}
foreach edit $edits {
  lassign $edit command target name
  switch -- $command {
    use {
      $target setDoNotTouch 0
      puts "metal_eco: use [$target getName] ([[$target getMaster] getName])"
    }
    net {
      odb::dbNet_create $block $target
      puts "metal_eco: net $target"
    }
    connect {
      set net [$block findNet $name]
      $target connect $net
      lappend touched $name
      puts "metal_eco: connect [[$target getInst] getName]/[[$target getMTerm] getName] $name"
    }
    disconnect {
      set net [$target getNet]
      set name [$net getName]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $target disconnect
      $net setDoNotTouch $held
      lappend touched $name
      puts "metal_eco: disconnect [[$target getInst] getName]/[[$target getMTerm] getName] from $name"
    }
  }
}
set touched [lsort -unique $touched]
step_done edits

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [llength $touched] nets touched: [join $touched { }]"

global_route -end_incremental
step_done global_route

detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer    $signal_layer_max \
  -output_drc           $reports/metal_eco_drc.rpt \
  -droute_end_iter      $route_iterations \
  -verbose              1
step_done detailed_route

set drc_count 0
if {[file exists $reports/metal_eco_drc.rpt]} {
  set drc_report [open $reports/metal_eco_drc.rpt]
  foreach line [split [read $drc_report] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc_report
}
puts "metal_eco: router left $drc_count violations"
if {$drc_count > $metal_eco_drc_max} {
  puts "metal_eco: FAIL $drc_count router violations, at most $metal_eco_drc_max allowed"
  exit 1
}

# -----------------------------------------------------------------------------
# Cells and wires after routing
# -----------------------------------------------------------------------------
set cells_after [cell_snapshot]
set changed {}
if {[dict size $cells_after] != [dict size $cells_before]} {
  lappend changed "[dict size $cells_before] cells before, [dict size $cells_after] after"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend changed "$name {$state} became {[dict get $cells_after $name]}"
  }
}
if {[llength $changed] > 0} {
  foreach entry [lrange $changed 0 9] {
    puts "metal_eco: changed cell $entry"
  }
  puts "metal_eco: FAIL [llength $changed] cells placed, moved, sized, removed or swapped"
  exit 1
}
puts "metal_eco: [dict size $cells_after] cells with master, location, orientation and status unchanged"

set wires_after [wire_snapshot]
set rerouted {}
dict for {name shape} $wires_after {
  if {$name in $touched || $name in $new_nets} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape} {
    lappend rerouted $name
  }
}
puts "metal_eco: [llength $rerouted] untouched nets rerouted by the router: [join [lrange $rerouted 0 19] { }]"
step_done verify

# -----------------------------------------------------------------------------
# ECO views
# -----------------------------------------------------------------------------
# The DEF is written before extraction, which would drop the router's patches.
save_stage         lielupe_ce
write_verilog      $results/lielupe_ce.v
step_done views

annotate_routed lielupe_ce
report_timing_summary after
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      puts [format "metal_eco: %-24s setup %7.1f  hold %7.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
report_stage metal_eco
step_done timing

# -----------------------------------------------------------------------------
# GDS merge
# -----------------------------------------------------------------------------
exec $::env(PYTHON_EXE) [file dirname [info script]]/gds_merge.py $results/lielupe_ce.def $results/lielupe_ce.gds >@ stdout 2>@ stderr
step_done gds
