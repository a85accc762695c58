..
   release_1_6.rst
   Release 1.6 AXI4-Lite response valids

=====================================
Release 1.6 AXI4-Lite response valids
=====================================

.. sectnum::

Runs
====

Release 1.6 mends the AXI4-Lite port's response valids in a cfg_clk reset
by a metal-only ECO of both outlines. The layouts of release 1.3 and of the
derivative of release 1.5 are unchanged, and the fix ships as their ECO
variants ``lielupe_ce-eco`` and ``lielupe_ce-wide-eco``. The finding is
DR-79 in *Lielupe-CE design review*, and the port's behaviour is given in
*Lielupe-CE registers*, section *Resets*.

The runs below made the figures of this record. All ran on the files of
the commits named, the layout and ECO stages with eight threads in the main
build folder, which started empty on this machine.

=====  ============================================================  ====================================
Run    What ran                                                      Result
=====  ============================================================  ====================================
B4     ``make final views`` and ``make OUTLINE=wide final views``    release-checksum passed, views
       from an empty build folder                                    as committed
E15    ``make metal-eco`` of ``eco/axi_reset_valid.eco``             no router violation, no untouched
                                                                     net rerouted (`ECO patches`_)
E16    ``make OUTLINE=wide metal-eco`` of                            the same (`ECO patches`_)
       ``eco/wide_axi_reset_valid.eco``
Q1     the checker on E15's netlist against the first fixed RTL      no answer after 11 min, stopped
Q2     ``make equiv-eco`` on E15, the fixed RTL of the patch as      proved equal in 25 s
       committed
Q3     its fault case, the release's final netlist against the       not equivalent at s_axi_bvalid,
       fixed RTL                                                     1 min 45 s
S5     ``signoff run`` of ``lielupe_ce-eco`` on E15                  failed bench, gatesim, coverage,
                                                                     mutants and record (`Testbench
                                                                     ready check`_)
S6     ``signoff run --only lock,design,bench,mutants,coverage`` of  open on the listed rows
       ``lielupe_ce-eco`` with the rows of ``tb/pending``
R16    ``make signoff SIGNOFF_RECORD=--record``, clean checkout of   see `Sign-off`_
       1f7cb73
S7     ``signoff run --only lock`` of each of the four               lock passed at each level
       configurations, and ``signoff lock``
S8     ``make signoff-bench-eco`` with the testbench of               passed (`Testbench ready model`_)
       3e3f1f3
R17    ``make signoff SIGNOFF_RECORD=--record``, clean checkout of   every level passed (`Sign-off`_)
       0515a66, with the locked limits beside it
=====  ============================================================  ====================================

Cause and fix
=============

Edge E is the first cfg_clk edge that samples cfg_rst_n low, and R the
first that samples it high again. In the frozen RTL s_axi_bvalid and
s_axi_rvalid are registers of ``cfg_regs`` cleared from the second stage
of the reset synchronizer, so a response pending at edge E was still
presented at E + 1 and E + 2, while the *AMBA AXI and ACE Protocol
Specification*, section A3.1.2 *Reset*, asks a slave to drive both low in
reset. ``tests/axi_reset`` showed it on the frozen RTL.

::

   FAIL axi_reset_monitor: reset 1: bvalid high while cfg_rst_n is low, at edges E+1 E+2
   FAIL axi_reset_monitor: reset 1: rvalid high while cfg_rst_n is low, at edges E+1 E+2

The first stage of the synchronizer samples the raw pin and can be
metastable, so neither a port output nor a register may take it. The fix
gates each valid with the pin itself at the top, after the response
register, so the valids fall with cfg_rst_n and no register samples the
pin. ``eco/axi_reset_valid.patch`` holds the change, and ``make eco-rtl``
applies it to a copy of ``rtl/``. The first version of the patch put the
gate inside ``cfg_regs`` and renamed the two response registers. The
checker then had to pair them by behaviour, and Q1 had not answered after
11 minutes. With the gate at the top, the registers keep the names of the
frozen netlist, and Q2 proved the ECO netlist equal in 25 seconds.

ECO patches
===========

Each outline's patch takes the spare cluster nearest the AXI4-Lite port
buffers on the north edge. Its AND2 gates bvalid, and its NAND2 and an
inverter gate rvalid. Each gate takes the inverter output that fed the
port buffer and the buffered cfg_rst_n, and drives the port buffer. The
table below gives the two patches and the slack at the new cells that the
ECO stage reported.

