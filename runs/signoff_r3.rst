..
   signoff_r3.rst
   Record of sign-off runs R2 to R4

============================
Sign-off runs R2 to R4
============================

.. sectnum::

Runs
====

Each run is ``make signoff`` from a clean clone of main, with an empty home
folder and six sign-off jobs, followed by the project's own checks in the
same run. The layout of all three is that of layout run L10 (their
vt_recovery DEFs are the same file). The runs are listed below.

=====  ========  ============================  =================================
Run    Commit    Command                       Verdict
=====  ========  ============================  =================================
R2     07810c3   ``SIGNOFF_RECORD=--record``   stopped after the design check
                                               failed
R3     dc33cff   ``SIGNOFF_RECORD=--record``   SIGNOFF FAIL, 28 passed, record
                                               failed
R4     bcbaa1d   plain                         SIGNOFF PASS, 29 passed
=====  ========  ============================  =================================

R2's design check failed on the reset flags of solve_regfile and
solve_record. Each stood in a simulation-only block of its own, which the
check counts as code that synthesis and simulation read differently
(``rtl/tool_switches``). The flags moved into the blocks of their
assertions, the synthesized netlist stayed the same file, and R2 was
stopped so that R3 could start at once.

R3 passed every check but record, which failed with the line below. Its
run wrote ``runs/signoff.csv``, so the pending row that had held the record
check open matched nothing that failed. The row was removed and the file
committed. R4 ran on that commit without ``--record`` and compared its
figures with R3's.

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row lielupe_ce:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lielupe_ce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
=======

The sign-off figures of R3 are given below, against those of R1.

===================================  ==============  ==============
Figure                               R1              R3
===================================  ==============  ==============
Setup slack, SS, func                +25.6 ps        +23.3 ps
Setup slack, SS, shift               n/a             +5,487 ps
Hold slack, FF, both modes           +8.1 ps         +7.5 ps
Hold slack, SS and TT, func          n/a             +29.6, +16.9 ps
Clock skew, worst                    n/a             33.8 ps
Port skew, worst                     n/a             14.8 ps
Standard cells, placed               90,825          84,874
Cell area                            14,354 um²      13,889 um²
Utilization                          n/a             55.4%
Wire length                          n/a             726,956 um
Static IR drop, VDD and VSS          1.68%, 1.46%    1.69%, 1.43%
Power, workload at TT                73.7 mW         73.5 mW
Leakage in the power check           n/a             1.10 mW
Mutants caught, all and control      n/a             90%, 90%
RTL lines and branches reached       n/a             100%, 99.7%
bench_rb_cycles, latency             48, 242         48, 242
===================================  ==============  ==============

Power, IR drop and every path through an SRAM rest on the SRAM's
typical-only view and are estimates.

The project's own checks passed on R3's database, each after its failing
case had failed as it must, and again on R4's. Their lines are below.

::

   scan_shift: 16 chains passed, 0 failed
   reset_x: 662 cycles after reset, 0 unknown control samples
   pt_latency: pt_out follows pt_in by exactly 2 core_clk cycles
   vt_report: TT leakage 65.11 uW in cells, 1031.20 uW in macros, 1096.31 uW in all
   outline_report: core 199.80 x 228.69 um, aspect 1.145
   clock_report: slow core_clk registers 18080 insertion 268.1 / 286.9 / 307.2 ps (min / mean / max) skew 39.1 ps
   project-checks: 7 passed, 0 failed

Worst paths
===========

The paths below are the worst of R3's sign-off timing reports, with the
stage that takes most of each path's time.

=====  ===============================  =================================  ========  =====================
Check  Startpoint                       Endpoint                           Slack     Dominant stage
=====  ===============================  =================================  ========  =====================
Setup  u_isqrt.write_context[1]         u_record.stage_value[48]           23.3 ps   record field rounding
Setup  u_isqrt.write_context[1]         u_record.stage_value[50]           23.7 ps   record field rounding
Setup  u_isqrt.write_context[1]         u_record.stage_value[52]           23.7 ps   record field rounding
Setup  u_isqrt.write_context[1]         u_record.stage_saturated[2]        23.8 ps   record field rounding
Setup  u_isqrt.write_context[1]         u_record.stage_value[44]           23.8 ps   record field rounding
Shift  eq_req_addr[9]                   u_weight_sram[4].u_sram.addr_q[0]  5,487 ps  port budget
Hold   u_weight_sram[2].u_sram.wdata_q  u_weight_sram[2].u_sram.u_macro    7.5 ps    SRAM input hold time
Hold   u_track_sram[1].u_sram.wdata_q   u_track_sram[1].u_sram.u_macro     7.8 ps    SRAM input hold time
Hold   u_track_sram[1].u_sram.wdata_q   u_track_sram[1].u_sram.u_macro     7.9 ps    SRAM input hold time
Hold   u_track_sram[1].u_sram.wdata_q   u_track_sram[1].u_sram.u_macro     8.1 ps    SRAM input hold time
Hold   u_weight_sram[0].u_sram.wdata_q  u_weight_sram[0].u_sram.u_macro    8.2 ps    SRAM input hold time
=====  ===============================  =================================  ========  =====================

