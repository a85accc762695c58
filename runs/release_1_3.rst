..
   release_1_3.rst
   Release 1.3 clock tree and port timing

======================================
Release 1.3 clock tree and port timing
======================================

.. sectnum::

Runs
====

Release 1.3 rebuilds the clock tree so that every register, gated or not,
is balanced against the mean, gives the SRAM clocks a designed branch, times
the port budgets in the flow as sign-off times them and sets the flow's
margins from the sign-off targets. The runs below made the figures of this
record. Tree stage trials (T) ran the tree stage alone on the detailed
placement named, with four threads. Layouts (L) ran the whole flow with
eight threads in the main build folder.

=====  ============================================================  ====================================
Run    What ran                                                      Result
=====  ============================================================  ====================================
T2     tree stage on R9's placement, SRAM driver on the trunk,       pass-through stage 2 +10.3 ps at FF,
       no skew limit                                                 port registers +17.2 ps at FF
T3     T2 with a 15 ps skew limit                                    port registers within 14.5 ps
L17    1.2 RTL, SRAM driver on the trunk, margins 25 and 12 ps       skew 43.0 ps at SS, port registers
                                                                     +17.5, +16.0 and +16.6 ps (late)
L18    register file masks, 15 ps skew limit, margins 25 and 12 ps   sign-off setup +24.9, hold +7.7 ps
T4     tree stage on L18's placement, buffers at most 60 um apart    port registers within 9.4 ps, SRAM
                                                                     feed at 1.22 of its sibling
T5     T4 with the tap search over depth, LVT drivers and gates      FF offset 58.5 ps, feed 0.51
L19    T5 and RVT drivers in the whole flow, hold margin 14 ps       sign-off setup +30.2, hold +11.8 ps,
                                                                     cfg_clk +22.2 ps at SS
L20    L19 with the cfg_clk chain trimmed on late arrivals           one buffer trimmed, superseded
L21    L19 with the chain trimmed on mid arrivals                    clock report PASS at every corner
R12    ``make signoff SIGNOFF_RECORD=--record`` from a clean clone   see `Sign-off`_
       of e94f208 with an empty HOME
=====  ============================================================  ====================================

L19, L20 and L21 have the same tree stage to the last digit (setup
+37.450 ps, hold +13.999 ps, 88,868 instances), since they differ only
from the ECO stage on. T2 to T5 figures are the tree stage's estimates,
late arrivals at SS and early ones at FF. Clock report figures are final
extractions read one corner a session, with each latency halfway between
its early and late arrival, as sign-off reads it, except L17's, which the
report then read from late arrivals.

Clock tree
==========

Cause
-----

Release 1.2 built the tree without the eight SRAM gates and then hung them
all on one second-level tree net, which the tree builder had balanced
without their load. That net carried 49.2 fF against 20.6 fF on its sibling,
and every register below it came about one slow stage late. The class
report of this release, run on the final database of release 1.2 rebuilt
from 55adbd5, finds pass-through stage 2 at +11.6 ps and cfg_clk at
+11.5 ps at SS, and the worst port register 23.9 ps from the mean at SS.

A second cause showed once the gates had a driver of their own. Without a
skew limit the tree builder spends skew on setup. In T2 it left the
east pass-through column, whose branch runs long wires through the macro
band, 17.2 ps late at FF. In a trial on L18's placement, upsizing that
branch's buffers moved SS more than FF (pass-through stage 2 from +10.6 and
+17.4 ps to -24.6 and +7.4 ps at SS and FF), since wire delay scales less
with the corner than cell delay.

The worst setup path of R9 had been read as a free launch register 37 ps
after its gated capture register. That figure set the late launch arrival
against the early capture arrival, so it holds the derates on the whole
clock path. With arrivals of one kind the pair rb[7] to lane_difference[60]
lies 1.5 ps apart on the same database, and no gated group lay more than
9.3 ps from the mean at SS.

Fix
---

The tree builder works under a 15 ps skew limit (T3), and with buffers at
most 60 um apart (T4), which kept the east column's branch short. The SRAM
gates hang from one driver of their own, as *Lielupe-CE plan*, section
*Clock tree*, describes. The tree stage tries each tap depth from four to
six buffers below the clock port, a BUFx12f or BUFx6f driver in RVT or LVT,
and RVT or LVT gates, and keeps the set whose FF offset lies nearest 50 ps
with the SS offset inside 5 to 106 ps and the feed net within 20% of its
siblings' load. The lines below come from the tree stage of L21, for the
RVT driver and gates at each depth.

