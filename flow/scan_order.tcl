# -----------------------------------------------------------------------------
# scan_order.tcl
# Scan chains restitched leaf by leaf after the tree
# -----------------------------------------------------------------------------

# A scan input has no logic before it, so its hold slack at FF lies just
# above the margin when both flops hang on one leaf, and any skew between two
# leaves pushes it under. Each chain therefore keeps its flops but takes them
# leaf by leaf, in the order in which the stitch first met each leaf, and
# hold repair sees one jump for each leaf instead of one for each change of
# leaf along the serpentine. Synchronizer stages keep the head of their chain.

# Placement repair may have put buffers or inverter pairs between two scan
# neighbours. The reordered chain joins each scan input straight to its new
# neighbour's output instead, and the cells that then drive nothing go.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The scan input or chain end that a net reaches with even polarity, through repeaters
proc scan_next {net tail_feed} {
  global passed_cells scan_out
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      if {$parity == 0 && $tail_feed eq $scan_out && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] [$scan_out getName]] >= 0} {
        return $tail_feed
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$parity == 0 && $iterm eq $tail_feed} {
          return $iterm
        }
        if {[[$iterm getMTerm] getName] eq "SI" && $parity == 0} {
          return $iterm
        }
        if {[is_repeater $inst]} {
          set inverts [string match INV* [[$inst getMaster] getName]]
          lappend next [list [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}]]
          lappend passed_cells [$inst getName]
        }
      }
    }
    set frontier $next
  }
  return ""
}

set jumps_before 0
set jumps_after  0
set passed_cells {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Port buffers stay with their ports
  set source [$scan_in getNet]
  set loads  [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set tail_feed $scan_out
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tail_feed [[$driver getInst] findITerm A]
  }

  # Walk the chain as stitched
  set head  {}
  set chain {}
  set net   $source
  while {1} {
    set load [scan_next $net $tail_feed]
    if {$load eq ""} {
      error "cts: chain $index stops at [$net getName]"
    }
    if {$load eq $tail_feed} {
      break
    }
    set flop [$load getInst]
    if {[regexp {^u_(core|cfg)_reset\.stage[123]} [$flop getName]]} {
      lappend head $flop
    } else {
      lappend chain $flop
    }
    set net [[$flop findITerm QN] getNet]
  }

  # Group by leaf, in order of first appearance
  set leaves {}
  set previous ""
  foreach flop $chain {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr jumps_before
    }
    set previous $leaf
    dict lappend leaves $leaf $flop
  }
  set order [concat $head {*}[dict values $leaves]]
  incr jumps_after [dict size $leaves]

  # Stitch again
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }
  $tail_feed disconnect
  $tail_feed connect $source
}

# Repeaters left without a load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [lsort -unique $passed_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan_order: $jumps_before changes of leaf along the chains, $jumps_after after ordering by leaf, $removed repeaters removed"
