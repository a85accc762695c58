..
   release_1_2.rst
   Release 1.2 spare cells and metal-only ECO

=============================================
Release 1.2 spare cells and metal-only ECO
=============================================

.. sectnum::

Runs
====

Release 1.2 adds spare cells to the base layers and a scripted metal-only
ECO stage, and changes nothing else that the chip sees. The runs below
made the figures of this record. The ECO stage's own runs are recorded in
*Metal-only ECO rehearsal on spare cells*.

=====  ==================================================  ==================================
Run    What ran                                            Result
=====  ==================================================  ==================================
L16    layout with spares, flow of 0fbb5c1                 GDS, setup +13.5, hold +10.1 (flow)
R8     sign-off of L16, working tree of 0fbb5c1            SIGNOFF FAIL, rebuilt only
T1     L16 and a driver of its own for the SRAM gates      slack passed, setup +6.0, hold +7.0
R9     ``make signoff SIGNOFF_RECORD=--record``, 5a50263   SIGNOFF PASS, 30 checks
R10    ECO variant's sign-off on R9's build, run alone     SIGNOFF PASS, 29 checks
R11    ``make signoff SIGNOFF_RECORD=--record``, 80ebc52   SIGNOFF PASS, 30 and 29 checks
=====  ==================================================  ==================================

R8 ran every check of the sign-off command on L16 from a copy of the working
tree with the configuration split into its release and shared parts. Its
rebuilt check failed because the views of L16 had not been built, and every
other check passed. T1 is the trial of the port register record on the
flow with spares, and ran only the slack and clocks checks. R9 and R10 are
from a clean clone of commit 5a50263 with an empty home folder. R9's
``make signoff`` built the release and its views, applied
``eco/rehearsal.eco`` to the release's final database, ran the release's and
the ECO variant's sign-off side by side, and then the project's checks. The
release's run ended SIGNOFF PASS. The two runs outgrew the machine's 47 GB,
and the kernel killed the ECO variant's run after its coverage check, with
no verdict. R10 is that run again, ``signoff run
signoff/lielupe_ce_eco.toml --record`` on R9's build by itself, as the
Makefile now runs it after the release's (commit 1405d76).

R11 is the whole ``make signoff SIGNOFF_RECORD=--record`` with that
Makefile, from a clean clone of commit 80ebc52 with an empty home folder.
It ran the release's sign-off and then the ECO variant's, and both ended
SIGNOFF PASS. Its 9 project checks passed. R11's final DEF, ECO DEF and
views equal R9's byte for byte, and its sign-off figures equal R9's and
R10's, so ``runs/signoff.csv`` did not change. The figures of this record
are R9's and R10's and stand for R11 too.

Sign-off report
===============

The release's run in R9 printed the lines below, in the order in which its
checks ended.

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  size         2 of 2 items passed, 115 s
   PASS  bench        16 of 16 items passed, 131 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 144 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 441 s
   PASS  frozen       3 of 3 items passed, 452 s
   PASS  grid         7 of 7 items passed, 899 s
   PASS  lvs          7 of 7 items passed, 949 s
   PASS  placement    4 of 4 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1358 s
   PASS  macros       7 of 7 items passed, 1366 s
   PASS  crossings    3 of 3 items passed, 1493 s
   PASS  parasitics   3 of 3 items passed, 1658 s
   PASS  electrical   13 of 13 items passed, 1658 s
   PASS  slack        36 of 36 items passed, 1665 s
   PASS  corners      11 of 11 items passed, 1665 s
   PASS  power        4 of 4 items passed, 1786 s
   PASS  gatesim      24 of 24 items passed, 1858 s
   PASS  ir           2 of 2 items passed, 2385 s
   PASS  routing      6 of 6 items passed, 2965 s
   PASS  drc          3 of 3 items passed, 3028 s
   PASS  mutants      2 of 2 items passed, 3080 s
   PASS  exceptions   3 of 3 items passed, 3200 s
   PASS  constrained  19 of 19 items passed, 3201 s
   PASS  clocks       16 of 16 items passed, 3201 s
   PASS  sdc          21 of 21 items passed, 3202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lielupe_ce: 30 passed; not applicable: antenna, levels, faults, record

