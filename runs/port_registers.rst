..
   port_registers.rst
   Port register clock arrival of release 1.1

==========================================
Port register clock arrival of release 1.1
==========================================

.. sectnum::

Runs
====

The plan keeps every register on a port path within 30 ps of the mean
clock arrival at the registers, at every corner. The project's clock
report measures this on the final database with its final extraction, one
corner a session. This record compares the clock reports of release run R4
(release 1.0, whose layout is R2's) and of sign-off run R7 (release 1.1,
layout L15) corner by corner, and a trial layout built from L15's
detailed placement with one change in the tree stage.

The trial ran the flow from the tree stage to the final database with four
threads, in a build folder of its own, from the working tree of commit
4139f60. A second build of the same stages without the change gave R7's
clock report to the last digit, so the figures of the trial differ from
R7's by the change alone.

Cause
=====

Release 1.1 hangs each SRAM's ICGx3 gate two levels above the leaf of its
wrapper's read data gate, after the tree is built. For all eight SRAMs that
point is the same net, clknet_2_1__f_core_clk, a net of the second tree
level that also feeds two third-level buffers and a leaf buffer. The tree
was balanced without the gates. Their pins and wires to the macros' clock
pins at the top of the SRAM row bring the net's load to 49.2 fF, against
20.6 fF on its sibling net, and its slew at SS to 62.7 ps against 30.1 ps.

::

   Net clknet_2_1__f_core_clk
    Total capacitance: 41.59-49.21
    Number of loads: 11
     clkbuf_2_1__f_core_clk/Y slew 62.655643 arr 111.984619

Every register below that net comes later, by about one slow stage. The
pass-through stage 1 registers in the west column, which pass the net, came
39 ps later at SS than in R4 (319.9 against 281.0 ps) with the same depth
of eight cells. The mean moved less, 11.4 ps at SS, so these registers,
which sat below the mean in R4, now sit above it. They set the worst port
register at TT and FF.

The gated banks add to this. The read and write data banks and the
tracker's address bank of each wrapper (2,060 registers) lie below the
same net and behind their own gates, and came 16.6 ps after the mean at
SS. They pull the mean up by about 2 ps, and at SS the write data register
that begins one scan chain is the worst port register. The SRAM macros' clock pins come
early (234.8 ps at SS against a mean of 298.3 ps), which widens the skew
over all registers from 39.1 to 96.4 ps but hardly moves the mean, as
there are eight of them.

The port register set also changed. In release 1.0 the write data bank of
each weight SRAM loaded through a multiplexer that the equalizer port
steers, so its 640 registers counted as port registers. In release 1.1 the
port reaches the enable of that bank's clock gate instead, and the clock
report counts 659 port registers of core_clk against 1,298.

The figure of R7 that was compared with release 1.0's 17.6 ps, +26.1 ps,
is R7's figure at FF. Release 1.0's 17.6 ps is its figure at SS, where R7
gives +25.9 ps. Corner for corner R7 moved from 17.6, 10.8 and 9.3 ps to
25.9, 25.3 and 26.1 ps, within the plan's 30 ps but more than twice as far
from the mean at TT and FF.

Fix
===

In the trial the tree stage gives the eight SRAM gates one clock buffer of
their own (the tree's root buffer, BUFx12f), placed at the centre of the
gates and driven from the same net. The net then carries that buffer's
input in place of the eight gates and their wires. The block below went
into the tree stage of the trial after the gates were hung, and would go
into flow/cts.tcl in the same place.

::

   # Gates that share a tree net get one driver of their own beside them, so
   # their wires do not load the tree net that the tree builder balanced.
   set gate_groups [dict create]
   foreach pair $sram_gates {
     lassign $pair inst gate
     dict lappend gate_groups [[[$gate findITerm CLK] getNet] getName] $gate
   }
   set driver_master [[ord::get_db] findMaster $clock_root_buffer]
   set driver_index 0
   dict for {net_name gates} $gate_groups {
     set tree_net [$block findNet $net_name]
     set sum_x 0
     set sum_y 0
     foreach gate $gates {
       lassign [$gate getLocation] gate_x gate_y
       incr sum_x $gate_x
       incr sum_y $gate_y
     }
     set count  [llength $gates]
     set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$driver_index]
     set net    [odb::dbNet_create $block sram_clock_driver_${driver_index}_net]
     $net setSigType CLOCK
     foreach gate $gates {
       [$gate findITerm CLK] disconnect
       [$gate findITerm CLK] connect $net
     }
     [$driver findITerm A] connect $tree_net
     [$driver findITerm Y] connect $net
     $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
     $driver setPlacementStatus PLACED
     puts "clock_tree: sram_clock_driver_$driver_index on $net_name drives $count SRAM gates"
     incr driver_index
   }

