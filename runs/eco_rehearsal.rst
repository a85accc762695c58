..
   eco_rehearsal.rst
   Rehearsal of the metal-only ECO stage on spare cells

==========================================
Metal-only ECO rehearsal on spare cells
==========================================

.. sectnum::

Runs
====

Release 1.2 adds spare cells to the base layers and a metal-only ECO stage
that uses them. The stage was rehearsed with a function-neutral patch on the
final database of the layout with spares. The runs below made the figures of
this record.

=====  ==========================================================  ==========================
Run    What ran                                                    Result
=====  ==========================================================  ==========================
L16    layout to ``make final`` with spares, built by make in      final DEF and netlist equal
       the ECO build folder from commit 59dab92's layout scripts   to a separate build's
       and the ECO settings
E1     ``make metal-eco`` with the first patch on L16              accepted, routed, 166 s
E2     ``make eco-patch-fault``, four bad patches on L16 and E1    all four refused
E3     sign-off command, ``--only frozen,placement,routing``       3 passed, SIGNOFF PARTIAL
E4     equivalence of the E1 netlist with the RTL, scan mode       no answer (exit 2), fails
E5     the same equivalence job on the L16 final netlist           equivalent, 35 s
E6     sign-off command, ``--only structure,equiv,rtl`` on E1      rtl failed, random runs
E7     ``make metal-eco`` with the final patch on L16              accepted, routed, 146 s
E8     sign-off command, ``--only equiv,rtl`` on E7                both passed
E9     ``make eco-patch-fault`` on L16 and E7                      all four refused
R9     ``make signoff``, the rehearsal on the release of 5a50263   accepted, routed, 179 s
R10    the ECO variant's whole sign-off on R9's build, alone       SIGNOFF PASS, 29 checks
R11    ``make signoff`` of 80ebc52, release then ECO variant       accepted, 143 s, SIGNOFF PASS
E10    scan shift check of 55adbd5 on R11's ECO netlist            chain 5 breaks at the fork
E11    ``make scan-shift-eco reset-x-eco pt-latency-eco`` of       all three passed, their
       e9e1ebd, on copies of R11's netlists                        failing cases failed
E12    ``make metal-eco`` of e9e1ebd from an empty build folder,   netlists equal to R11's,
       4 threads, then the three targets of E11                    all three passed, 19.5 min
E13    shift of the unused spare case on E12's build, a probe      16 chains passed, exit 1
=====  ==========================================================  ==========================

Runs E1, E2, E7 and E9 ran with 4 threads (``LAYOUT_THREADS=4``), and R9
with the flow's 8. L16 and R9's release have the same final DEF byte for
byte, and so have R9's and R11's ECO DEFs.
E3 read a copy of the ECO sign-off configuration whose paths name the build
folder of these runs in place of ``build/lielupe_ce``. It read the views of
an earlier run of the stage with the same patch lines, before the patch's
comments were reworded, whose stage log gave the same figures as E1.

Patch format
============

A patch is a text file in ``eco/`` with one command a line. A ``#`` starts a
comment, and names are written as the database spells them, escapes
included. The commands are listed in the table below.

==============================  ================================================
Command                         Effect
==============================  ================================================
``use SPARE``                   takes a spare cell and clears its dont_touch
``net NAME``                    creates a new signal net
``disconnect INSTANCE/PIN``     takes the pin off its net
``connect INSTANCE/PIN NET``    puts a free pin on an existing or new net
==============================  ================================================

A spare input sits on its cluster's tie net, so it is disconnected before it
is connected. Its tie net's dont_touch is cleared only for that disconnect
and set again at once. The used spares keep their dont_touch clear, which
marks them as used for later patches.

Patch check
===========

The stage checks the whole patch against the database before the first
edit, and refuses it with one line and exit status 1 when a line names:

- a cell that is not a spare (the name must match a cluster's spare name and
  the master of that kind in the cluster list),
