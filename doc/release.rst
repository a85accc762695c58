..
   release.rst
   Releases of the channel estimator macro

=====================
Lielupe-CE releases
=====================

.. sectnum::

Release 1.6
===========

Release 1.6 is commit 0515a66. It mends the AXI4-Lite port in a cfg_clk
reset by a metal-only ECO of each outline, on the layouts of release 1.3
and of release 1.5's derivative, which are unchanged. The ECO variants
``lielupe_ce-eco`` and ``lielupe_ce-wide-eco`` are the delivered block.
Sign-off run R17 is ``make signoff SIGNOFF_RECORD=--record`` from a
clean clone of that commit with an empty home folder and the locked limits
beside it. It ended SIGNOFF PASS for the release, whose final DEF and GDS
have release 1.3's checksums, for its ECO variant, for the derivative and
for the derivative's ECO variant, each with 30 checks. The project checks
ended with 15 passed and 0 failed on the release and 14 passed and 0
failed on the derivative. The job is recorded in *Release 1.6 AXI4-Lite
response valids*.

Changes
-------

The changes below make release 1.6.

* s_axi_bvalid and s_axi_rvalid are gated by the cfg_rst_n pin, so they
  are low at every edge from E to R + 2 and a response pending at edge E
  is lost (*Lielupe-CE registers*, section *Resets*). The RTL change is
  ``eco/axi_reset_valid.patch``, which ``make eco-rtl`` applies to a copy
  of ``rtl/``, and the layout change is ``eco/axi_reset_valid.eco`` and
  ``eco/wide_axi_reset_valid.eco``, one spare AND2, NAND2 and inverter per
  outline.
* The ECO sign-off configurations name the fixed RTL and its synthesized
  netlist, ``make equiv-eco`` proves each ECO netlist equal to the fixed
  RTL, and ``make eco-views`` writes the ECO variant's hand-off views,
  kept in ``views/lielupe_ce-eco`` and ``views/lielupe_ce-wide-eco``.
* ``tests/axi_reset`` runs on the fixed RTL, and its cases are required in
  ``make check``, beside the bench, mutant and coverage checks of the
  fixed RTL.
* The top-level testbench takes a response that the pin withholds while
  bready or rready is high as lost, and frees its channel for the ready
  check as the response register does (DR-87).
* The port documents close four gaps: a write with no byte strobe to an
  RO or unmapped offset, a valid lowered before its handshake, when a port
  event reaches its status counter, and the edge at which the RW
  registers take their reset values.

The function-neutral rehearsal patches ``eco/rehearsal.eco`` and
``eco/wide_rehearsal.eco``, which were the ECO variants up to release 1.5
(commit bef71e2), are built now only as the fixture on which the refusal
of a spare in use and the scan faults beside a clone are shown.

Open items of 1.6
-----------------

The items left open or unchecked are listed in *Release 1.6 AXI4-Lite
response valids*, section *Open and unchecked*.

Release 1.5
===========

Release 1.5 is commit bef71e2. It revises the wide derivative
``lielupe_ce-wide`` and adds its metal-only ECO variant
``lielupe_ce-wide-eco``, beside an unchanged release 1.3. Sign-off run R15
is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of that
commit with an empty home folder. It ended SIGNOFF PASS for the release (30
checks), whose final DEF and GDS have release 1.3's checksums, for its ECO
variant (29 checks), for the derivative (30 checks) and for the
derivative's ECO variant (29 checks). The project checks ended with 14
passed and 0 failed on the release and 13 passed and 0 failed on the
derivative. The derivative's final DEF equals that of layout W14, which
S3 and S4 had signed off alone before. The commits after bef71e2 that
record R15 change documents only. The job is recorded in *Release 1.5
wide derivative*.

Changes
-------

The changes below make release 1.5.

* The derivative's pins follow a pin plan (``pin_plan``): each group in
  bit order over its span, at least 0.5 um apart, on tracks clear of the
  straps of its layer. The floorplan check holds the plan, and its bad
  cases now fail the channel rule with either outline's settings and the
  pin plan rule with the DMRS pins packed as in release 1.4.
* With ``port_buffer_keep``, detailed placement gives every signal port
  that the port buffering passed over a port buffer of its own and keeps
  each port net out of later repair. The project check ``port-buffers``
  reads every stage DEF from detailed placement on.
