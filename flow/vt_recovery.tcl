# -----------------------------------------------------------------------------
# vt_recovery.tcl
# Slower threshold flavors by slack, to the Vt mix
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_physical
read_timing {slow SS fast FF typical TT}
read_db $results/eco.odb
read_sdc $::env(SDC_FILE)
set_parasitics
foreach corner $timing_corners {
  read_spef -corner $corner $results/eco.spef
}
read_constraints_on_wires vt_recovery

set block   [ord::get_db_block]
set library [ord::get_db]

# -----------------------------------------------------------------------------
# Vt counts and leakage
# -----------------------------------------------------------------------------
# Every standard cell counts, taps too, and the SRAMs do not.
proc flavor_counts {} {
  global block
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc report_mix {label} {
  global reports
  set counts [flavor_counts]
  set total  [tcl::mathop::+ {*}[dict values $counts]]
  set line [format "vt_recovery: %s cells %d, RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" $label $total \
    [dict get $counts R]  [expr {100.0 * [dict get $counts R] / $total}] \
    [dict get $counts L]  [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
  puts $line
  set report [open $reports/vt_recovery_$label.rpt w]
  puts $report $line
  close $report
  report_power -corner typical >> $reports/vt_recovery_$label.rpt
  report_power -corner typical
  return $counts
}

# Swaps keep the setup slack that the routed design had, up to a margin for
# sign-off's own extraction, and the hold slack up to the ECO's margin.
proc timing_met {} {
  global setup_keep hold_keep
  return [expr {[sta::worst_slack_cmd max] >= $setup_keep && [sta::worst_slack_cmd min] >= $hold_keep}]
}

set setup_keep [expr {min([sta::worst_slack_cmd max], $vt_setup_margin * 1e-12)}]
set hold_keep  [expr {min([sta::worst_slack_cmd min], $eco_hold_margin * 1e-12)}]

report_mix before
if {![timing_met]} {
  puts "vt_recovery: timing misses before recovery, setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
}

# -----------------------------------------------------------------------------
# Swaps by slack
# -----------------------------------------------------------------------------
# Cells are taken in order of their setup slack, most first, a batch at a time.
# A batch that breaks setup or hold at either corner is taken back and tried
# again at half its size. A smallest batch that still breaks timing is left
# as it was and passed over, and the search ends after vt_skip_max of those
# in a row.
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover {from to} {
  global block library vt_batch vt_batch_min vt_slack_floor vt_skip_max spare_prefix
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]

    # The clock trees keep their cells, so that skew stays as built. The SRAM
    # clock buffers and the cfg_clk delay chain are found by their clock nets.
    if {[string match ICG* $name] || [regexp {^clk(buf|load|net)} [$inst getName]]} {
      continue
    }

    # Spares keep their RVT cells, and dont_touch cells refuse the swap.
    if {[$inst isDoNotTouch] || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" target]} {
      continue
    }
    set master [$library findMaster $target]
    if {$master eq "NULL"} {
      continue
    }
    set slack [cell_slack $cell]
    if {$slack < $vt_slack_floor} {
      continue
    }
    lappend candidates [list $slack $inst $master]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "vt_recovery: [llength $candidates] candidates from $from to $to"

  set batch   $vt_batch
  set swapped 0
  set skipped 0
  set in_row  0
  set index   0
  while {$index < [llength $candidates] && $in_row < $vt_skip_max} {
    set chunk [lrange $candidates $index [expr {$index + $batch - 1}]]
    set undo {}
    foreach entry $chunk {
      lassign $entry slack inst master
      lappend undo [list $inst [$inst getMaster]]
      $inst swapMaster $master
    }
    if {[timing_met]} {
      incr swapped [llength $chunk]
      incr index   [llength $chunk]
      set in_row 0
      set batch [expr {min(2 * $batch, $vt_batch)}]
      continue
    }
    foreach entry $undo {
      lassign $entry inst master
      $inst swapMaster $master
    }
    if {$batch > $vt_batch_min} {
      set batch [expr {max($batch / 2, $vt_batch_min)}]
    } else {
      incr skipped [llength $chunk]
      incr index   [llength $chunk]
      incr in_row
    }
  }
  puts "vt_recovery: $swapped cells from $from to $to, $skipped passed over"
}

recover SL L
recover L  R

set counts [report_mix after]
set total  [tcl::mathop::+ {*}[dict values $counts]]
if {[dict get $counts SL] > $vt_slvt_max * $total || [dict get $counts R] < $vt_rvt_min * $total} {
  puts "vt_recovery: the Vt mix is not met"
}
puts "vt_recovery: setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"

save_stage vt_recovery
file copy -force $results/eco.spef $results/vt_recovery.spef
report_stage vt_recovery