R10, the ECO variant's run, printed the lines below. R11 printed the same
verdicts for both configurations, and its figures lines equal those of R9
and R10.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 126 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  design       14 of 14 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  placement    4 of 4 items passed, 482 s
   PASS  frozen       4 of 4 items passed, 520 s
   PASS  crossings    3 of 3 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  grid         7 of 7 items passed, 1021 s
   PASS  equiv        6 of 6 items passed, 1252 s
   PASS  electrical   13 of 13 items passed, 1339 s
   PASS  parasitics   3 of 3 items passed, 1343 s
   PASS  macros       7 of 7 items passed, 1346 s
   PASS  slack        36 of 36 items passed, 1350 s
   PASS  corners      11 of 11 items passed, 1351 s
   PASS  power        4 of 4 items passed, 1460 s
   PASS  rtl          7 of 7 items passed, 1743 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  ir           2 of 2 items passed, 2309 s
   PASS  routing      6 of 6 items passed, 2809 s
   PASS  exceptions   3 of 3 items passed, 2854 s
   PASS  constrained  19 of 19 items passed, 2856 s
   PASS  clocks       16 of 16 items passed, 2856 s
   PASS  sdc          21 of 21 items passed, 2856 s
   PASS  drc          3 of 3 items passed, 3298 s
   PASS  mutants      2 of 2 items passed, 3340 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lielupe_ce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The steps of R11 took the times below, read from the times of the files
that each step wrote, on the machine's 15 cores. The whole run took
1 h 56 min.

=============================================  ==========
Step of R11                                    Time
=============================================  ==========
Synthesis                                      0 h 01 min
Layout, floorplan to final                     0 h 04 min
Views                                          0 h 04 min
ECO stage with the rehearsal patch             0 h 03 min
Release sign-off, 30 checks                    0 h 48 min
ECO variant sign-off, 29 checks                0 h 45 min
Project checks, 9                              0 h 11 min
=============================================  ==========

Spare cells
===========

The plan's section on spare cells gives the kinds, the grid and the ties.
The spares stage runs after global placement and before the scan stitch,
and its log line in R9 reads as below, with the scan stitch's count of the
spare flops.

::

   spares: 66 clusters, 858 cells, 116.4 um2, 726 under dont_touch
   scan_stitch: 132 spare flops left off the chains

The spare report of R9's project checks gave the figures below.

::

   spare_report: placed cells 81585 (no fill, decap, tap or macro), 80727 without spares, 858 spares
   spare_report: PASS cells     80727 placed cells without spares, at most 81900, 0 unplaced
   spare_report: PASS clusters  66 of 66 clusters (6 channels), 13 cells each; missing none, unplanned none, wrong contents none, unreadable names none
   spare_report: PASS tie       1980 spare inputs and tie outputs on their cluster's tie net; 0 off it, 0 other pins on tie nets
   spare_report: PASS open      792 of 792 spare outputs open
   spare_report: PASS vt        858 of 858 spares RVT
   spare_report: PASS area      spares 116.4 um2, 0.86% of 13559.5 um2 of standard cells (spares in, no fill, decap or tap), 0.5% to 2.0%
   spare_report: PASS coverage  18200 registers, worst 17.3 um (u_front_end.u_tracker.g_twice\[2\].g_lane\[3\].stored\[22\]$_DFF_P_ to cluster b2_1), 0 over 20 um
   spare_report: PASS, 7 items passed

Each register's distance is taken from its centre to the centroid of the
nearest cluster. The picture below shows R9's final layout with a ring round
each cluster. Spare cells are drawn in their own colour.

.. image:: ../doc/layout_final.png
   :width: 480

The checks that compare or simulate the netlist treat the spares as
below, as R9 reported them.

- The sign-off equiv check proved 18,208 of 18,208 registers' next states
  and the rtl check compared 18,208, the same counts as R7's. The 132
  spare flops drive nothing and are not among them.
- The rtl check's 64 random runs found no difference, and its gatesim
  check passed the locked bench on the final netlist from four start
  states.
- The structure check found no unlisted constant output, undriven net or
  unread input, with the spares' tied inputs and open outputs in.