* The tree stage sizes the trunk (``clock_trunk_masters``), may search
  several nets a depth for the SRAM branch (``sram_branch_nets``) and moves
  early port register leaves as it moves late ones. The derivative sets
  120 um between clock repeaters (``clock_buffer_distance``).
* Each outline's ECO variant is built in its own build folder with its own
  patches, and ``make signoff`` builds and signs off the derivative's
  variant after the derivative.
* ``tests/axi_reset`` records the AXI4-Lite port's valids and readies in
  the first edges of a cfg_clk reset as a failing case and an open item,
  and the integration notes give the chip's rules for it and for the SRAMs
  in a scan test.

The release keeps an empty pin plan, ``port_buffer_keep`` at 0, the tree
builder's trunk sizes, 60 um between clock repeaters and one net a depth,
and its rebuilt final DEF kept release 1.3's checksum (B3).

Open items of 1.5
-----------------

The items left open are listed in *Release 1.5 wide derivative*, section
*Open and unchecked*.

Release 1.4
===========

Release 1.4 is commit de2c1aa. It adds the wide derivative
``lielupe_ce-wide``, the release's synthesized netlist in an outline of
240.786 x 186.84 um (core aspect 1.289, wider than tall), and keeps release
1.3 unchanged. Sign-off run R14 is ``make signoff SIGNOFF_RECORD=--record``
from a clean clone of that commit with an empty home folder. It ended
SIGNOFF PASS for the release (30 checks), whose final DEF and GDS have
release 1.3's checksums, for its ECO variant (29 checks) and for the
derivative (30 checks). The project checks ended with 13 passed and 0
failed on the release and 8 passed and 0 failed on the derivative. The
commits after de2c1aa that record R14 change documents, run records and
the layout picture only. The job is recorded in *Release 1.4 wide
derivative*.

Changes
-------

The changes below make release 1.4.

* ``make OUTLINE=wide`` builds the derivative in ``build/lielupe_ce-wide``
  with ``flow/settings_wide.tcl`` sourced after the release's settings. Its
  floorplan, pins, spare grid and SRAM branch search follow its outline,
  and ``signoff/lielupe_ce_wide.toml`` signs it off with its own views in
  ``views/lielupe_ce-wide``.
* ``latency_match_corners`` names the corners at which the cfg_clk chain
  meets core_clk. The derivative lists SS and FF, and the release SS alone.
* The tree stage gives late port register leaves the late class options,
  and the ECO stage moves a class that the extraction puts beyond 10 ps at
  SS by the flavour of its own tree cells. Neither changes the release.
* ``make signoff`` compares the release's final DEF and GDS with release
  1.3's checksums in ``signoff/release_1_3.checksums``, then signs off the
  release, the ECO variant and the derivative one after the other, and runs
  each outline's project checks.
* The outline and floorplan checks hold an outline to its own settings and
  aspect rule. ``scripts/integration_tables.tcl`` reads mid arrivals.
* ``make -C tests/solve writes`` proves the lane write cycle and the reset
  of the solve engine, which mutant 109's argument rests on.
* The ECO stage gives a BUFx2 at the pin of any signal port that meets
  logic after the tree. It mends eq_req_addr[0] on the derivative and no
  port on the release.

Deliverables of 1.4
-------------------

The release's deliverables are those of release 1.3, with the same final
DEF. The derivative's views in ``views/lielupe_ce-wide`` were generated by
``make OUTLINE=wide views`` on layout W7, and R14's rebuilt check found
them equal to its own. ``runs/wide_layout_final.png`` and
``runs/wide_clock_tree.png`` of commit 9e4c08e show R14's final DEF of
the derivative, which equals W7's.

Open items of 1.4
-----------------

The release's open items are those of release 1.3. The derivative's are
listed in *Release 1.4 wide derivative*, section *Open and unchecked*.
No derivative target of release 1.4 was missed.

Release 1.3
===========

Release 1.3 is commit e94f208. It rebuilds the clock tree so that every
register, gated or not, is balanced against the mean, gives the SRAM clocks
a designed branch, times the port budgets in the flow as sign-off times
them and sets the flow's margins from the sign-off targets. It keeps the
function, the ports, the pins, the outline and the spares of release 1.2.
Sign-off run R12 is ``make signoff SIGNOFF_RECORD=--record`` from a clean
clone of that commit with an empty home folder. The release's run ended
SIGNOFF PASS with 30 checks passed, and the ECO variant's run followed it
and ended SIGNOFF PASS with 29 checks passed, its base layers, ports, pins
and outline unchanged against the release DEF of the same run. The
project's checks ended with 12 passed and 0 failed. Setup at SS is
+30.2 ps and hold at FF +11.8 ps, against release 1.1's +21.0 and +7.9 ps,
and the worst port register lies 9.0, 9.9 and 10.5 ps from the mean at SS,
TT and FF by the sign-off clocks check. The job is
recorded in *Release 1.3 clock tree and port timing*.

