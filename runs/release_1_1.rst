..
   release_1_1.rst
   Power and area recovery of release 1.1

===========================================
Release 1.1 power and area recovery
===========================================

.. sectnum::

Runs
====

Release 1.1 keeps the function, the ports, the pins and the outline of
release 1.0 and recovers power and cells. The runs below made the figures of
this record. Layout runs L11 to L15 ran the flow to GDS in build folders of
their own, from the working tree of the commit named. R6 and R7 are whole
sign-off runs, ``make signoff SIGNOFF_RECORD=--record`` from a clean clone
with an empty home folder.

=====  ==============================================  ================================
Run    Change against the run before                   Commit of the RTL and flow
=====  ==============================================  ================================
R5     release 1.0 database (same final DEF as R4)     a8ebb75
L11    SRAM and bank clock gates, gate on the branch   4287cc5 with the first tree stage
       that feeds the read data gate's leaf
L12    SRAM gate two levels above that leaf            a292227
L13    SRAM gate three levels above that leaf          a292227, sram_clock_levels 3
L14    pins from the release 1.0 DEF                   5a5529f
R6     whole sign-off of L14's database                a2a0adc
L15    SRAM gate resized to ICGx3 at the clock pin     178f564
R7     whole sign-off of L15's database                4139f60
=====  ==============================================  ================================

The final DEF of L14 and that of the clean clone that wrote the first
``views/`` are the same file, and so are those of L15 and R7.

Power by class
==============

Cause
-----

The sign-off power check charges each SRAM its Liberty power and the
specification's fixed access power of 3.5 mW. In release 1.0 every SRAM was
clocked in every cycle, and its Liberty power sat almost all at the clock
pin (2.65 mW for each SRAM, whether it saw 102 accesses in the workload or
1,024). The workload accesses each SRAM in at most 3.9% of its cycles, 11
times per RB over all eight. About 2,600 flops of the SRAM wrappers and the
weight buffer loaded through a multiplexer on their own output, so they
were clocked in every cycle too.

Fix
---

Each SRAM wrapper clocks its macro through a clock gate opened by the
registered ce_q, which the macro samples, so the macro sees the same
accesses and no clock between them. The read data bank is gated by read_q,
the write data bank by write_load and the tracker's address bank by ce. The
weight SRAMs keep their address multiplexer, because their ce comes from
the equalizer port through logic alone, and open their write data gate on a
pending word of their SRAM, a registered superset of ce and we. The record
hold register of the weight buffer is gated by record_valid. Every gate is
a ``clock_gate`` instance with SE on scan_en.

The tree stage used to take each SRAM clock pin off the tree and hang it on
a buffer of the register tree, which would have left a gate in front of the
macro driving nothing. It now takes the gate's clock input off the tree,
keeps the gate's output net to the macro, and hangs the gate on the tree
after it is built (see the section on hold).

``tests/sram`` (make sram-bench) drives both wrapper kinds beside a model of
the 1.0 wrapper on a free clock and compares each macro access. Three seeds
of 40,000 cycles found equal accesses, no macro clock edge without an
access, and no read data mismatch. The bench of the sign-off command passed
all 16 items with rb_cycles 48 and latency 242 on the gated RTL. The access
count of ``tests/power`` (cycles with ce_q high at the rising edge, test
workload) gives each SRAM the same reads and writes on the 1.1 RTL as on
the 1.0 RTL, 6,006 accesses over 546 records and 26,507 cycles.

Figures
-------

The table below gives the workload power at TT by class, in mW, from
``scripts/power_breakdown.py`` on the power check of each run.

================================  ======  ======  ======
Class                                 R5      R6      R7
================================  ======  ======  ======
SRAM fixed access power           28.000  28.000  28.000
SRAM Liberty power                22.214   1.644  1.644
Flip-flops                         9.153   6.384  6.383
Clock tree buffers and inverters   4.136   2.921  2.909
Clock gates                        0.087   0.100  0.100
Hold buffers                       0.175   0.312  0.318
Repair buffers and inverters       2.153   2.165  2.159
Flop-output and other inverters    1.636   1.636  1.602
Other logic and port buffers       5.949   5.838  5.865
Total                             73.503  49.000  48.980
================================  ======  ======  ======

The SRAM Liberty power falls by 20.6 mW and the flops' and clock tree's by
4.0 mW. The fixed access power of 28.0 mW stays, because the power check
charges it in every cycle whether the SRAM is clocked or not.