==========  =======  ===================  ====================  ====================  ========
Outline     Cluster  Distance to buffers  Setup at new cells    Hold at new cells     Stage
==========  =======  ===================  ====================  ====================  ========
release     b3_5     21 um                637.0 to 638.8 ps     83.3 to 85.6 ps       128 s
derivative  b5_3     14 um                645.3 to 655.3 ps     75.3 to 75.5 ps       184 s
==========  =======  ===================  ====================  ====================  ========

In the derivative the cfg_rst_n pin and its buffer stand 74 um west of the
cluster, so the buffered reset gains about 90 um of wire. Each stage
touched 7 nets, the router left no violation, no untouched net was
rerouted, and no cell moved or changed. The flow's worst slack after the
ECO was +25.2 ps setup and +14.1 ps hold on the release and +25.1 ps and
+13.4 ps on the derivative.

::

   metal_eco: 7 nets touched: eco_bvalid eco_rvalid eco_rvalid_n net6299 net6943 net6978 spare_b3_5_tie
   metal_eco: router left 0 violations
   metal_eco: 0 untouched nets rerouted by the router:
   metal_eco: spare_b3_5_and2_0        setup   638.8  hold    85.6

The views of the ECO database hold a combinational arc from cfg_rst_n to
both valids. At the smallest load of the tables (2.88 fF) and an input
slew of up to 10 ps it is 116 to 127 ps at SS and 58 to 62 ps at FF on
the release, and 149 to 157 ps and 75 to 77 ps on the derivative. The
constraint on the path is the pin's maximum delay of one cfg_clk period,
less the port's 1,120 ps output budget.

Reset bench
===========

``make -C tests/axi_reset`` first runs four inputs that must fail with
their exact lines (the stand-in slave in three cases and the frozen RTL in
the pending case, as above), then the cases clean, pending and stream on
the fixed RTL, which must pass. It passed in about 3 s in the four-state
simulator and in about 35 s in Verilator. The cases and rules are in
*Lielupe-CE test plan*, section *AXI4-Lite port across a port reset*.

Testbench ready check
=====================

S5 failed four of the twelve runs of the top-level testbench on the fixed
RTL, the same four on the synthesized and final netlists from every start,
and so coverage and mutants, which need every run to pass.

::

   FAIL  bench        12 of 16 items passed, 101 s
           fail run/test=resets_cfg: BENCH FAIL cycle 4610 resets_cfg: arready 1 where 0 is expected
   FAIL  gatesim      16 of 24 items passed, 1219 s
   ERROR coverage     1 of 2 items passed, 68 s
   ERROR mutants      0 of 1 items passed, 160 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 16, recorded as 8 (within 0.02)

The testbench checks awready, wready and arready at every edge up to E + 2
against the transfers that it saw answered at the port. When a response is
pending at edge E and the master's bready or rready is high, the pin gate
withholds the valid, so the testbench sees no handshake and expects the
channel to stay busy. The response register saw the ready and freed the
channel, so the ready rises at E + 1.

No design meets both rules. To keep the channel busy, the register that
holds the response would have to know that the pin was low at E, which
only a sample of the raw pin gives, at E or one edge later. That sample is
the synchronizer's first stage, or a register of its own on the pin, and
either can be metastable when cfg_rst_n falls near an edge. Clearing the
valids one edge later instead, from such a sample, leaves the same hazard
on the port. AXI sets no rule on the readies in reset, and the fabric is
reset with the port, so it takes no transfer from a ready at E + 1 or
E + 2. The rows were listed in ``tb/pending`` for both ECO levels, and the
testbench, which is locked, was left unchanged. The record check failed
only on the excepted endpoints, because the pin's maximum delay now also
covers the two valids, and a recorded run rewrote that row.

Testbench ready model
=====================

The locked testbench of 3e3f1f3 models the loss. At each edge that samples
cfg_rst_n low before the domain is in reset (E, E + 1 and E + 2), a write
or read whose response is due, whose bready or rready is high and which
shows no handshake at the port counts as lost. Its channel counts as free
for the ready check at the next edge, and a scenario transaction lost so
fails as one in flight at a cfg_clk reset. A slave without the gate shows
the handshake at the port, so the frozen RTL is checked as before. The
four rows of ``tb/pending`` went with it, and S8 ran the bench checks of
the fixed RTL.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 262 s

In S8, as in R17, the mutant check caught 29 of 30 mutants and 17 of 20
control mutants on the fixed RTL, with the four survivors of the frozen
RTL (0, 94, 107 and 109, *Lielupe-CE test plan*, section *Mutants and
coverage*), and coverage was 100% of lines and branches.