::

   clock_tree: SRAM branch on clknet_3_1_0_core_clk, depth 4, 23.2 um from the gates, BUFx6f_ASAP7_75t_R and ICGx3_ASAP7_75t_R: 63.7 and 54.5 ps ahead of the mean at SS and FF, feed ratio 0.50
   clock_tree: SRAM branch on clknet_4_1_0_core_clk, depth 5, 10.0 um from the gates, BUFx6f_ASAP7_75t_R and ICGx3_ASAP7_75t_R: 35.1 and 38.2 ps ahead of the mean at SS and FF, feed ratio 1.45
   clock_tree: SRAM branch on clknet_5_2_0_core_clk, depth 6, 26.5 um from the gates, BUFx6f_ASAP7_75t_R and ICGx3_ASAP7_75t_R: 10.9 and 20.3 ps ahead of the mean at SS and FF, feed ratio 0.41
   clock_tree: clkbuf_sram_driver BUFx6f_ASAP7_75t_R on clknet_3_1_0_core_clk, depth 4, SRAM gates ICGx3_ASAP7_75t_R
   clock_classes cts: SRAM feed clknet_3_1_0_core_clk 4.9 fF against 9.7 fF, mean of 1 siblings, ratio 0.50 PASS

The cfg_clk delay chain was matched to core_clk on the tree stage's
estimate, which placed core_clk's long wires about 40 ps later at SS than
the extraction does. L19 therefore ended with cfg_clk 22.2 ps late at SS.
The ECO stage now swaps chain buffers to LVT, which needs no new wire, until
the mid arrivals at SS lie within 5 ps. L20 did this on late arrivals and
stopped after one buffer. L21, on mid arrivals, swapped three.

::

   eco: cfg_clk 3 chain buffers to BUFx4_ASAP7_75t_L, 0.1 ps from core_clk's mean arrival at SS

Register classes
----------------

The table below gives each class's offset from the core_clk register mean
in ps, from the clock report on release 1.2's final database (rebuilt from
55adbd5) and on L21. Gate groups are named by their gate without indices.

=============================================================  ======  ======  ======  ======  ======  ======
Class                                                          SS 1.2  SS 1.3  TT 1.2  TT 1.3  FF 1.2  FF 1.3
=============================================================  ======  ======  ======  ======  ======  ======
free                                                             -3.1    -1.7    -1.2    +1.5    -0.4    +3.1
cfg_clk                                                         +11.5    -0.1    -0.6    -9.5    -8.2   -16.0
u_front_end.u_cov_unit.g_parity[*].u_gate                        +4.9    -0.5    +4.6    +0.5    +4.9    +1.0
u_front_end.u_cov_unit.u_error_gate                              -6.9    -4.7    -5.1    -3.9    -3.8    -3.4
u_front_end.u_cov_unit.u_h_gate                                  -0.3    -3.7    -0.0    -5.0    -0.1    -5.6
u_front_end.u_cov_unit.u_residual_gate                           -7.5    -0.9    -6.0    -2.1    -5.3    -2.7
u_front_end.u_dmrs_in.u_cfg_gate                                 +1.7    -0.9    +2.8    -1.9    +3.1    -2.3
u_front_end.u_dmrs_in.u_port_gate                                -7.4    -5.3    -4.0    -4.7    -1.8    -4.2
u_front_end.u_ls_unit.g_group[*].u_gate                          -9.3    +0.7    -6.9    +1.2    -5.5    +1.8
u_front_end.u_ls_unit.u_input_gate                               -5.2    -1.4    -2.4    -1.5    -0.6    -1.6
u_front_end.u_ls_unit.u_result_gate                              -5.2    -2.1    -2.6    -1.2    -1.1    -0.3
u_front_end.u_rb_buffer.g_entry[*].u_gate                        -3.5    -3.2    -1.3    -2.9    +0.2    -2.7
u_front_end.u_rb_buffer.u_read_gate                              -7.8    -4.9    -5.4    -4.9    -4.1    -4.8
u_front_end.u_tracker.g_mantissa[*].u_gate                       -4.4    +2.2    -5.3    +2.8    -5.6    +3.0
u_front_end.u_tracker.g_twice[*].u_gate                          -2.4    +5.0    -2.7    +5.0    -2.6    +4.8
u_front_end.u_tracker.u_job_gate                                 -2.1    +2.1    -4.5    -1.6    -6.2    -3.6
u_front_end.u_tracker.u_lane_gate                                -1.7    +5.0    -0.1    +4.5    +1.0    +4.4
u_front_end.u_tracker.u_rb_gate                                  -2.6    +0.1    -3.0    +1.0    -2.7    +1.5
u_solve_engine.u_record.g_context[*].g_field[*].u_clock_gate     +6.1    -1.4    +4.8    -1.3    +4.1    -0.9
u_solve_engine.u_regfile.g_context[*].g_entry[*].u_clock_gate    +4.1    +3.5    +1.4    +1.2    -0.1    -0.1
u_track_sram[*].u_sram.g_address_gate.u_address_gate             -9.1    -2.6    -5.0    -0.6    -2.7    +0.3
u_track_sram[*].u_sram.u_read_gate                               +0.7    -0.1    +1.8    +0.5    +2.4    +0.6
u_track_sram[*].u_sram.u_write_gate                              -3.3    -0.2    -2.0    +0.4    -1.0    +0.6
u_weight_buffer.u_record_gate                                    +6.9    +1.0    +6.1    +1.3    +5.6    +1.7
u_weight_sram[*].u_sram.u_read_gate                              +5.5    -0.9    +3.3    -0.8    +1.9    -0.7
u_weight_sram[*].u_sram.u_write_gate                             +4.1    -0.2    +2.8    -0.0    +2.1    +0.1
pass_through_stage1                                              -4.3    +4.9    +0.5    +6.9    +3.1    +7.4
pass_through_stage2                                             +11.6    +2.7   +12.6    +5.4   +12.9    +6.6
sram_clock_pins                                                 -61.3   -64.2   -49.4   -58.3   -42.7   -53.9
=============================================================  ======  ======  ======  ======  ======  ======

