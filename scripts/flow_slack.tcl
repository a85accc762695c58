# -----------------------------------------------------------------------------
# flow_slack.tcl
# Flow's worst setup and hold at one corner and mode
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

set corner      $::env(SLACK_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set mode        $::env(SLACK_MODE)

# -----------------------------------------------------------------------------
# Final database, one corner, extraction before constraints
# -----------------------------------------------------------------------------
# One corner a session, as sign-off times it, so that the port reference is
# the register at this corner's own mean.
read_physical
read_timing [list $corner $corner_code]
read_db $::env(SLACK_DATABASE)
set_parasitics
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set pass_inputs [get_ports {pt_in[*]}]
foreach {label side args} [list setup max {} hold min {} pass_through_hold min [list -from $pass_inputs]] {
  lassign [worst_path $side {*}$args] slack start end
  if {$slack eq ""} {
    puts "flow_slack: $mode $corner_code $label none"
    exit 1
  }
  puts [format "flow_slack: %s %s %s %+.1f ps %s -> %s" $mode $corner_code $label $slack $start $end]
}
