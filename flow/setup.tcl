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