Every class lies within 10 ps at SS in L21. cfg_clk comes 16.0 ps early at
FF, because its chain of cells scales with the corner more than core_clk's
wire-heavy tree. The limit binds at SS, where the chain was matched, and the
paths between the clocks are timed at every corner. The SRAM clock pins are
the one deliberate offset.

Clock report
------------

The clock report of L21 gave the lines below.

::

   clock_report: slow core_clk registers 18072 insertion 317.0 / 326.6 / 337.1 ps (min / mean / max) skew 20.1 ps
   clock_report: slow core_clk port registers 660, worst -7.5 ps (u_front_end.u_dmrs_in.port_data[127]$_DFF_P_/CLK), 0 beyond 15 ps
   clock_report: slow SRAM clock pins 64.2 ps ahead of the register mean, window 5 to 106 ps PASS
   clock_report: slow PASS
   clock_report: typical core_clk registers 18072 insertion 231.7 / 241.3 / 250.2 ps (min / mean / max) skew 18.4 ps
   clock_report: typical core_clk port registers 660, worst +8.8 ps (u_pass_through.data_out[124]$_DFF_P_/CLK), 0 beyond 15 ps
   clock_report: typical SRAM clock pins 58.3 ps ahead of the register mean, no target
   clock_report: typical PASS
   clock_report: fast core_clk registers 18072 insertion 183.5 / 193.1 / 202.7 ps (min / mean / max) skew 19.2 ps
   clock_report: fast core_clk port registers 660, worst +9.5 ps (u_pass_through.data_out[124]$_DFF_P_/CLK), 0 beyond 15 ps
   clock_report: fast SRAM clock pins 53.9 ps ahead of the register mean, target 50 +- 10 ps PASS
   clock_report: fast PASS

The table below compares release 1.2's final database, read by the same
report, with L21.

====================================  ==================  ==================
Figure (SS / TT / FF, ps)             1.2                 1.3 (L21)
====================================  ==================  ==================
Skew over the core_clk registers      39.1 / 34.0 / 31.2  20.1 / 18.4 / 19.2
Worst port register from the mean     23.9 / 22.1 / 20.6  7.5 / 8.8 / 9.5
Port registers beyond 15 ps           60 / 60 / 60        0 / 0 / 0
SRAM clock pins ahead of the mean     61.3 / 49.4 / 42.7  64.2 / 58.3 / 53.9
====================================  ==================  ==================

Port timing in the flow
=======================

