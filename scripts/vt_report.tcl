# -----------------------------------------------------------------------------
# vt_report.tcl
# Vt mix and typical leakage of a netlist or layout
# -----------------------------------------------------------------------------

set root   [file dirname [file dirname [file normalize [info script]]]]
set design $::env(VT_DESIGN)
set output $::env(VT_OUTPUT)
set top    [expr {[info exists ::env(VT_TOP)] ? $::env(VT_TOP) : "lielupe_ce"}]

file mkdir $output
foreach name {RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)]} {
    set ::env($name) $output
  }
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source $root/flow/setup.tcl

set slvt_max 0.28
set rvt_min  0.30

# -----------------------------------------------------------------------------
# Views and the design at the typical corner
# -----------------------------------------------------------------------------
read_physical
read_timing {typical TT}
switch -glob $design {
  *.odb   { read_db $design }
  *.def   { read_def $design }
  *.v     { read_verilog $design
            link_design $top }
  default { puts "vt_report: $design is no netlist, DEF or database"
            exit 1 }
}
if {[info exists ::env(VT_SDC)] && $::env(VT_SDC) ne ""} {
  read_sdc $::env(VT_SDC)
}

# -----------------------------------------------------------------------------
# Cells by flavor
# -----------------------------------------------------------------------------
# Taps, fillers and decaps carry no logic, so they are left out; counting them
# as RVT would flatter the mix.
set counts [dict create SL 0 L 0 R 0]
set macros   0
set physical 0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown $name
  }
}
set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]

puts [format "vt_report: %d cells, %d macros and %d taps, fillers and decaps apart" $cells $macros $physical]
foreach {flavor label} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavor]
  set share [expr {$cells > 0 ? double($count) / $cells : 0.0}]
  set share_$flavor $share
  puts [format "vt_report: %-4s %7d  %5.1f%%" $label $count [expr {100 * $share}]]
}

# -----------------------------------------------------------------------------
# Leakage at TT
# -----------------------------------------------------------------------------
report_power -digits 6 > $output/power.txt
set leakage [dict create]
set source [open $output/power.txt]
while {[gets $source line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak total]} {
    dict set leakage $group $leak
  }
}
close $source

set missing [lmap group {Sequential Combinational Clock Macro Total} {
  expr {[dict exists $leakage $group] && [string is double -strict [dict get $leakage $group]] ? [continue] : $group}
}]
if {[llength $missing] > 0} {
  puts "vt_report: report_power gave no leakage for [join $missing {, }], see $output/power.txt"
  exit 1
}
set cell_leakage [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
puts [format "vt_report: TT leakage %.2f uW in cells, %.2f uW in macros, %.2f uW in all" \
  [expr {1e6 * $cell_leakage}] [expr {1e6 * [dict get $leakage Macro]}] [expr {1e6 * [dict get $leakage Total]}]]

# -----------------------------------------------------------------------------
# Limits of the specification
# -----------------------------------------------------------------------------
set failed 0
if {$cells == 0 || [llength $unknown] > 0} {
  puts "vt_report: FAIL cells, $cells counted, [llength $unknown] of no known flavor [lrange [lsort -unique $unknown] 0 4]"
  incr failed
}
if {$share_SL > $slvt_max} {
  puts [format "vt_report: FAIL slvt, %.1f%% of cells, at most %.0f%%" [expr {100 * $share_SL}] [expr {100 * $slvt_max}]]
  incr failed
}
if {$share_R < $rvt_min} {
  puts [format "vt_report: FAIL rvt, %.1f%% of cells, at least %.0f%%" [expr {100 * $share_R}] [expr {100 * $rvt_min}]]
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "vt_report: Vt mix within the limits"
exit 0
