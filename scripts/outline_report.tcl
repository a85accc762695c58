# -----------------------------------------------------------------------------
# outline_report.tcl
# Core outline, aspect ratio and utilization of a DEF
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set root     [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {[info exists ::env(OUTLINE_SETTINGS)] && $::env(OUTLINE_SETTINGS) ne ""} {
  source $::env(OUTLINE_SETTINGS)
}

# The release's aspect is its long side over its short side, and a
# derivative's may be held to width over height.
set aspect_min   1.0
set aspect_max   1.3
set aspect_shape long
if {[info exists ::env(OUTLINE_ASPECT)] && $::env(OUTLINE_ASPECT) ne ""} {
  lassign $::env(OUTLINE_ASPECT) aspect_min aspect_max aspect_shape
}
if {$aspect_shape ni {long width}} {
  puts "outline_report: FAIL aspect, no shape $aspect_shape"
  exit 1
}
set die_area_max 47563

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(OUTLINE_DEF)

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# -----------------------------------------------------------------------------
# Core
# -----------------------------------------------------------------------------
set core   [$block getCoreArea]
set width  [expr {[um [$core xMax]] - [um [$core xMin]]}]
set height [expr {[um [$core yMax]] - [um [$core yMin]]}]
if {$width <= 0 || $height <= 0} {
  puts "outline_report: the DEF has no core area"
  exit 1
}
if {$aspect_shape eq "long"} {
  set aspect [expr {max($width, $height) / min($width, $height)}]
} else {
  set aspect [expr {$width / $height}]
}
set die      [$block getDieArea]
set die_area [expr {([um [$die xMax]] - [um [$die xMin]]) * ([um [$die yMax]] - [um [$die yMin]])}]

# -----------------------------------------------------------------------------
# Cells and macros over the core
# -----------------------------------------------------------------------------
# Taps, fillers and decaps are left out, as at the floorplan.
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

puts [format "outline_report: core %.3f x %.3f um, aspect %.4f (%s), die %.1f um2" $width $height $aspect $aspect_shape $die_area]
puts [format "outline_report: %d cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * $utilization}]]

set failed 0
if {$cells == 0} {
  puts "outline_report: FAIL cells, the DEF places no standard cell"
  incr failed
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  puts [format "outline_report: FAIL aspect, %.4f outside %.2f to %.2f" $aspect $aspect_min $aspect_max]
  incr failed
}
if {abs($width - $core_width) > 0.005 || abs($height - $core_height) > 0.005} {
  puts [format "outline_report: FAIL outline, core %.3f x %.3f um against the settings' %.3f x %.3f um" \
    $width $height $core_width $core_height]
  incr failed
}
if {$die_area > $die_area_max} {
  puts [format "outline_report: FAIL die, %.1f um2 over %d um2" $die_area $die_area_max]
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "outline_report: outline, aspect and die within the limits"
exit 0
