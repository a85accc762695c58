# -----------------------------------------------------------------------------
# setup.tcl
# Technology, libraries, corners and parasitics for every stage
# -----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set lef_dir    $platform/lef
set lib_dir    $platform/lib/NLDM
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)

source [file dirname [info script]]/settings.tcl

# A derivative's outline settings replace the release's where they differ.
if {[info exists ::env(OUTLINE_SETTINGS)] && $::env(OUTLINE_SETTINGS) ne ""} {
  source $::env(OUTLINE_SETTINGS)
}
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
proc read_physical {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
}

# -----------------------------------------------------------------------------
# Timing views, slow and fast corners
# -----------------------------------------------------------------------------
proc read_timing {{corners {slow SS fast FF}}} {
  global lib_dir
  set ::timing_corners [dict keys $corners]
  define_corners {*}$::timing_corners
  foreach {corner code} $corners {
    foreach flavor {RVT LVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${code}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
}

# -----------------------------------------------------------------------------
# Wire parasitics
# -----------------------------------------------------------------------------
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # Clock wires run on M5 and above, so they take M5's values, not the platform's
  # mean, which is 2.7 times the resistance.
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, which stops the power
  # analysis. Only the grid uses them, so they take M7's capacitance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

# -----------------------------------------------------------------------------
# A saved stage with its constraints
# -----------------------------------------------------------------------------
proc load_stage {database} {
  global dont_use_cells
  read_physical
  read_timing
  read_db $database
  read_sdc $::env(SDC_FILE)
  set_parasitics
  set_dont_use $dont_use_cells
}

# Extracted parasitics of a routed stage, for every corner loaded
proc annotate_routed {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $results/$name.spef
  }
}

# -----------------------------------------------------------------------------
# Constraints on the wires of the stage
# -----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. It is read once the tree stands and
# the stage's parasitics are in, so the choice is made on wires. With several
# corners loaded one register serves them all, and the stage stops unless
# it lies within port_reference_limit of each corner's own mean, which is
# the register that sign-off picks for that corner alone.
proc read_constraints_on_wires {stage} {
  global port_reference_limit
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach clock {core_clk cfg_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    set name [get_full_name $reference]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      if {![dict exists $pins $reference]} {
        error "$stage: the port reference $name of $clock has no arrival at the $corner corner"
      }
      set gap [expr {[dict get $pins $reference] - $mean}]
      puts [format "port_reference %s: %s %s %s at %+.2f ps from the mean of %.1f ps" $stage $clock $corner $name $gap $mean]
      if {abs($gap) > $port_reference_limit} {
        error [format "%s: the port reference of %s lies %.2f ps from the %s mean, over %.1f ps" $stage $clock $gap $corner $port_reference_limit]
      }
    }
  }
}

proc save_stage {name} {
  global results
  write_db  $results/$name.odb
  write_def $results/$name.def
}

proc report_stage {name} {
  global reports
  set report $reports/$name.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  puts "stage $name: setup wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
  puts "stage $name: hold wns [sta::format_time [sta::worst_slack_cmd min] 3]"
  puts "stage $name: instances [llength [get_cells *]]"
}

# -----------------------------------------------------------------------------
# Hold endpoints under a margin, by cause
# -----------------------------------------------------------------------------
# Counted at FF before each hold repair: scan inputs of chain neighbours on
# one clock leaf or on two, the scan enable, functional register inputs,
# SRAM inputs and ports. Skew is capture minus launch clock arrival.
proc clock_arrival {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins -quiet $cell/CLK]
  if {[llength $clock_pin] == 0} {
    set clock_pin [get_pins -quiet $cell/clk]
  }
  return [get_property $clock_pin arrival_min_rise]
}

proc clock_leaf {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [[[$inst findITerm CLK] getNet] getName]
}

proc report_hold_classes {stage margin {corner fast}} {
  set classes {scan_same_leaf scan_other_leaf scan_enable functional sram_input input_port output_port}
  foreach class $classes {
    set count($class) 0
    set worst($class) 1e9
    set skews($class) {}
  }
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set endpoint   [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    set end_name   [get_full_name $endpoint]
    set start_name [get_full_name $startpoint]
    set skew       ""
    if {[get_ports -quiet $end_name] ne ""} {
      set class output_port
    } elseif {$start_name eq "scan_en"} {
      set class scan_enable
    } elseif {[get_ports -quiet $start_name] ne ""} {
      set class input_port
    } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getMaster] isBlock]} {
      set class sram_input
    } elseif {[string match */SI $end_name]} {
      set class [expr {[clock_leaf $startpoint] eq [clock_leaf $endpoint] ? "scan_same_leaf" : "scan_other_leaf"}]
      set skew [expr {[clock_arrival $endpoint] - [clock_arrival $startpoint]}]
    } else {
      set class functional
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $startpoint]] getMaster] isBlock]} {
        set skew [expr {[clock_arrival $endpoint] - [clock_arrival $startpoint]}]
      }
    }
    incr count($class)
    set worst($class) [expr {min($worst($class), [get_property $path slack])}]
    if {$skew ne ""} {
      lappend skews($class) $skew
    }
  }
  puts [format "hold_classes %s: %d endpoints under %s ps at the %s corner" $stage [llength $paths] $margin $corner]
  foreach class $classes {
    set mean_skew -
    if {[llength $skews($class)] > 0} {
      set mean_skew [format %.1f [expr {[tcl::mathop::+ {*}$skews($class)] / [llength $skews($class)]}]]
    }
    set worst_slack [expr {$count($class) > 0 ? [format %.1f $worst($class)] : "-"}]
    puts [format "hold_classes %s: %-16s %6d  worst %7s  mean skew %6s" $stage $class $count($class) $worst_slack $mean_skew]
  }
}

