..
   views_readback.rst
   Hand-off views of the final layout, read back by hand

=============================================
Hand-off views of the final layout: read back
=============================================

.. sectnum::

This is a draft section for the release record. It gives which command wrote
each hand-off view, what was read back from it, and what was not checked.

Run
===

The views were built by ``make views`` on the final database of the flow
build of commit cd7e9f9 (``git rev-parse HEAD`` when the views were built
and read). The build was started at 6c080a7, and cd7e9f9 changed only the
CI script and tools/, none of the synthesis or layout inputs. Uncommitted
edits in the working tree at the time added a scan setting to
``flow/settings.tcl`` and a file to the layout inputs of ``flow/flow.mk``,
which the views sessions do not use. The final stage reported setup WNS
19.331 ps at SS and hold WNS 9.860 ps at FF, with 784,091 instances.

The make files of the checkout named the final stage's stamp by another hash
than the build had used, so make would have redone every layout stage. The
views were therefore built against the existing stamp, with nothing written
into the build folder::

    make views VIEWS_DIR=/var/cache/lielupe_ce/work/views \
      FINAL_DONE=build/lielupe_ce/layout/final.done.5994324cb2c3...

The views stage ran eleven sessions of ``flow/views.tcl`` with 4 threads in
119 s, and a second call found the stamp and did nothing. The first build of
the views gave SDC views that could not be read at FF (see `SDC views`_). The
figures below are from the views built with the script as committed in
2b4dfcc. A rebuild after the views stage was made to clear the old views
first gave the same checksum for every file.

Views written
=============

The table below lists every file in the views folder with its size and the
session that wrote it. Each text view opens with a header that names
``flow/views.tcl``, the database and the estimate caused by the SRAM's
typical-only view. ``SHA256SUMS`` holds the checksum of each view.

==========================  ============  ==========================================
File                        Bytes         Written by
==========================  ============  ==========================================
lielupe_ce.gds              172,024,794   copy of the final stage's GDS
lielupe_ce.lef              156,302       ``VIEW=abstract``
lielupe_ce_func_ss.lib      1,900,580     ``VIEW=liberty VIEW_MODE=func VIEW_CORNER=slow``
lielupe_ce_func_tt.lib      1,932,988     ``VIEW=liberty VIEW_MODE=func VIEW_CORNER=typical``
lielupe_ce_func_ff.lib      1,918,259     ``VIEW=liberty VIEW_MODE=func VIEW_CORNER=fast``
lielupe_ce_shift_ss.lib     1,900,583     ``VIEW=liberty VIEW_MODE=shift VIEW_CORNER=slow``
lielupe_ce.v                12,466,432    ``VIEW=netlist``
lielupe_ce_physical.v       59,472,079    ``VIEW=netlist``
lielupe_ce_ss.spef          122,412,042   ``VIEW=spef VIEW_CORNER=slow``
lielupe_ce_tt.spef          122,412,042   ``VIEW=spef VIEW_CORNER=typical``
lielupe_ce_ff.spef          122,412,042   ``VIEW=spef VIEW_CORNER=fast``
lielupe_ce_func.sdc         320,382       ``VIEW=sdc VIEW_MODE=func``
lielupe_ce_shift.sdc        320,960       ``VIEW=sdc VIEW_MODE=shift``
==========================  ============  ==========================================

The GDS equals the final stage's file byte for byte (``cmp``). GDSII has no
comment record, so its header is the entry in ``SHA256SUMS``. The three SPEF
files carry the same parasitics, because the kit's extraction rules hold one
RC corner, and the final stage reads the same file at every corner.

LEF abstract against the final DEF
==================================

The abstract was parsed beside the final DEF (``lielupe_ce.def`` of the
final stage), and every signal pin was compared by layer and rectangle. The
results are given in the table below.

=================================  ========================  ========================
Item                               LEF                       DEF
=================================  ========================  ========================
Class and size                     BLOCK, 204.12 x 233.01    die 204.12 x 233.01 um
Pins                               724                       724
Signal pins, same layer and shape  722                       722, none differs
West, M4 and M6                    131 and 148               same
East, M4 and M6                    152 and 148               same
North, M5                          143                       same
Supply pins on M9                  VDD 9, VSS 10 straps      special nets on M9
Obstructions                       M1 to M9                  not applicable
=================================  ========================  ========================

A few pin positions are listed below, LEF rectangle against the DEF's
placement point (the centre of the pin).

================  =====  ===============================  ====================
Pin               Layer  LEF rectangle (um)               DEF placement (um)
================  =====  ===============================  ====================
core_clk          M5     102.048 232.926 102.072 233.010  102.060 232.968
cfg_clk           M5     99.360 232.926 99.384 233.010    99.372 232.968
dmrs_data[0]      M4     0.000 209.472 0.084 209.496      0.042 209.484
pt_in[0]          M6     0.000 3.200 0.070 3.232          0.035 3.216
pt_out[0]         M6     204.050 3.200 204.120 3.232      204.085 3.216
pt_in[147]        M6     0.000 75.648 0.070 75.680        0.035 75.664
eq_rsp_data[127]  M4     204.036 98.592 204.120 98.616    204.078 98.604
================  =====  ===============================  ====================

