# -----------------------------------------------------------------------------
# model_pins.tcl
# Interface figures at the block pins, one corner
# -----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/port_groups.tcl

proc fail {message} {
  puts "model_pins: FAIL, $message"
  exit 1
}

foreach name {MODEL_SOURCE MODEL_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set source $::env(MODEL_SOURCE)
set corner $::env(MODEL_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "no corner $corner"
}
set corner_code [dict get {slow SS typical TT fast FF} $corner]
if {![file readable $source]} {
  fail "cannot read $source"
}
set label "$corner_code [file tail $source]"

# -----------------------------------------------------------------------------
# Timing model in a one-instance wrapper
# -----------------------------------------------------------------------------
# The wrapper's ports are named as the block's pins and wired straight to
# them, so the figures at its ports are those at the block's pins. The port
# list comes from the netlist view, because the model holds no Verilog.
if {[file extension $source] eq ".lib"} {
  set netlist $::env(MODEL_NETLIST)
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  set channel [open $netlist]
  set text    [read $channel]
  close $channel
  set declarations [regexp -all -line -inline {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text]
  if {[llength $declarations] == 0} {
    fail "$netlist declares no port"
  }
  set ports       {}
  set connections {}
  set lines       {}
  foreach {all direction range name} $declarations {
    lappend ports $name
    lappend connections ".$name\($name\)"
    lappend lines "  $direction $range$name;"
  }
  set wrapper $::env(MODEL_WORK)/lielupe_ce_chip.v
  file mkdir $::env(MODEL_WORK)
  set channel [open $wrapper w]
  puts $channel "module lielupe_ce_chip ([join $ports {, }]);"
  puts $channel [join $lines "\n"]
  puts $channel "  lielupe_ce u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_liberty $source
  read_verilog $wrapper
  link_design lielupe_ce_chip

  # The model's delay arcs carry no on-chip variation, so the chip's own
  # 5% is put on them, as the integration notes ask of the chip.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set model 1
} else {

  # ---------------------------------------------------------------------------
  # Full final layout with its extraction, for comparison with the model
  # ---------------------------------------------------------------------------
  source [file dirname $script_dir]/flow/setup.tcl
  read_physical
  read_timing [list $corner $corner_code]
  switch [file extension $source] {
    .odb    { read_db $source }
    .def    { read_def $source }
    default { fail "$source is neither a model (.lib), a database (.odb) nor a DEF" }
  }
  set_parasitics
  read_spef $::env(MODEL_SPEF)
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  set model 0
}

# -----------------------------------------------------------------------------
# Plain constraints at the pins
# -----------------------------------------------------------------------------
# Port delays of zero against the clock port, zero input slew and 4 fF
# loads, so that each figure reads against the clock edge at the pins.
set periods {core_clk 1017 cfg_clk 2034}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Worst figure of each interface
# -----------------------------------------------------------------------------
# Setup and hold are what each input needs before and after the clock edge.
# Clock-to-output gives the least early and the largest late figure.
proc interface_figures {interface direction ports clock period} {
  set setup [group_worst $direction $ports max]
  set hold  [group_worst $direction $ports min]
  if {$setup eq "" || $hold eq ""} {
    fail "$::label $interface has no timed setup or hold path"
  }
  set setup_slack [lindex $setup 0]
  set hold_slack  [lindex $hold 0]
  if {$direction eq "input"} {
    return [list "setup / hold" [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
  }
  return [list "clock-to-output" $hold_slack [expr {$period - $setup_slack}]]
}

set figures {}
foreach group $port_groups {
  lassign $group interface direction patterns
  if {$interface eq "Resets"} {
    continue
  }
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    fail "$interface matches no port"
  }
  set clock  [expr {[string match "AXI4-Lite*" $interface] ? "cfg_clk" : "core_clk"}]
  set period [dict get $periods $clock]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
  dict set figures $interface [list $direction $ports $clock $period]
}

foreach interface [dict keys $figures] {
  lassign [dict get $figures $interface] direction ports clock period
  lassign [interface_figures $interface $direction $ports $clock $period] kind first second
  set separator [expr {$direction eq "input" ? "/" : "-"}]
  puts [format "model_pins: %s %-18s %-16s %.1f %s %.1f" $label $interface $kind $first $separator $second]
}

# -----------------------------------------------------------------------------
# Clock handling of the model
# -----------------------------------------------------------------------------
# With ideal clocks the timer also takes the model's clock tree delay off its
# checks, which the chip must not rely on. The shift is shown on DMRS input.
if {$model} {
  lassign [dict get $figures "DMRS input"] direction ports clock period
  set propagated [lindex [interface_figures "DMRS input" $direction $ports $clock $period] 1]
  unset_propagated_clock [all_clocks]
  set ideal [lindex [interface_figures "DMRS input" $direction $ports $clock $period] 1]
  puts [format "model_pins: %s DMRS input setup %.1f with ideal clocks, %.1f propagated, shift %.1f" \
    $label $ideal $propagated [expr {$ideal - $propagated}]]
}

# -----------------------------------------------------------------------------
# Share of the clock driving cell in the late outputs
# -----------------------------------------------------------------------------
# The models are written without the SDC's driving cells, so the chip adds
# its own. On the full layout the SDC's BUFx2 on the clock ports shows how
# much that moves the latest output.
if {!$model} {
  set late_before 0
  set late_after  0
  foreach interface [dict keys $figures] {
    lassign [dict get $figures $interface] direction ports clock period
    if {$direction eq "output"} {
      set late_before [expr {max($late_before, [lindex [interface_figures $interface $direction $ports $clock $period] 2])}]
    }
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
  foreach interface [dict keys $figures] {
    lassign [dict get $figures $interface] direction ports clock period
    if {$direction eq "output"} {
      set late_after [expr {max($late_after, [lindex [interface_figures $interface $direction $ports $clock $period] 2])}]
    }
  }
  puts [format "model_pins: %s latest output %.1f without a clock driving cell, %.1f with BUFx2, shift %.1f" \
    $label $late_before $late_after [expr {$late_after - $late_before}]]
}
puts "model_pins: $label PASS"
