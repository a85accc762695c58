# -----------------------------------------------------------------------------
# port_groups.tcl
# Block ports grouped by interface and direction
# -----------------------------------------------------------------------------

# Each row gives the interface, whether its ports are inputs or outputs, and
# the port patterns, in the order of the integration tables.
set port_groups {
  {"DMRS input"         input  {dmrs_valid dmrs_sos dmrs_data[*]}}
  {"dmrs_ready"         output {dmrs_ready}}
  {"pt_in"              input  {pt_in[*]}}
  {"pt_out"             output {pt_out[*]}}
  {"Equalizer inputs"   input  {eq_req_valid eq_req_addr[*]}}
  {"Equalizer outputs"  output {eq_req_ready eq_rsp_valid eq_rsp_data[*] eq_rec_valid eq_rec_rb[*]}}
  {"AXI4-Lite inputs"   input  {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}}
  {"AXI4-Lite outputs"  output {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}}
  {"scan_in"            input  {scan_in[*]}}
  {"scan_out"           output {scan_out[*]}}
  {"Resets"             input  {core_rst_n cfg_rst_n}}
}

# Worst slack from or to a group at one delay type, with the port of that
# path, or "" when none is timed. The path ends are read at once, because the
# timer frees them at its next search.
proc group_worst {direction ports delay} {
  set side  [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set pin   [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}
