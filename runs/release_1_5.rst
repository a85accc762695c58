..
   release_1_5.rst
   Release 1.5 wide derivative

===========================
Release 1.5 wide derivative
===========================

.. sectnum::

Runs
====

Release 1.5 revises the wide derivative ``lielupe_ce-wide`` where its
layout rested on tool defaults or on a repair after the fact: its pins
follow a pin plan, its trunk and clock repeaters are set for the wider
band, every signal port has a port buffer of its own from detailed
placement on, and its port registers can be moved when early as well as
late. It also gains a metal-only ECO variant, ``lielupe_ce-wide-eco``.
Release 1.3 stays as it was signed off. The plan is in *Lielupe-CE plan*,
section *Wide derivative*, and the findings are DR-73 to DR-86 in
*Lielupe-CE design review*.

The runs below made the figures of this record. Layouts W8 to W11 ran
``make OUTLINE=wide`` with eight threads in the main build folder, from
working trees. W12 to W14 ran the same make target with eight threads in
copies of the working tree that differed only in
``clock_buffer_distance``. W14 was then rebuilt in the main build folder
from the files committed in ee15996, and its tree stage DEF equals the
copy's byte for byte.

=====  ============================================================  ====================================
Run    What ran                                                      Result
=====  ============================================================  ====================================
B3     release with every change below, ``make final``               final DEF checksum of release 1.3
W8     pin plan with dmrs_valid first, port buffers kept, trunk      tree stage stopped: no SRAM branch
       of BUFx12f, 60 um clock repeaters                             within its FF offset and feed ratio
W9     W8 with the DMRS control pins at the north end and tap        tree stage stopped: taps at depths
       depth 2                                                       2 and 3 too early at FF, deeper
                                                                     feeds over 1.20
W10    W9 with three nets a depth and a BUFx4 SRAM driver            clock report not run, 368.0 ps at
                                                                     SS on the route, 14 levels
W11    W10 with 100 um clock repeaters                               289.2 ps, but 82,238 cells
W12    W11 at 80 um                                                  336.7 ps, 81,058 cells
W13    W11 at 90 um                                                  tree stage stopped: SRAM clock
                                                                     30.3 ps ahead at FF
W14    W11 at 120 um, as committed                                   297.2 ps, 81,044 cells
T6     tree stage of W11 at 100 um with the builder's trunk sizes    328.0 ps on estimated wires
T7     tree stage of W11 with the port window at 8 ps                early leaves moved (`Early port
                                                                     registers`_)
E14    ``make OUTLINE=wide metal-eco`` and its checks on W14         see `ECO variant`_
S2     ``signoff run`` of the derivative on W14                      all checks but the record passed
S3     ``signoff run --record`` of the derivative's ECO variant      see `Sign-off`_
S4     ``signoff run --record`` of the derivative on W14             see `Sign-off`_
R15    ``make signoff SIGNOFF_RECORD=--record``, clean checkout of   four SIGNOFF PASS, 14 and 13 project
       bef71e2                                                       checks passed (`Sign-off`_)
=====  ============================================================  ====================================

T6 and T7 ran the tree stage script alone with four threads on W11's
detailed placement, in folders of their own. R15 is the whole recorded
``make signoff`` of release 1.5, run from a clean clone of bef71e2 with an
empty HOME. It built and signed off the release, its ECO variant, the
derivative and the derivative's ECO variant one after the other, and ran
the project checks of both outlines.

Release 1.3 unchanged
=====================

B3 rebuilt the release with the pin plan, the port buffer pass, the tree
stage's new steps and the ECO stage's new names in place. The release
keeps ``port_buffer_keep`` at 0, an empty pin plan, the builder's trunk
sizes and one net a depth in the SRAM branch search, and its worst port
register lies 10.5 ps from the mean, so the early leaf step does not act.
``make release-checksum`` then passed on it, after its moved DEF and cut
GDS had failed, and its ECO stage printed ``eco: 0 ports buffered again``.

::

   release-checksum: the moved DEF and the cut GDS failed as they must
   gds_digest: c06be172c1e9588d248e5f69d2b5df0c7eee7f483656f3036cc685edfddcef80  build/lielupe_ce/final/lielupe_ce.gds, 17717827 records
   release-checksum: build/lielupe_ce/final/lielupe_ce.def and its GDS are those of release 1.3