Cells by class
==============

Cause
-----

Release 1.0 placed 84,874 standard cells against the specification's
estimate of about 50,000. The count of its final netlist gives 3,357 flops
with a load enable built in logic, 6,457 flop-output inverters, 2,454 hold
buffers and 4,638 repair buffers and inverters.

Attempts
--------

Three attempts were made at the release 1.1 target of 78,000 placed cells.

1. The load-enable multiplexers of the SRAM wrappers and the record hold
   register became clock gates. Synthesis fell from 75,019 to 72,285 cells
   with the same 18,200 registers.
2. The SRAM clock gate moved up the tree and was resized at the macro's
   clock pin, which cut the hold buffers below those of release 1.0
   (section on hold).
3. Registers that hold their complement would remove flop-output
   inverters. Synthesis keeps each register's value under its register
   policy, whether or not the polarity rule is given, and offers the
   complement only for a whole build. A whole build under the free policy
   gave 75,044 cells, since the solve engine grew where the front end shrank.
   The pass-through bus built apart removed its 296 inverters, a gain lost in
   the scatter of the rest of the netlist. The front end built apart saved
   3,590 cells, missed the clock by 73 ps in synthesis, and its equivalence
   proof ended undecided after 19 minutes. None of these went into the
   release, and the sign-off rtl check was not run on any of them.

The target was not met. The best figure is that of L15 and R7, 81,068
placed cells, and it stands as an open item in ``tb/pending``. The
flop-output inverters and the repair buffers are the classes that bound it.

Figures
-------

The table below counts cells by class in the final netlists of R5, L14
(R6's database) and L15 (R7's), with ``scripts/power_breakdown.py``.

=========================================  =======  =======  =======
Class                                          R5      L14      L15
=========================================  =======  =======  =======
Flip-flops                                  18,200   18,200   18,200
Of them with a load enable in logic          3,357      801      802
Flop-output inverters                        6,457    5,220    6,209
Clock gates                                    213      241      241
Clock tree buffers and inverters             1,513    1,413    1,413
Hold buffers                                 2,454    3,335    1,433
Port buffers                                   697      697      697
Scan enable buffers                            477      493      493
Repair buffers and inverters                 4,638    4,687    4,673
Other inverters                              6,559    7,592    6,601
Other logic                                 43,647   41,077   41,077
Placed standard cells                       84,874   82,986   81,068
=========================================  =======  =======  =======

An inverter counts as flop-output when its input net comes from a flop, so
hold repair that splits such a net moves inverters between the two
inverter rows.

The load-enable count is a rule on the netlist (the D cone reads the flop's
own output through an AO, OA or multiplexer gate) and is good to about 300
flops.

Hold at the SRAM inputs
=======================

Cause
-----

The SRAM needs 50 ps of hold at its inputs. On L11 the gate hung where the
1.0 buffer did, on the branch above the leaf of the read data registers.
The gate is slower than that buffer, so the macro clock came later, and the
tree stage found the SRAM inputs at -40.5 ps before repair and inserted
5,502 hold buffers.

::

   hold_classes cts: sram_input         1086  worst   -40.5  mean skew      -
   [INFO RSZ-0032] Inserted 5502 hold buffers.

Fix
---

The gate now hangs sram_clock_levels above the leaf of its wrapper's read
data gate. Two levels (L12) took the worst SRAM input to -14.6 ps before
repair. Three levels (L13) made the macro clock so early that the read data
paths and other functional endpoints failed hold instead (489 endpoints at
-19.6 ps) and gave 4,402 hold buffers. Two levels stand.

The table below compares the tree stage's hold classes and the hold buffers
of the final netlists.

=====  ===================  =====================  ===================  ============
Run    SRAM gate tap        SRAM inputs at cts     Functional at cts    Hold buffers
=====  ===================  =====================  ===================  ============
R4     buffer, one up       749 at -21.3 ps        45 at +6.2 ps        2,454
L11    gate, one up         1,086 at -40.5 ps      27 at +3.7 ps        5,988
L12    gate, two up         1,012 at -14.6 ps      25 at -0.8 ps        3,412
L13    gate, three up       1,001 at -21.4 ps      489 at -19.6 ps      4,402
L14    gate, two up         983 at -20.5 ps        52 at +0.4 ps        3,335
L15    ICGx3 at pin, two    none under 10 ps       51 at +0.4 ps        1,433
=====  ===================  =====================  ===================  ============

