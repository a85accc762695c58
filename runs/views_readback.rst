..
   views_readback.rst
   Hand-off views of R2's final layout, read back by hand

=============================================
Hand-off views of the final layout: read back
=============================================

.. sectnum::

This is a draft section for the release record. It gives which command wrote
each hand-off view, what was read back from it, and what was not checked.

Run
===

The views were built by ``make views`` on the final database of sign-off run
R2, a clean clone of commit 07810c3 whose flow holds the scan chains
restitched leaf by leaf, hold repair without padding and Vt recovery that
keeps the hold margin (*Layout runs L7 to L10: hold repair by cause*). R2's
final stage reported setup WNS 15.558 ps at SS and hold WNS 10.070 ps at FF,
with 793,265 instances.

The views were built in R2's clone once its final stage had ended, with the
views folder outside its build folder::

    make views VIEWS_DIR=/var/cache/lielupe_ce/work/views_r2

A dry run (``make -n``) first showed that make found every layout stamp of
R2 and would run the views recipe alone. The views stage ran eleven sessions
of ``flow/views.tcl`` with 4 threads in 84 s, and a second call found the
stamp and did nothing. Apart from R2's own sign-off folder, no file in its
build folder changed after the views were started.

An earlier read-back on the final database of the flow build of commit
cd7e9f9 (the flow of sign-off run R1) agreed with that database within
0.8 ps on every figure compared. Its main figures are kept beside R2's in
`Before and after`_.

Views written
=============

The table below lists every file in the views folder with its size and the
session that wrote it. Each text view opens with a header that names
``flow/views.tcl``, the database and the estimate caused by the SRAM's
typical-only view. ``SHA256SUMS`` holds the checksum of each view.

==========================  ============  ==========================================
File                        Bytes         Written by
==========================  ============  ==========================================
lielupe_ce.gds              170,683,192   copy of the final stage's GDS
lielupe_ce.lef              156,302       ``VIEW=abstract``
lielupe_ce_func_ss.lib      1,919,707     ``VIEW=liberty VIEW_MODE=func VIEW_CORNER=slow``
lielupe_ce_func_tt.lib      1,951,506     ``VIEW=liberty VIEW_MODE=func VIEW_CORNER=typical``
lielupe_ce_func_ff.lib      1,937,023     ``VIEW=liberty VIEW_MODE=func VIEW_CORNER=fast``
lielupe_ce_shift_ss.lib     1,919,707     ``VIEW=liberty VIEW_MODE=shift VIEW_CORNER=slow``
lielupe_ce.v                11,996,857    ``VIEW=netlist``
lielupe_ce_physical.v       59,782,107    ``VIEW=netlist``
lielupe_ce_ss.spef          120,172,883   ``VIEW=spef VIEW_CORNER=slow``
lielupe_ce_tt.spef          120,172,883   ``VIEW=spef VIEW_CORNER=typical``
lielupe_ce_ff.spef          120,172,883   ``VIEW=spef VIEW_CORNER=fast``
lielupe_ce_func.sdc         320,382       ``VIEW=sdc VIEW_MODE=func``
lielupe_ce_shift.sdc        320,960       ``VIEW=sdc VIEW_MODE=shift``
==========================  ============  ==========================================

The GDS equals the final stage's file byte for byte (``cmp``). GDSII has no
comment record, so its header is the entry in ``SHA256SUMS``. The three SPEF
files carry the same parasitics, because the kit's extraction rules hold one
RC corner, and the final stage reads the same file at every corner.

Against the views of build cd7e9f9, the LEF and both SDC views have the same
checksum. The pins, the grid and the outline did not move, and the SDC views
name the same reference register (``u_front_end.u_cov_unit.error[11]``).
Every other view changed.

LEF abstract against the final DEF
==================================

