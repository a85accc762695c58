..
   power_1_0.rst
   Power and cell count breakdown of release 1.0

=====================================
Power breakdown of release 1.0
=====================================

.. sectnum::

Runs and inputs
===============

The tables come from sign-off run R5 of commit a8ebb75. Its final DEF and
final netlist are the same files as those of release run R4, and its RTL is
that of bcbaa1d. The power table is the sign-off power check's per-instance
table of the workload test (mode func, corner TT, annotated from a
simulation without cell delays, so glitch power is left out). The SRAM
figures rest on the typical SRAM model and are estimates.

``scripts/power_breakdown.py`` reads the power table, the netlist and the
DEF. The power table alone sums to 45.503 mW. It leaves out the fixed
access power of 3.5 mW that the specification gives each SRAM, so the
script adds it for each of the eight fakeram_256x128 instances, taking the
figure from the sign-off limits. The total then equals the power_mw figure
of the sign-off report, as the run printed.

::

   Sum of the power table 45.503 mW, with 28.000 mW of fixed SRAM access power added 73.503 mW.
   The sign-off report gives 73.503 mW, a difference of 0.000 mW.

Power by unit
=============

The unit of a cell is the first level of its instance name. Synthesis
names its gates without hierarchy (``_079237_``), so each such gate is
given to the unit of the registers, SRAMs and clock gates that its output
reaches through other unnamed gates and layout buffers. A gate that reaches
registers of several units, or only output ports, has a row of its own.
Cells that layout added (DEF source TIMING or DIST, the clock tree, hold,
repair, port and scan enable buffers, taps and fill) stand in one row. Each
SRAM unit holds its macro, its wrapper registers and their gates.

The power of sign-off run R5 of commit a8ebb75 is given below by unit, in mW.

===============================  =======  ========  =========  =======  =====  ======  =======
Unit                               Cells  Internal  Switching  Leakage  Fixed   Total  Share %
===============================  =======  ========  =========  =======  =====  ======  =======
u_front_end                       31,272     3.352      1.848    0.024  0.000   5.224      7.1
u_solve_engine                    31,828     3.828      2.419    0.024  0.000   6.271      8.5
u_weight_buffer                    2,212     0.786      0.045    0.000  0.000   0.831      1.1
u_track_sram[0]                      793     2.943      0.007    0.129  3.500   6.579      9.0
u_track_sram[1]                      794     2.945      0.008    0.129  3.500   6.582      9.0
u_track_sram[2]                      731     2.951      0.001    0.129  3.500   6.581      9.0
u_weight_sram[0]                     700     2.953      0.007    0.129  3.500   6.589      9.0
u_weight_sram[1]                     770     2.951      0.008    0.129  3.500   6.588      9.0
u_weight_sram[2]                     816     2.947      0.008    0.129  3.500   6.584      9.0
u_weight_sram[3]                     804     2.947      0.010    0.129  3.500   6.586      9.0
u_weight_sram[4]                     808     2.947      0.003    0.129  3.500   6.579      9.0
u_cfg_regs                         1,340     0.302      0.000    0.000  0.000   0.303      0.4
u_pass_through                       438     0.528      0.397    0.000  0.000   0.926      1.3
u_core_reset                           4     0.004      0.000    0.000  0.000   0.004      0.0
u_cfg_reset                            4     0.002      0.000    0.000  0.000   0.002      0.0
layout-added cells               718,680     1.901      5.247    0.017  0.000   7.166      9.7
logic feeding output ports only      288     0.009      0.057    0.000  0.000   0.066      0.1
logic feeding several units          983     0.010      0.033    0.001  0.000   0.044      0.1
===============================  =======  ========  =========  =======  =====  ======  =======
Total                            793,265                                       73.503    100.0
===============================  =======  ========  =========  =======  =====  ======  =======

Power by class
==============

Cells are classed in the order of the table below, and a cell takes the
first class that fits it.

* SRAM fixed access power is the specification's 3.5 mW for each SRAM, and SRAM
  Liberty power is what the power table gives the macros.
* Flip-flops are the DFF and SDF cells, and clock gates the ICG cells.
* Flop-output inverters are inverters whose input net is driven by the QN
  pin of a flip-flop, whoever added them.
* Clock tree cells drive a net that the DEF marks USE CLOCK, other than
  the clock gates. In R5 these are exactly the cells named ``clkbuf_*``,
  ``cfg_clk_delay_*`` and ``*_u_sram_clock`` (1,513 both ways).
* Hold buffers are named ``hold*``, port buffers ``input*`` and
  ``output*``, scan enable buffers ``scan_en_*``, and repair buffers and
  inverters ``rebuffer*`` and ``load_slew*``.
* The remaining inverters, buffers and gates are other inverters, other
  buffers and other logic.