- The reset-unknowns check of the final netlist found 0 unknown control
  samples in 662 cycles after reset. The spare flops' clocks are tied, so
  they hold an unknown value, which reaches no output.

Cells by class
==============

``scripts/power_breakdown.py`` counted R9's final netlist and DEF by class,
with the spares apart, as given in the table below next to R7's figures of
release 1.1.

================================  ========  ========
Class                                   R9        R7
================================  ========  ========
flip-flops                          18,200    18,200
flop-output inverters                6,238     6,209
clock gates                            241       241
clock tree buffers and inverters     1,526     1,413
hold buffers                         1,023     1,433
port buffers                           697       697
scan enable buffers                    498       493
repair buffers and inverters         4,566     4,673
other buffers                            2         3
other inverters                      6,631     6,601
other logic                         41,077    41,077
tie cells                               28        28
spare cells                            858         0
Standard cells without spares       80,727    81,068
Standard cells                      81,585    81,068
================================  ========  ========

Spares placed before repair moved the hold buffers from 1,433 to 1,023 and
the repair buffers from 4,673 to 4,566, and the tree gained 113 buffers. The
cells without spares fell by 341.

Power by class
==============

R9's workload power at TT, with the SRAMs' fixed access power of 3.5 mW
each, is given by class in the table below. The spares draw no power, as
their inputs are tied and their outputs open.

================================  =======  ========  =========  =======  ======  ======
Class                               Cells  Internal  Switching  Leakage   Fixed   Total
================================  =======  ========  =========  =======  ======  ======
SRAM fixed access power                 8     0.000      0.000    0.000  28.000  28.000
SRAM Liberty power                      8     0.606      0.007    1.031   0.000   1.644
flip-flops                         18,200     5.469      0.901    0.006   0.000   6.375
flop-output inverters               6,238     0.060      0.669    0.001   0.000   0.730
clock gates                           241     0.091      0.009    0.000   0.000   0.100
clock tree buffers and inverters    1,526     1.093      1.868    0.006   0.000   2.967
hold buffers                        1,023     0.122      0.029    0.000   0.000   0.152
port buffers                          697     0.102      0.309    0.000   0.000   0.411
repair buffers and inverters        4,566     0.245      1.909    0.004   0.000   2.158
other inverters                     6,631     0.130      0.774    0.004   0.000   0.908
other logic                        41,077     2.670      2.767    0.028   0.000   5.465
spare cells                           858     0.000      0.000    0.000   0.000   0.000
Total                                                                            48.910
================================  =======  ========  =========  =======  ======  ======

Scan enable buffers, tie cells and the two other buffers draw nothing in the
workload. R7's total was 48.980 mW, so the spares and the changed buffers
moved the power by 0.1%.

Timing
======

The worst slack of R9 in each mode and corner is given in the table below,
with its path, in ps. Setup in func mode at SS and hold at FF are the
figures held from release 1.1.

=====  ======  ======  ============================================================  =======
Mode   Corner  Check   Path                                                          Slack
=====  ======  ======  ============================================================  =======
func   SS      setup   ``u_tracker.rb[7]`` to ``u_tracker.lane_difference[116]``     +13.1
func   TT      setup   ``eq_req_addr[10]`` to ``u_weight_buffer.eq_rec_valid``       +176.8
func   FF      setup   ``eq_req_addr[10]`` to ``u_weight_sram[1].u_sram.addr_q[7]``  +250.9
shift  SS      setup   ``eq_req_addr[10]`` to ``u_weight_sram[1].u_sram.addr_q[7]``  +5,474.5
func   SS      hold    ``scan_in[11]`` to a register file flop's SI                  +32.5
func   TT      hold    ``pt_in[107]`` to ``u_pass_through.stage1[107]``              +18.6
func   FF      hold    ``pt_in[92]`` to ``u_pass_through.stage1[92]``                +5.8
=====  ======  ======  ============================================================  =======

Shift mode gives the func hold figures at every corner, and setup of
+5,619.8 ps at TT and +5,693.9 ps at FF.

