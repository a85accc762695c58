..
   layout_hold.rst
   Record of layout runs L7 to L10, hold repair by cause

===============================================
Layout runs L7 to L10: hold repair by cause
===============================================

.. sectnum::

Cause
=====

Hold repair put 8,549 buffers into the layout of R1, about one cell in
eleven. The flow now counts the endpoints under the hold margin at FF before
each of its three hold repairs (after the clock tree, on global routes and
on the routed design), by what each endpoint is. A scan input whose
neighbour hangs on the same clock leaf, one whose neighbour hangs on another
leaf, the scan enable, a functional register input, an SRAM input and a
port are told apart, with the mean skew from launch to capture where both
ends are registers. ``scripts/hold_classes.tcl`` gives the same count for a
saved stage, optionally with its hold buffers taken out first.

Two thirds of the endpoints that the first repair found were scan inputs
whose neighbour sat on another clock leaf. The stitch takes flops by
location in a serpentine, while the tree builder clusters them by its own
measure, so a chain changed leaf 13,623 times. A scan input has no logic in
front of it, and its hold slack at FF lies just above the 10 ps margin when
both flops share a leaf. A mean skew of 3.6 ps between two leaves was enough
to put 1,943 of them under the margin. No endpoint whose neighbour shared
its leaf was under it.

The second cause was the repair itself. By default it also pads endpoints
that already meet the margin narrowly. On the routed design of L7 it found
12 endpoints under 10 ps and inserted 1,973 buffers. On global routes it
found 382 and inserted 2,189.

A third fault showed in L9. Vt recovery accepted any batch that kept hold at
0 ps or above, and it did not know the SRAM clock buffers, which the flow
adds after the tree, as clock cells. It swapped them to RVT, which made the
SRAM clocks later, and the SRAM inputs of u_track_sram[1] came out of
sign-off at 3.0 ps.

Fix
===

Each fix went into the flow as follows.

* After the tree is built, each chain keeps its flops but takes them leaf
  by leaf, in the order in which the stitch first met each leaf
  (``flow/scan_order.tcl``, setting ``scan_leaf_order``). Synchronizer
  stages keep the head of their chain. Buffers and inverter pairs that
  placement repair had put between two scan neighbours are bypassed, and
  the 61 that then drove nothing are removed. The chains changed leaf 1,983
  times instead of 13,623.
* Every hold repair runs with ``-hold_missed_only``, so that it repairs the
  endpoints under the margin and pads nothing else. The margins stay at
  10 ps.
* Vt recovery keeps the hold slack up to the ECO's margin and leaves every
  cell that drives a clock net alone.

Results
=======

The table below gives the hold buffers that each repair inserted, their
total in the final layout, and the worst hold slack at FF of the flow's
final stage and of the sign-off command. L7 is the flow of R1 with the
class counts added, and its final layout has R1's 90,825 cells. L8 to L10
each add one fix. The sign-off figures of L8 to L10 come from
``signoff run --only slack,electrical`` on each run's final layout, and
those of L7 from R1.

=====  ===========================  =====  ======  =====  ======  =========  ==========  ===========
Run    Flow                         Tree   Global  ECO    Total   Flow hold  Sign-off    Sign-off
                                                                  at FF      hold at FF  setup at SS
=====  ===========================  =====  ======  =====  ======  =========  ==========  ===========
L7     as R1                        4,297  2,273   1,973  8,549   9.9 ps     8.1 ps      25.6 ps
L8     chains in leaf order         2,447  1,811   0      4,264   8.4 ps     6.2 ps      19.6 ps
L9     and no padding               2,102  312     34     2,454   5.5 ps     3.0 ps      23.3 ps
L10    and Vt recovery keeps hold   2,102  312     34     2,454   10.1 ps    7.5 ps      23.3 ps
=====  ===========================  =====  ======  =====  ======  =========  ==========  ===========

The totals count the instances named hold in the final layout, which
include the six buffers of the placement stage. The standard cells before
Vt recovery fell from 97,799 in L7 to 91,848 in L10.

The counts of endpoints under 10 ps at FF before the first repair, after
the tree, are given below for L7 and L8 (L9 and L10 share L8's first
repair input).

================================  ======  ======
Endpoint                          L7      L8
================================  ======  ======
Scan input, neighbour on a leaf   0       0
of its own
Scan input, neighbour on          1,943   114
another leaf
Functional register input         35      45
SRAM input                        665     749
Input port                        277     290
Total                             2,920   1,198
================================  ======  ======

The flow's lines for L10 read as follows.

::

   scan_order: 13623 changes of leaf along the chains, 1983 after ordering by leaf, 61 repeaters removed
   hold_classes cts: 1198 endpoints under 10 ps at the fast corner
   hold_classes route_global: 202 endpoints under 10 ps at the fast corner
   hold_classes eco: 38 endpoints under 10 ps at the fast corner
   vt_recovery: setup 15.6 hold 10.1

What failed or was not checked
==============================

The SRAM inputs are now the largest class before the first repair, with 749
endpoints. Each needs about 50 ps of hold, as the plan budgets, and this
rests on the SRAM's typical-only view. The input ports follow with 290,
whose minimum input delays come from the port budget. Neither was changed.

L8 and L9 ran with six threads, and L7 and L10 with the default of eight.
L7 repeated with six threads gave the same repair counts. L10 ran from the
files of the commit that carries these fixes.

The restitched chains were not shifted in L8 to L10. The scan shift check
of the project runs on the signed-off database.