The power of sign-off run R5 of commit a8ebb75 is given below by class, in mW.

================================  =======  ========  =========  =======  ======  ======  =======
Class                               Cells  Internal  Switching  Leakage   Fixed   Total  Share %
================================  =======  ========  =========  =======  ======  ======  =======
SRAM fixed access power                 8     0.000      0.000    0.000  28.000  28.000     38.1
SRAM Liberty power                      8    21.167      0.016    1.031   0.000  22.214     30.2
flip-flops                         18,200     8.268      0.879    0.006   0.000   9.153     12.5
flop-output inverters               6,457     0.067      0.672    0.002   0.000   0.741      1.0
clock gates                           213     0.081      0.006    0.000   0.000   0.087      0.1
clock tree buffers and inverters    1,513     1.385      2.746    0.005   0.000   4.136      5.6
hold buffers                        2,454     0.137      0.038    0.000   0.000   0.175      0.2
port buffers                          697     0.103      0.313    0.000   0.000   0.416      0.6
scan enable buffers                   477     0.000      0.000    0.000   0.000   0.000      0.0
repair buffers and inverters        4,638     0.258      1.884    0.011   0.000   2.153      2.9
other inverters                     6,559     0.140      0.748    0.006   0.000   0.895      1.2
other logic                        43,647     2.700      2.796    0.037   0.000   5.533      7.5
tie cells                              19     0.000      0.000    0.000   0.000   0.000      0.0
tap                                 6,974     0.000      0.000    0.000   0.000   0.000      0.0
fill                              701,409     0.000      0.000    0.000   0.000   0.000      0.0
================================  =======  ========  =========  =======  ======  ======  =======
Total                             793,265                                        73.503    100.0
================================  =======  ========  =========  =======  ======  ======  =======

The cells of sign-off run R5 of commit a8ebb75 are counted by class below.

================================================  =======
Class                                               Cells
================================================  =======
flip-flops                                         18,200
of them with a load enable in logic               (3,357)
flop-output inverters                               6,457
clock gates                                           213
clock tree buffers and inverters                    1,513
hold buffers                                        2,454
port buffers                                          697
scan enable buffers                                   477
repair buffers and inverters                        4,638
other inverters                                     6,559
other logic                                        43,647
tie cells                                              19
macros                                                  8
tap                                                 6,974
fill                                              701,409
standard cells, no macros or physical-only cells   84,874
================================================  =======
All instances                                     793,265
================================================  =======

Cell count by class
===================

The same classes count the cells of the final netlist of R5 below.
Placed standard cells exclude the macros, taps and fill, which gives the
84,874 of the release notes.

The cells of sign-off run R5 of commit a8ebb75 are counted by class below.

================================================  =======
Class                                               Cells
================================================  =======
flip-flops                                         18,200
of them with a load enable in logic               (3,357)
flop-output inverters                               6,457
clock gates                                           213
clock tree buffers and inverters                    1,513
hold buffers                                        2,454
port buffers                                          697
scan enable buffers                                   477
repair buffers and inverters                        4,638
other inverters                                     6,559
other logic                                        43,647
tie cells                                              19
macros                                                  8
tap                                                 6,974
fill                                              701,409
standard cells, no macros or physical-only cells   84,874
================================================  =======
All instances                                     793,265
================================================  =======

The synthesized netlist of R5 is counted in the same way below. Its 75,019
cells and 18,200 registers agree with the synthesis summary, and without
its 147 buffers and two tie cells it holds the 74,862 logic cells of the
sign-off report.

The cells of the synthesized netlist of R5 are counted by class below.

================================================  =======
Class                                               Cells
================================================  =======
flip-flops                                         18,200
of them with a load enable in logic               (3,364)
flop-output inverters                               7,096
clock gates                                           213
other buffers                                         147
other inverters                                     5,706
other logic                                        43,647
tie cells                                               2
macros                                                  8
standard cells, no macros or physical-only cells   75,011
================================================  =======
All instances                                      75,019
================================================  =======

A flop is counted as having a load enable in logic when its D input,
traced back through buffers, comes from an AO, OA or MUX gate, and that
gate or a gate feeding it reads the flop's own QN or an inverter of it.
The rule was held against the register names of the synthesized netlist,
which mark 3,221 registers as having an enable. It finds 3,140 of them,
misses 81, and also counts 224 registers without one, such as the event
counters of u_cfg_regs, whose increment reads their own output within two
gates. The row is therefore an estimate to within about 300 flops.

SRAM accesses
=============

An access is a rising edge of core_clk at which the wrapper's ce_q is 1,
a write when we_q is also 1. The harness ``tests/power/access_count.sv``
counts them in a simulation of the RTL of bcbaa1d running the workload
test of the testbench, which printed BENCH PASS and rb_cycles 48. The
workload gives two symbols of 273 RBs, so 546 records.

