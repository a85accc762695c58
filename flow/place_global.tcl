# -----------------------------------------------------------------------------
# place_global.tcl
# Timing-driven global placement with pass-through fences
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/scan_swap.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Pass-through fences in the end columns
# -----------------------------------------------------------------------------
# The first stage stays in the west column and the second in the east one,
# so the bus crosses the SRAM row on M6 and not the logic band above.
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  $inst getBBox
}]
set band_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes { $box xMin }]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box xMax }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]]
set core    [$block getCoreArea]

proc make_fence {name x0 y0 x1 y1 pattern} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [get_cells $pattern] {
    $group addInst [sta::sta_to_db_inst $cell]
    incr count
  }
  puts "place_global: fence $name holds $count cells"
}

make_fence pass_west [$core xMin] [$core yMin] $band_x0 $band_y1 {u_pass_through.stage1*}
make_fence pass_east $band_x1 [$core yMin] [$core xMax] $band_y1 {u_pass_through.data_out*}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Channel blockages have served their purpose and would stop the legalizer.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
save_stage place_global
report_stage place_global