Changes
-------

The changes below make release 1.3.

* The tree builder works under a 15 ps skew limit with buffers at most
  60 um apart. The eight SRAM gates hang from a driver of their own, whose
  tap depth, driver and gate flavour the tree stage picks against the
  plan's SRAM offset, and the tree stage stops when a class, the SRAM
  offset, a port register or the feed's load misses its target.
* The ECO stage trims cfg_clk's delay chain on the extraction.
* Every stage from the tree on reads the constraints after its parasitics
  and checks the port reference register at each loaded corner.
* The flow keeps 25 ps of setup and 14 ps of hold.
* The clock report gives every register class and the SRAM offset, reads
  mid arrivals and holds port registers to 15 ps of the mean.
  ``make flow-slack`` and ``scripts/slack_table.py`` set the flow's final
  slack beside sign-off's, and ``make clock-tree-picture`` draws the tree.
* The register file decodes lane write selects only for the entries that
  the program writes on each lane.
* ``make signoff`` runs the scan shift, reset unknowns and pass-through
  latency checks on the ECO variant too, and the scan check accepts the
  patch's own fork. The rehearsal patch and the bad patches name the 1.3
  database.
* A second sign-off bench runs seeds 10 and 18 of both random-start reset
  tests and test=rounding.

Deliverables of 1.3
-------------------

The deliverables are those of release 1.2. The views in ``views/`` were
generated by ``make views`` on layout L21, whose final DEF R12 rebuilt byte
for byte, and equal those that R12 built. ``doc/clock_tree.png`` shows the
tree of the final DEF.

Open items of 1.3
-----------------

``tb/pending`` holds the open cell target of release 1.1, which stays open.
Every 1.3 target is met. The figures below are met but worth a note.

* The cells without spares rose to 81,490, 410 under the held 81,900, as
  the deeper tree and the 14 ps hold margin cost 437 clock buffers and 570
  hold buffers.
* cfg_clk comes 16.0 ps early at FF, since its delay chain is matched at
  SS, where the class limit binds.
* Seeds 10 and 18 of both random-start reset tests and test=rounding run in
  a second sign-off bench, which counts only in the mutant and coverage
  checks, since the design's run list is at the design check's limit of 12
  runs.
* Mutant 109 survives. A select analysis and a proof of the job spacing
  find it unreachable, with two steps of the argument read from the RTL.

Release 1.2
===========

Release 1.2 is commit 80ebc52. It adds spare cells to the base layers and a
metal-only ECO stage, and keeps the function, the ports, the pins and the
outline of release 1.1. Sign-off run R11 is ``make signoff
SIGNOFF_RECORD=--record`` from a clean clone of that commit with an empty
home folder. The release's run ended SIGNOFF PASS with 30 checks passed.
The ECO variant's run followed it and ended SIGNOFF PASS with 29 checks
passed, its base layers, ports, pins and outline unchanged against the
release DEF of the same run. The project's checks ended with 9 passed and
0 failed.

The figures of this release come from the earlier run R9 of commit
5a50263. Its layout, constraint and sign-off files are those of 80ebc52,
which adds the order of the two sign-off runs in the Makefile and the
scripts of the integration tables. R9's ECO
variant run was killed for memory, and R10 ran it alone on R9's build. R11
built the same final DEF and ECO DEF as R9 byte for byte and wrote the same
sign-off figures. The job is recorded in *Release 1.2 spare cells and
metal-only ECO*.

Changes
-------

The changes below make release 1.2.

* The spares stage fixes 66 clusters of 13 RVT spare cells (858 cells,
  116.4 um²) after global placement, on a grid over the logic band and in
  the SRAM channels, with every input tied low and every output open.
* The scan stitch, the floorplan check, the scan shift check and Vt
  recovery pass over spares. The spare report counts the cells without
  spares and judges the spare targets.
* ``make metal-eco`` applies a patch from ``eco/`` to the released final
  database on metal alone, and refuses a patch that names a non-spare, a
  spare in use or a missing pin.
