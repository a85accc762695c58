# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints, in ps and fF
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period 1017
set cfg_period  2034

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  -waveform [list 0 [expr {$cfg_period / 2.0}]]  [get_ports cfg_clk]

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
# Functional mode holds scan_en low, so the flops capture D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The raw resets are asynchronous at the pins and enter three-stage synchronizers.
# Bound each within one period of its clock, and cut hold because the first stage samples it as data.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# DMRS input, core_clk
set dmrs_inputs  [get_ports {dmrs_valid dmrs_sos dmrs_data[*]}]
set dmrs_outputs [get_ports dmrs_ready]
set_input_delay  {*}$core_outside -max 410 $dmrs_inputs
set_input_delay  {*}$core_outside -min 0   $dmrs_inputs
set_output_delay {*}$core_outside -max 410 $dmrs_outputs
set_output_delay {*}$core_outside -min 0   $dmrs_outputs

# Pass-through bus, core_clk
set_input_delay  {*}$core_outside -max 510 [get_ports {pt_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {pt_in[*]}]
set_output_delay {*}$core_outside -max 510 [get_ports {pt_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {pt_out[*]}]

# Equalizer port, core_clk
set eq_inputs  [get_ports {eq_req_valid eq_req_addr[*]}]
set eq_outputs [get_ports {eq_req_ready eq_rsp_valid eq_rsp_data[*] eq_rec_valid eq_rec_rb[*]}]
set_input_delay  {*}$core_outside -max 460 $eq_inputs
set_input_delay  {*}$core_outside -min 0   $eq_inputs
set_output_delay {*}$core_outside -max 460 $eq_outputs
set_output_delay {*}$core_outside -min 0   $eq_outputs

# AXI4-Lite, cfg_clk
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$cfg_outside -max 1120 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0    $axi_inputs
set_output_delay {*}$cfg_outside -max 1120 $axi_outputs
set_output_delay {*}$cfg_outside -min 0    $axi_outputs

# Scan data, core_clk
# The chains carry no data in this mode. Half a period keeps their ports timed.
set_input_delay  {*}$core_outside -max 508 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 508 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]