The tree stage of the trial logged the line below.

::

   clock_tree: sram_clock_driver_0 on clknet_2_1__f_core_clk drives 8 SRAM gates

The net's load falls back to 25.6 fF. The SRAM macros' clock comes one
buffer later, 253.9 ps at SS against 234.8 ps, still 37 ps ahead of the
mean. The banks come within 2 ps of the mean, and the pass-through stage 1
registers within 7 ps. The worst port register is 11.2, 8.5 and 10.6 ps
from the mean at SS, TT and FF, against R4's 17.6, 10.8 and 9.3 ps. The
trial is within 1.3 ps of release 1.0 at FF and closer than release 1.0 at
SS and TT.

The tree stage's hold classes changed as below. No SRAM input was under
the 10 ps margin at the tree stage of R7, and 110 are in the trial with
the worst at +6.1 ps, because the macro clock is later. The input ports and
the scan hops between leaves improved, the tree stage inserted 914 hold
buffers against 1,138, and the final netlist holds 1,137 hold buffers
against R7's 1,433.

::

   R7     hold_classes cts: scan_other_leaf     140  worst   -24.6  mean skew    9.0
   R7     hold_classes cts: sram_input            0  worst       -  mean skew      -
   R7     hold_classes cts: input_port          314  worst   -43.2  mean skew      -
   trial  hold_classes cts: scan_other_leaf     110  worst    -3.3  mean skew    4.0
   trial  hold_classes cts: sram_input          110  worst     6.1  mean skew      -
   trial  hold_classes cts: input_port          290  worst   -25.3  mean skew      -

Setup in the flow's own timer fell from 15.2 to 11.4 ps after Vt recovery
(24.8 to 11.0 ps after detailed routing), and Vt recovery left SLVT at 3.5%
against 2.9%. The sign-off slack check on the trial's final DEF passed all
36 items, with the worst slacks below against R7's.

=====================  ==========  ==========
Slack                  R7          Trial
=====================  ==========  ==========
Setup, func, SS        +21.0 ps    +14.8 ps
Setup, func, TT        +182.2 ps   +189.0 ps
Setup, func, FF        +255.9 ps   +260.8 ps
Hold, func, SS         +35.4 ps    +8.7 ps
Hold, func, TT         +18.9 ps    +12.9 ps
Hold, func, FF         +7.9 ps     +2.5 ps
=====================  ==========  ==========

The trial's worst setup path at SS runs from u_front_end.u_tracker.rb[8],
whose clock arrives at 301.9 ps, to lane_difference[60] behind a gate at
252.2 ps, so a gated capture register still comes about 50 ps before a
free launch register there. Its worst hold paths at FF are pass-through
inputs (pt_in[72] to stage1[72] first). The sign-off command refers their
input delay to a register whose early arrival is 146.6 ps, while stage 1
captures at 181.9 ps late, and one hold buffer leaves 2.5 ps. The flow's
own timer refers the same inputs to another register near the mean and
read 10.1 ps of hold, so its repair did not see these paths. The trial
therefore puts the port registers back near the mean but gives up 6.2 ps of
setup and 5.4 ps of hold at sign-off against R7, and is not a release
candidate as it stands.

Other remedies were considered and not run. A latency on the gated
branches in the tree stage would not help, because the tree builder
already balances branches behind gates against the rest of the tree, and
the banks came late through the loaded net and not through their gates. A
different reference for the port budgets (the mean of the ungated
registers, or the clock pin) would move the figure and not the registers,
and the sign-off command takes the mean arrival as its own reference.

Figures
=======

The report lines of the trial are given below.