* ``make signoff`` also signs off the ECO variant of ``eco/rehearsal.eco``,
  with its base layers, ports, pins and outline frozen against the
  release's final DEF.
* ``views/`` gains the spare map, and ``make integration-tables`` measures
  every table of the integration notes from a release build.

Deliverables of 1.2
-------------------

The deliverables are those of release 1.1, with the spare map
``views/lielupe_ce_spares.csv``. The views in ``views/`` were generated by
``make views`` on layout L16 and equal those that R9 and R11 built.

Open items of 1.2
-----------------

``tb/pending`` holds the open cell target of release 1.1, which stays open.
No 1.2 target is open. The held cell figure is met with 80,727 cells
without spares. Setup at SS fell from +21.0 to +13.1 ps and hold at FF
from +7.9 to +5.8 ps, both met. The worst port register stays at 22 to 26
ps from the mean, within the plan's 30 ps but above release 1.0's 9.6 to 14.8
ps. A driver of their own for the SRAM gates brought it to 16 to 17 ps in
a trial, at a cost of 7 ps of setup, and is not in the release.

Release 1.1
===========

Release 1.1 is commit 4139f60. It recovers power and cells and keeps the
function, the ports, the pins and the outline of release 1.0. Sign-off run
R7 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of that
commit with an empty home folder. It built the views, then ran every check
of the sign-off command and the project's own checks. It ended SIGNOFF PASS
with 30 checks passed, and its project checks ended with 7 passed and 0
failed. Workload power at TT is 49.0 mW against the 1.1 target of 58.0 mW
(73.5 mW in release 1.0). The job is recorded in *Release 1.1 power and
area recovery*.

Changes
-------

The changes below make release 1.1.

* Each SRAM's clock passes a clock gate that ce_q opens, so the macro is
  clocked only in the cycles in which it is accessed.
* The read data, write data and tracker address banks of the SRAM wrappers
  and the record hold register of the weight buffer are clocked through
  gates instead of loading through multiplexers.
* The tree stage hangs each SRAM clock gate on the register tree, two
  levels above the leaf of its wrapper's read data gate.
* Vt recovery passes over a cell whose swap breaks timing and goes on.
* The floorplan takes every signal pin from the final DEF of release 1.0,
  and the sign-off frozen check keeps ports, pins and outline.
* ``views/`` holds the LEF, Liberty and SDC views, and the sign-off rebuilt
  check compares them with the views that ``make signoff`` builds.

Deliverables of 1.1
-------------------

The deliverables are those of release 1.0 below. The LEF abstract, the
four Liberty models and the two SDC views are now also kept in ``views/``,
generated by ``make views`` from a clean clone of 178f564, whose final DEF
R7 rebuilt. The GDS, the
netlists and the SPEF stay built and are not committed.

Open items of 1.1
-----------------

``tb/pending`` holds the one open item. Release 1.1 has 81,068 placed
standard cells against its target of 78,000. Clock gates in place of load
multiplexers, a higher tap for the SRAM clock gates and registers that hold
their complement were tried. The flop-output inverters (6,209) and the
repair buffers (4,673) bound the count. The weaknesses of release 1.0 below stand,
but for Vt recovery, which now goes on past a failing cell. The SRAM access
equality of the gated wrapper rests on the wrapper bench and the top-level
bench, not on a proof.

Release 1.0
===========


Release 1.0 is commit bcbaa1d. Release run R4 is ``make signoff`` followed
by ``make views`` and the test command ``make check``, from a clean clone
of that commit with an empty home folder. It is recorded in *Sign-off runs
R2 to R4*. R4 ended SIGNOFF PASS with 29 checks passed, the project's seven
checks passed, make views wrote every view in 98 s, and make check ended
with 8 steps passed and none failed.

Deliverables of 1.0
-------------------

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

Checks of 1.0
-------------

R4 ran every check of the sign-off command and the project's own checks
(scan shift, reset unknowns at the synthesized and final netlists,
pass-through latency, Vt mix and TT leakage, outline, and clock skew at the
port registers). Every one passed. The sign-off checks frozen,
antenna, rebuilt, levels and faults had nothing to judge in this block and
were reported as not applicable.

Open items of 1.0
-----------------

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
  keeps, so more cells could move to RVT (mended in release 1.1).

Not run in 1.0
--------------

No top-level integration used the views, and the LEF was not placed or
routed in a top. The four-state simulator did not rerun the bench after the
last bench changes, which Verilator runs in sign-off.