The release's ECO variant, rebuilt in a build folder of its own with the
ECO stage's per-outline folders and before the flow changes above, kept its
DEF, netlist, parasitics and database byte for byte, and its four bad
patches were refused as before. Its GDS differs in bytes and not in size,
and whether only its date stamps differ was not checked against R14's.
R15's ECO GDS and that rebuild's have the same ``scripts/gds_digest.py``
digest, which reads the date stamps as zeros, and differ in 1,482 bytes.

Pins
====

The derivative's pins are placed by the pin plan of *Lielupe-CE plan*,
section *Wide derivative*, *Pins*. The floorplan stage of W14 reported the
groups as below.

::

   floorplan: core_clk at 122.553 um, over the M5 straps
   floorplan: pin group dmrs_input         131 pins on west M4 from 88.188 to 187.116 um, least pitch 0.720 um
   floorplan: pin group equalizer_port     152 pins on east M4 from 88.188 to 187.116 um, least pitch 0.624 um
   floorplan: pin group scan_in             16 pins on north M5 from 6.012 to 50.988 um, least pitch 2.592 um
   floorplan: pin group resets               3 pins on north M5 from 56.028 to 61.980 um, least pitch 2.592 um
   floorplan: pin group axi_inputs          65 pins on north M5 from 66.012 to 117.996 um, least pitch 0.672 um
   floorplan: pin group cfg_clk              1 pins on north M5 from 126.012 to 126.012 um, least pitch 0.000 um
   floorplan: pin group axi_outputs         41 pins on north M5 from 130.044 to 169.980 um, least pitch 0.864 um
   floorplan: pin group scan_out            16 pins on north M5 from 190.044 to 234.972 um, least pitch 2.592 um

W8 placed dmrs_valid and dmrs_sos at the south end of the DMRS span, and
their registers, which lie near the north end, ended up to 154 um from
them, so W9 moved the three control pins to the north end. The floorplan
check's pin plan rule passed on W14, and its bad case, the 128 DMRS data
pins planted 0.096 um apart as in release 1.4, failed that rule alone.

::

   PASS pin_plan 8 groups
   FAIL pin_plan 8 groups {dmrs_input from 150.828 to 187.116 um, span 88.160 to 187.160 um} {dmrs_input least pitch 0.096 um, out of order or under 0.5 um}

``scripts/port_wires.py`` measured the distance from each pin to the
registers behind it on the final DEFs, as given in the table below in um
(mean and largest). Spreading the groups over their spans lengthens the
wires of the groups that release 1.4 had packed next to their logic.

==================  ===============  ===============  ===============
Group               W14              Release 1.4      Release 1.3
                                     (R14)            (R14)
==================  ===============  ===============  ===============
DMRS input          14.3 / 93.9      7.3 / 74.0       7.0 / 74.1
dmrs_ready          73.4             69.6             54.5
Equalizer inputs    73.5 / 184.5     75.4 / 120.7     66.7 / 206.1
Equalizer outputs   124.2 / 183.4    73.3 / 117.6     25.4 / 80.8
AXI4-Lite inputs    33.2 / 66.9      8.0 / 16.3       6.8 / 11.6
AXI4-Lite outputs   9.1 / 28.4       14.7 / 19.5      12.0 / 17.1
pt_in               32.8 / 65.3      36.1 / 73.5      43.8 / 87.7
pt_out              35.4 / 65.4      37.6 / 75.7      45.1 / 83.1
scan_in             151.0 / 362.0    174.2 / 360.6    176.2 / 353.1
scan_out            157.0 / 246.1    108.8 / 255.2    122.9 / 269.9
Resets              30.6 / 58.8      4.6 / 4.7        2.9 / 3.4
==================  ===============  ===============  ===============

The equalizer outputs' registers stay near the weight buffer at the south
of the east third, while their pins now run up the whole band, so their
mean wire grows by 51 um. Their setup slack against the 460 ps budget is
given in `Port timing and correlation`_. W10 to W14 differ only from the
tree stage on, and their detailed placement databases are equal byte for
byte, so their port wires differ only by the repair after the tree. On
W12's final DEF the DMRS input lies 14.2 um from its registers on average
against W14's 14.3 um.

Tree
====

Repeater distance
-----------------

