# -----------------------------------------------------------------------------
# synth.tcl
# gatesyn script: RTL to the slow-corner netlist
# -----------------------------------------------------------------------------
# Output folder, SDC, RTL files in compile order
set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set platform_dir $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Slow corner, RVT first so that its units lead, and the SRAM macro last
foreach lib_file $::env(SS_LIB_FILES) {
  read_liberty $lib_file
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
flow_source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# The fractional drives have poor pin access on this kit.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only rising-edge flops with a scan twin (DFFHQN to SDFH), which the layout swaps in
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# SLVT flops would spend the SLVT allowance of the Vt mix
set_dont_use {DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Clock gates only as ICGx1, the cell of the clock_gate wrapper
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top lielupe_ce $rtl_files

# Registers keep their names and values, so that sign-off follows them into the layout
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The raw resets enter the synchronizers, whose last stage resets each domain
set_reset_inputs {core_rst_n cfg_rst_n}

set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 8 > $out_dir/paths.txt
report_self_check           > $out_dir/self_check.txt