The abstract was parsed beside R2's final DEF (``lielupe_ce.def`` of the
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
Supply pins on M9                  VDD 9, VSS 10 straps      VDD 9, VSS 10 shapes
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
that group them). Every model holds 351 setup and 349 hold checks, one of
each for every input with a budget, and two clock-to-output arcs, late and
early, for every one of the 346 outputs. The two clocks, scan_en and the 22
AXI4-Lite inputs that no register reads have no check, and the two resets
have a setup check only. ``report_lib_cell`` still crashes ``sta`` (exit
139) after printing the pins, so the counts come from ``get_lib_pins`` and a
count of the timing groups in the files.

The SS model was set beside the timer on the full database. Both were timed
with the same plain constraints (clocks on their ports, 410 ps at the DMRS
inputs and 460 ps at the equalizer outputs referred to the clock port, 4 fF
loads, propagated clocks, no driving cell), once in ``sta`` on the model and
once in ``openroad`` on R2's final DEF with ``lielupe_ce_ss.spef``. The
router's own timer on ``final.odb`` gave the same figures within 0.2 ps. The
table below gives the results in ps. eq_rsp_data[43] is the latest output of
R2 at SS, and eq_rsp_data[112], the latest of build cd7e9f9, is kept beside
it.

=======================================  ============  ==================  ===========
Figure at SS                             Model         Model, 5% OCV       Final DEF
=======================================  ============  ==================  ===========
dmrs_data[0] setup slack                 647.22        647.22              647.31
dmrs_data[0] setup at the pin            -70.22        -70.22              -70.31
worst DMRS setup slack (dmrs_valid)      471.82        471.82              471.91
worst DMRS hold slack (dmrs_data[102])   -168.57       -168.57             -168.71
eq_rsp_data[43] clock-to-output, late    523.06        549.21              548.76
eq_rsp_data[112] clock-to-output, late   522.37        548.49              547.88
eq_rsp_data[0] clock-to-output, late     432.50        454.13              453.81
eq_rsp_valid clock-to-output, early      378.51        359.58              359.65
=======================================  ============  ==================  ===========

The setup and hold checks of the model carry the block's OCV derates and
agree with the full database within 0.2 ps. The clock-to-output arcs do
not. They hold the delays without derate, 5% below the late and 5% above the
early figure of the full database. With the chip's own ``set_timing_derate
-cell_delay`` of 1.05 late and 0.95 early applied to the model, as the
block's sign-off applies it to every cell, they agree within 0.7 ps, and the
checks do not change. The integration notes ask the chip to derate the
block's arcs in this way.

The negative hold slack and the late outputs come from the plain
constraints, which refer the port delays to the clock port and not to the
mean clock arrival of the specification's budgets, so they stand for no
miss. With the mode's own SDC on the final DEF, which refers them to the
register nearest the mean (``u_front_end.u_tracker.job[771]``, 241.15 ps
early and 286.73 ps late at SS), the same paths read as below.

.. code-block:: text

   dmrs_sos -> u_front_end.u_dmrs_in.u_cfg_gate.u_icg/ENA       setup slack  185.35
   dmrs_data[0] -> u_front_end.u_dmrs_in.port_data[0]           setup slack  366.11
   dmrs_data[102] -> u_front_end.u_dmrs_in.port_data[102]       hold slack    61.28
   u_weight_buffer.eq_rsp_data[43] -> eq_rsp_data[43]           setup slack  248.45, arrival 565.28
   u_weight_buffer.eq_rsp_data[112] -> eq_rsp_data[112]         setup slack  249.34, arrival 564.40
   u_weight_buffer.eq_rsp_valid -> eq_rsp_valid                 hold slack   122.87

The late clock-to-output of eq_rsp_data[43] and eq_rsp_data[112] is 16.52 ps
longer there than under the plain constraints, because the mode's SDC puts a
BUFx2 driving cell on core_clk. That is the share of the driving cell that
the models are written without.

