# -----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/floorplan.odb

set block   [ord::get_db_block]
set library [ord::get_db]

# -----------------------------------------------------------------------------
# Swap each flop for the scan flop of the same drive and flavor
# -----------------------------------------------------------------------------
# SDFH has the same clock, data and inverted output as DFFHQN, so the
# function is unchanged while scan_en is low. Each new flop keeps its name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![regexp "^${scan_flop_from}(x\[0-9\]_ASAP7_75t_.*)\$" $from -> variant]} {
    continue
  }
  set master [$library findMaster $scan_flop_to$variant]
  if {$master eq "NULL"} {
    error "scan_swap: no scan flop $scan_flop_to$variant for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  error "scan_swap: $left plain flops remain"
}

global_connect
save_stage scan_swap
