..
   release_1_4.rst
   Release 1.4 wide derivative

===========================
Release 1.4 wide derivative
===========================

.. sectnum::

Runs
====

Release 1.4 adds ``lielupe_ce-wide``, the release's synthesized netlist in
an outline of core aspect ratio 1.289, wider than tall, and leaves release
1.3 as it was signed off. The derivative's plan is in *Lielupe-CE plan*,
section *Wide derivative*. The runs below made the figures of this record.
Layouts of the derivative (W) ran ``make OUTLINE=wide`` with eight threads
in the main build folder, from working trees. W1 and W2 ended at the tree
stage, which stopped on missed targets, and so did W6.

=====  ============================================================  ====================================
Run    What ran                                                      Result
=====  ============================================================  ====================================
B1     release from a clean clone of 26958ac, ``make synth final``   final DEF equal to R12's, checksums
                                                                     recorded
W1     derivative outline, pins afresh, 10 x 4 spare grid, the       tree stage stopped: SRAM clock 36.5
       release's tree settings                                       ps ahead at FF at best, 29 port
                                                                     registers over 15 ps at SS
W2     W1 and a tap search from depth 3                              SRAM clock 54.0 and 48.2 ps ahead,
                                                                     29 port registers still over
W3     W2, late port leaves, cfg_clk matched at SS and FF            tree stage PASS, two gated classes
                                                                     10.5 and 10.4 ps early at SS
W4     W3, classes moved at the ECO stage on all their buffers       one class overshot to +9.4 ps
W5     W4 with the leaves tried first                                clock report PASS at every corner
B2     release with W5's flow, ``make final``                        final DEF checksum of release 1.3
S1     ``signoff run --only slack,clocks`` on W5                     PASS, setup +29.1, hold +12.7 ps
R13    ``make signoff SIGNOFF_RECORD=--record`` from a clean clone   see `Sign-off`_
       of 6bbe566 with an empty HOME
W6     W5 with ports buffered again after repair at detailed         tree stage stopped: SRAM feed at
       placement (b4bb57b)                                           1.86 of its load, taken back
W7     W5 with ports buffered again at the ECO stage                 no port on logic, clock report PASS
R14    ``make signoff SIGNOFF_RECORD=--record`` from a clean clone   three SIGNOFF PASS, see `Sign-off`_
       of de2c1aa with an empty HOME
=====  ============================================================  ====================================

W3 to W5, W7 and R14 share the tree stage to the last digit and differ
from the ECO stage on. R14's derivative DEF equals W7's byte for byte, and
W7 differs from W5 only by the port buffer that its ECO stage gives
eq_req_addr[0] (`Port buffer`_). Figures of the tree stage and the clock
report are W5's, which W7 and R14 repeat. Figures that the port buffer can
move (timing, cells, Vt, power and the layout picture) are R14's. Clock report figures are final extractions read one corner
a session, with each latency halfway between its early and late arrival.

Release 1.3 unchanged
=====================

The repository kept no checksum of release 1.3's layout, so B1 rebuilt it
from 26958ac before any change. Its final DEF equals R12's byte for byte.
Its GDS differs from R12's only in the stream's date stamps, 1,482 bytes
in the BGNLIB and BGNSTR records, so the GDS is held by
``scripts/gds_digest.py``, which hashes those dates as zeros. The two
figures stand in ``signoff/release_1_3.checksums`` as given below.

==========  ==================================================================
File        Checksum of release 1.3
==========  ==================================================================
final DEF   sha256 3bf8ad24098748329909699349f50c2fa5d39b757d44ded2cf4b67a4ca2cd42b
final GDS   digest c06be172c1e9588d248e5f69d2b5df0c7eee7f483656f3036cc685edfddcef80
==========  ==================================================================

B2 rebuilt the release with every change of the derivative's flow, and
``make release-checksum`` then passed on it, after its moved DEF and cut
GDS had failed. Its ECO stage trimmed the same three chain buffers as L21.