Setup at SS fell from +21.0 ps in R7 to +13.1 ps. The worst path is now
the tracker's lane difference, 29 cells and 905 ps of adder and compare
logic from ``u_front_end.u_tracker.rb[7]``. Its launch register sits behind
the tracker's rb gate, whose branch hangs from the second-level net that
the SRAM gates load, so it is clocked 37 ps after the capture register
behind the lane gate. Hold at FF fell from +7.9 ps to +5.8 ps on the
pass-through inputs. Their input delay is referred to the mean arrival, and
the stage 1 registers in the west column are clocked late for the same
reason. Both causes are the one the port register record names, and both
paths moved because the spares shifted the logic that the tree balances.

Port register clock arrival
===========================

The plan keeps every register on a port path within 30 ps of the mean clock
arrival at every corner. The sign-off clocks check measures the worst of
them, and its figures for the three releases are given in the table below,
in ps.

======  ===========  ===========  ===========  ===========
Corner  1.0, R4      1.1, R7      1.2, R9      Trial T1
======  ===========  ===========  ===========  ===========
SS      14.8         26.7         26.2         16.3
TT      10.7         26.3         24.0         17.3
FF      9.6          26.5         22.2         17.4
======  ===========  ===========  ===========  ===========

In R9 the worst is ``u_pass_through.data_out[41]``, a pass-through stage 2
register in the east column, at every corner. The project's clock report of R9, whose extraction and timer are the
flow's, puts the same register at +23.9 ps from the mean at SS.

The cause is given in *Port register clock arrival of release 1.1*. The
eight SRAM clock gates load one second-level net of the tree, which delays
the registers below it, among them the pass-through registers. T1 gave the
gates a driver of their own on the flow with spares. It brought the worst
port register to 16.3, 17.3 and 17.4 ps at SS, TT and FF and lowered sign-off setup at SS from +13.1 to
+6.0 ps. Release 1.2 keeps the 1.1 tree, because the setup margin matters
more to a release that must not change what the chip sees, and the figure
stays within the plan's 30 ps. The trial stays the best figure.

Release against 1.1
===================

The held figures of release 1.1 against R9 are given in the table below.

====================================  ======================  ============  ============
Figure                                Held or limit           R9            R7
====================================  ======================  ============  ============
Placed cells without spares           at most 81,900          80,727        81,068
Workload power at TT                  at most 58.0 mW         48.9 mW       49.0 mW
Setup, func SS                        at least 0              +13.1 ps      +21.0 ps
Hold, FF                              at least 0              +5.8 ps       +7.9 ps
rb_cycles, latency, idle latency      48, 256, 192            48, 242, 188  48, 242, 188
IR drop, VDD and VSS                  at most 3%              1.25%, 1.09%  1.44%, 1.38%
Vt mix, SLVT and RVT                  at most 28%, at least   3.2%, 79.0%   3.1%, 80.4%
                                      30%
Pass-through latency                  2 cycles                2             2
Ports, pins, outline                  release 1.0's           held          held
LEF pins and obstructions             release 1.1's           same bytes    as 1.0
====================================  ======================  ============  ============

The frozen check of R9 held ports, pins and outline against the release 1.0
pin DEF, and the committed LEF equals the one that R9 built, which is the
LEF of release 1.1 byte for byte. The bench of R9 ran the locked
testbench on the RTL, and its gatesim check the same bench on the final
netlist.

What failed or went unchecked
=============================

The items below failed, were left out or rest on less than a proof.

- R9's ECO variant run was killed by the kernel for memory and gave no
  verdict. R10 ran it again alone on R9's build, and R11 ran the whole
  ``make signoff`` with the two in turn.
- The port register figures stay above release 1.0's at every corner
  (section on port register clock arrival). T1 ran only the slack and clocks
  checks.
- The Vt report counts the 858 spares among the cells, all RVT, so RVT
  reads 79.0% against 78.8% for the cells without spares.
- The project's own checks run on the release only, not on the ECO
  variant. The clone's place in the scan chain was not shifted by
  simulation. The scan shift, reset unknowns and pass-through latency
  checks of the ECO variant were added after the release, and E11 in
  *Metal-only ECO rehearsal on spare cells* ran them on R11's netlists.
- The cell target of release 1.1 (78,000) stays open in ``tb/pending``.
- Figures that touch the SRAMs rest on its typical-only view and are
  estimates, as in release 1.1.
