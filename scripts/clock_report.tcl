# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew and port register arrival at one corner
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/clock_classes.tcl

set corner      $::env(CLOCK_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set port_window $clock_port_window

read_physical
read_timing [list $corner $corner_code]
read_db $::env(CLOCK_DATABASE)
set_parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------
set port_registers [port_register_names]

# -----------------------------------------------------------------------------
# Arrival at every register clock pin
# -----------------------------------------------------------------------------
# Mid arrivals, halfway between early and late, as sign-off reads a latency.
set failures 0
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  set port_arrivals {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [pin_arrival $pin mid]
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

# -----------------------------------------------------------------------------
# Register classes and the SRAM clock pins
# -----------------------------------------------------------------------------
# Classes and the SRAM offset take mid arrivals, as sign-off reads a latency.
# The class limit binds at SS. The SRAM offset has a target at FF and a
# window at SS.
set outside [report_clock_classes $corner mid $class_limit]
if {$corner eq "slow"} {
  incr failures $outside
}
lassign [clock_class_arrivals mid] mean count found
set sram_values [dict get $found sram_clock_pins]
set sram_offset [expr {$mean - [tcl::mathop::+ {*}$sram_values] / [llength $sram_values]}]
set verdict     ""
if {$corner eq "fast"} {
  set verdict [expr {abs($sram_offset - $sram_offset_target) <= $sram_offset_tolerance ? "PASS" : "FAIL"}]
  set rule    [format "target %.0f +- %.0f ps" $sram_offset_target $sram_offset_tolerance]
} elseif {$corner eq "slow"} {
  lassign $sram_offset_window low high
  set verdict [expr {$sram_offset >= $low && $sram_offset <= $high ? "PASS" : "FAIL"}]
  set rule    [format "window %.0f to %.0f ps" $low $high]
} else {
  set rule "no target"
}
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "clock_report: %s SRAM clock pins %.1f ps ahead of the register mean, %s %s" $corner $sram_offset $rule $verdict]

if {$failures > 0} {
  puts "clock_report: $corner FAIL, $failures faults"
  exit 1
}
puts "clock_report: $corner PASS"