::

   clock_report: slow core_clk registers 18080 insertion 250.3 / 290.8 / 312.7 ps (min / mean / max) skew 62.4 ps
   clock_report: slow core_clk port registers 659, worst +11.2 ps (u_solve_engine.u_regfile.g_context[0].g_entry[7].value[31]$_DFF_P_/CLK), 0 beyond 30 ps
   clock_report: typical core_clk registers 18080 insertion 177.2 / 212.4 / 228.4 ps (min / mean / max) skew 51.1 ps
   clock_report: typical core_clk port registers 659, worst +8.5 ps (u_pass_through.stage1[26]$_DFF_P_/CLK), 0 beyond 30 ps
   clock_report: fast core_clk registers 18080 insertion 136.4 / 168.9 / 181.7 ps (min / mean / max) skew 45.2 ps
   clock_report: fast core_clk port registers 659, worst +10.6 ps (u_pass_through.stage1[26]$_DFF_P_/CLK), 0 beyond 30 ps

The table below compares core_clk at each corner in R4, R7 and the trial,
in ps. The SRAM, bank and stage 1 columns give the mean arrival of the
eight SRAM clock pins, and the offset from the mean of the 2,060 bank
registers that release 1.1 gates and of the 148 pass-through stage 1
registers. cfg_clk stayed within 1.7 ps of its mean in all three.

======  =====  ===========================  =====  ==========================  =====  =====  ========
Corner  Run    Min / mean / max             Skew   Worst port register         SRAM   Banks  Stage 1
======  =====  ===========================  =====  ==========================  =====  =====  ========
SS      R4     268.1 / 286.9 / 307.2        39.1   -17.6 (eq_rsp_data[18])     286.5  -1.7   -5.9
SS      R7     229.5 / 298.3 / 326.0        96.4   +25.9 (wdata_q[6])          234.8  +16.6  +21.5
SS      trial  250.3 / 290.8 / 312.7        62.4   +11.2 (regfile value[31])   253.9  +1.9   +1.7
TT      R4     198.3 / 209.2 / 222.9        24.6   -10.8 (result_diag_load)    210.0  +2.1   +0.3
TT      R7     164.1 / 218.3 / 243.6        79.5   +25.3 (stage1[34])          169.6  +13.5  +22.5
TT      trial  177.2 / 212.4 / 228.4        51.1   +8.5 (stage1[26])           180.8  +1.1   +4.9
FF      R4     155.9 / 166.0 / 176.9        21.0   -9.3 (result_diag_load)     167.3  +3.9   +3.7
FF      R7     128.0 / 174.1 / 200.2        72.2   +26.1 (stage1[34])          133.2  +12.1  +23.2
FF      trial  136.4 / 168.9 / 181.7        45.2   +10.6 (stage1[26])          140.1  +0.4   +6.8
======  =====  ===========================  =====  ==========================  =====  =====  ========

Skew in this table spans every register of the clock, the SRAM macros
included. In R4 the macros lay inside the registers' spread, and in
release 1.1 they set its lower end, so the skew of release 1.1 is not
comparable with 1.0's by this figure alone.

The sign-off clocks check measures the same thing against its own mean,
from its own extraction. It passed on R4, R7 and the trial, each under its
limit of 50.85 ps, with the worst core_clk port register in func mode
given below in ps, and the clock skew of the figures alongside.

======  ==========  ==========  ==========
Corner  R4          R7          Trial
======  ==========  ==========  ==========
SS      14.8        26.7        10.6
TT      10.7        26.3        11.0
FF      9.6         26.5        12.3
Skew    33.8        46.7        31.6
======  ==========  ==========  ==========

What failed or went unchecked
=============================

- The trial's database has had no whole sign-off run, only the slack check
  and the clocks check (``signoff run --only slack,clocks``). Its hold
  slack at FF, +2.5 ps, is under the flow's 10 ps margin, because the
  flow and sign-off refer the pass-through inputs to different registers.
- The trial's gates all hang on one net, so it builds one buffer. A
  layout whose gates hang on several nets would get one buffer each, and
  that case was not run.
- The class figures (banks, stage 1, SRAM pins) come from a session
  outside the repository that listed every register's clock arrival and
  its branch, not from a project script.
- Moving the SRAM gates to another level, or letting the tree builder see
  them, was not tried.