- a spare in use (a combinational spare whose dont_touch is clear, or any
  spare with an input off its cluster's tie net or a net on its output),
- a spare twice, or a spare pin without a ``use`` line for it,
- a pin that the cell does not have, or a supply pin,
- a net that does not exist and was not created by a ``net`` line, a
  supply net or a spare tie net,
- a pin that is still on a net when connected, or on none when disconnected.

``make eco-patch-fault`` runs the stage on one bad patch for each kind of
refusal. A spare is in use only after a patch has gone in, so the two
in-use patches run on the database of E1 and the others on the release.
Each bad patch names its expected refusal, and the target fails when a
patch is accepted or refused for another reason. Run E2 printed the lines
below.

.. code-block:: text

   metal_eco: refused bad_not_spare.eco line 6: _090682_ (AND2x2_ASAP7_75t_R) is not a spare cell
   metal_eco: refused bad_pin.eco line 9: spare_b4_1_nand2_0 (NAND2x1_ASAP7_75t_R) has no pin C
   metal_eco: refused bad_used_gate.eco line 7: spare spare_b4_5_inv_0 is already in use: its dont_touch is clear
   metal_eco: refused bad_used_flop.eco line 8: spare spare_b4_1_sdfh_0 is already in use: input CLK is off spare_b4_1_tie

The other refusals (a spare twice, a missing net, a busy pin, a supply pin
or net) have no bad patch and were not run.

Rehearsal patch
===============

The patch ``eco/rehearsal.eco`` uses one spare flop and three kinds of
combinational spare, all within 3 um of the cells they stand for.

- Register file bit ``u_solve_engine.u_regfile.g_context[1].g_entry[5].value[1]``
  is cloned onto ``spare_b4_1_sdfh_0``, 3 um west of it. The clone shares
  the D net ``_052360_``, the clock leaf ``clknet_leaf_3__019350_``, the scan
  enable leaf ``scan_en_leaf_210_net`` and the scan input ``_006194_``, so
  it holds the original's value in both modes. It takes the scan input of
  ``value[10]``, the next flop of the chain on the same clock leaf, and the
  seven functional pins stay on the original.
- The AND2 ``_090682_`` in the abort counter's next-state logic is rebuilt
  from ``spare_b4_5_nand2_0`` and ``spare_b4_5_inv_0``, which drive its old
  output net, and ``spare_b4_5_buf_0``, which takes one of its two loads on
  a new net. The old gate stays in place with its output open.

Both were chosen for slack at the flow's timer on the release database. The
flop's D pin had 291 ps of setup and 68 ps of hold slack, and the AND2's
output had 617 and 72. The patch touches 13 nets, 3 of them new, among them
the tie nets of clusters b4_1 and b4_5.

The first patch (E1) moved four functional pins of two OA332 gates to the
clone and left its scan pins tied. The sign-off rtl check of E6 then found
``u_solve_engine.u_regfile.lane_read_data[109]`` and ``[37]`` apart from the
RTL in cycle 0 of its random runs. The register has no reset, and the
clone powers up apart from the original, so a functional load on the clone
can see a value that the RTL cannot hold in the first cycle. A clone on the
scan path alone is function-neutral from the first cycle, and E8 passed.
A real fix that clones a register without reset must reach the clone's
loads only after the first write.

Stage
=====

``make metal-eco`` runs ``flow/metal_eco.tcl`` in a fresh session. It reads the
released ``layout/final.odb`` with its fill, the SDC and the parasitics of
the Vt recovery stage as the final stage does, checks the patch, and
records the master, location, orientation and status of every instance and
the length and shape count of every wire. The edits run between
``global_route -start_incremental`` and ``-end_incremental``, with the wire
of every touched net destroyed first, and the router then runs with the
flow's layers and iteration limit. The stage fails when the router leaves a
violation or any instance differs from the record. It writes the database,
DEF, netlist, extracted SPEF and merged GDS to ``eco/`` of the build folder.
The stamp is named by the hash of the patch, the stage's files, the layout
settings and the stamp of the release's final stage.

Results
=======

In R9 the stage accepted the patch, and the router left no violation. Every
one of the 801,688 instances kept its master, place, orientation and
status, and the router rerouted no net that the patch did not touch. E1 had
one such net (``net3718``), and E7 none. The lines below are from R9's
stage log.

::

   metal_eco: patch rehearsal.eco accepted, 4 spares, 3 new nets, 32 lines
   metal_eco: router left 0 violations
   metal_eco: 801688 cells with master, location, orientation and status unchanged
   metal_eco: 0 untouched nets rerouted by the router:

Timing before and after the patch, at the flow's timer, is given in the
table below, at SS for setup and FF for hold, in ps. The sign-off figures
of R9 and R10 follow in the next section.

==============  ===========  =========  ==========  ========
Database        Setup worst  Setup TNS  Hold worst  Hold TNS
==============  ===========  =========  ==========  ========
Release (R9)    13.5         0.0        10.1        0.0
ECO (R9)        13.5         0.0        10.1        0.0
==============  ===========  =========  ==========  ========

After extraction the outputs of the used spares had the slack below, worst
over both corners, in ps. The clone's hold is that of its scan hop into
``value[10]``.

=======================  =====  =====
Spare                    Setup  Hold
=======================  =====  =====
spare_b4_1_sdfh_0        870.3  20.3
spare_b4_5_nand2_0       600.2  78.8
spare_b4_5_inv_0         600.2  78.8
spare_b4_5_buf_0         600.2  88.0
=======================  =====  =====

The steps of the stage in R9 took the times below, on 8 threads. The GDS
merge is most of it.

===============  ======
Step             Time
===============  ======
load             9.2 s
patch check      1.2 s
snapshot         1.5 s
edits            0.8 s
global route     0.7 s
detailed route   3.5 s
verify           2.2 s
views            1.8 s
extract, timing  5.0 s
GDS merge        153.2 s
===============  ======

make reported 179 s for the stage. Each bad patch of E2 and E9 stopped
after the load and check, in about 10 s.

Sign-off of the ECO variant
===========================

R9's make signoff ran the ECO variant's sign-off beside the release's, and
the kernel killed it for memory after its coverage check. R10 ran
``signoff/lielupe_ce_eco.toml`` again alone on R9's build, with 6 jobs and
``--record``, and it ended SIGNOFF PASS with 29 checks passed. Antenna,
rebuilt, levels, faults and record had nothing to judge. Its frozen check
compared the ECO's DEF with R9's release DEF and gave the figures below.

==================  =====
Figure              Value
==================  =====
base_layers         0 changes
ports               0 changes
pins                0 changes
outline             0 changes
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       13
router_violations   0
==================  =====

The 13 rerouted nets are the 13 nets that the stage touched. The sign-off
timing of the ECO variant equals the release's, as given below in ps with
R9's figures.

============================  ========  ========
Figure                        R9        R10
============================  ========  ========
Setup, func SS                +13.1     +13.1
Hold, FF                      +5.8      +5.8
Workload power at TT          48.910    48.910
Wire length (um)              718,048   718,058
Timed endpoints               76,126    76,130
============================  ========  ========

The four new timed endpoints come with the clone flop. R11's ECO variant
run, which followed its release run in one ``make signoff``, gave the same
frozen figures (13 nets rerouted, no cell added, removed, resized or moved)
and the same figures as R10. The equiv and rtl checks passed, the rtl check with 64 random runs
of 20,000 cycles, and the gatesim check ran the locked bench on the ECO's
netlist.

Earlier, E3 ran the frozen, placement and routing groups on E1's files and
passed them, with 12 nets rerouted (the 8 existing nets that the first
patch touched, its 3 new nets and ``net3718``).

Equivalence
===========

E4 ran the project's equivalence job of the placed netlist on E1's netlist,
with scan_en held at 0, and it gave no answer after 19 minutes. The same
job proved the release's final netlist in 35 s (E5). E6 then ran the
sign-off equiv and rtl checks on E1. equiv passed, and rtl failed in its
random runs, as the section on the patch describes. The patch was changed,
and E8 passed both checks on E7. The project's job was not run again on an
ECO netlist. The sign-off equiv and rtl checks of R10 stand for it.

Project checks of the ECO variant
=================================

Until e9e1ebd the scan shift, reset unknowns and pass-through latency checks
ran on the release's netlist only, and the clone's place in its chain was
never shifted. The scan shift check also could not pass the ECO netlist. E10
ran it there, and the trace stopped at the clone's scan input, where two
flops share one net.

.. code-block:: text

   scan_shift: 132 spare flops off the chains, 0 on them
   scan_shift: FAIL chain 5 breaks after 614 flops with 2 scan loads
   scan_shift: FAIL 590 scan flops neither stitched nor spare: ...
   scan_shift: the chains do not trace from scan_in to scan_out, so no shift was simulated

The check now reads the patch, accepts exactly the forks that it names and
counts the replaced flop off the chain. The rules and what they leave
unchecked are in *Lielupe-CE integration notes*, section *Scan chains of an
ECO*. The trace found that ``value[1]``, the replaced flop, drives the seven
functional pins of four OA332 gates through its QN and no scan input. The
figures of the trace before and after are given in the table below.

=============================  ==================  ==================
Figure                         E10                 E11
=============================  ==================  ==================
Chain 5                        breaks at 614       1,204 flops
Scan flops on the chains       17,610 of 18,200    18,200 of 18,200
Spare flops on the chains      0                   1, the clone
Chains shifted                 none                16 passed
=============================  ==================  ==================

E11 ran the three new targets and the release's ``scan-shift``,
``reset-x-final`` and ``pt-latency`` in a build folder holding copies of
R11's synthesized, final and ECO netlists with their stamps, so make rebuilt
nothing. Each target first ran its failing cases, and every one failed with
its expected message. The results are given in the table below.

==================  =============  ==============================================  =======
Target              Netlist        Result                                          Time
==================  =============  ==============================================  =======
scan-shift-eco      ECO            16 chains passed, 0 failed                      4.3 min
reset-x-eco         ECO            662 cycles after reset, 0 unknown samples       56 s
pt-latency-eco      ECO            999 cycles checked, 0 misses                    9 s
scan-shift          final          16 chains passed, 0 failed                      8.4 min
reset-x-final       final          662 cycles after reset, 0 unknown samples       26 s
pt-latency          final          999 cycles checked, 0 misses                    8 s
==================  =============  ==============================================  =======

The lines below are from the ECO targets of E11.

.. code-block:: text

   scan-shift-eco: the unused spare on a chain, the unnamed fork and the replaced flop on a chain failed as they must
   scan_shift: 131 spare flops off the chains, 1 on them
   scan_shift: clone spare_b4_1_sdfh_0 forks at _006194_, and replaces u_solve_engine.u_regfile.g_context[1].g_entry[5].value[1]$_DFF_P_ on the chain
   scan_shift: 16 chains passed, 0 failed
   reset-x-eco: the runs without core_rst_n and without cfg_rst_n failed as they must
   reset_x: 662 cycles after reset, 0 unknown control samples
   pt-latency-eco: the swapped bits failed as they must
   pt_latency: pt_out follows pt_in by exactly 2 core_clk cycles

E12 built the release and the ECO from an empty build folder with
``LAYOUT_THREADS=4 ECO_THREADS=4 SYNTH_THREADS=4``, synthesis included, in
770 s, of which the ECO stage took 157 s. Its final and ECO netlists are
byte for byte those of R11. The three targets then found their stamps, ran
their failing cases and passed with the lines of E11, in 323 s, 67 s and
8 s.

The three failing scan cases are judged on the trace alone. A probe on E12's
build (E13) ran the shift on the first of them as well, with the trace's
lengths, and all 16 chains passed, chain 5 with 1,205 flops. The unused spare
flop stitched into a chain is therefore found by the rule alone and not by
the shift. The other two cases break the trace, and no shift was simulated
on them. ``make project-checks`` was not run as a whole in E11 or E12, and
neither was ``make signoff``.

Not run
=======

The items below were not run on the ECO, and nothing in this record stands
for them.

- The Vt report and the spare report, which read the release only.
- Antenna repair. The kit has no antenna rules.
- The refusals without a bad patch: a spare named twice, a missing net, a
  busy pin, a supply pin or net. The script checks them, and none was seen
  to fail.
- Timing views of the ECO. ``make views`` builds Liberty and SDC views from
  the release's final layout only.
