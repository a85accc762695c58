# -----------------------------------------------------------------------------
# place_detail.tcl
# Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/scan_stitch.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# A port whose net meets buffers alone, or is driven by one
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
    return 1
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

set block [ord::get_db_block]
set buffered_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" && [port_buffered $bterm]} {
    lappend buffered_ports $bterm
  }
}

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# -----------------------------------------------------------------------------
# Setup repair before the tree
# -----------------------------------------------------------------------------
repair_timing -setup -skip_pin_swap

# -----------------------------------------------------------------------------
# Port buffers after repair
# -----------------------------------------------------------------------------
# Setup repair can rebuffer a port's net and leave the port on logic, which
# breaks the port buffer rule. Such a port gets a buffer again at the pin.
set rebuffered 0
foreach bterm $buffered_ports {
  if {[port_buffered $bterm]} {
    continue
  }
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$rebuffered]
  set inner  [odb::dbNet_create $block port_buffer_${rebuffered}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set driver [$net getFirstOutput]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "place_detail: [$bterm getName] buffered again as port_buffer_$rebuffered"
  incr rebuffered
}
puts "place_detail: $rebuffered ports buffered again after repair"

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place_detail
write_verilog $results/place_detail.v
report_stage place_detail
