# -----------------------------------------------------------------------------
# clock_levels.tcl
# core_clk tree cells and arrivals by level, one corner
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/clock_classes.tcl

proc fail {message} {
  puts "clock_levels: FAIL, $message"
  exit 1
}

foreach name {CLOCK_CORNER CLOCK_DATABASE CLOCK_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "no corner $corner"
}
foreach file [list $::env(CLOCK_DATABASE) $::env(CLOCK_SPEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_physical
read_timing [list $corner [dict get {slow SS typical TT fast FF} $corner]]
read_db $::env(CLOCK_DATABASE)
set_parasitics
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Levels from the clock port
# -----------------------------------------------------------------------------
# A level holds the buffers, inverters and clock gates whose input net is
# driven by the level above, and its arrival is the mid arrival at their
# inputs. The SRAM branch's driver and gates count in their levels.
set nets  [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
set level 0
while {[llength $nets] > 0} {
  set next     {}
  set arrivals {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      set arrival [pin_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] mid]
      if {$arrival eq "" || $arrival > 1e20} {
        fail "[$inst getName] has no clock arrival"
      }
      lappend arrivals $arrival
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    break
  }
  incr level
  puts [format "clock_levels: %s level %2d cells %5d mean input arrival %6.1f ps" \
    $corner $level [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

  # Trunk nets, those of the levels with few cells
  if {[llength $nets] <= 4} {
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
      set wire   [$net getWire]
      set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
      puts [format "clock_levels: %s net %s from %s, %d loads, %.1f um of wire" $corner [$net getName] $master $loads $length]
    }
  }
  set nets $next
}
if {$level == 0} {
  fail "core_clk drives no tree cell"
}
