# -----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints, in ps and fF
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clocks shift at the tester's 100 MHz, from one source with aligned edges
set scan_period 10000

create_clock -name core_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $scan_period -waveform [list 0 [expr {$scan_period / 2.0}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds scan_en high, so every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The raw resets are asynchronous at the pins and enter three-stage synchronizers.
# Bound each within one shift period, and cut hold because the first stage samples it as data.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# The tester drives every input and strobes every output at 40% of the shift period
set tester_delay [expr {0.4 * $scan_period}]

# Scan chains, core_clk
set_input_delay  {*}$core_outside -max $tester_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0             [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $tester_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0             [get_ports {scan_out[*]}]

# DMRS input, pass-through bus and equalizer port, core_clk
set core_inputs  [get_ports {dmrs_valid dmrs_sos dmrs_data[*] pt_in[*] eq_req_valid eq_req_addr[*]}]
set core_outputs [get_ports {dmrs_ready pt_out[*] eq_req_ready eq_rsp_valid eq_rsp_data[*] eq_rec_valid eq_rec_rb[*]}]
set_input_delay  {*}$core_outside -max $tester_delay $core_inputs
set_input_delay  {*}$core_outside -min 0             $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0             $core_outputs

# AXI4-Lite, cfg_clk
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$cfg_outside -max $tester_delay $axi_inputs
set_input_delay  {*}$cfg_outside -min 0             $axi_inputs
set_output_delay {*}$cfg_outside -max $tester_delay $axi_outputs
set_output_delay {*}$cfg_outside -min 0             $axi_outputs
