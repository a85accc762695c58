..
   signoff_r1.rst
   First whole sign-off from a clean checkout

==================
Sign-off run R1
==================

.. sectnum::

Run
===

R1 is ``make signoff SIGNOFF_JOBS=4`` on a clean checkout of commit 4fa7d12,
with an empty build folder. It rebuilt synthesis and every layout stage to
GDS (about six minutes), proved the synthesized netlist equal to the RTL,
ran the whole sign-off (64 minutes with 4 jobs on a shared machine) and then
the project's own checks.

Result
======

The verdict was SIGNOFF FAIL, with 26 checks passed, three failed and five
not applicable. The failing lines and the figures are below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 68 s
           fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 17 more
   FAIL  crossings    2 of 4 items passed, 269 s
           fail synchroniser/core_rst_n: ... stage 2 of 3 (u_core_reset.stage2) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.stage3, u_front_end.u_dmrs_in.dmrs_ready, u_weight_buffer.eq_rec_valid and 1 more
           fail other/core_rst_n: core_rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
   PASS  ir           2 of 2 items passed, 3723 s
   PASS  routing      6 of 6 items passed, 3741 s
   PASS  gatesim      20 of 20 items passed, 3823 s
   figures: bench_rb_cycles=48 bench_latency_cycles=242 synth_cells=75011 die_area_um2=47562 core_area_um2=45692 cell_area_um2=14354 wire_length_um=7.3287e+05 power_mw=73.682 period_ns=1.017 setup_slack_ns=0.025556 hold_slack_ns=0.00812
   SIGNOFF FAIL lielupe_ce (not signed off): 26 passed; failed: structure, crossings, record

Diagnosis and fixes
===================

The AXI4-Lite registers are word-aligned and at most 16 bits wide, so two
address bits of each channel, the upper half of the write data and two byte
strobes are never decoded. They are now listed as allowed unread inputs with
that reason. ``--only structure`` on R1's layout then passed, with 22 listed
unread inputs.

The ready outputs are cleared from the second stage of ``reset_sync`` and the
domain reset comes from the third, so the synchronizer proper has two stages
and the third only delays the domain reset. The crossing entry now states two
stages, and the entry for shift mode, where sign-off found no crossing, was
removed. ``--only crossings`` on R1's layout then passed.

The record check has no ``runs/signoff.csv`` to compare with, because no
whole run has been made with ``--record``. It stands in ``signoff/pending``.

Project checks
==============

The project's own checks after the sign-off gave the results below.

=================  ======  ==================================================
Check              Result  Figure
=================  ======  ==================================================
vt-report          pass    SLVT 5.0%, LVT 16.8%, RVT 78.2% of 90,825 cells
outline-final      pass    199.80 x 228.69 um, aspect 1.145
clock-report       pass    worst port register 11.2 ps from the mean, at TT
reset-x-synth      pass    0 unknown control samples in 662 cycles
scan-shift         fail    its failing case did not run: no fill cell model
reset-x-final      fail    the same fault
pt-latency         fail    the same fault
=================  ======  ==================================================

The final netlist holds fill, decap and tap cells of the LVT flavour, for
which the gate-level simulation had no model, so the three checks on the
final netlist stopped before simulating. ``scripts/gate_sim.py`` now writes
empty models for every flavour. Rerun on R1's netlist after that change,
all three passed. scan-shift shifted all sixteen chains (fifteen of 1,204 to
1,207 flops and one of 128 on cfg_clk), reset-x-final saw 0 unknown control
samples in 662 cycles, and pt-latency found pt_out equal to pt_in two cycles
earlier in all 999 cycles checked.

Not run or unchecked
====================

No whole sign-off has run on the mended configuration. TT leakage (63.8 uW
in cells, 1.03 mW in the SRAM views) has no switching activity, and power,
IR drop and every path through an SRAM rest on its typical-only view, so
those figures are estimates.