On L14 hold buffers stayed 881 above release 1.0. R6 then failed on the
one-drive gate's slew (section on R6), and the tree stage now resizes each
SRAM gate to ICGx3 and sets it at the macro's clock pin. The macro clock
comes earlier still, no SRAM input stays under the 10 ps margin at the tree
stage, and L15 holds 1,433 hold buffers, 1,021 fewer than release 1.0.

Vt recovery
===========

Vt recovery used to stop at the first smallest batch whose swap broke the
setup or hold it keeps. It now passes over such a batch and goes on, and
ends after 24 of them in a row. The table below gives the mix after
recovery.

=====  ========  ========  ========  ================
Run    RVT       LVT       SLVT      Passed over
=====  ========  ========  ========  ================
R4     76.0%     18.4%     5.6%      none, stopped
L14    82.0%     14.9%     3.1%      1,184 and 3,920
L15    81.9%     15.2%     2.9%      1,904 and 4,576
=====  ========  ========  ========  ================

The passed-over counts are of SLVT to LVT and LVT to RVT candidates. Setup
after recovery is +15.2 ps and hold +10.1 ps in the flow on L15.

Interface
=========

The floorplan placed pins afresh from the netlist, and the gated netlist
moved 380 of them (L12). The floorplan now takes every signal pin's layer,
shape and place from ``signoff/release_1_0.def``, which
``scripts/frozen_start.py`` cut from the final DEF of release run R4, and
the sign-off frozen check compares ports, pins and outline with it. On L14
it passed 3 of 3 items, and the LEF of the release 1.1 views has the same
pins and obstructions as that of release 1.0.

Sign-off run R6
===============

R6 came from a clean clone of a2a0adc, on L14's database. It built the
views, and its rebuilt check found the seven kept views equal to them. It
passed every check it had finished when it was read but electrical, which
failed on the slew of the eight SRAM clock pins.

::

   FAIL  electrical   11 of 13 items passed, 1766 s
           fail slew/func/SS: 8 pins over; worst u_weight_sram[4].u_sram.u_macro_gate.u_icg/GCLK 0.3852 ns (at most 0.32)
   PASS  power        4 of 4 items passed, 2021 s

The RTL's clock gate has one drive, and global placement had set it by its
ce_q register at the top of the channel, about 80 um from the macro's clock
pin. The tree stage now resizes it to ICGx3 and sets it at the pin (L15).
R6's power check gave 49.0 mW, and its database counts 82,986 placed cells.

Sign-off run R7
===============

R7 came from a clean clone of 4139f60, on L15's database, and wrote
``runs/signoff.csv``. It ended SIGNOFF PASS, and the project's seven checks
passed after it (scan shift, reset unknowns at the synthesized and final
netlists, pass-through latency, Vt mix and TT leakage, outline, and clock
skew at the port registers).

::

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  frozen       3 of 3 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 1350 s
   PASS  slack        36 of 36 items passed, 1354 s
   PASS  power        4 of 4 items passed, 1840 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lielupe_ce: 30 passed; not applicable: antenna, levels, faults, record
   project-checks: 7 passed, 0 failed

The table below gives R7's main figures against those of release run R4.

===============================  ================  ================
Figure                           R7                R4 (1.0)
===============================  ================  ================
Setup slack, SS func             +21.0 ps          +23.3 ps
Hold slack, FF                   +7.9 ps           +7.5 ps
Workload power at TT             49.0 mW           73.5 mW
Placed standard cells            81,068            84,874
Cell area                        13,499 um²        13,889 um²
IR drop, VDD and VSS             1.44%, 1.38%      1.69%, 1.43%
SLVT and RVT share               3.1%, 80.4%       5.6%, 76.0%
Synthesized cells                72,277            75,011
===============================  ================  ================

R6's project checks outline-final and clock-report failed because the disk
filled up during that run, and both passed when they were run again on
R6's database. R6 wrote no record that was kept.

Worst paths of R7
=================

The table below gives the worst setup and hold path of R7 in each mode at
each corner, from the sign-off timing reports. Setup in func mode at SS
and hold at FF are the release figures. Skew is the difference of the
launch and capture clock arrivals on the path.

=====  ======  =====  =======================================  =====================================  =========  ====================
Mode   Corner  Check  Startpoint                               Endpoint                               Slack      Dominant stage
=====  ======  =====  =======================================  =====================================  =========  ====================
func   SS      setup  u_front_end.u_cov_unit.product_high[18]  u_front_end.u_cov_unit.g_parity[0]     +21.0 ps   covariance sum, skew
                                                               .g_sum[1].sum[27]