The SRAM accesses of the workload test on the RTL of bcbaa1d over 26,507 core_clk cycles and 546 records are given below.

================  =====  ======  ========  ======  ========
SRAM              Reads  Writes  Accesses  Per RB  Cycles %
================  =====  ======  ========  ======  ========
u_track_sram[0]     256     512       768    1.41      2.90
u_track_sram[1]     256     512       768    1.41      2.90
u_track_sram[2]      34      68       102    0.19      0.38
u_weight_sram[0]    512     512     1,024    1.88      3.86
u_weight_sram[1]    512     512     1,024    1.88      3.86
u_weight_sram[2]    512     512     1,024    1.88      3.86
u_weight_sram[3]    512     512     1,024    1.88      3.86
u_weight_sram[4]    136     136       272    0.50      1.03
================  =====  ======  ========  ======  ========
Total             2,730   3,276     6,006   11.00
================  =====  ======  ========  ======  ========

The harness counts 26,507 core_clk edges, one more than the 26,506 that the
sign-off bench run reports. The cause of the difference was not traced.

Findings
========

The eight SRAMs take 50.2 mW of the 73.5 mW. The 28.0 mW of fixed access
power is charged whether or not an SRAM is accessed, although no SRAM is
accessed in more than 3.9% of the cycles. Charged only in the cycles with
an access, at the counts above, it would come to 0.79 mW. The Liberty
internal power of each macro is 2.645 to 2.647 mW in every SRAM, with 102
accesses in u_track_sram[2] and 1,024 in u_weight_sram[0], so it follows
the clock pin and not the accesses. Both figures fall only if the SRAM clock stops
between accesses.

Of the logic, the flip-flops take 9.15 mW and the clock tree 4.14 mW. The
repair and port buffers take 2.57 mW, and the flop-output inverters
0.74 mW. About 3,360 flops reload their own value through a gate each
cycle instead of behind a clock gate.

Not checked
===========

* Glitch power is not in the power table, and the SRAM power rests on
  the typical SRAM model.
* The harness used the project's SRAM simulation model, while the
  sign-off bench uses the kit's. The counts were not repeated with the
  kit's model.
* The unit of an unnamed gate follows from connectivity. 983 gates
  (0.044 mW) reach several units and 288 (0.066 mW) reach only output
  ports, and they were not split further. Layout buffers were not given to
  units.

Commands
========

The commands below made the tables, from the root of the repository, with
``R=/var/cache/lielupe_ce/release/r5`` and
``W=/var/cache/lielupe_ce/work/power_helper``. The RTL of bcbaa1d was
exported file by file with ``git show bcbaa1d:rtl/FILE`` into
``$W/rtl_1_0``.

::

   make -C tests/power counts BUILD=$W/build_1_0 RTL_DIR=$W/rtl_1_0

   python3 scripts/power_breakdown.py \
     --netlist $R/build/lielupe_ce/final/lielupe_ce.v \
     --def $R/build/lielupe_ce/final/lielupe_ce.def \
     --power $R/build/signoff/lielupe_ce/power/instances.tsv \
     --limits $R/signoff/lielupe_ce.limits.toml \
     --report $R/build/signoff/lielupe_ce/report.json \
     --title "sign-off run R5 of commit a8ebb75"

   python3 scripts/power_breakdown.py \
     --netlist $R/build/lielupe_ce/synth/synth.v \
     --title "the synthesized netlist of R5"

   python3 scripts/power_breakdown.py \
     --accesses $W/build_1_0/workload.log \
     --title "the workload test on the RTL of bcbaa1d"

The script stops with an error and exit status 1 on a table that lacks a
column or ends inside a line, on a netlist it cannot parse, on a file it
cannot read, and on a power table whose rows do not match the netlist.
It was run once on each of these bad inputs, with the messages below.

::

   $ head -c 30000000 instances.tsv > bad_truncated.tsv
   power_breakdown: error: bad_truncated.tsv:591048: last line has no newline, the table may be cut short
   $ head -n 700000 instances.tsv > bad_cut.tsv
   power_breakdown: error: bad_cut.tsv: 93266 netlist instances have no row, such as FILLER_97_3676
   $ head -3 instances.tsv | cut -f1,2,3,4,6 > bad_column.tsv
   power_breakdown: error: bad_column.tsv: missing column(s) leakage_w
   $ (a netlist with an assign statement in line 4)
   power_breakdown: error: bad_assign.v:4: unparsed text '= a;'
   $ (a netlist path that does not exist)
   power_breakdown: error: cannot read missing.v: No such file or directory
   $ (an access log whose record count is not a number)
   power_breakdown: error: bad_access.log:2: unparsed access line 'ACCESS records x'

Each of these runs ended with exit status 1.