Every stage from the tree on reads the SDC once its estimate or extraction
is in, and checks that the port reference register lies within 1 ps of the
mean at each loaded corner. The lines of L21's ECO stage are below.

::

   port_reference eco: core_clk slow u_track_sram[1].u_sram.rdata[80]$_DFF_P_/CLK at +0.02 ps from the mean of 326.5 ps
   port_reference eco: core_clk fast u_track_sram[1].u_sram.rdata[80]$_DFF_P_/CLK at +0.02 ps from the mean of 193.1 ps

``make flow-slack`` times the final layout one corner and one mode a
session, as sign-off does, and ``scripts/slack_table.py`` sets its figures
beside sign-off's reports. On L18, with the 12 ps hold margin, sign-off read
the worst pass-through input 4.8 ps below the flow. On the worst path,
pt_in[116] to stage1[116], sign-off's extraction gave the input buffer's
net 7.7 fF against the flow's 9.6 fF, so its data came 4.6 ps sooner, and
its clock to stage 1 came 5.5 ps later. Its reference register came 2.0 ps
later too. With the shorter branches of T4 the gap fell to 1.5 ps on L19.
The table of L19 is below, in ps.

=====  ======  ==================  ========  ========  =====  ========================================
Mode   Corner  Check               Flow      Sign-off  Gap    Sign-off's worst path
=====  ======  ==================  ========  ========  =====  ========================================
func   SS      setup                 +25.2     +30.2    +5.0  u_front_end.u_cov_unit.stage_count[2] to u_front_end.u_cov_unit.residual_q[109]
func   SS      hold                  +23.5     +23.2    -0.3  u_cfg_regs.orphans_count[15] to u_cfg_regs.s_axi_rdata[15]$_SDFFE_PP0P_
func   TT      setup                +184.6    +190.8    +6.2  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
func   TT      hold                  +23.3     +21.6    -1.7  eq_req_addr[4] to u_weight_sram[4].u_sram.addr_q[4]
func   FF      setup                +256.6    +261.5    +4.9  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
func   FF      hold                  +14.1     +11.8    -2.3  u_weight_sram[1].u_sram.wdata_q[127] to u_weight_sram[0].u_sram.wdata_q[117]
func   FF      pass-through hold     +14.6     +13.1    -1.5  pt_in[94] to u_pass_through.stage1[94]
shift  SS      setup               +5488.3   +5497.8    +9.5  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[1]
shift  SS      hold                  +23.5     +23.2    -0.3  u_cfg_regs.orphans_count[15] to u_cfg_regs.s_axi_rdata[15]$_SDFFE_PP0P_
shift  TT      setup               +5627.6   +5633.8    +6.2  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
shift  TT      hold                  +23.3     +21.6    -1.7  eq_req_addr[4] to u_weight_sram[4].u_sram.addr_q[4]
shift  FF      setup               +5699.6   +5704.5    +4.9  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
shift  FF      hold                  +14.1     +11.8    -2.3  u_weight_sram[1].u_sram.wdata_q[127] to u_weight_sram[0].u_sram.wdata_q[117]
=====  ======  ==================  ========  ========  =====  ========================================

R12 gave the table below, with the flow's figures of L21, whose final DEF
R12 rebuilt byte for byte. The flow's worst hold at FF on the pass-through
inputs lies 1.5 ps above sign-off's, within the 3 ps target. Sign-off's
worst paths are named in the last column.