func   TT      setup  eq_req_addr[4]                           u_weight_sram[2].u_sram.addr_q[7]      +182.2 ps  port budget
func   FF      setup  eq_req_addr[4]                           u_weight_sram[3].u_sram.addr_q[1]      +255.9 ps  port budget
shift  SS      setup  eq_req_addr[2]                           u_weight_sram[1].u_sram.addr_q[1]      +5,470 ps  port budget
shift  TT      setup  eq_req_addr[4]                           u_weight_sram[2].u_sram.addr_q[7]      +5,625 ps  port budget
shift  FF      setup  eq_req_addr[4]                           u_weight_sram[3].u_sram.addr_q[1]      +5,699 ps  port budget
func   SS      hold   u_solve_engine.u_regfile.g_context[1]    u_solve_engine.u_regfile.g_context[0]  +35.4 ps   scan hop, skew
                      .g_entry[5].value[31]                    .g_entry[7].value[31] (SI)
func   TT      hold   s_axi_awaddr[8]                          u_cfg_regs.write_index[6]              +18.9 ps   input hold, OCV
func   FF      hold   u_track_sram[2].u_sram.wdata_q[0]        u_track_sram[1].u_sram.rdata[25] (SI)  +7.9 ps    scan hop, skew
=====  ======  =====  =======================================  =====================================  =========  ====================

The shift mode reports the same hold paths with the same slacks at every
corner, because both modes time the scan inputs of the flops.

The worst setup path at SS moved from the record field rounding of R4
(+23.3 ps) to the covariance unit. The product register's clock arrives at
315.8 ps. Its 100 ps of clock to output and 20 cells of full adders, the
saturation compare (OR4, XNOR2, OR5) and the last sum bit bring the data to
1,196 ps, about 780 ps of logic. The capture register stands behind the
parity gate of its sum bank, and its clock arrives at 250.5 ps, 65 ps
before the launch clock, of which 11.2 ps come back as reconvergence
pessimism. The launch clock is late because it passes the second-level
tree net that also drives the eight SRAM clock gates, where the slew is
64 ps against 28 ps on its sibling net (*Port register clock arrival of
release 1.1*).

At TT and FF the internal paths have room, and the equalizer address is
worst. Its input delay of 460 ps counts from the reference register, and
12 SLVT cells of decode and arbitration, one more gate and a hold buffer
(about 300 ps at TT) choose the weight SRAM and its address before addr_q,
whose clock arrives 27.5 ps before the reference register's on the path.
In the shift mode the same
port has its 4.0 ns input delay in a 10 ns period, and at SS the path
passes a rebuffer that drives eight loads at 132 ps of slew.

Both worst hold paths of core_clk are scan hops from QN straight to SI. At
FF the write data bank of u_track_sram[2] hands the chain to the read data
bank of u_track_sram[1], whose clock comes 39.9 ps later through the
third-level buffer below the loaded net. Hold repair met it with its 10 ps
margin, and sign-off reads 2.1 ps less. At SS the capture clock of the
register file hop is 70.7 ps later than the launch clock, against 105 ps of
clock to output. At TT the AXI write address enters with no minimum input
delay against the reference register of cfg_clk, and the reference's early
arrival and the capture register's late one are 26 ps apart, against a
path of one AO32 and one hold buffer.

What failed or went unchecked
=============================

- The placed cell target of 78,000 was missed (81,068 on L15 and R7), and
  stands open.
- No register holds its complement, and the sign-off rtl check was not run
  on a netlist whose registers do.
- The SRAM access equality rests on the wrapper bench and the top-level
  bench, not on a proof.
- Power and every SRAM figure rest on the SRAM's typical-only view and are
  estimates. The power check charges the fixed access power in every
  cycle, gated or not.
- The SRAM clock gate was resized once, to ICGx3 beside the macro's clock
  pin (L15). The eight gates then hang on one net of the second tree level,
  after the tree was balanced without them, and no other tap or driver for
  them went into the release. What this does to the port registers is
  recorded in *Port register clock arrival of release 1.1*.
- The worst paths of R7 were read from the few paths per group that the
  sign-off reports list. Their causes were judged from the cells and clock
  arrivals of each path and not measured stage by stage.
