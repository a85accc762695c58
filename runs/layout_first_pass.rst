====================================
Layout runs L1 to L4: first routing
====================================

1. Runs
=======

Six runs took the synthesized netlist through every layout stage to the
final DEF and GDS with ``make final``, each with 4 or 8 threads pinned. L1
started from a netlist of 75,027 cells and 18,200 registers, L2 to L6 from
the next synthesis of 75,019 cells and 18,200 registers. Each run redid every
stage, because each changed a flow setting. L2 was run twice from the same
netlist, and L5 (8 threads) repeated the scripts of L4 (4 threads), and both
pairs gave the same figures at every stage.

The stage times of L6, on a busy machine with 8 threads, are given in the
table below. The whole run took 5 minutes 38 seconds.

============  ======  ============  ======
Stage         Time    Stage         Time
============  ======  ============  ======
floorplan     5 s     route_global  21 s
scan_swap     2 s     route_detail  28 s
place_global  24 s    eco           24 s
scan_stitch   3 s     vt_recovery   23 s
place_detail  16 s    final         157 s
cts           34 s
============  ======  ============  ======

2. Results of L6
================

The floorplan took the core from the synthesized area at 53% utilization:
12,979 um² of cells (plain flops counted as SDFHx1) and 11,236 um² of SRAMs
in a core of 199.8 x 228.69 um, aspect ratio 1.14. The floorplan check passed
all 24 rules on the placed design, with fifteen core_clk chains of 1,204 to
1,207 flops and one cfg_clk chain of 128. The placed design holds 80,762
standard cells, 6,974 taps and the 8 SRAMs, and the final one 90,825
standard cells. Its picture is doc/layout.png, drawn by
scripts/layout_picture.py from the placed DEF. Synthesis and equivalence are
not layout stages, but the placed and stitched netlist of L4 was proved equal
to the RTL by ``make equiv-placed`` (exit 0, EQUIVALENT, with scan_en held
at 0).

Slack at each stage is given in the table below, in ps, as the flow's own
timer reports it at SS (setup) and FF (hold) in functional mode. Up to the
clock tree it uses placement estimates, at global routing the routes'
estimates, and from detailed routing the extracted parasitics. Hold before
the clock tree counts ideal clocks.

============  =========  ====  ========  =========  ===================
Stage         Setup WNS  TNS   Hold WNS  Instances  Note
============  =========  ====  ========  =========  ===================
floorplan     55.2       0     -20.6     81,993     unplaced
place_global  -63.5      -637  -9.6      87,494
place_detail  21.7       0     -3.9      87,744
cts           18.6       0     10.0      93,557
route_global  12.5       0     10.1      95,834     no overflow
route_detail  19.3       0     -0.4      95,834     no violations
eco           19.3       0     11.0      97,807     hold repair
vt_recovery   19.3       0     9.9       97,807
============  =========  ====  ========  =========  ===================

Global routing ended with 14 gcell edges over their adjusted capacity by 14
tracks, all with free tracks left, so no edge overflowed. The router ended
with no violations, 731,798 um of wire and 976,079 vias. Hold repair added
8,543 buffers in all, after the clock tree, at global routing and in the
ECO stage.

The clock report on the final layout gave the figures in the table below, in
ps. Every port register lay within 30 ps of its clock's mean arrival, and
cfg_clk arrives 17.5 ps after core_clk at SS. The cfg_clk port registers
lay within 1.0 ps of their mean at every corner.

========  ========  =======================  ====  ===================
Corner    Clock     Insertion min/mean/max   Skew  Worst port register
========  ========  =======================  ====  ===================
slow      core_clk  269.0 / 287.3 / 306.5    37.5  +17.3
slow      cfg_clk   304.0 / 304.8 / 305.5    1.5   -0.8
typical   core_clk  198.2 / 209.6 / 223.6    25.4  -11.2
typical   cfg_clk   212.1 / 213.0 / 213.6    1.5   -0.9
fast      core_clk  155.9 / 166.3 / 178.3    22.5  +9.8
fast      cfg_clk   159.5 / 160.4 / 161.1    1.6   -1.0
========  ========  =======================  ====  ===================

Vt recovery found the mix already met and swapped cells by slack while setup
kept 15 ps. The counts and the TT leakage of the standard cells before and
after are given in the table below. The SRAMs add 1.03 mW of leakage in
their typical view, and the leakage comes from the flow's power report,
without switching activity.

