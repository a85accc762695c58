# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew and port register arrival at one corner
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

set corner      $::env(CLOCK_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set port_window 30.0

read_physical
read_timing [list $corner $corner_code]
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------
# Clock, reset and scan enable ports carry no budget.
set skipped  {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}
set inputs   [lmap port [all_inputs] {
  expr {[get_full_name $port] in $skipped ? [continue] : $port}
}]
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

# -----------------------------------------------------------------------------
# Arrival at every register clock pin
# -----------------------------------------------------------------------------
set failures 0
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  set port_arrivals {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e20} {
        continue
      }
      lappend arrivals $arrival
      if {[get_full_name $register] in $port_registers} {
        lappend port_arrivals [list [get_full_name $pin] $arrival]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: $corner $clock has no register with a clock arrival"
    incr failures
    continue
  }
  set count [llength $arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set low   [tcl::mathfunc::min {*}$arrivals]
  set high  [tcl::mathfunc::max {*}$arrivals]

  set worst_pin    ""
  set worst_offset 0.0
  set outside      0
  foreach entry $port_arrivals {
    lassign $entry pin arrival
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin    $pin
    }
    if {abs($offset) > $port_window} {
      incr outside
      puts [format "clock_report: %s %s port register %s at %+.1f ps from the mean" $corner $clock $pin $offset]
    }
  }
  puts [format "clock_report: %s %s registers %d insertion %.1f / %.1f / %.1f ps (min / mean / max) skew %.1f ps" \
    $corner $clock $count $low $mean $high [expr {$high - $low}]]
  puts [format "clock_report: %s %s port registers %d, worst %+.1f ps (%s), %d beyond %.0f ps" \
    $corner $clock [llength $port_arrivals] $worst_offset $worst_pin $outside $port_window]
  incr failures $outside
}

if {$failures > 0} {
  puts "clock_report: $corner FAIL, $failures faults"
  exit 1
}
puts "clock_report: $corner PASS"