The trunk and the repeater distance are planned in *Lielupe-CE plan*,
section *Wide derivative*, *Tree of the derivative*. The layouts that set
them are compared in the table below. The insertion is the clock report's
mean at SS, and the other figures come from the same final layout, except
W10's, whose mean at SS was read on the routed database and whose cells
were not counted.

===========  ========  =========  ======  =======  ===========  ==================  ===========
Layout       Distance  Insertion  Levels  Hold     Cells        Port register       SRAM ahead
===========  ========  =========  ======  =======  ===========  ==================  ===========
R14 (1.4)    60 um     368.9 ps   11      1,622    81,402       14.8 / 7.5 / 6.4    54.6 / 47.9
W10          60 um     368.0 ps   14      2,104    not counted  not read            not read
W11          100 um    289.2 ps   11      2,424    82,238       13.7 / 7.2 / 6.1    60.9 / 49.1
W12          80 um     336.7 ps   -       1,518    81,058       12.8 / 10.1 / 10.7  69.1 / 49.8
W13          90 um     -          -       -        -            -                   -
W14          120 um    297.2 ps   10      1,351    81,044       11.7 / 7.7 / 8.0    91.3 / 48.1
===========  ========  =========  ======  =======  ===========  ==================  ===========

Distance is the clock repeater distance, Hold the hold buffers, Cells the
placed standard cells without spares, Port register the worst port
register's distance from the mean at SS, TT and FF in ps, and SRAM ahead
how far the SRAM clock pins come ahead of the mean at SS and FF in ps. W12's
levels were not read, and W13 stopped at the tree stage with the SRAM clock
30.3 ps ahead at FF on estimated wires.

W10 sized the trunk as planned but kept the release's 60 um between clock
repeaters. Its fourth level came at 87.1 ps against R14's 129.6 ps, yet
the tree builder put a repeater on every 60 um of the wider band's long
branches and the tree grew to 14 levels, so the mean insertion stayed at
368.0 ps. At 100 um (W11) the insertion fell to 289.2 ps, but its hold
buffers rose to 2,424 and its cells to 82,238, over the held 81,900. W11's
tree left 586 functional endpoints under the 14 ps hold margin at the tree
stage, against 34 in W14. Of the 803 hold buffers that W11 put after logic
gates, 373 went to the covariance unit's pass sums and 218 to the LS unit's
result sums. On the worst such path the pass sum's gated branch came
31.6 ps after the result sum's at FF, one buffer stage more above its
gate. At 80 um (W12) every target was met, the insertion with 8.3 ps to
spare. At 90 um (W13) the SRAM branch found no tap within its FF window.
At 120 um (W14) one BUFx12f drives each long branch whole, and every
target is met with more room than in W12 on the insertion (47.8 ps), the
cells (856) and the worst port register (3.3 ps at SS).
W14's worst register clock pin slew at TT is 31.7 ps, against 35.0 ps in
W12, 31.4 ps in R14 and the limit of 60 ps, read by the flow's timer on
the final database with the final extraction.

T6 ran the tree stage of W11 at 100 um with the builder's trunk sizes, and
its mean insertion on estimated wires was 328.0 ps against W11's 327.5 ps,
so at that distance the sizing is worth 0.5 ps. In W14 the builder chose
BUFx12f for all five trunk buffers itself.

::

   W14  clock_tree: trunk depth 1 clkbuf_0_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 1 loads
   W14  clock_tree: trunk depth 2 clkbuf_1_0_0_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 3 loads
   W14  clock_tree: trunk depth 3 clkbuf_2_1_0_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 3 loads
   W14  clock_tree: clkbuf_sram_driver BUFx12f_ASAP7_75t_L on clknet_1_0_0_core_clk, depth 2, SRAM gates ICGx3_ASAP7_75t_L
   W10  clock_tree: trunk depth 2 clkbuf_1_0_0_core_clk from BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 1 loads
   W10  clock_tree: trunk depth 3 clkbuf_2_0_0_core_clk from BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 2 loads

Depth
-----

``scripts/clock_levels.tcl`` read the mid arrival at the inputs of each
level at SS on the final databases, as given in the table below.