::

   eco: cfg_clk chain buffer cfg_clk_delay_8 from BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   eco: cfg_clk chain buffer cfg_clk_delay_7 from BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   eco: cfg_clk chain buffer cfg_clk_delay_6 from BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   eco: cfg_clk 3 chain buffers swapped, 0.1 ps from core_clk's mean arrival at slow
   eco: 0 register classes beyond 10 ps at SS on extracted wires
   release-checksum: the moved DEF and the cut GDS failed as they must
   gds_digest: c06be172c1e9588d248e5f69d2b5df0c7eee7f483656f3036cc685edfddcef80  build/lielupe_ce/final/lielupe_ce.gds, 17717827 records

Floorplan
=========

The derivative's floorplan is set beside the release's in the table below,
from the floorplan stage, the floorplan check and the outline check of W5.

=================================  ========================  ==========================
Figure                             Release 1.3 (L21)         Derivative (W5)
=================================  ========================  ==========================
core                               199.80 x 228.69 um        240.786 x 186.84 um
aspect                             1.145 (long over short)   1.2887 (width over height)
die                                204.12 x 233.01 um        245.106 x 191.16 um
die area                           47,562 um2                46,854.5 um2
netlist over the core at start     52.2%                     53.0%
channels                           9.0 um                    19.28 um
end columns                        15.02 um                  14.96 um
logic band height                  144.69 um                 102.84 um
M9 supply straps, VDD and VSS      9 and 10                  11 and 11
spare clusters                     66                        58
farthest register from a cluster   17.3 um                   17.5 um
utilization of the final DEF       54.4%                     55.2%
=================================  ========================  ==========================