The obstructions cover the die on M1 to M3, M7 and M8 in one rectangle each.
On M4, M5, M6 and M9 they leave a hole around every pin, grown by the
layer's minimum spacing, in 567, 145, 297 and 22 rectangles. The abstract
that ``write_abstract_lef -bloat_occupied_layers`` writes covers every pin
on its own layer and also obstructs the implant layers, which is why the
script replaces its obstruction section.

``openroad`` read the abstract after the kit's technology LEF and gave a
BLOCK master of 204.12 x 233.01 um with 724 pins, 283 pin shapes on M4, 143
on M5, 296 on M6 and 19 on M9, and the obstruction counts above.

Timing models in OpenSTA
========================

Each model was read by ``sta`` into a wrapper that instantiates the block
once with every port wired to a top port. Each read without error and gave
one cell ``lielupe_ce`` with 737 pins (the 722 signal pins and the 15 buses
that group them). The SS model holds 351 setup and 349 hold checks, one of
each for every input with a budget, and two clock-to-output arcs, late and
early, for every one of the 346 outputs. The two clocks, scan_en and the 22
AXI4-Lite inputs that no register reads have no check, and the two resets
have a setup check only. ``report_lib_cell`` crashed ``sta`` (exit
139) on each of the four models after printing the pins, so the counts above
come from ``get_lib_pins`` and a count of the timing groups in the files.

The SS model was set beside the timer on the full database. Both were timed
with the same plain constraints (clocks on their ports, 410 ps at the DMRS
inputs and 460 ps at the equalizer outputs referred to the clock port, 4 fF
loads, propagated clocks, no driving cell), once in ``sta`` on the model and
once in ``openroad`` on the final DEF with ``lielupe_ce_ss.spef``. The
router's own timer on ``final.odb`` gave the same figures to within 0.2 ps.
The table below gives the results in ps.

=======================================  ============  ==================  ===========
Figure at SS                             Model         Model, 5% OCV       Final DEF
=======================================  ============  ==================  ===========
dmrs_data[0] setup slack                 624.18        624.18              624.25
dmrs_data[0] setup at the pin            -47.18        -47.18              -47.25
worst DMRS setup slack (dmrs_sos)        471.41        471.41              471.43
worst DMRS hold slack (dmrs_data[32])    -154.88       -154.88             -155.01
eq_rsp_data[112] clock-to-output, late   531.61        558.19              557.48
eq_rsp_data[0] clock-to-output, late     432.87        454.52              454.11
eq_rsp_valid clock-to-output, early      380.79        361.75              361.84
=======================================  ============  ==================  ===========

The setup and hold checks of the model carry the block's OCV derates and
agree with the full database within 0.2 ps. The clock-to-output arcs do
not: they hold the delays without derate, 5% below the late and 5% above the
early figure of the full database. With the chip's own ``set_timing_derate
-cell_delay`` of 1.05 late and 0.95 early applied to the model, as the
block's sign-off applies it to every cell, they agree within 0.8 ps, and the
checks do not change. The integration notes ask the chip to derate the
block's arcs in this way.

The negative hold slack and the late output come from the plain constraints,
which refer the port delays to the clock port and not to the mean clock
arrival of the specification's budgets, so they stand for no miss. With the
mode's own SDC on the final DEF, which refers them to the register nearest
the mean (240.34 ps early and 288.23 ps late at SS), the same paths read as
below.

.. code-block:: text

   dmrs_sos -> u_front_end.u_dmrs_in.u_cfg_gate.u_icg/ENA       setup slack  188.54
   dmrs_data[0] -> u_front_end.u_dmrs_in.port_data[0]           setup slack  341.91
   dmrs_data[32] -> u_front_end.u_dmrs_in.port_data[32]         hold slack    73.62
   u_weight_buffer.eq_rsp_data[112] -> eq_rsp_data[112]         setup slack  241.19, arrival 574.04
   u_weight_buffer.eq_rsp_valid -> eq_rsp_valid                 hold slack   125.90

The late clock-to-output of eq_rsp_data[112] is 16.56 ps longer there than
under the plain constraints, because the mode's SDC puts a BUFx2 driving
cell on core_clk. That is the share of the driving cell that the models are
written without.

