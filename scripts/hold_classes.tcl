# -----------------------------------------------------------------------------
# hold_classes.tcl
# Hold endpoints of a saved stage sorted by cause
# -----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
load_stage $::env(HOLD_DATABASE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Hold buffers out, for the state before repair
# -----------------------------------------------------------------------------
# An empty list would strip every buffer, the clock tree too, so it is refused.
set hold_buffers [lmap inst [$block getInsts] {
  expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]
puts "hold_classes: [llength $hold_buffers] hold buffers in the database"
if {[info exists ::env(HOLD_STRIP)] && $::env(HOLD_STRIP)} {
  if {[llength $hold_buffers] == 0} {
    puts "hold_classes: FAIL nothing to strip"
    exit 1
  }
  remove_buffers {*}$hold_buffers
  puts "hold_classes: stripped [llength $hold_buffers] hold buffers"
}

# -----------------------------------------------------------------------------
# Endpoints by cause
# -----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}
foreach corner $::timing_corners {
  report_hold_classes [file rootname [file tail $::env(HOLD_DATABASE)]] $::env(HOLD_MARGIN) $corner
}