=====  ======  ==================  ========  ========  =====  ========================================
Mode   Corner  Check               Flow      Sign-off  Gap    Sign-off's worst path
=====  ======  ==================  ========  ========  =====  ========================================
func   SS      setup                 +25.2     +30.2    +5.0  u_front_end.u_cov_unit.stage_count[2] to u_front_end.u_cov_unit.residual_q[109]
func   SS      hold                  +32.8     +34.2    +1.4  u_front_end.u_cov_unit.stage_count[3] to u_front_end.u_tracker.job[308]
func   TT      setup                +184.6    +190.8    +6.2  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
func   TT      hold                  +23.3     +21.6    -1.7  eq_req_addr[4] to u_weight_sram[4].u_sram.addr_q[4]
func   FF      setup                +256.6    +261.5    +4.9  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
func   FF      hold                  +14.1     +11.8    -2.3  u_weight_sram[1].u_sram.wdata_q[127] to u_weight_sram[0].u_sram.wdata_q[117]
func   FF      pass-through hold     +14.6     +13.1    -1.5  pt_in[94] to u_pass_through.stage1[94]
shift  SS      setup               +5488.3   +5497.8    +9.5  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[1]
shift  SS      hold                  +32.8     +34.2    +1.4  u_front_end.u_cov_unit.stage_count[3] to u_front_end.u_tracker.job[308]
shift  TT      setup               +5627.6   +5633.8    +6.2  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
shift  TT      hold                  +23.3     +21.6    -1.7  eq_req_addr[4] to u_weight_sram[4].u_sram.addr_q[4]
shift  FF      setup               +5699.6   +5704.5    +4.9  eq_req_addr[5] to u_weight_sram[3].u_sram.addr_q[3]
shift  FF      hold                  +14.1     +11.8    -2.3  u_weight_sram[1].u_sram.wdata_q[127] to u_weight_sram[0].u_sram.wdata_q[117]
=====  ======  ==================  ========  ========  =====  ========================================

Margins
=======

The flow's margins follow *Lielupe-CE plan*, section *Flow margins*: 25 ps
of setup and 14 ps of hold at every repair stage and in Vt recovery. The
hold margin came from L18's gap of 4.5 ps. Their cost is given below
against release 1.2 (R9), with L21's figures.

``scripts/power_breakdown.py`` counted the final netlists by class, as
given in the table below.

================================  ========  ========
Class                                  R9       L21
================================  ========  ========
flip-flops                          18,200    18,200
flop-output inverters                6,238     6,266
clock gates                            241       241
clock tree buffers and inverters     1,526     1,963
hold buffers                         1,023     1,593
port buffers                           697       697
scan enable buffers                    498       514
repair buffers and inverters         4,566     4,254
other buffers                            2         3
other inverters                      6,631     6,576
other logic                         41,077    41,101
tie cells                               28        82
spare cells                            858       858
Standard cells without spares       80,727    81,490
================================  ========  ========

The balanced tree costs 437 clock buffers, since the skew limit builds it
deeper (insertion at SS from 275.1 to 326.6 ps by the mean). The 14 ps hold
margin cost 570 hold buffers, while setup repair needed 312 fewer buffers. The cells without spares stay 410 under the
held 81,900. The tree stage inserted 1,111 hold buffers against R9's 839,
with the classes below at its start.

::

   R9   hold_classes cts: scan_other_leaf     122  worst    -8.1  mean skew    5.6
   R9   hold_classes cts: functional          102  worst    -3.8  mean skew   16.1
   R9   hold_classes cts: sram_input            0  worst       -  mean skew      -
   R9   hold_classes cts: input_port          291  worst   -30.3  mean skew      -
   L21  hold_classes cts: scan_other_leaf     328  worst    -5.7  mean skew    2.0
   L21  hold_classes cts: functional           79  worst    -0.4  mean skew    7.6
   L21  hold_classes cts: sram_input            0  worst       -  mean skew      -
   L21  hold_classes cts: input_port          297  worst   -29.1  mean skew      -

The workload power at TT by class moved as below, in mW, from R9 to R12
(R12's final DEF is L21's), by the same script on each sign-off's power
check.

================================  =======  =======
Class                                  R9      R12
================================  =======  =======
SRAM fixed and Liberty power       29.644   29.645
flip-flops                          6.375    6.409
clock tree buffers and inverters    2.967    3.391
hold buffers                        0.152    0.193
repair buffers and inverters        2.158    2.098
other logic                         5.465    5.504
all other classes                   2.149    2.210
Total                              48.910   49.449
================================  =======  =======

The deeper tree costs 0.42 mW and the hold margin 0.04 mW, and the total
rose by 0.54 mW, 1.1%, against the limit of 58.0 mW. R12's Vt report
counts 3.3% SLVT and 78.3% RVT cells, against 3.2% and 79.0% in R9.

R9's counts are under its 10 ps margin and L21's under 14 ps. No SRAM input
needed a hold buffer at the tree stage in either. The scan hops between
leaves grew in number but not in depth, as the margin rose by 4 ps. Global
route then added 348 and the ECO stage 94 hold buffers in L21.


Sign-off
========

R12 ran ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
e94f208 with an empty home folder. make built the layout, the views and the
ECO variant of ``eco/rehearsal.eco``, then ran the release's sign-off and
the ECO variant's one after the other, and then the project's checks. It
exited 0 after 2 h 04 min. Its release sign-off ended as below.