Sign-off
========

R16 ran ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
1f7cb73 with an empty home folder. It began at 09:54 and ended with exit 0
after 2 h 50 min. It rebuilt both outlines, the fixed RTL's synthesis, both
ECO variants and all views, and the release's final DEF and GDS kept
release 1.3's checksums. The clone had no lock folder beside it, so every
level left the lock check out, and S7 ran it on the four configurations
in the main checkout, where it passed.

::

   SIGNOFF PASS lielupe_ce: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF OPEN lielupe_ce-eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF OPEN lielupe_ce-wide-eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, levels, faults, record

Both ECO levels were open on the rows of `Testbench ready check`_ alone.

R17 ran the same command from a clean clone of 0515a66, the commit with
the testbench of `Testbench ready model`_, placed beside the locked limits
so that every level ran the lock check. It began at 13:39 and ended with
exit 0 after 3 h 0 min. Every level passed, the ECO variants with the
top-level testbench on the fixed RTL and on their synthesized and final
netlists from every start.

::

   release-checksum: build/lielupe_ce/final/lielupe_ce.def and its GDS are those of release 1.3
   SIGNOFF PASS lielupe_ce: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide-eco: 30 passed; not applicable: antenna, levels, faults, record
   project-checks: 15 passed, 0 failed
   project-checks: 14 passed, 0 failed

In each ECO level the bench passed 16 of 16 items, gatesim 24 of 24,
coverage 3 of 3 and mutants 2 of 2, and the lock check found none of the
14 locked files missing or changed. The final DEFs of all four levels
equal R16's byte for byte, and their GDS digests without date stamps
equal R16's. The recorded run rewrote ``runs/signoff.csv`` with no change.
The table below gives the sign-off figures of the four levels in R16 and
R17. R17's figures equal R16's.

==================================  ==============  ==============  ===============  ===============
Figure                              Release         Release ECO     Derivative       Derivative ECO
==================================  ==============  ==============  ===============  ===============
verdict, R15                        PASS            PASS            PASS             PASS
verdict, R16                        PASS            OPEN            PASS             OPEN
verdict, R17                        PASS            PASS            PASS             PASS
setup, SS func, R16 and R17         +30.2 ps        +30.2 ps        +29.7 ps         +29.7 ps
hold, FF func, R15                  +11.8 ps        +11.8 ps        +12.9 ps         +12.9 ps
hold, FF func, R16 and R17          +11.8 ps        +11.8 ps        +12.9 ps         +12.7 ps
workload power at TT, R16 and R17   49.45 mW        49.45 mW        49.58 mW         49.58 mW
static IR drop, VDD, R16 and R17    1.44%           1.44%           1.06%            1.06%
excepted endpoints, R15             8               8               8                8
excepted endpoints, R16 and R17     8               16              8                16
synthesized cells, R16 and R17      72,294          71,868          72,294           71,868
wire length, R16 and R17            720,026 um      720,126 um      734,175 um       734,265 um
==================================  ==============  ==============  ===============  ===============

The ECO variants' synthesized cells are those of the fixed RTL's
synthesis, the reference of their equivalence checks, and not a count of
their layout, which keeps every cell of its base. The two ECO variants of
R15 carried the rehearsal patches, and their wire length figures of R15
(720,042 and 734,194 um) include those. The hold figure of the derivative's
ECO variant is 0.2 ps below R15's, and the path that sets it was not
read.

Open and unchecked
==================

* The arc from cfg_rst_n to the valids is timed by the pin's maximum delay
  alone, with no hold check, and the fabric's own path from its reset is
  not known here. When cfg_rst_n falls just before the edge that the block
  takes as E, the valids can still be seen high at E.
* ``tests/axi_reset`` runs cfg_rst_n alone at its minimum length after one
  power-up. Longer resets and resets together with core_rst_n are run by
  the top-level testbench.
* The ECO variants' spare maps are not written. The three spares that each
  patch uses are named in the patch.
* The release's final DEF and GDS were compared with release 1.3's
  checksums. The derivative's were compared with R16's, not with R15's,
  because no copy of R15's was kept on this machine and the derivative has
  no checksum file.
* The ECO netlists were proved equal to the fixed RTL in functional mode.
  Their scan shift, reset unknowns and pass-through latency were checked
  by the project's scripts, and the top-level testbench passed on them at
  gate level in R17, but no gate-level run of ``tests/axi_reset`` was made
  on them.
* The testbench's count of responses taken as lost was not read from the
  runs, so how often S8 and R17 met that case is not known here.
