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
E1     ``make metal-eco`` with ``eco/rehearsal.eco`` on L16        accepted, routed, 166 s
E2     ``make eco-patch-fault``, four bad patches on L16 and E1    all four refused
E3     sign-off command, ``--only frozen,placement,routing``       3 passed, SIGNOFF PARTIAL
E4     equivalence of the E1 netlist with the RTL, scan mode       no answer (exit 2), fails
E5     the same equivalence job on the L16 final netlist           equivalent, 35 s
=====  ==========================================================  ==========================

Runs E1 and E2 ran with 4 threads (``LAYOUT_THREADS=4``) as one make call.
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
  the D net ``_052360_`` and the clock leaf ``clknet_leaf_3__019350_``, and
  takes four of the seven functional pins (those of ``_100455_`` and
  ``_110896_``). Its SE and SI stay on the tie net.
- The AND2 ``_090682_`` in the abort counter's next-state logic is rebuilt
  from ``spare_b4_5_nand2_0`` and ``spare_b4_5_inv_0``, which drive its old
  output net, and ``spare_b4_5_buf_0``, which takes one of its two loads on
  a new net. The old gate stays in place with its output open.

Both were chosen for slack at the flow's timer on the release database. The
flop's D pin had 291 ps of setup and 68 ps of hold slack and its QN pin 439
and 59, and the AND2's output had 617 and 72. The patch touches 11 nets, 3
of them new, and the tie nets of clusters b4_1 and b4_5.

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

E1 accepted the patch, and the router left no violation after three
iterations. Every one of the 801,688 instances kept its master, place,
orientation and status. One net that the patch did not touch was rerouted
by the router (``net3718``). Timing before and after the patch is given in
the table below, at SS for setup and FF for hold, in ps.

==============  ===========  =========  ==========  ========
Database        Setup worst  Setup TNS  Hold worst  Hold TNS
==============  ===========  =========  ==========  ========
Release (L16)   13.5         0.0        10.1        0.0
ECO (E1)        13.5         0.0        10.1        0.0
==============  ===========  =========  ==========  ========

After extraction the outputs of the used spares had the slack below, worst
over both corners.

=======================  =====  =====
Spare                    Setup  Hold
=======================  =====  =====
spare_b4_1_sdfh_0        455.6  136.9
spare_b4_5_nand2_0       600.2  78.8
spare_b4_5_inv_0         600.2  78.8
spare_b4_5_buf_0         600.2  88.0
=======================  =====  =====

The steps of E1 took the times below, on 4 threads.

===============  ======
Step             Time
===============  ======
load             8.4 s
patch check      1.7 s
snapshot         1.0 s
edits            0.9 s
global route     1.0 s
detailed route   4.8 s
verify           1.9 s
views            1.6 s
extract, timing  8.6 s
GDS merge        135.9 s
===============  ======

Each bad patch of E2 stopped after the load and check, in about 10 s.

Sign-off subset
===============

E3 ran the frozen, placement and routing groups of the ECO configuration on
the DEF and GDS of E1, with the final DEF of L16 as the frozen start. All
three passed, with the figures below.

==================  =====
Figure              Value
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       12
router_violations   0
wire_length_um      718,094
==================  =====

The 12 rerouted nets are the 8 existing nets that the patch touches, its 3
new nets and ``net3718``, which the stage also counted. The routing check
noted that nets with a non-default rule were held to the LEF's spacing, not
to that rule's. The routing check alone took 24 minutes.

Equivalence
===========

E4 ran the project's equivalence job of the placed netlist on the ECO
netlist, with scan_en held at 0. The equivalence checker gave no answer after 19 minutes
(exit 2, INCONCLUSIVE), with 376 registers of the reference left unknown,
so the function-neutral claim of the patch rests on its construction only.
E5 ran the same job on the release's final netlist, which it proved
equivalent in 35 s, so the open result comes from the patch. The likely
cause is the cloned register. The job lets every register power up in any
state, and a clone without reset can start apart from its original until the
first clock edge. No job that pairs the clone with its original was tried.
The ECO stays unproved until such a job or the sign-off command's own
equivalence check passes.

Not run
=======

The items below were not run on the ECO, and nothing in this record stands
for them.

- The whole sign-off of ``signoff/lielupe_ce_eco.toml`` (timing, DRC, LVS,
  power, bench and equivalence checks). E3 ran three groups only, and
  ``signoff validate`` read the configuration without running a check.
- Gate-level simulation and the scan shift check on the ECO netlist. The
  clone sits on no chain, so scan does not test it, and in shift mode its
  loads see captured data, not the original's shift data.
- Antenna repair; the router's own antenna rule is the only one applied.
- The refusals without a bad patch, listed in the section on the check.
- A proof of the ECO netlist, which E4 left open (see the section on
  equivalence).