::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 6 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  crossings    3 of 3 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  frozen       3 of 3 items passed, 346 s
   PASS  grid         7 of 7 items passed, 387 s
   PASS  placement    4 of 4 items passed, 441 s
   PASS  macros       7 of 7 items passed, 462 s
   PASS  lvs          7 of 7 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  parasitics   3 of 3 items passed, 1522 s
   PASS  electrical   13 of 13 items passed, 1522 s
   PASS  slack        36 of 36 items passed, 1527 s
   PASS  corners      11 of 11 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 1713 s
   PASS  power        4 of 4 items passed, 1823 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  drc          3 of 3 items passed, 2466 s
   PASS  mutants      2 of 2 items passed, 2497 s
   PASS  routing      6 of 6 items passed, 2618 s
   PASS  exceptions   3 of 3 items passed, 2852 s
   PASS  constrained  19 of 19 items passed, 2853 s
   PASS  clocks       16 of 16 items passed, 2853 s
   PASS  sdc          21 of 21 items passed, 2854 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lielupe_ce: 30 passed; not applicable: antenna, levels, faults, record

The ECO variant's frozen check against the release DEF of the same run
gave base_layers, ports, pins and outline 0 changes each, with no cell
added, removed, resized or moved and 15 nets rerouted. It ended
``SIGNOFF PASS lielupe_ce-eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. The project's checks ended with the lines below.

::

   scan_shift: 16 chains passed, 0 failed
   reset_x: 662 cycles after reset, 0 unknown control samples
   pt_latency: pt_out follows pt_in by exactly 2 core_clk cycles
   vt_report: Vt mix within the limits
   spare_report: PASS, 7 items passed
   eco-patch-fault: every bad patch was refused as it must be
   scan_shift: clone spare_b4_1_sdfh_0 forks at _005642_, and replaces u_solve_engine.u_regfile.g_context[0].g_entry[5].value[14]$_DFF_P_ on the chain
   scan_shift: 16 chains passed, 0 failed
   project-checks: 12 passed, 0 failed

The steps took the times below, read from the times of the files that each
step wrote, on the machine's 15 cores.

==============================================  ==========
Step                                            Time
==============================================  ==========
Synthesis                                       0 h 01 min
Layout, floorplan to final DEF                  0 h 08 min
Final GDS and views                             0 h 04 min
ECO stage with the rehearsal patch              0 h 02 min
Release sign-off, 30 checks                     0 h 47 min
ECO variant sign-off, 29 checks                 0 h 43 min
Project checks, 12                              0 h 18 min
==============================================  ==========

R12's final DEF equals L21's byte for byte, and the views it built equal
those kept in ``views/`` (the rebuilt check). It wrote ``runs/signoff.csv``
with setup +30.2 ps and hold +11.8 ps for both the release and the ECO
variant.

Insertion table
===============

The insertion table of the integration notes read late arrivals at every
clock pin, while the clock report and the clocks check of sign-off read each
latency halfway between its early and late arrival. Its R12 means therefore
lay 27.3, 19.2 and 14.6 ps later at SS, TT and FF than the clock report's,
and its worst port register could not be set beside the clocks check.

``scripts/integration_tables.tcl`` now takes each arrival through the clock
classes' own mid reading and its port registers from the list that the
clock report uses. The mean is the registers' alone, as the port budgets
refer to it, and the minimum and skew still count the SRAM clock pins. A
register that neither clock reaches, other than a spare flop, now stops the
session, because ``all_registers -clock`` would drop it from the count
unseen.

The script ran on R12's final database and final extraction, read from
R12's build folder, one corner a session with four threads and the settings
of ``make integration-tables``. Each session took 6 to 8 s and ended in
PASS. The outline and timing model arc lines equal R12's to the last digit.
The other lines are given below.

::

   integration_tables: SS core_clk registers 18072, SRAM clock pins 8, port registers 660
   integration_tables: SS cfg_clk registers 128, SRAM clock pins 0, port registers 83
   integration_tables: SS worst port register u_front_end.u_dmrs_in.port_data[127]$_DFF_P_/CLK
   integration_tables: insertion SS  257.9 / 326.6 / 337.1  79.2  325.4 / 326.4 / 327.0  1.6  -7.5 (core_clk)
   integration_tables: TT worst port register u_pass_through.data_out[124]$_DFF_P_/CLK
   integration_tables: insertion TT  178.2 / 241.3 / 250.2  72.0  231.0 / 231.8 / 232.4  1.4  +8.8 (core_clk)
   integration_tables: FF worst port register u_pass_through.data_out[124]$_DFF_P_/CLK
   integration_tables: insertion FF  134.2 / 193.1 / 202.7  68.5  176.4 / 177.1 / 177.8  1.4  +9.5 (core_clk)