The same comparison at FF gave 636.87 against 636.79 for the setup slack of
dmrs_data[0], -117.64 against -117.56 for the hold slack of dmrs_data[32],
244.41 (232.78 without derate) against 244.27 for the late clock-to-output of
eq_rsp_data[0], and 201.04 (211.63 without derate) against 201.03 for the
early clock-to-output of eq_rsp_valid. The FF model therefore holds the fast
corner's own clock-to-output, not the slow one, which is what writing each
corner in a session of its own is for. At TT the model with the same derate
was set beside the router's timer on ``final.odb`` only. They agreed within
0.6 ps, with 381.80 against 381.45 for the late clock-to-output of
eq_rsp_data[112] and -135.16 in both for the hold slack of dmrs_data[32].

The shift model at SS gives the same figure as the func model at SS on every
port check and arc. The files differ in their name and in three values of
core_clk, which are the minimum period (by less than 0.001 ps), the rising
minimum pulse width at zero slew (103.24 against 103.11 ps) and the falling
min_clock_tree_path at zero slew (277.68 against 277.15 ps). On build
cd7e9f9 only the minimum periods differed. Case analysis on scan_en removes
no check of the SDFH flops in this timer, so both modes keep the checks at D
and SI, and the port timing does not depend on the period.

Netlists, SPEF and SDC views
============================

The instances in the two netlists were counted by their cell names, and the
results are given in the table below.

==========================  =========  ===========  ======  =====  ======
Netlist                     Instances  Logic cells  SRAMs   Taps   Fill
==========================  =========  ===========  ======  =====  ======
lielupe_ce.v                84,882     84,874       8       0      0
lielupe_ce_physical.v       793,265    84,874       8       6,974  701,409
final DEF, COMPONENTS       793,265
==========================  =========  ===========  ======  =====  ======

The final stage places no decap, so the physical-only cells are taps and
fill, of the masters FILLER and FILLERxp5 in all three flavours and
TAPCELL_ASAP7_75t_R. The physical netlist also holds the supply connections.
``sta`` linked it with the TT Liberty, all 793,265 instances, with a black
box for each of the seven physical-only masters and one warning for each
supply pin of the eight SRAMs, whose Liberty has none.

The sixteen scan chains were traced in ``lielupe_ce.v`` from each scan_in
through every buffer and inverter to the next SI pin and on to scan_out.
They hold all 18,200 scan flops, each once, with 1,204 to 1,207 flops in
chains 0 to 14 and 128 in chain 15, as the stitching stage reported. Every
chain holds the same flops as in build cd7e9f9, in a new order.

``sta`` linked ``lielupe_ce.v`` with the kit's Liberty of each corner, read
the SDC view and the SPEF view of the corner, and reported the worst slack in
the table below, in ps. The SPEF views annotated every driver but 159, as the
flow's own extraction does on the database.