The placed design lies as drawn below (``scripts/layout_picture.py`` on
R14's final DEF of the derivative at 700 pixels).

.. image:: wide_layout_final.png

The logic fills the band, and the channels hold their interface registers
along the SRAM pin edges with room left in their middles. The end columns
hold the pass-through stages, whose registers now follow the pins over the
macro band's height, as the pins were placed afresh.

Clock tree
==========

Tree stage
----------

W1 ran the tree stage with the release's tree settings. The SRAM branch,
whose eight gates span a row 41.1 um wider, could not come far enough
ahead of the mean at FF, and its depth 4 feed failed the load rule.

::

   clock_tree: SRAM branch on clknet_3_1_0_core_clk, depth 4, 47.1 um from the gates, BUFx12f_ASAP7_75t_L and ICGx3_ASAP7_75t_L: 76.8 and 36.5 ps ahead of the mean at SS and FF, feed ratio 1.97
   clock_classes cts_slow: worst port register +15.6 ps (u_pass_through.data_out[63]$_DFF_P_), 29 beyond 15 ps
   Error: cts.tcl, 405 cts: the tree misses 30 of its targets

W2 added depth 3 to the derivative's search, which met the SRAM targets.
The worst of the 29 port registers were pass-through stage 2 registers in
the south corner of the east column, up to 16.6 ps late on two leaves, in
a class within 1 ps of the mean. W3 gave those leaves the late class options.

::

   clock_tree: clkbuf_sram_driver BUFx6f_ASAP7_75t_R on clknet_2_0_0_core_clk, depth 3, SRAM gates ICGx3_ASAP7_75t_R
   clock_tree: 2 late port register leaves from 29 to 0 port registers outside 15 ps, 0 BUFx12f_ASAP7_75t_L
   clock_tree: cfg_clk delayed by 10 BUFx4_ASAP7_75t_R, -8.3 ps from core_clk's mean arrival
   clock_tree: cfg_clk chain at fast 7.5 ps from core_clk's mean arrival
   clock_classes cts: SRAM clock pins 53.9 and 48.2 ps ahead of the mean at SS and FF, mid arrivals
   clock_classes cts: SRAM feed clknet_2_0_0_core_clk 28.9 fF against 27.8 fF, its load before the driver, ratio 1.04 PASS

ECO stage
---------

W3's clock report found two gated classes beyond 10 ps at SS that the tree
stage had held within it on estimated wires (u_port_gate at -2.6 ps there).
W4 gave their own tree buffers the slower flavour, which took u_port_gate
from -10.5 to +9.4 ps. W5 tries the clock gates, the leaf buffers, all
buffers and all cells in turn and keeps the nearest.

::

   eco: gated u_front_end.u_dmrs_in.u_port_gate from -10.5 to -1.9 ps at SS, 7 of 9 cells to the slower flavour
   eco: gated u_track_sram[*].u_sram.g_address_gate.u_address_gate from -10.4 to -4.0 ps at SS, 3 of 6 cells to the slower flavour
   eco: cfg_clk 3 chain buffers swapped, -6.1 ps from core_clk's mean arrival at slow
   eco: cfg_clk 3 chain buffers swapped, 5.6 ps from core_clk's mean arrival at fast

Classes and corners
-------------------

The clock report of W5 gives each class against core_clk's register mean,
in ps, as listed below. R14's clock report on the derivative printed the
same classes, insertion, port register, cfg_clk and SRAM lines. Gated groups within 5 ps at every corner are left
out of the table.

===============================================================  =====  ======  ======  ======
Class                                                            Pins   SS      TT      FF
===============================================================  =====  ======  ======  ======
free                                                             2,408  -1.2    +1.3    +2.4
u_front_end.u_cov_unit.g_parity[*].u_gate                          448  -8.4    -5.2    -2.9
u_front_end.u_ls_unit.u_input_gate                                 150  -5.3    -4.3    -3.4
u_front_end.u_tracker.u_lane_gate                                  244  -7.3    -4.6    -2.8
u_solve_engine.u_regfile.g_context[*].g_entry[*].u_clock_gate    3,456  +5.3    +3.1    +2.0
u_track_sram[*].u_sram.u_write_gate                                384  -7.2    -5.1    -4.0
pass-through stage 1                                               148  -8.1    -3.4    -1.3
pass-through stage 2                                               148  -1.2    +1.0    +2.1
cfg_clk registers                                                  128  +6.0    -0.7    -5.6
SRAM clock pins                                                      8  -54.6   -51.1   -47.9
===============================================================  =====  ======  ======  ======

Every class lies within 10 ps of the mean at SS, the SRAM clock pins lie
47.9 ps ahead at FF, inside 50 +- 10 ps, and 54.6 ps at SS, inside 5 to
106 ps. The clock report's figures of both outlines are set side by side
below.

========================================  ========================  ========================
Figure                                    Release 1.3 (L21)         Derivative (W5)
========================================  ========================  ========================
insertion at SS, min / mean / max         317.0 / 326.6 / 337.1     354.1 / 368.9 / 386.3
insertion at TT, min / mean / max         231.7 / 241.3 / 250.2     257.9 / 266.5 / 278.3
insertion at FF, min / mean / max         183.5 / 193.1 / 202.7     200.5 / 208.5 / 218.4
skew at SS / TT / FF                      20.1 / 18.4 / 19.2        32.3 / 20.4 / 17.9
worst port register SS / TT / FF          7.5 / 8.8 / 9.5           14.8 / 7.5 / 6.4
cfg_clk against the mean, SS / TT / FF    -0.1 / -9.5 / -16.0       +6.0 / -0.7 / -5.6
SRAM clock ahead, SS / FF                 64.2 / 53.9               54.6 / 47.9
========================================  ========================  ========================

S1's clocks check, and R14's with the same lines, found the worst core_clk port register 14.2, 7.1 and
6.6 ps from the mean at SS, TT and FF, and cfg_clk's mean 3.3 ps late at
SS, 2.6 ps early at TT and 7.3 ps early at FF against core_clk's, all
within the targets. The worst at SS is a pass-through stage 1 register,
within 0.8 ps of the 15 ps window.

::

   port_skew/func/SS/core_clk  0.014244 ns (at most 0.05085), u_pass_through.stage1[44]$_DFF_P_/CLK at 0.3562, mean 0.3704; 0 of 660 port registers over
   port_skew/func/TT/core_clk  0.0071291 ns (at most 0.05085), u_pass_through.stage1[44]$_DFF_P_/CLK at 0.2607, mean 0.2678; 0 of 660 port registers over
   port_skew/func/FF/core_clk  0.0065939 ns (at most 0.05085), u_solve_engine.g_lane[1].u_lane.low_ir[4]$_DFF_P_/CLK at 0.2163, mean 0.2098; 0 of 660 port registers over

Depth
-----

``scripts/clock_levels.tcl`` reads the mid arrival at the inputs of each
level of tree cells at SS. The derivative's tree has 11 levels against 14,
and ``scripts/power_breakdown.py`` counts 1,828 tree buffers and inverters
against the release's 1,963, yet the mean insertion at SS is 42.3 ps
longer. The levels show where.

======  ========================  ========================
Level   Release 1.3 (L21)         Derivative (W5)
======  ========================  ========================
1       1 cell, 9.1 ps            1 cell, 14.3 ps
2       1 cell, 33.5 ps           1 cell, 41.3 ps
3       1 cell, 58.7 ps           1 cell, 82.6 ps
4       2 cells, 84.7 ps          4 cells, 129.6 ps
leaves  326.6 ps at the           368.9 ps at the
        registers                 registers
======  ========================  ========================

From the fourth level down both trees take about 240 ps (241.9 and
239.3 ps). The whole rise lies in the trunk, whose three single buffers
and the net below them take 129.6 ps against 84.7 ps. The tree builder
sized the derivative's second and third buffers as BUFx4 and BUFx6f
where the release has BUFx12f, and the third drives four loads over
147.2 um of wire, the SRAM branch's driver among them, against two loads
over 58.8 um. The script's trunk lines of both outlines are below.

::

   L21  clock_levels: slow net clknet_0_core_clk from BUFx12f_ASAP7_75t_L, 1 loads, 42.7 um of wire
   L21  clock_levels: slow net clknet_1_0_0_core_clk from BUFx12f_ASAP7_75t_L, 1 loads, 57.8 um of wire
   L21  clock_levels: slow net clknet_2_0_0_core_clk from BUFx12f_ASAP7_75t_L, 2 loads, 58.8 um of wire
   W5   clock_levels: slow net clknet_0_core_clk from BUFx12f_ASAP7_75t_L, 1 loads, 56.8 um of wire
   W5   clock_levels: slow net clknet_1_0_0_core_clk from BUFx4_ASAP7_75t_L, 1 loads, 57.4 um of wire
   W5   clock_levels: slow net clknet_2_0_0_core_clk from BUFx6f_ASAP7_75t_L, 4 loads, 147.2 um of wire

The trunk is common to every register, so larger trunk buffers would
shorten the insertion without moving one register against another. That
was not tried in this release.

The tree is drawn by level below (``scripts/clock_tree_picture.py`` on
R14's final DEF of the derivative at 900 pixels, byte for byte the drawing
of W5's). The script counts 2,043 clock cells in 11
levels, with the SRAM branch of 9 cells on level 4.

.. image:: wide_clock_tree.png

Port timing and correlation
===========================

``make OUTLINE=wide flow-slack`` timed R14's derivative one mode and one
corner a session, and ``scripts/slack_table.py`` set its figures beside
R14's sign-off reports, as given below in ps. The flow's hold at FF on the
pass-through inputs lies 1.1 ps above sign-off's, within the 3 ps target.

=====  ======  ==================  ========  ========  =====  ========================================
Mode   Corner  Check               Flow      Sign-off  Gap    Sign-off's worst path
=====  ======  ==================  ========  ========  =====  ========================================
func   SS      setup                 +25.1     +29.9    +4.8  u_front_end.u_cov_unit.pass_port_mask[1] to u_front_end.u_cov_unit.residual_q[152]
func   SS      hold                  +34.4     +32.3    -2.1  eq_req_addr[2] to u_weight_sram[3].u_sram.addr_q[2]
func   TT      setup                +188.0    +189.1    +1.1  eq_req_addr[5] to u_weight_sram[0].u_sram.addr_q[2]
func   TT      hold                  +20.2     +19.1    -1.1  eq_req_addr[2] to u_weight_sram[3].u_sram.addr_q[2]
func   FF      setup                +259.4    +260.1    +0.7  eq_req_addr[5] to u_weight_sram[0].u_sram.addr_q[3]
func   FF      hold                  +14.1     +12.7    -1.4  u_weight_sram[3].u_sram.addr_q[2] to u_weight_sram[2].u_sram.wdata_q[104]
func   FF      pass-through hold     +14.2     +13.1    -1.1  pt_in[70] to u_pass_through.stage1[70]
shift  SS      setup               +5490.9   +5494.2    +3.3  eq_req_addr[5] to u_weight_sram[0].u_sram.addr_q[4]
shift  SS      hold                  +34.4     +32.3    -2.1  eq_req_addr[2] to u_weight_sram[3].u_sram.addr_q[2]
shift  TT      setup               +5631.0   +5632.1    +1.1  eq_req_addr[5] to u_weight_sram[0].u_sram.addr_q[2]
shift  TT      hold                  +20.2     +19.1    -1.1  eq_req_addr[2] to u_weight_sram[3].u_sram.addr_q[2]
shift  FF      setup               +5702.4   +5703.1    +0.7  eq_req_addr[5] to u_weight_sram[0].u_sram.addr_q[3]
shift  FF      hold                  +14.1     +12.7    -1.4  u_weight_sram[3].u_sram.addr_q[2] to u_weight_sram[2].u_sram.wdata_q[104]
=====  ======  ==================  ========  ========  =====  ========================================

The worst setup path at SS runs inside the covariance unit in R14 (+29.9
ps). In S1 on W5 it ran from the register file's read data into a lane's
multiplier (+29.1 ps). The two layouts differ only from the ECO stage on,
whose repair and routing took in the port buffer. The flow's setup at SS
is +25.1 ps in both.

Hold buffers
============

The hold classes before each repair of W5 and L21 are below, and R14's
derivative printed W5's lines at both stages. The
derivative's SRAM clock comes 6.3 ps less ahead of the mean at FF at the
tree stage, which leaves 106 SRAM inputs under the 14 ps margin there
(worst +7.1 ps) where the release has none.

::

   L21  hold_classes cts: scan_other_leaf     328  worst    -5.7  mean skew    2.0
   L21  hold_classes cts: functional           79  worst    -0.4  mean skew    7.6
   L21  hold_classes cts: sram_input            0  worst       -  mean skew      -
   L21  hold_classes cts: input_port          297  worst   -29.1  mean skew      -
   W5   hold_classes cts: scan_other_leaf     351  worst    -2.7  mean skew    1.8
   W5   hold_classes cts: functional           39  worst     1.4  mean skew    5.3
   W5   hold_classes cts: sram_input          106  worst     7.1  mean skew      -
   W5   hold_classes cts: input_port          303  worst   -30.9  mean skew      -
   W5   hold_classes eco: scan_other_leaf      15  worst     8.5  mean skew    2.5
   W5   hold_classes eco: functional            9  worst    12.6  mean skew    4.5
   W5   hold_classes eco: input_port           77  worst     1.7  mean skew      -

Cells and power
===============

``scripts/power_breakdown.py`` counted the final netlists by class, as
given in the table below. The derivative's column is R14's.

================================  ========  ========
Class                                  L21       R14
================================  ========  ========
flip-flops                          18,200    18,200
flop-output inverters                6,266     6,097
clock gates                            241       241
clock tree buffers and inverters     1,963     1,828
hold buffers                         1,593     1,622
port buffers                           697       696
scan enable buffers                    514       498
repair buffers and inverters         4,254     4,350
other buffers                            3         3
other inverters                      6,576     6,684
other logic                         41,101    41,101
tie cells                               82        82
spare cells                            858       754
Standard cells without spares       81,490    81,402
================================  ========  ========

The derivative holds 81,402 cells without spares, under the held 81,900.
The one cell more than W5's 81,401 is port_buffer_0, the ECO stage's buffer
at eq_req_addr[0], which the script counts with the other buffers since
only the port buffering's own names count as port buffers.
Vt recovery worked on every placed instance, taps included, and the
project's Vt report of R14's final DEF counts standard cells alone, as
below. SLVT is 4.2% and RVT 78.3% of cells, against 3.3% and 78.3% in the
release.

::

   vt_recovery: before cells 88390, RVT 65424 (74.0%), LVT 13636 (15.4%), SLVT 9330 (10.6%)
   vt_recovery: after cells 88390, RVT 70553 (79.8%), LVT 14423 (16.3%), SLVT 3414 (3.9%)
   vt_report: SLVT    3414    4.2%
   vt_report: LVT    14423   17.6%
   vt_report: RVT    64319   78.3%
   vt_report: TT leakage 54.67 uW in cells, 1031.20 uW in macros, 1085.87 uW in all

Sign-off
========

R14 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
de2c1aa with an empty home folder. It rebuilt the release and compared it
with release 1.3's checksums, built the ECO variant and the derivative,
signed the three off one after the other and ran the project checks of
both outlines. It took 3 h 15 min and make exited 0.

::

   release-checksum: build/lielupe_ce/final/lielupe_ce.def and its GDS are those of release 1.3
   SIGNOFF PASS lielupe_ce: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide: 30 passed; not applicable: antenna, levels, faults, record
   PASS  electrical   13 of 13 items passed, 1422 s
   project-checks: 13 passed, 0 failed
   project-checks: 8 passed, 0 failed

The release and the ECO variant passed with R12's figures, and
``runs/signoff.csv`` changed only in the derivative's rows. The release's
13 project checks passed, its checksum check among them. The derivative's
final DEF equals W7's byte for byte, and its rebuilt check found its views
equal to those kept in ``views/lielupe_ce-wide``. Its frozen check held
its ports to release 1.0's, and its electrical check found no port on
logic. Its 8 project checks passed (floorplan, scan shift, reset unknowns,
pass-through latency, Vt, outline, clock report and spares).

The derivative's sign-off figures of R14 are given below beside R13's.

==================================  ==================  ==================
Figure                              R14, derivative     R13, derivative
==================================  ==================  ==================
verdict                             SIGNOFF PASS        SIGNOFF FAIL
setup, SS func                      +29.9 ps            +29.1 ps
hold, FF func                       +12.7 ps            +12.7 ps
worst port register SS / TT / FF    14.2 / 7.1 / 6.6    14.2 / 7.1 / 6.6
static IR drop, VDD and VSS         1.38%, 1.28%        1.38%, 1.28%
workload power at TT                49.48 mW            49.48 mW
leakage                             1.09 mW             1.09 mW
die area                            46,854 um2          46,854 um2
==================================  ==================  ==================

R13, from a clean clone of 6bbe566, had passed the release and the ECO
variant with the same figures and failed the derivative on one port, as
below. Its DEF of the derivative was W5's.

::

   SIGNOFF FAIL lielupe_ce-wide (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
   FAIL  electrical   12 of 13 items passed, 1344 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: eq_req_addr[0]

Port buffer
-----------

At the detailed placement stage eq_req_addr[0] met only rebuffer1040, a
buffer that timing-driven global placement had put on its net, so the port
buffering passed it over. Setup repair then rebuffered the net and left
the port on a logic gate (_094831_), where the release's port keeps its
input6431. Commit b4bb57b made the stage list the ports that meet buffers alone
after the port buffering, and give a BUFx2 at the pin to any of them that
meets logic after repair. On the release it mended no port and left its
detailed placement DEF unchanged. On the derivative (W6) it mended
eq_req_addr[0] alone, and the tree builder then built another tree, whose
depth 3 SRAM feed carried 1.86 times its load, and the tree stage stopped.

::

   place_detail: eq_req_addr[0] buffered again as port_buffer_0
   place_detail: 1 ports buffered again after repair
   clock_tree: SRAM branch on clknet_2_0_0_core_clk, depth 3, 34.7 um from the gates, BUFx12f_ASAP7_75t_L and ICGx3_ASAP7_75t_L: 77.7 and 42.0 ps ahead of the mean at SS and FF, feed ratio 1.86
   Error: cts.tcl, 159 cts: no SRAM branch keeps its SS offset in its window and its feed within 1.20 of its siblings' load

Commit 6e90db7 took the repair back. W7 makes it at the ECO stage
instead, after the tree: a signal port that meets logic gets a BUFx2 at
its pin, and the ECO stage's repair places and routes it. The tree stage
of W7 equals R13's byte for byte, its ECO stage mended eq_req_addr[0]
alone, no port of its final database meets logic, and its clock report
passed at every corner with W5's figures. On the release the rule mends
no port, and the release rebuilt with it kept release 1.3's DEF checksum.

::

   eco: eq_req_addr[0] met logic and is buffered again as port_buffer_0
   eco: 1 ports buffered again
   eco: repaired setup 46.4 ps, hold 14.1 ps, 0 slew and 0 capacitance faults
   stage final: setup wns 25.054 tns 0.000
   stage final: hold wns 14.100

R14 repeated these lines on the derivative and printed ``eco: 0 ports
buffered again`` on the release. Its electrical check then passed on the
derivative (`Sign-off`_).

Open and unchecked
==================

The items below failed, stayed open or went unchecked.

* The placed cell target of release 1.1 (78,000) stays open in
  ``tb/pending`` for both outlines, at 81,490 and 81,402 cells.
* Release 1.3's cfg_clk stays 16.0 ps early at FF, as its layout is held
  unchanged. Only the derivative matches cfg_clk at FF.
* The derivative's worst port register at SS lies 14.2 ps from the mean by
  the clocks check, 0.8 ps inside the 15 ps window.
* The derivative's mean insertion at SS is 42.3 ps longer than the
  release's, from its trunk. Larger trunk buffers were not tried.
* The pin placer packed the 131 DMRS pins into 24.7 um of the west edge's
  102.8 um logic band span, at the 0.096 um least pitch in places. The
  spread over the span that the plan's pin table offers was not asked for.
* The floorplan check's bad case has a 20 um channel, inside the
  derivative's channel range of 18.28 to 20.28 um, so the channel rule was
  seen to fail only with the release's settings.
* No ECO variant of the derivative was built or signed off.
* W1 to W7 and B2 ran from working trees. R13's derivative DEF equals
  W5's byte for byte, and R14's equals W7's.
* The port buffer rule at the ECO stage was seen to act on the derivative
  alone. No bad case of a port left on logic was built for it, and the
  sign-off electrical check is what failed on one in R13.
* The tree levels were read by ``scripts/clock_levels.tcl`` on W5 and not
  again on R14, whose tree stage is W5's.
* Mutant 109 still counts as a survivor in the sign-off mutant check. The
  lane write cycle and the reset are proved (``make -C tests/solve
  writes``), and the steps left to reading the RTL are listed in the test
  plan.
* Figures that touch the SRAMs rest on the macro's typical-only view and
  are estimates.