The same comparison at FF gave 628.15 against 628.07 for the setup slack of
dmrs_data[0], -112.08 against -112.01 for the hold slack of dmrs_data[32],
244.58 (232.93 without derate) against 244.44 for the late clock-to-output of
eq_rsp_data[0], and 202.13 (212.77 without derate) against 202.10 for the
early clock-to-output of eq_rsp_valid. The FF model therefore holds the fast
corner's own clock-to-output, not the slow one, which is what writing each
corner in a session of its own is for. At TT the model with the same derate
was set beside the router's timer on ``final.odb`` only. They agreed within
0.6 ps, with 388.43 against 387.82 for the late clock-to-output of
eq_rsp_data[112] and -128.19 in both for the hold slack of dmrs_data[32].

The shift model at SS equals the func model at SS but for its name and the
minimum period, which differ by less than 0.001 ps. Case analysis on scan_en
removes no check of the SDFH flops in this timer, so both modes keep the
checks at D and SI, and the port timing does not depend on the period.

Netlists, SPEF and SDC views
============================

The instances in the two netlists were counted by their cell names, and the
results are given in the table below.

==========================  =========  ===========  ======  =====  ======
Netlist                     Instances  Logic cells  SRAMs   Taps   Fill
==========================  =========  ===========  ======  =====  ======
lielupe_ce.v                90,833     90,825       8       0      0
lielupe_ce_physical.v       784,091    90,825       8       6,974  686,284
final DEF, COMPONENTS       784,091
==========================  =========  ===========  ======  =====  ======

The final stage places no decap, so the physical-only cells are taps and
fill, of the masters FILLER and FILLERxp5 in all three flavours and
TAPCELL_ASAP7_75t_R. The physical netlist also holds the supply connections.
``sta`` linked it with the TT Liberty, all 784,091 instances, with one
warning for each supply pin of the eight SRAMs, whose Liberty has none.

``sta`` linked ``lielupe_ce.v`` with the kit's Liberty of each corner, read
the SDC view and the SPEF view of the corner, and reported the worst slack in
the table below, in ps. The SPEF views annotated every driver but 159, as the
flow's own extraction does on the database.

======  ======  ==========  ========  ============================
Mode    Corner  Setup WNS   Hold WNS  Final stage (router's timer)
======  ======  ==========  ========  ============================
func    SS      19.71       34.45     setup 19.331
func    FF      260.55      9.87      hold 9.860
shift   SS      5,597.75    37.07
shift   FF      5,793.61    9.87
======  ======  ==========  ========  ============================

SDC views
---------

The first build of the SDC views failed to read at FF (``Error 115 ...
library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found``), because
``write_sdc`` names the first corner's library in every ``set_driving_cell``.
The script now takes the library off those lines, and the cell is found by
name at every corner. The table below gives the read of the func SDC view at
FF before and after the fix.

==============  ==========================================  =====================
SDC view        sta at FF with lielupe_ce.v and FF SPEF      Setup / hold WNS (ps)
==============  ==========================================  =====================
Before the fix  Error 115 at line 1813, nothing timed        none
After the fix   read without error                          260.55 / 9.87
==============  ==========================================  =====================

The SDC views refer every port delay to one register chosen nearest the mean
clock arrival at all three corners, where the mode's own SDC finds that
register at run time.

Port slack in the two timers
----------------------------

The worst slack of each interface against the specification's budgets was
read with ``constraints/func.sdc`` in OpenSTA on the final DEF and in the
router's timer on ``final.odb``. The integration notes give both. The inputs
agree within 3.5 ps, but the outputs read up to 33.5 ps lower at SS setup and
21.4 ps lower at FF hold in the router's timer, as the lines below show for
eq_rsp_data[112] at SS.

.. code-block:: text

   OpenSTA       -460.00  815.23   output external delay    (reference late arrival 288.23)
                  241.19   slack (MET)
   router        reference u_solve_engine.g_lane[0].u_lane.control_result[6]$_DFF_P_/CLK at 244.13
                  207.73   slack (MET)

The two choose different registers near the mean, and for an output OpenSTA
takes the reference register's late arrival at setup and its early arrival
at hold, the optimistic side of each. Sign-off times the same SDC in
OpenSTA, so it reads the output slack the first way. This was found by
reading and is not mended here, because the constraints and the sign-off
helper are not part of the views.

Not checked
===========

The following were not checked, or were checked only in part.

* The GDS was compared with the final stage's file and not opened. It keeps
  the SRAMs as empty cells, as sign-off reads it.
* The LEF was not placed in a top-level floorplan or routed to. It has no
  antenna values, so antenna rules at the block's pins are not covered by
  it.
* The physical netlist was counted and linked but not timed, and not run
  through LVS.
* The TT model was set beside the router's timer only, not beside OpenSTA on
  the final DEF.
* Every model and figure that touches an SRAM rests on the typical-only view
  of fakeram_256x128, so the SS and FF figures are estimates there.
* The views were compared with OpenSTA and the router's timer only, not with
  the sign-off command's timing of this database.
* ``report_lib_cell`` crashing ``sta`` on the models was not followed up.