The setup paths are at SS in func mode and lie in u_solve_engine. The
shift path is at SS, and the hold paths are at FF in func mode, where shift
mode gives the same five. The hold paths end at write data bits 47, 79, 68,
71 and 88 of their SRAMs.

The five worst setup paths share one start. The context of an inverse
square root result selects that context's output shift, and
solve_field_round then adds the rounding constant, shifts and saturates
the 18-bit value. Launched at 293 ps, the data arrives at 1,205 ps, and
815 ps of that is logic. The first five cells after the register, about
130 ps, decode the context and select its shift, and the rest is the
rounding adder, the shifter and the saturation compare. If this margin were needed, the shift would be selected one cycle
earlier, in the inverse square root unit's output register beside
write_context, which takes the select off the path. The layout could also
put the rounding chain on SLVT, since SLVT stands at 5.6% of its 28%
allowance.

The shift path is an input that the tester drives at 4 ns of the 10 ns
shift period, so its slack is that budget less about 0.5 ns of path delay
and setup time.

The hold paths go from a write data register through one inverter to the
SRAM pin. The SRAM's typical view asks for 50 ps of hold, and its clock
buffer makes the SRAM's clock arrive 24 ps after its register's. Hold
repair met these with its 10 ps margin, and sign-off reads 2.6 ps less than
the flow.

Vt recovery
===========

The Vt counts and TT leakage of the signed-off database, before Vt
recovery (the ECO stage's DEF) and after it (the final DEF), are given
below. The project's Vt report gives them without workload activity, from
each Liberty cell's leakage, and the SRAM views give 1,031.20 uW either way.
The sign-off power check, with the workload's activity, gives 1.10 mW of
leakage in all.

======================  ================  ================
Figure                  Before recovery   After recovery
======================  ================  ================
Standard cells          84,874            84,874
RVT                     64,090 (75.5%)    64,496 (76.0%)
LVT                     14,815 (17.5%)    15,659 (18.4%)
SLVT                    5,969 (7.0%)      4,719 (5.6%)
TT leakage, cells       76.72 uW          65.11 uW
TT leakage, SRAM views  1,031.20 uW       1,031.20 uW
======================  ================  ================

After recovery the flow read setup 15.6 ps at SS and hold 10.1 ps at FF,
and sign-off read +23.3 ps and +7.5 ps.

Recovery moved 1,250 of 5,951 SLVT candidates to LVT and 406 of 14,513 LVT
candidates to RVT. Setup alone limited it. A trial on the ECO database that
logged each batch it took back showed that every rejected batch broke the
15 ps of setup that recovery keeps, while hold stayed at 10.1 ps. The stage
stops when a batch of 31 cells fails, so one cell whose swap breaks setup
ends the pass. Skipping such a cell and going on would swap more. That was
not tried, since the Vt mix is met with room to spare.

What failed or was not checked
==============================

R2 was stopped, and R3 failed its record check as described above. R4
passed every check.

The worst paths above were read from the sign-off reports of R3, which list
a few paths per group. The dominant stages were judged from the cells on
each path and not measured stage by stage.

R4 took 64 minutes for make signoff, 98 s for make views and 13 minutes
for make check. Its sign-off ended as below, with the same figures as R3,
and its final DEF is the same file as R3's. Its views have R3's checksums
but for the GDS, whose timestamps differ.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lielupe_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project-checks: 7 passed, 0 failed
   check: 8 passed, 0 failed

The checks frozen, antenna, rebuilt, levels and faults had nothing to judge
in this block and were reported as not applicable.

R5 repeated ``make signoff SIGNOFF_RECORD=--record`` with eight sign-off
jobs from a clean clone of a8ebb75, the commit after the records of R4. It
ended as below, with the record check not applicable because the run
records. The runs/signoff.csv that it wrote is the same file as R3's, its
final DEF is R4's, and the seven project checks passed.

::

   SIGNOFF PASS lielupe_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   project-checks: 7 passed, 0 failed