======  ========================  ========================  ========================
Level   Release 1.3 (L21)         Release 1.4 (W5)          Release 1.5 (W14)
======  ========================  ========================  ========================
1       1 cell, 9.1 ps            1 cell, 14.3 ps           1 cell, 8.9 ps
2       1 cell, 33.5 ps           1 cell, 41.3 ps           1 cell, 40.0 ps
3       1 cell, 58.7 ps           1 cell, 82.6 ps           4 cells, 77.7 ps
4       2 cells, 84.7 ps          4 cells, 129.6 ps         19 cells, 122.7 ps
leaves  326.6 ps at the           368.9 ps at the           297.2 ps at the
        registers                 registers                 registers
======  ========================  ========================  ========================

W14's root buffer stands at the pin and drives 89.7 um of wire down the
band's middle to the first branch buffer, which feeds the west, east and
south branch buffers and the SRAM driver over 154.2 um. From the fourth
level down W14's tree takes 174.5 ps, against 241.9 ps in the release and
239.3 ps in release 1.4, in a tree of 10 levels against 14 and 11.

::

   W14  clock_levels: slow net clknet_0_core_clk from BUFx12f_ASAP7_75t_L, 1 loads, 89.7 um of wire
   W14  clock_levels: slow net clknet_1_0_0_core_clk from BUFx12f_ASAP7_75t_L, 4 loads, 154.2 um of wire
   W14  clock_levels: slow net clknet_2_0__f_core_clk from BUFx12f_ASAP7_75t_L, 3 loads, 116.5 um of wire
   W14  clock_levels: slow net clknet_2_1_0_core_clk from BUFx12f_ASAP7_75t_L, 3 loads, 157.7 um of wire
   W14  clock_levels: slow net clknet_2_2__f_core_clk from BUFx12f_ASAP7_75t_L, 5 loads, 159.1 um of wire
   W14  clock_levels: slow net clknet_sram_driver from BUFx12f_ASAP7_75t_L, 8 loads, 219.6 um of wire

