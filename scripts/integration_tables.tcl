# -----------------------------------------------------------------------------
# integration_tables.tcl
# Outline, insertion, skew and clock tree arcs, one corner
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/clock_classes.tcl

proc fail {message} {
  puts "integration_tables: FAIL, $message"
  exit 1
}

foreach name {CLOCK_CORNER CLOCK_DATABASE CLOCK_SPEF VIEWS_DIR SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "no corner $corner"
}
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set model       $::env(VIEWS_DIR)/lielupe_ce_func_[string tolower $corner_code].lib
foreach file [list $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF) $model] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_physical
read_timing [list $corner $corner_code]
read_db $::env(CLOCK_DATABASE)
set_parasitics
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------
set port_registers [port_register_names]

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------
# all_registers -clock leaves out a register that neither clock reaches, so
# each one is looked for here. Only the spare flops, whose clock is tied low,
# may be unclocked.
set clocked [dict create]
foreach clock {core_clk cfg_clk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set clocked [get_full_name $register] $clock
  }
}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  if {![dict exists $clocked $name] && ![string match $spare_prefix* $name]} {
    fail "$corner $name has no clock arrival"
  }
}

# Mid arrivals, halfway between early and late, as the clock report and
# sign-off read a latency. The mean is the registers' alone, as in the clock
# report and the port budgets. The minimum, maximum and skew also count the
# SRAM clock pins, because the chip sees their insertion too.
set row          $corner_code
set worst_offset 0.0
set worst_clock  ""
set worst_pin    ""
foreach clock {core_clk cfg_clk} {
  set arrivals          {}
  set register_arrivals {}
  set port_arrivals     {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set macro [[[sta::sta_to_db_inst $register] getMaster] isBlock]
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [pin_arrival $pin mid]
      if {$arrival eq "" || $arrival > 1e20} {
        fail "$corner [get_full_name $pin] has no clock arrival"
      }
      lappend arrivals $arrival
      if {!$macro} {
        lappend register_arrivals $arrival
      }
      if {[get_full_name $register] in $port_registers} {
        lappend port_arrivals [list [get_full_name $pin] $arrival]
      }
    }
  }
  if {[llength $register_arrivals] == 0 || [llength $port_arrivals] == 0} {
    fail "$corner $clock has no register or no port register"
  }
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  foreach entry $port_arrivals {
    lassign $entry pin arrival
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst_offset) || $worst_pin eq ""} {
      set worst_offset $offset
      set worst_clock  $clock
      set worst_pin    $pin
    }
  }
  append row [format "  %.1f / %.1f / %.1f  %.1f" $low $mean $high [expr {$high - $low}]]
  puts [format "integration_tables: %s %s registers %d, SRAM clock pins %d, port registers %d" \
    $corner_code $clock [llength $register_arrivals] \
    [expr {[llength $arrivals] - [llength $register_arrivals]}] [llength $port_arrivals]]
}
append row [format "  %+.1f (%s)" $worst_offset $worst_clock]
puts "integration_tables: $corner_code worst port register $worst_pin"

# -----------------------------------------------------------------------------
# Clock tree arcs of the timing model
# -----------------------------------------------------------------------------
# The model is read as text because the place-and-route session links the
# block's netlist, not its model. The first rising value is at zero slew.
set channel [open $model]
set text    [read $channel]
close $channel

set arcs $corner_code
foreach clock {core_clk cfg_clk} {
  if {![regexp -indices "pin\\(\"$clock\"\\)" $text found]} {
    fail "$model has no pin $clock"
  }
  set start [lindex $found 1]
  if {[regexp -indices -start $start {\n\s*pin\(} $text next]} {
    set block [string range $text $start [lindex $next 0]]
  } else {
    set block [string range $text $start end]
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp $pattern $block all template table]} {
      fail "$model has no rising $type on $clock"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
    if {![regexp $pattern $text all index]} {
      fail "$model has no template $template"
    }
    if {[lindex [split $index ,] 0] != 0} {
      fail "$model template $template starts at slew [lindex [split $index ,] 0], not 0"
    }
    lappend values [format "%.2f" [lindex [split $table ,] 0]]
  }
  append arcs "  [join $values { / }]"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set top    [ord::get_db_block]
set scale  [expr {double([$top getDbUnitsPerMicron])}]
set die    [$top getDieArea]
set core   [$top getCoreArea]
set die_width   [expr {[$die dx] / $scale}]
set die_height  [expr {[$die dy] / $scale}]
set core_width  [expr {[$core dx] / $scale}]
set core_height [expr {[$core dy] / $scale}]
set offsets [list \
  [expr {([$core xMin] - [$die xMin]) / $scale}] [expr {([$core yMin] - [$die yMin]) / $scale}] \
  [expr {([$die xMax] - [$core xMax]) / $scale}] [expr {([$die yMax] - [$core yMax]) / $scale}]]
if {$die_width <= 0 || $core_width <= 0} {
  fail "the database has no die or core area"
}
set outline [format "die %.2f x %.2f um, core %.2f x %.2f um, core offset %s um (west south east north), aspect %.3f (core)" \
  $die_width $die_height $core_width $core_height \
  [join [lmap offset $offsets {format %.2f $offset}] " "] [expr {$core_height / $core_width}]]

# -----------------------------------------------------------------------------
# Table rows
# -----------------------------------------------------------------------------
puts "integration_tables: outline $outline"
puts "integration_tables: insertion $row"
puts "integration_tables: arcs $arcs"
puts "integration_tables: $corner_code PASS"