======  ======  ==========  ========  ============================
Mode    Corner  Setup WNS   Hold WNS  Final stage (router's timer)
======  ======  ==========  ========  ============================
func    SS      16.64       29.21     setup 15.558
func    TT      189.08      17.37
func    FF      264.72      9.59      hold 10.070
shift   SS      5,631.52    30.69
shift   FF      5,811.15    9.59
======  ======  ==========  ========  ============================

OpenSTA reads 1.08 ps more setup slack at SS and 0.48 ps less hold slack at
FF than the router's timer on the same database, where build cd7e9f9 gave
0.38 ps and 0.01 ps. OpenSTA on the final DEF with ``constraints/func.sdc``
gave the same 16.64 and 9.59 ps, so the gap lies between the two timers and
not in the views.

R2's sign-off was stopped two minutes in, after its design check, and wrote
no report. Sign-off run R3 (commit dc33cff) changed only simulation-only
code, and its synthesized netlist, ``final.odb``, final DEF, final netlist
and ``vt_recovery.spef`` have the checksums of R2's. Its GDS differs from
R2's in the time stamps of its 248 library and structure records and in
nothing else. The sign-off command timed that database with its own
extraction, and the lines below compare it with the views.

.. code-block:: text

   sign-off, R3    setup/func/SS   23.30 ps   u_solve_engine.u_isqrt.write_context[1] to u_solve_engine.u_record.stage_value[48]
   sign-off, R3    hold/func/FF     7.49 ps   u_weight_sram[2].u_sram.wdata_q[47] to u_weight_sram[2].u_sram.u_macro/wd_in[47]
   views, sta      func SS setup   16.64 ps   func FF hold 9.59 ps

The views' SPEF is the flow's extraction, not the sign-off command's, so a
chip that times the block from the views reads 2.1 ps more hold slack at FF
than the block's sign-off gave. The same gap stands in the record of L10
(7.5 ps at sign-off against 10.1 ps in the flow).

SDC views
---------

The SDC views read without error at every corner, so the fix that took the
slow library's name off their ``set_driving_cell`` lines (commit 2b4dfcc)
holds. They refer every port delay to one register chosen nearest the mean
clock arrival at all three corners, where the mode's own SDC finds that
register at run time.

Port slack in the two timers
----------------------------

The worst slack of each interface against the specification's budgets was
read with ``constraints/func.sdc`` in OpenSTA on the final DEF and in the
router's timer on ``final.odb``. The integration notes give both. The inputs
agree within 5.9 ps, but the outputs read up to 32.9 ps lower at SS setup
and 22.6 ps lower at FF hold in the router's timer, as the lines below show
for eq_rsp_data[43] at SS.

.. code-block:: text

   OpenSTA       -460.00  813.73   output external delay    (reference late arrival 286.73)
                  248.45   slack (MET)
   router        reference u_solve_engine.g_lane[0].u_lane.control_result[6]$_DFF_P_/CLK at 243.22
                  215.59   slack (MET)

The two choose different registers near the mean, and for an output OpenSTA
takes the reference register's late arrival at setup and its early arrival
at hold, the optimistic side of each. Sign-off times the same SDC in
OpenSTA, so it reads the output slack the first way. This was found by
reading and is not mended here, because the constraints and the sign-off
helper are not part of the views.

Before and after
================

The table below sets the figures of this read-back beside those of the
earlier one on build cd7e9f9, in ps where no unit is given.

==========================================  ===============  ===============
Figure                                      cd7e9f9          R2
==========================================  ===============  ===============
Final stage setup WNS, SS                   19.331           15.558
Final stage hold WNS, FF                    9.860            10.070
Logic cells in lielupe_ce.v                 90,825           84,874
Instances with taps and fill                784,091          793,265
Latest equalizer output, SS model, 5% OCV   558.19 ([112])   549.21 ([43])
Same, final DEF                             557.48           548.76
Worst DMRS hold slack, SS, plain, DEF       -155.01          -168.71
Reference register late arrival, SS         288.23           286.73
Largest model gap with derate (SS, FF)      0.8              0.7
Output slack gap between timers, setup      33.5             32.9
Output slack gap between timers, hold       21.4             22.6
==========================================  ===============  ===============

The hold repair of R2's flow inserts fewer buffers (*Layout runs L7 to L10:
hold repair by cause*), which accounts for the 5,951 fewer logic cells. It
also pads no input that already meets the hold margin, so the worst DMRS
hold slack under the plain constraints fell by about 14 ps. Under the mode's
own SDC the DMRS inputs keep 61.28 ps of hold slack at SS and 17.72 ps at
FF. Every agreement between a view and the database held as on build
cd7e9f9.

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
* The views were compared path by path with OpenSTA and the router's timer
  only. Against the sign-off command only the worst slacks of R3 were set
  beside them, since R2's sign-off did not run.
* The scan chains were traced through the netlist view but not shifted here.
  R3's scan shift check shifted all sixteen on the same final netlist.
* ``report_lib_cell`` crashing ``sta`` on the models was not followed up.
