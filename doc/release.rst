..
   release.rst
   Release 1.0 of the channel estimator macro

=======================
Lielupe-CE release 1.0
=======================

.. sectnum::

Release
=======

Release 1.0 is commit bcbaa1d. Release run R4 is ``make signoff`` followed
by ``make views`` and the test command ``make check``, from a clean clone
of that commit with an empty home folder. It is recorded in *Sign-off runs
R2 to R4*. R4 ended SIGNOFF PASS with 29 checks passed, the project's seven
checks passed, make views wrote every view in 98 s, and make check ended
with 8 steps passed and none failed.

Deliverables
============

Chip integration takes the views below. ``make views`` builds them from the
final database of the flow into ``build/lielupe_ce/views``, and none is
committed. *Hand-off views: read back* gives the command that wrote each
and what was read back from it.

==========================================  ===========================================
View                                        Files
==========================================  ===========================================
GDS, merged with the cells and the SRAMs    ``lielupe_ce.gds``
LEF abstract, class BLOCK                   ``lielupe_ce.lef``
Liberty timing models, func at SS, TT, FF   ``lielupe_ce_func_ss.lib``, ``_tt.lib``,
                                            ``_ff.lib``
Liberty timing model, shift at SS           ``lielupe_ce_shift_ss.lib``
Verilog netlist, without and with taps      ``lielupe_ce.v``, ``lielupe_ce_physical.v``
and fill
SPEF for each corner                        ``lielupe_ce_ss.spef``, ``_tt.spef``,
                                            ``_ff.spef``
SDC for each mode                           ``lielupe_ce_func.sdc``, ``lielupe_ce_shift.sdc``
Checksums                                   ``SHA256SUMS``
==========================================  ===========================================

The specification (*Lielupe-CE plan*, *Lielupe-CE interface*), the
integration notes (*Lielupe-CE integration notes*), the C model in
``model/`` and the testbench in ``tb/`` go with them.

Checks
======

R4 ran every check of the sign-off command and the project's own checks
(scan shift, reset unknowns at the synthesized and final netlists,
pass-through latency, Vt mix and TT leakage, outline, and clock skew at the
port registers). Every one passed. The sign-off checks frozen,
antenna, rebuilt, levels and faults had nothing to judge in this block and
were reported as not applicable.

Open items
==========

The sign-off pending list is empty. The weaknesses below are known and
stay open.

* The design has 84,874 placed standard cells against the specification's
  estimate of about 50,000 (*Lielupe-CE plan*, section Size).
* The worst latency of 242 cycles, against the limit of 256, comes from a
  sweep of input patterns and not from a proof.
* Timing through the SRAMs, power and IR drop rest on the SRAM's
  typical-only view and are estimates, and so are the SS and FF timing
  models where a path touches an SRAM.
* Five mutant survivors are analysed as unreachable from the ports in
  *Lielupe-CE test plan*. The analyses were reasoned and not proved.
* The register file decodes lane writes to entries that the two-lane
  program never writes (42 write selects), so that logic serves no
  function with two lanes.
* The timing models carry no on-chip variation on their clock-to-output
  arcs, so the chip must derate them as *Lielupe-CE integration notes*
  says.
* Vt recovery stops at the first cell whose swap breaks the setup it
  keeps, so more cells could move to RVT.

Not run
=======

No top-level integration used the views, and the LEF was not placed or
routed in a top. The four-state simulator did not rerun the bench after the
last bench changes, which Verilator runs in sign-off.