The tree is drawn by level below (``scripts/clock_tree_picture.py`` on
W14's final DEF at 900 pixels). The script counts 2,033 clock cells in 10
levels, with the SRAM branch of 9 cells on level 3.

.. image:: wide_clock_tree.png

Early port registers
--------------------

The tree stage now moves leaves of core_clk port registers more than 15 ps
early, with the slower early class options. No port register of W14 lies
beyond 15 ps at the tree stage, so the step did not act there. T7 ran the
tree stage of W11 with the port window at 8 ps to see both steps act. The
late step moved 16 leaves and the early step 6, as below. T7's tree then
missed its window of 8 ps, as expected at that value, and stopped.

::

   T7  clock_tree: 16 late port register leaves from 275 to 153 port registers outside 8 ps, 0 BUFx12f_ASAP7_75t_SL
   T7  clock_tree: 6 early port register leaves from 153 to 96 port registers outside 8 ps, 0 BUFx12f_ASAP7_75t_R

The step counts only core_clk registers, as the tree targets do. In W8 it
had also taken the cfg_clk port registers, which stand early until the
cfg_clk chain is built later in the stage, and found 14 such leaves that it
could not improve.

Port buffers
============

Detailed placement now gives every signal port that the port buffering
passed over a port buffer of its own, and keeps each port net out of every
later repair (*Lielupe-CE plan*, section *Wide derivative*, *Port
buffers*). In W14 the pass found one such port, scan_en, whose first cell
is the root of the scan enable tree built by the scan stitch stage, and
kept 698 port nets. eq_req_addr[0], the port of DR-72, was not passed
over in W8 to W14. The ECO stage's guard found no port on logic.

::

   W14  place_detail: scan_en passed over by the port buffering, buffered as port_buffer_0
   W14  place_detail: 1 ports buffered after the port buffering, 698 port nets kept from repair
   W14  eco: 0 ports buffered again
   W8   place_detail: dmrs_valid passed over by the port buffering, buffered as port_buffer_0

``make OUTLINE=wide port-buffers`` held every stage DEF of W14 from
detailed placement on to a port buffer of its own on every signal port,
and ``make port-buffers`` held the release's to buffers alone. Both
passed, and the bad case failed as it must, as below.

::

   port-buffers: the timing buffer and the port on logic failed as they must
   port_buffers: PASS build/lielupe_ce-wide/layout/place_detail.def: 698 of 698 ports meet the own rule, 0 failed, 2 clocks and 22 unused inputs exempt
   port_buffers: PASS build/lielupe_ce-wide/final/lielupe_ce.def: 698 of 698 ports meet the own rule, 0 failed, 2 clocks and 22 unused inputs exempt
   port_buffers: 7 DEFs, 7 passed, 0 failed

The release does not meet the own rule, as its layout is held to release
1.3. On R14's stage DEFs the own rule failed scan_en at every stage, on its
tree root, and 26 to 29 ports from the tree stage on, where hold repair had
put up to three hold buffers between the pin and the port buffer. None of
them meets logic, and the release passes the buffers rule at every stage.

Keeping the port nets moves the hold fixes of input ports behind their
port buffers. The hold buffers of the final layouts are counted by the net
that feeds their chain in the table below.

=======================================  ========  ========
Hold buffer chain fed by                 R14       W14
=======================================  ========  ========
the port, before the port buffer               52         0
a port buffer                                 701       739
a register                                    647       414
a logic gate or timing buffer                 222       198
all hold buffers                            1,622     1,351
=======================================  ========  ========

The hold classes before repair at W14's tree stage are below.

::

   W14  hold_classes cts: 619 endpoints under 14 ps at the fast corner
   W14  hold_classes cts: scan_other_leaf     277  worst   -11.3  mean skew    1.8
   W14  hold_classes cts: functional           34  worst     8.4  mean skew    3.1
   W14  hold_classes cts: input_port          306  worst   -33.5  mean skew      -

ECO variant
===========

``lielupe_ce-wide-eco`` is built by ``make OUTLINE=wide metal-eco`` into
``build/lielupe_ce-wide/eco``, from the derivative's final database with
the parasitics that its final stage timed it with, and signed off with
``signoff/lielupe_ce_wide_eco.toml``. The release's variant keeps its
folder ``build/lielupe_ce/eco``, its patch and its figures, and rebuilt
with the new stage its DEF byte for byte.

The rehearsal patch ``eco/wide_rehearsal.eco`` is function-neutral, in
the format of the release's. It clones register file bit value[16] of
entry 12, context 1, on spare_b6_1_sdfh_1, 0.5 um from it, with the same
D, clock leaf, scan enable and scan input, and hands the clone the scan
input of value[14], the next flop of its chain. It rebuilds the AND2
_086518_ in lane 1's operand logic as a NAND2 and an INV of cluster b8_2,
4.0 um away, with a BUF on one branch. E14 on W14 printed the lines below.

::

   metal_eco: patch wide_rehearsal.eco accepted, 4 spares, 3 new nets, 32 lines
   metal_eco: router left 0 violations
   metal_eco: 776148 cells with master, location, orientation and status unchanged
   metal_eco: 0 untouched nets rerouted by the router:
   metal_eco: before setup slow worst     25.1 tns       0.0  hold fast worst     13.9 tns       0.0
   metal_eco: after  setup slow worst     25.1 tns       0.0  hold fast worst     13.9 tns       0.0
   metal_eco: spare_b6_1_sdfh_1        setup   864.4  hold    23.2
   metal_eco: spare_b8_2_nand2_0       setup   303.6  hold   113.5

The derivative has four bad patches of its own, written against its
rehearsal and netlist. Each was refused with the reason in its own
``# Refusal:`` line, the two that take a spare in use on the ECO's own
database.

::

   metal_eco: refused wide_bad_not_spare.eco line 6: _086518_ (AND2x2_ASAP7_75t_R) is not a spare cell
   metal_eco: refused wide_bad_pin.eco line 9: spare_b6_1_nand2_0 (NAND2x1_ASAP7_75t_R) has no pin C
   metal_eco: refused wide_bad_used_gate.eco line 7: spare spare_b8_2_inv_0 is already in use: its dont_touch is clear
   metal_eco: refused wide_bad_used_flop.eco line 8: spare spare_b6_1_sdfh_1 is already in use: input CLK is off spare_b6_1_tie
   eco-patch-fault: every bad patch was refused as it must be

The patch was first written on the derivative's 1.4 database, where it
cloned value[17] of entry 12, context 0. With the new pins that register
lies 3.5 um from the nearest free spare flop, so the patch was written
again on W11 and W14, with spare_b6_1_sdfh_1 and the same gate cluster.

Port timing and correlation
===========================

``make OUTLINE=wide flow-slack`` timed W14 one mode and one corner a
session, and ``scripts/slack_table.py`` set its figures beside S2's
sign-off reports, as given below in ps. S2's hold report at FF lists no
pt_in path among its ten, so the script now reads the pass-through figure
from the endpoint table beside the report, where the worst pt_in path at
FF is pt_in[39] at +13.5 ps. The flow's pass-through hold at FF lies 0.1 ps
above sign-off's, within the 3 ps target. On R14 the same script gives
the 1.1 ps of release 1.4 from that run's report.

=====  ======  ==================  ========  ========  =====  ========================================
Mode   Corner  Check               Flow      Sign-off  Gap    Sign-off's worst path
=====  ======  ==================  ========  ========  =====  ========================================
func   SS      setup                 +25.1     +29.7    +4.6  u_front_end.u_gold_seq.rb_bits[0] to u_front_end.u_ls_unit.input_z[135]
func   SS      hold                  +38.9     +36.4    -2.5  u_cfg_regs.cfg[34]$_SDFFE_PP0P_ to u_front_end.u_dmrs_in.port_cfg[34]
func   TT      setup                +178.5    +182.5    +4.0  eq_req_addr[3] to u_weight_sram[3].u_sram.addr_q[2]
func   TT      hold                  +24.8     +24.1    -0.7  s_axi_wdata[0] to u_cfg_regs.write_data[0]
func   FF      setup                +256.2    +260.1    +3.9  eq_req_addr[3] to u_weight_sram[3].u_sram.addr_q[2]
func   FF      hold                  +13.6     +12.9    -0.7  u_front_end.u_ls_unit.g_group[0].group_sum[106] to u_front_end.u_ls_unit.result_sum[222]
func   FF      pass-through hold     +13.6     +13.5    -0.1  pt_in[39] to u_pass_through.stage1[39]
shift  SS      setup               +5469.7   +5472.9    +3.2  eq_req_addr[3] to u_weight_sram[3].u_sram.addr_q[2]
shift  SS      hold                  +38.9     +36.4    -2.5  u_cfg_regs.cfg[34]$_SDFFE_PP0P_ to u_front_end.u_dmrs_in.port_cfg[34]
shift  TT      setup               +5621.5   +5625.5    +4.0  eq_req_addr[3] to u_weight_sram[3].u_sram.addr_q[2]
shift  TT      hold                  +24.8     +24.1    -0.7  s_axi_wdata[0] to u_cfg_regs.write_data[0]
shift  FF      setup               +5699.2   +5703.1    +3.9  eq_req_addr[3] to u_weight_sram[3].u_sram.addr_q[2]
shift  FF      hold                  +13.6     +12.9    -0.7  u_front_end.u_ls_unit.g_group[0].group_sum[106] to u_front_end.u_ls_unit.result_sum[222]
=====  ======  ==================  ========  ========  =====  ========================================

The worst setup path at SS now runs from the Gold sequence's RB bits into
the LS unit's input register (+29.7 ps), where R14's ran inside the
covariance unit (+29.9 ps). The flow's setup at SS is +25.1 ps in both.
The equalizer outputs, whose wires grew most with the pin plan, keep
131.4 ps of setup slack at SS by OpenSTA on W14's final DEF, against
171.9 ps in R14, and the equalizer inputs 25.8 ps against 51.2 ps
(*Lielupe-CE integration notes*, section *Derivative's port timing*).

Cells and power
===============

``scripts/power_breakdown.py`` counted the final netlists by class, as
given in the table below. W14's figures are those of S2's netlist and DEF.

================================  ========  ========
Class                                  R14       W14
================================  ========  ========
flip-flops                          18,200    18,200
flop-output inverters                6,097     6,228
clock gates                            241       241
clock tree buffers and inverters     1,828     1,812
hold buffers                         1,622     1,351
port buffers                           696       697
scan enable buffers                    498       504
repair buffers and inverters         4,350     4,342
other buffers                            3         2
other inverters                      6,684     6,484
other logic                         41,101    41,101
tie cells                               82        82
spare cells                            754       754
Standard cells without spares       81,402    81,044
================================  ========  ========

The derivative holds 81,044 cells without spares, under the held 81,900.
Its one buffer among the other buffers beside the port buffering's 697 is
port_buffer_0 at scan_en. The workload power at TT in S2 is 49.58 mW
against R14's 49.48 mW, and the clock tree takes 3.51 mW of it. The
project's Vt report of W14's final DEF counts standard cells alone, as
below.

::

   vt_recovery: before cells 88032, RVT 66945 (76.0%), LVT 14100 (16.0%), SLVT 6987 (7.9%)
   vt_recovery: after cells 88032, RVT 71125 (80.8%), LVT 14210 (16.1%), SLVT 2697 (3.1%)
   vt_report: SLVT    2697    3.3%
   vt_report: LVT    14210   17.4%
   vt_report: RVT    64891   79.3%
   vt_report: TT leakage 49.48 uW in cells, 1031.20 uW in macros, 1080.68 uW in all

Sign-off
========

The derivative and its ECO variant were signed off alone on W14's build,
each with ``signoff run -j 8`` into a folder of its own. S2 signed off the
derivative without ``--record``. It passed 30 checks and failed the record
check alone, which holds each figure to the run recorded in
``runs/signoff.csv``, where R14 had left the derivative's wire length.
The pin plan spreads the DMRS and equalizer pins over the band, and the
wire grew by 3.2%.

::

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 7.3417e+05, recorded as 7.117e+05 (within 1.42e+04)
   SIGNOFF FAIL lielupe_ce-wide (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

S3 signed off the ECO variant with ``--record``, and S4 the derivative
again with ``--record``, so that ``runs/signoff.csv`` holds the figures of
this release's derivative and of its first ECO variant. The release's and
its ECO variant's rows stay R14's. The record check does not apply to a
run that records.

::

   SIGNOFF PASS lielupe_ce-wide-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide: 30 passed; not applicable: antenna, levels, faults, record

S4's figures equal S2's. Its rebuilt check found the views kept in
``views/lielupe_ce-wide`` equal to those that W14 built, its frozen check
held its ports to release 1.0's, and its electrical check found no port on
logic. The ECO variant's frozen check held its base layers, ports, pins
and outline to the derivative's final DEF with 0 changes each, and its
electrical check found no port on logic. Its figures equal the
derivative's but for the four spares and three nets of the patch, as
given in the table below beside R14's derivative.

==================================  ==================  ==================  ==================
Figure                              S4, derivative      S3, ECO variant     R14, derivative
==================================  ==================  ==================  ==================
verdict                             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup, SS func                      +29.7 ps            +29.7 ps            +29.9 ps
hold, FF func                       +12.9 ps            +12.9 ps            +12.7 ps
worst port register SS / TT / FF    12.5 / 7.7 / 8.1    12.5 / 7.7 / 8.1    14.2 / 7.1 / 6.6
clock pin slew at TT                33.3 ps             33.3 ps             32.1 ps
static IR drop, VDD and VSS         1.06%, 0.86%        1.06%, 0.86%        1.38%, 1.28%
workload power at TT                49.58 mW            49.58 mW            49.48 mW
leakage                             1.08 mW             1.08 mW             1.09 mW
wire length                         734,175 um          734,194 um          711,704 um
die area                            46,854 um2          46,854 um2          46,854 um2
==================================  ==================  ==================  ==================

R15 then ran ``make signoff SIGNOFF_RECORD=--record`` from a clean clone
of bef71e2 with an empty HOME. It began at 23:13 and ended with exit 0
after 4 h 20 min, 13 min over the plan's estimate. Each of the four
sign-offs passed, and the release's rebuilt final DEF and GDS kept
release 1.3's checksums.

::

   release-checksum: build/lielupe_ce/final/lielupe_ce.def and its GDS are those of release 1.3
   SIGNOFF PASS lielupe_ce: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS lielupe_ce-wide-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   project-checks: 14 passed, 0 failed
   project-checks: 13 passed, 0 failed

R15's derivative final DEF equals W14's byte for byte, and each of the
15 figures that ``runs/signoff.csv`` records for each of the four levels
equals the committed row, so the recorded file came out unchanged. The
release's and its ECO variant's figures equal R14's (setup +30.2 ps at SS,
hold +11.8 ps at FF, 49.45 mW, IR drop 1.44%), and the derivative's and
its variant's equal S4's and S3's. Both ECO variants' frozen checks passed
with no cell added, removed, resized or moved, and with 15 nets rerouted in
the release's variant and 13 in the derivative's. The table below gives
the project checks that R15 ran on each outline. The two outlines share
one synthesis netlist, and only the derivative has a pin plan.

==================================  ==================  ==================
Project check                       Release             Derivative
==================================  ==================  ==================
release-checksum                    passed              not run
floorplan and pin plan              not run             passed
reset unknowns, synthesis netlist   0 unknown           not run
scan shift, final netlist           16 chains passed    16 chains passed
reset unknowns, final netlist       0 unknown           0 unknown
pass-through latency, final         2 cycles            2 cycles
Vt, outline, clock and spare        passed              passed
port buffers                        7 DEFs passed       7 DEFs passed
ECO bad patches                     refused             refused
ECO netlist scan, reset, latency    passed              passed
total                               14 passed           13 passed
==================================  ==================  ==================

Before R15, the derivative's 13 project checks had passed on W14
(``make OUTLINE=wide project-checks``): the floorplan and pin plan check, scan shift, reset
unknowns, pass-through latency, Vt, outline, clock report, spares, port
buffers, the ECO patch check and the ECO netlist's scan shift, reset
unknowns and pass-through latency, each after its failing cases had
failed.

::

   floorplan-check: the bad cases failed as they must
   scan_shift: 16 chains passed, 0 failed
   reset_x: 662 cycles after reset, 0 unknown control samples
   pt_latency: pt_out follows pt_in by exactly 2 core_clk cycles
   port_buffers: 7 DEFs, 7 passed, 0 failed
   eco-patch-fault: every bad patch was refused as it must be
   project-checks: 13 passed, 0 failed

Open and unchecked
==================

The items below failed, stayed open or went unchecked.

* R15 took 4 h 20 min, which leaves about 1 h 40 min of a six-hour
  session for its record, so a fault found in it cannot be mended and
  signed off again in the same session.
* S2 to S4 ran on W14 in the main build folder, which W14 rebuilt from
  the files committed in ee15996, not from a clean clone. R15 rebuilt the
  derivative from a clean clone with the same final DEF, and its rebuilt
  check held the views of commit f1cbcab. W8 to W11 ran from working
  trees, and W12 to W14 first ran in copies of the working tree.
* pt_in and pt_out keep release 1.4's places, seven M6 tracks or 0.448 um
  apart, under the 0.5 um that the pin plan holds its moved groups to.
* The placed cell target of release 1.1 (78,000) stays open in
  ``tb/pending`` for both outlines, at 81,490 and 81,044 cells.
* Release 1.3's cfg_clk stays 16.0 ps early at FF, as its layout is held
  unchanged.
* The pin plan lengthens the equalizer outputs' mean wire from 73.3 to
  124.2 um, since their registers stay by the weight buffer while their
  pins run up the band. The placement was not asked to follow them.
* The early port leaf step was seen acting only in the T7 probe with an
  8 ps window. No layout of this release needed it.
* The trunk sizing was worth 0.5 ps where it was measured (T6), and in W14
  the tree builder had chosen the same cells. The insertion target was met
  by the repeater distance, found over four distances (`Repeater
  distance`_), and the result does not move smoothly with the distance
  (W13 at 90 um stopped).
* The release does not meet the own port buffer rule at any stage, since
  its layout is held to release 1.3 (scan_en on its tree root, and up to
  29 ports behind hold buffers). It meets the buffers rule of sign-off.
* The AXI4-Lite port's valids and readies in the first edges of a cfg_clk
  reset stay a listed miss (DR-79, ``make -C tests/axi_reset miss``). The
  SRAMs' loss of contents in a scan test was read, not simulated (DR-80).
* ``make -n signoff`` runs the sign-off, since its recipe's last line calls
  ``$(MAKE)``. One such run was started by mistake in this job and stopped
  by hand after 31 minutes, and its output was deleted. ``make signoff
  ECO_PATCH=...`` would give the same patch to both outlines.
* ``scripts/scan_shift.py`` reads the spare prefix from the release's
  settings alone, which the derivative shares.
* Mutant 109 still counts as a survivor in the sign-off mutant check.
* Figures that touch the SRAMs rest on the macro's typical-only view and
  are estimates.