========  ======  ==============  ==============  =============  ==========
Step      Cells   RVT             LVT             SLVT           Leakage TT
========  ======  ==============  ==============  =============  ==========
before    97,799  77,595 (79.3%)  14,591 (14.9%)  5,613 (5.7%)   73.9 uW
after     97,799  78,001 (79.8%)  15,247 (15.6%)  4,551 (4.7%)   63.8 uW
========  ======  ==============  ==============  =============  ==========

3. Causes and fixes
===================

The SRAM clock pins were first joined to the leaf net of the nearest read
data register once the tree stood (L1). Sign-off's clock check failed at TT
with a clock-pin slew of 98.7 ps against the 60 ps limit, on 107 register
clock pins of the leaves that also carried an SRAM. In L2 each SRAM had a
buffer of its own at the leaf buffer's place, and its port registers stood
up to 36.1 ps from the mean at TT. Since L3 each SRAM has a BUFx6f at its
clock pin, driven from the branch above that leaf:

.. code-block:: text

   sign-off L1   fail slew/func/TT: 98.682 ps (at most 60), u_track_sram[0].u_sram.wdata_q[61]$_DFFE_PP_/CLK; 107 of 18200 pins over
   clock L2      typical core_clk port registers 1298, worst +36.1 ps (u_weight_sram[3].u_sram.wdata_q[41]$_DFFE_PP_/CLK), 19 beyond 30 ps
   clock L3      typical core_clk port registers 1298, worst +18.4 ps (u_weight_sram[3].u_sram.wdata_q[49]$_DFFE_PP_/CLK), 0 beyond 30 ps
   sign-off L3   PASS  clocks       16 of 16 items passed, 2517 s

The cfg_clk tree of 128 registers came out 204 ps shorter than core_clk's
(72 against 277 ps mean arrival at SS in L1), although paths between the
clocks are timed as synchronous paths. Since L2 the clock tree stage adds
BUFx4 delay buffers at the cfg_clk root until the mean arrivals meet, seven
in L2 to L4.

Sign-off on L3 found 12 pins of one scan_en branch at 358.6 ps of slew
against the 320 ps limit at SS, and one hold miss of 1.2 ps at FF from
scan_in[13] to the scan input of its first flop, where the flow's own timer
read 16.7 ps of setup and 6.9 ps of hold and no slew fault. Since L4 repair
keeps 20% of each slew and capacitance limit in hand, and the ECO stage
repairs hold to 10 ps wherever routed hold lies below that.

Sign-off's DRC on L3 found two rules that stock blocks do not break, both in
the stacked vias that joined the M5 straps to the M8 mesh. A stack lands on
M6 and M7 as tall as the 1.6 um M8 strap, over M6's widest shape, and its M7
landing did not enclose the V7 cuts. Since L6 the grid climbs over M7
straps of 0.544 um, one pair every 21.6 um, with M6 to M7 and M7 to M8 vias.
The kit's KLayout deck on a 20 x 20 um window of L6 around one of the old
markers found neither rule there.

.. code-block:: text

   sign-off L3   fail rule/M6.W.2: 214 of 'Max. vertical width of M6 : 640nm' at (79.26, 135.76) in lielupe_ce, (84.66, 135.76) in lielupe_ce, (79.45, 138.96) in lielupe_ce and 211 more; stock blocks have none
   sign-off L3   fail rule/V7.M7.EN.1: 43 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (84.66, 136.54) in lielupe_ce, (79.26, 136.54) in lielupe_ce, (122.46, 136.54) in lielupe_ce and 40 more; stock blocks have none

The partial blockages that keep the SRAM channels for their registers and
hold buffers stopped the legalizer, which takes them for hard blockages
under the channel taps. A DEF blockage cannot be soft and partial at once.
Global placement now removes them once it is done, and the check holds the
floorplan's DEF to them.

The table below compares the runs. L5 repeated L4 and is left out. Figures
marked q were read by a query on the final database at TT, not by sign-off.

================================  ======  ======  ======  ======  ======
Figure                            L1      L2      L3      L4      L6
================================  ======  ======  ======  ======  ======
setup WNS, routed (ps)            16.9    14.5    16.7    16.5    19.3
hold WNS, routed (ps)             8.8     7.7     6.9     10.6    9.9
cfg_clk less core_clk, SS (ps)    -204    +28     +28     +23     +18
worst port register, TT (ps)      +16.5   +36.1   +18.4   +14.0   -11.2
core_clk skew, SS (ps)            73.2    74.0    53.7    42.4    37.5
core_clk skew, TT (ps)            55.5    53.9    39.9    31.9    25.4
worst clock-pin slew, TT (ps)     98.7    61.6 q  33.2 q  33.3 q  33.7 q
hold buffers                      8,658   7,813   7,191   9,296   8,543
================================  ======  ======  ======  ======  ======

