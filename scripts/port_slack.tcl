# -----------------------------------------------------------------------------
# port_slack.tcl
# Worst port slack of each interface at one corner
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file normalize [info script]]]/port_groups.tcl

proc fail {message} {
  puts "port_slack: FAIL, $message"
  exit 1
}

foreach name {PORT_CORNER PORT_DESIGN PORT_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(PORT_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "no corner $corner"
}
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set design      $::env(PORT_DESIGN)
foreach file [list $design $::env(PORT_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# -----------------------------------------------------------------------------
# Final layout with its extraction
# -----------------------------------------------------------------------------
# A database is timed by the session's own timer, a DEF by reading it afresh,
# so the two columns of the integration table come from one script.
read_physical
read_timing [list $corner $corner_code]
switch [file extension $design] {
  .odb    { read_db $design }
  .def    { read_def $design }
  default { fail "$design is neither a database (.odb) nor a DEF" }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitics
read_spef $::env(PORT_SPEF)

# -----------------------------------------------------------------------------
# Worst slack of each interface
# -----------------------------------------------------------------------------
# The resets carry a maximum delay and no hold check, so their hold is
# reported as not timed. Any other group without a timed path fails.
set source [file tail $design]
foreach group $port_groups {
  lassign $group interface direction patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    fail "$interface matches no port of $source"
  }
  set row [format "%-18s" $interface]
  foreach {check delay} {setup max hold min} {
    set worst [group_worst $direction $ports $delay]
    if {$worst eq "" && $interface eq "Resets" && $check eq "hold"} {
      append row [format "  %s %-24s" $check "not timed"]
      continue
    }
    if {$worst eq ""} {
      fail "$corner_code $interface has no timed $check path"
    }
    lassign $worst slack pin
    append row [format "  %s %8.1f %-15s" $check $slack $pin]
  }
  puts "port_slack: $corner_code $row"
}
puts "port_slack: $corner_code $source PASS"