The table below sets the late-arrival table of R12's own integration run
against the new script and the clock report, both run on the same database
in the same way.

============================  =====================  =====================  =====================
Figure (SS / TT / FF, ps)     Late, R12              Mid, new script        Clock report
============================  =====================  =====================  =====================
core_clk mean                 353.9 / 260.5 / 207.7  326.6 / 241.3 / 193.1  326.6 / 241.3 / 193.1
core_clk maximum              365.4 / 269.1 / 217.5  337.1 / 250.2 / 202.7  337.1 / 250.2 / 202.7
core_clk skew                 87.5 / 77.4 / 73.6     79.2 / 72.0 / 68.5     20.1 / 18.4 / 19.2
cfg_clk mean                  347.6 / 246.6 / 188.1  326.4 / 231.8 / 177.1  326.4 / 231.8 / 177.1
Worst port register           -10.3 / +8.6 / +9.8    -7.5 / +8.8 / +9.5     -7.5 / +8.8 / +9.5
============================  =====================  =====================  =====================

The clock report's skew is over the registers alone, and the new script's
over the SRAM clock pins too. The clocks check of R12's sign-off, on its own
extraction, put the worst port register at 9.0, 9.9 and 10.5 ps.

The script was run on four bad inputs, and each stopped it with exit 1 and
the lines below: a database that does not exist, a corner named slowest, a
views folder without the models, and a copy of ``constraints/func.sdc``
that disables the clock buffer driving u_pass_through.data_out[124]. The
paths are given from the clone's folder.

::

   integration_tables: FAIL, cannot read build/lielupe_ce/integration/missing.odb
   integration_tables: FAIL, no corner slowest
   integration_tables: FAIL, cannot read build/lielupe_ce/integration/empty_views/lielupe_ce_func_ff.lib
   integration_tables: FAIL, slow u_pass_through.data_out[101]$_DFF_P_ has no clock arrival

What failed or went unchecked
=============================

- Release 1.1's cell target of 78,000 stays open. R12 has 81,490 cells
  without spares, 763 more than R9 and 410 under the held 81,900, mostly
  hold buffers of the 14 ps margin and clock buffers of the deeper tree.
- The register file masks took 49 um2 from the synthesized area but no
  cells (72,294 synthesized cells against 72,277).
- Seeds 10 and 18 of both random-start reset tests and test=rounding run in
  a second sign-off bench, which counts only in the mutant and coverage
  checks, since the design's run list is at the design check's limit of 12.
- Mutant 109 survives. The select analysis and the spacing proof find it
  unreachable, but two steps of that argument were read from the RTL and
  not proved.
- cfg_clk comes 16.0 ps early at FF. The class limit binds at SS, where the
  chain is matched.
- The tree stage's figures are estimates. Its FF SRAM offset read 54.5 ps
  where the final clock report read 53.9 ps, and its SS classes and port
  registers are late arrivals on placement wires.
- L17 to L20 ran from working trees and are not rebuildable from a commit.
  T2 to T5 ran the tree stage alone and were not routed.
- Gate groups are classed by the clock gate nearest each register, so a
  register behind two gates in series would count with the nearer one.
  Whether any register sits so was not counted.
- The ECO variant's scan check traces its failing cases without shifting
  them, and refuses a spare flop put in series on a chain. The Vt report
  and the spare report read the release only.
- The insertion table's sessions ran by hand with the settings of ``make
  integration-tables``, except that RESULTS_DIR named the clone's own build
  folder, which the script does not read. The target's other sessions (port
  slack, model pins, sign-off figures) were not run again, so their tables
  stand from R12's own run.
- No bad input reached the script's stop on a clock pin that has a clock
  but no early or late arrival. The stop on a register that no clock
  reaches was seen to fail.
- The script was not run on a second outline, since no views of one exist.
- Figures that touch the SRAMs rest on the macro's typical-only view and
  are estimates.