4. Sign-off
===========

Sign-off ran on L1 with --only placement, macros, grid, electrical, slack
and clocks, in 43 minutes with 4 jobs. It ran on L3 with routing, antenna,
drc, lvs, clocks, slack, electrical, placement, grid and macros in 59
minutes, on L5 with the same groups but antenna and drc, stopped after
slack because L6 superseded it, and on L6 with the L5 groups and drc in 50
minutes with 8 jobs. Each ran on a copy of the sign-off configuration whose
files named that run's netlist, DEF and GDS, which is why the L6 verdict
names try6. The lines below are from those runs.

.. code-block:: text

   L1  PASS  placement    4 of 4 items passed, 92 s
   L1  PASS  grid         7 of 7 items passed, 163 s
   L1  PASS  macros       7 of 7 items passed, 549 s
   L1  PASS  electrical   13 of 13 items passed, 936 s
   L1  PASS  slack        36 of 36 items passed, 938 s
   L1  FAIL  clocks       14 of 16 items passed, 2572 s
   L1  figures: die_area_um2=47562 core_area_um2=45692 cell_area_um2=14432 period_ns=1.017 setup_slack_ns=0.017069 hold_slack_ns=0.008932
   L3  N/A   antenna      the kit has no antenna rules
   L3  PASS  placement    4 of 4 items passed, 106 s
   L3  PASS  grid         7 of 7 items passed, 195 s
   L3  PASS  lvs          7 of 7 items passed, 460 s
   L3  PASS  macros       7 of 7 items passed, 659 s
   L3  FAIL  electrical   11 of 13 items passed, 1102 s
   L3  FAIL  slack        34 of 36 items passed, 1104 s
   L3  PASS  routing      6 of 6 items passed, 2366 s
   L3  PASS  clocks       16 of 16 items passed, 2517 s
   L3  FAIL  drc          3 of 5 items passed, 3506 s
   L3  figures: die_area_um2=47562 core_area_um2=45692 cell_area_um2=14274 wire_length_um=7.3776e+05 period_ns=1.017 setup_slack_ns=0.026205 hold_slack_ns=-0.001151
   L5  PASS  placement    4 of 4 items passed, 137 s
   L5  PASS  grid         7 of 7 items passed, 211 s
   L5  PASS  macros       7 of 7 items passed, 640 s
   L5  PASS  lvs          7 of 7 items passed, 738 s
   L5  PASS  electrical   13 of 13 items passed, 1178 s
   L5  PASS  slack        36 of 36 items passed, 1181 s
   L6  PASS  placement    4 of 4 items passed, 103 s
   L6  PASS  grid         7 of 7 items passed, 186 s
   L6  PASS  macros       7 of 7 items passed, 679 s
   L6  PASS  lvs          7 of 7 items passed, 744 s
   L6  PASS  electrical   13 of 13 items passed, 1230 s
   L6  PASS  slack        36 of 36 items passed, 1234 s
   L6  PASS  routing      6 of 6 items passed, 1793 s
   L6  PASS  drc          3 of 3 items passed, 2036 s
   L6  PASS  clocks       16 of 16 items passed, 3021 s
   L6  figures: die_area_um2=47562 core_area_um2=45692 cell_area_um2=14354 wire_length_um=7.3287e+05 period_ns=1.017 setup_slack_ns=0.025556 hold_slack_ns=0.00812
   L6  SIGNOFF PARTIAL try6 (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The DRC of L3 and of L6 ran the deck on 101 of the die's 504 windows, and
set 53,911 and 54,706 markers of the rules that stock blocks break too
aside. L6 has no DRC marker in a rule beyond those. The early run on the
placed DEF of L1 passed lock, placement, constrained and sdc.

5. Not done or unchecked
========================

Sign-off's power, IR, antenna (N/A on this kit), sdc, constrained,
exceptions, crossings and function groups were not run on L6, and no whole
run was started. Power and IR need the testbench's workload, which does not
run yet. DRC judged 101 of 504 windows only. The ECO stage's setup repair
has not met a routed setup miss, so that branch is untried. Hold in shift
mode is not repaired on its own. The scan inputs keep their hold checks in
functional mode, where repair pads them, and sign-off found shift hold met
on L1, L5 and L6 and missed by the same 1.2 ps as functional mode on L3. The
leakage figures have no activity and rest on the SRAM's typical view, so
they are estimates. The window DRC of L6 was cut from the die, so it also
marks shapes that the cut split, and it was read only for the two rules
above. The netlist comes from RTL that was still changing, so these figures
hold for that netlist only.
