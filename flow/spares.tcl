# -----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters on a grid after global placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $results/place_global.odb

set block   [ord::get_db_block]
set library [ord::get_db]
set core    [$block getCoreArea]

# -----------------------------------------------------------------------------
# Grid points over the logic band
# -----------------------------------------------------------------------------
set macro_spans {}
set band_y0 [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
  set band_y0 [expr {max($band_y0, [$box yMax])}]
}
set macro_spans [lsort -integer -index 0 $macro_spans]

set points {}
set band_width  [expr {[$core xMax] - [$core xMin]}]
set band_height [expr {[$core yMax] - $band_y0}]
for {set column 0} {$column < $spare_band_columns} {incr column} {
  for {set row 0} {$row < $spare_band_rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * $band_width / $spare_band_columns}]
    set y [expr {$band_y0 + ($row + 0.5) * $band_height / $spare_band_rows}]
    lappend points [list spare_b${column}_${row} [expr {round($x)}] [expr {round($y)}]]
  }
}

# -----------------------------------------------------------------------------
# Grid points in the channels and end columns
# -----------------------------------------------------------------------------
# Abutting SRAM pairs leave no channel, so only gaps wider than a site count.
set gaps {}
set west [$core xMin]
foreach span $macro_spans {
  lassign $span x0 x1
  if {$x0 - $west > [$block getDbUnitsPerMicron]} {
    lappend gaps [list $west $x0]
  }
  set west [expr {max($west, $x1)}]
}
if {[$core xMax] - $west > [$block getDbUnitsPerMicron]} {
  lappend gaps [list $west [$core xMax]]
}

set channel 0
foreach gap $gaps {
  lassign $gap x0 x1
  for {set row 0} {$row < $spare_channel_rows} {incr row} {
    set y [expr {[$core yMin] + ($row + 0.5) * ($band_y0 - [$core yMin]) / $spare_channel_rows}]
    lappend points [list spare_c${channel}_${row} [expr {($x0 + $x1) / 2}] [expr {round($y)}]]
  }
  incr channel
}

# -----------------------------------------------------------------------------
# Sites taken by fixed cells
# -----------------------------------------------------------------------------
# Taps and macros are fixed before placement. Logic is not yet legal, so the
# legalizer moves it off the spares later.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}

proc row_key {row} {
  lassign [$row getOrigin] x y
  return "$y"
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
  global fixed_boxes
  foreach box $fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Rows whose span holds x, nearest to y first
proc rows_near {x y} {
  global rows
  set keyed {}
  foreach row $rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    lappend keyed [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# First free site at or east of x in a row, for a cell of this width
proc free_site {row x width} {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x0   [$box xMin]
  set x    [expr {max($x, $x0)}]
  set x    [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
  while {$x + $width <= [$box xMax]} {
    if {![overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
      return $x
    }
    incr x $site
  }
  return ""
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
set row_limit [ord::microns_to_dbu $spare_row_width]
set tie_master [$library findMaster $spare_tie]
set spares 0
set spare_area 0

proc kind_of {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[RLS]+$} $master {} kind
  return [string tolower $kind]
}

foreach point $points {
  lassign $point cluster x y
  set cells {}
  foreach {master count} $spare_cluster {
    set kind [kind_of $master]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${cluster}_${kind}_$index [$library findMaster $master]]
    }
  }
  lappend cells [list ${cluster}_tielo $tie_master]

  set tie_net [odb::dbNet_create $block ${cluster}_tie]
  set near    [rows_near $x $y]
  set row_index 0
  set row    [lindex $near 0]
  set start  [expr {$x - $row_limit / 2}]
  set cursor $start
  foreach cell $cells {
    lassign $cell name master
    set width [$master getWidth]
    while 1 {
      if {$row eq ""} {
        error "spares: no room for $name near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
      }
      set site_x [free_site $row $cursor $width]
      if {$site_x ne "" && $site_x + $width - $start <= $row_limit} {
        break
      }
      incr row_index
      set row    [lindex $near $row_index]
      set cursor $start
    }

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient    [$row getOrient]
    $inst setLocation  $site_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cursor [expr {$site_x + $width}]

    # Inputs tied low, outputs left open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      } elseif {$master eq $tie_master} {
        $iterm connect $tie_net
      }
    }
    incr spares
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
}

# -----------------------------------------------------------------------------
# Supplies, then protection
# -----------------------------------------------------------------------------
# dont_touch goes on after global_connect, since a dont_touch cell refuses
# new connections. Flops stay free of it because the tree builder stops on a
# dont_touch flop, and their tied clock keeps them off the tree anyway.
global_connect
set protected 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  if {[string match ${scan_flop_to}* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr protected
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "spares: %d clusters, %d cells, %.1f um2, %d under dont_touch" \
  [llength $points] $spares [expr {$spare_area / $units}] $protected]

save_stage spares
report_stage spares
