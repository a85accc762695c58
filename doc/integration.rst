..
   integration.rst
   What chip integration needs from the block

============================
Lielupe-CE integration notes
============================

.. sectnum::

Block
=====

Lielupe-CE is a hard macro of the handset modem with one instance. It sits
between the FFT on its west side and the equalizer on its east side, and a
148-bit data-element bus from the FFT to the equalizer passes through it. It
is configured over an AXI4-Lite port on its north edge. The port behaviour is
specified in *Lielupe-CE interface*, and the floorplan and budgets in
*Lielupe-CE plan*. This document gives what the chip must provide and what
it can rely on.

Measured figures come from the final database of run R2, a clean checkout
of commit 07810c3, as read back in *Hand-off views of the final layout: read
back*. R2's sign-off was stopped before it ended, so the figures that only
the sign-off command and the project's own checks give come from sign-off
run R3 (commit dc33cff). R3 changed only simulation-only code, and its
synthesized netlist, final database, final DEF, final netlist and
extraction are byte for byte those of R2, with a GDS that differs only in
its time stamps. Each table names its source in its last column or in the
sentence that introduces it.

Release 1.1
===========

Release 1.1 gates the clock of each SRAM and of the SRAM wrappers' banks,
and keeps the block's function, ports, pins and outline. The sign-off
frozen check of R6 compares ports, pin shapes and the die and core with the
final DEF of release 1.0, and the LEF abstract of release 1.1 has the same
pins and obstructions as that of 1.0, so the chip's reservation and the 1.0
LEF stay valid.

What changes for the chip is listed below. Sections that name R2 or R3
give figures of release 1.0, and the views in ``views/`` supersede them
where they differ.

* Workload power at TT falls from 73.5 mW to 49.0 mW (R7, an
  estimate).
* The LEF abstract, the Liberty models and the SDC views of the release
  are kept in ``views/``. The GDS, the netlists and the SPEF are built by
  ``make views``.
* Gated branches make the clock tree deeper. The table below gives the
  clock tree arcs of the release 1.1 models at zero input slew, in ps, from
  ``views/``. The core_clk maximum is about 29 ps later at SS than in 1.0.

======  =====================  =====================
Corner  core_clk min / max     cfg_clk min / max
======  =====================  =====================
SS      229.67 / 305.61        271.80 / 282.33
TT      170.82 / 221.36        191.36 / 198.80
FF      138.36 / 183.61        145.04 / 150.83
======  =====================  =====================

Outline and pins
================

Outline
-------

The block is a rectangle of class BLOCK with its origin at the lower left
corner of the die. The abstract has no SYMMETRY statement, and the pin map
below holds for orientation R0. The outline is given in the table below.

=================  ==========================  ==============
Item               Value                       Source
=================  ==========================  ==============
Die                204.12 x 233.01 um          R2
Core               199.80 x 228.69 um          R2
Core offset        2.16 um on every side       R2
Aspect ratio       1.145 (core)                R2
=================  ==========================  ==============

The eight SRAMs stand in one row along the south edge of the core, 84 um
tall, and the logic band lies above them.

Pin map
-------

Every signal pin is a rectangle that touches the die edge, on the layer
given in the table below, as R2's abstract places it. Positions are the pin
centres, measured along the edge from the origin. The south edge has no pin.

=====  ===================  ====  =====  ====================  ===========  ================
Edge   Group                Pins  Layer  Span (um)             Least pitch  Pin shape (um)
=====  ===================  ====  =====  ====================  ===========  ================
West   pt_in                 148  M6     y 3.216 to 75.664     0.448        0.070 x 0.032
West   DMRS input            131  M4     y 160.620 to 213.228  0.096        0.084 x 0.024
East   pt_out                148  M6     y 3.216 to 75.664     0.448        0.070 x 0.032
East   Equalizer port        152  M4     y 88.236 to 216.300   0.096        0.084 x 0.024
North  Scan                   33  M5     x 4.044 to 196.044    0.096        0.024 x 0.084
North  Clocks and resets       4  M5     x 93.324 to 125.484   2.688        0.024 x 0.084
North  AXI4-Lite             106  M5     x 94.188 to 200.076   0.096        0.024 x 0.084
=====  ===================  ====  =====  ====================  ===========  ================

pt_out[i] leaves the east edge at the same height as pt_in[i] enters the
west edge, in the same bit order, seven M6 tracks apart. The clock and reset
pins are placed as listed below.

==========  =========  =====
Pin         x (um)     Layer
==========  =========  =====
cfg_rst_n   93.324     M5
cfg_clk     99.372     M5
core_clk    102.060    M5
core_rst_n  125.484    M5
==========  =========  =====

Supply pins
-----------

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide, running
from y = 2.151 to 230.859 um. The chip's grid connects to them from above.
Their positions in R2's abstract are given in the table below.

=====  ======  ==========================================
Net    Straps  Left edge of each strap (um)
=====  ======  ==========================================
VSS    10      5.36 + 21.6 k, for k = 0 to 9
VDD    9       8.56 + 21.6 k, for k = 0 to 8
=====  ======  ==========================================

Blockages and routing layers
----------------------------

The abstract obstructs M1 to M9 over the whole die and leaves open only each
pin, grown by its layer's minimum spacing. No routing layer is left free over
the block, so the chip routes around it. The only signal that crosses the
block is the pass-through bus, inside it on M6. The abstract has no antenna
values, so the chip's antenna check does not see the gate area behind the
block's inputs.

Static IR drop
--------------

The specification limits static IR drop to 3% per rail, with each SRAM
counted at 3.5 mW while accessed, and R3 held the block within it. Sign-off
feeds each supply net over its block pins, the M9 straps, so the share
assumed at the block's pins is zero. The chip's own drop to the straps adds
to the block's and must come out of the chip's share of the supply budget.
If both levels share the specification's 3%, R3 leaves the chip the share in
the table below.

=====  ===========  ===============  ======
Rail   Block drop   Left to 3%       Source
=====  ===========  ===============  ======
VDD    1.69%        1.31%            R3
VSS    1.43%        1.57%            R3
=====  ===========  ===============  ======

The supply must deliver the power in the table below, which R3's sign-off
gives for the workload run of the testbench (test=workload) in func mode at
TT. The SRAM figure is what the macro's typical Liberty view states, so the
total is an estimate.

======================  ========  ======
Part                    Power     Source
======================  ========  ======
Whole block             73.5 mW   R3
Eight SRAMs             50.2 mW   R3
Leakage, whole block    1.10 mW   R3
======================  ========  ======

Clocks
======

Frequencies and relation
------------------------

The block takes two clocks, which the chip must derive from one source.

=========  ==========  ========  =====================================
Clock      Frequency   Period    Relation
=========  ==========  ========  =====================================
core_clk   983.04 MHz  1.017 ns  eight times the 122.88 MHz sample rate
cfg_clk    491.52 MHz  2.034 ns  core_clk divided by two
=========  ==========  ========  =====================================

The rising edges of cfg_clk must coincide with every second rising edge of
core_clk at the block's pins. Configuration levels and status counters cross
between the clocks inside the block as plain synchronous paths of one
core_clk period, with no synchronizer. The block's sign-off times these paths
with the two clocks aligned at the pins, so any skew between core_clk and
cfg_clk at the pins comes out of their slack. The chip's clock tree must
therefore balance the two clock pins to each other. The AXI4-Lite ports are
timed against cfg_clk, and every other functional port against core_clk.

In the scan shift mode both clocks run at 100 MHz with scan_en high.

Insertion delay and skew
------------------------

The insertion delay from each clock pin to the block's registers is given in
the table below, in ps, as ``scripts/clock_report.tcl`` measures it on R2's
final database with its final extraction (late arrivals, one corner a
session). R3's own clock report, a project check of its sign-off, gave every
figure the same. Skew is the spread over all registers of the clock, and the
last column gives the port register farthest from the mean.

======  ===========================  =====  ===========================  =====  =====================
Corner  core_clk min / mean / max    Skew   cfg_clk min / mean / max     Skew   Worst port register
======  ===========================  =====  ===========================  =====  =====================
SS      268.1 / 286.9 / 307.2        39.1   303.1 / 304.0 / 304.7        1.6    -17.6 (core_clk)
TT      198.3 / 209.2 / 222.9        24.6   211.4 / 212.4 / 213.1        1.6    -10.8 (core_clk)
FF      155.9 / 166.0 / 176.9        21.0   159.0 / 160.1 / 160.7        1.7    -9.3 (core_clk)
======  ===========================  =====  ===========================  =====  =====================

The timing models carry the clock tree as min_clock_tree_path and
max_clock_tree_path arcs. Their rising values at zero input slew are given in
the table below, in ps, from R2's models. The chip's tree
must allow for this insertion when it balances the block's clock pins
against the registers that talk to the block.

======  =====================  =====================
Corner  core_clk min / max     cfg_clk min / max
======  =====================  =====================
SS      226.59 / 276.86        271.78 / 281.31
TT      169.42 / 201.87        190.86 / 197.57
FF      134.67 / 161.33        144.23 / 149.24
======  =====================  =====================

Resets
======

core_rst_n and cfg_rst_n are active low and can be driven asynchronously.
Each is synchronized inside the block in three stages, so the chip needs no
reset synchronizer of its own for them. The minimum low times are listed in
the table below.

==========  =================  =======
Reset       Minimum low time   In ns
==========  =================  =======
core_rst_n  8 core_clk cycles  8.14
cfg_rst_n   4 cfg_clk cycles   8.14
==========  =================  =======

The two resets need no order between them and can be asserted alone or
together. A reset of one domain leaves the other running. A core reset
discards the open symbol and every RB in flight, and the first symbol after
it restarts tracking. A configuration reset returns every register to its
reset value and ends an AXI4-Lite transaction in flight without a response,
so the fabric must be reset with it. The pass-through bus is affected by
neither. The full list of effects is in *Lielupe-CE interface*, section
*Resets in mid-transfer*.

The constraints bound each reset pin to its first synchronizer stage within
one period of its clock and cut its hold check, because that stage samples
the reset as data. The models therefore give each reset a setup check and no
hold check.

Port timing
===========

Budgets
-------

The boundary timing assumes the external delays listed in the table below,
which the specification gives for the functional interfaces. They are referred to the mean clock arrival
at the block's registers, so the chip must clock the registers that talk to
the block at that arrival. The time left inside the block is the period less
30 ps of setup uncertainty and the external delay.

=================  ========  ======================  ====================
Interface          Clock     Input and output delay  Left inside
=================  ========  ======================  ====================
DMRS input         core_clk  410 ps                  577 ps
Pass-through       core_clk  510 ps                  477 ps
Equalizer port     core_clk  460 ps                  527 ps
AXI4-Lite          cfg_clk   1,120 ps                884 ps
Scan, func mode    core_clk  508 ps                  479 ps
=================  ========  ======================  ====================

The scan row is the constraints' own, half a period, because the chains
carry no data in func mode. In the shift mode every port has 4.0 ns in and
out, 40% of the 10 ns shift period. Every output comes from a register, and every input meets a register
within a few cells of its pin. No path runs from an input port to an output
port through logic.

Measured against the budgets
----------------------------

The worst slack of each interface against these budgets, in func mode, is
given in the table below in ps. The first figure of each pair is OpenSTA's
on R2's final DEF with its final extraction, the second the router's own
timer on R2's final database. Both read ``constraints/func.sdc`` of commit
07810c3.

==================  ===============  ===============  =============
Interface           Setup, SS        Hold, FF         Source
==================  ===============  ===============  =============
DMRS input          185.3 / 182.2    17.7 / 16.6      R2
dmrs_ready          329.6 / 296.9    90.3 / 75.7      R2
pt_in               226.9 / 223.8    12.4 / 11.3      R2
pt_out              173.9 / 141.1    65.4 / 48.3      R2
Equalizer inputs    39.6 / 33.7      15.9 / 14.6      R2
Equalizer outputs   248.5 / 215.6    57.5 / 40.4      R2
AXI4-Lite inputs    545.4 / 545.1    11.0 / 10.6      R2
AXI4-Lite outputs   671.5 / 666.0    54.3 / 51.5      R2
scan_in             284.7 / 281.6    29.6 / 28.6      R2
scan_out            195.4 / 162.6    59.8 / 37.2      R2
Resets              960.2 / 960.3    not timed        R2
==================  ===============  ===============  =============

The two timers refer the port delays to different registers near the mean.
For an output, OpenSTA also takes that register's late arrival at setup and
its early arrival at hold, which is the optimistic side of each, and the
router's timer takes the other side. The output slacks therefore read up to
33 ps lower at setup and 23 ps lower at hold in the router's timer, and the
inputs up to 6 ps lower. Sign-off runs OpenSTA.

At the pins, from the timing models
-----------------------------------

The table below gives the worst figure of each interface at the block's pins
in ps, from R2's func models, read in OpenSTA with propagated
clocks, zero input slew and 4 fF on every output. Setup and hold are referred
to the clock edge at the block's clock pin, and clock-to-output runs from
that edge to the output pin, with the chip's 5% on-chip variation applied to
the model's delay arcs (see `Using the timing models`_).

==================  ===================  =========  =========  =========
Interface           Figure               SS         TT         FF
==================  ===================  =========  =========  =========
DMRS input          setup / hold         105 / 161  55 / 129   28 / 111
pt_in               setup / hold         -53 / 186  -58 / 147  -57 / 126
Equalizer inputs    setup / hold         210 / 178  139 / 136  105 / 113
AXI4-Lite inputs    setup / hold         36 / 224   12 / 160   -1 / 121
scan_in             setup / hold         20 / 195   -1 / 141   -16 / 116
dmrs_ready          clock-to-output      433 - 518  307 - 358  234 - 269
pt_out              clock-to-output      378 - 573  270 - 405  209 - 311
Equalizer outputs   clock-to-output      360 - 549  258 - 382  201 - 287
AXI4-Lite outputs   clock-to-output      389 - 508  269 - 345  200 - 253
scan_out            clock-to-output      390 - 554  274 - 396  206 - 306
==================  ===================  =========  =========  =========

Each clock-to-output entry gives the least early and the largest late figure
of the interface. R2's shift model at SS gives the same figures as its func
model at SS.

Using the timing models
-----------------------

Each corner's model was written in a session with only that corner loaded,
so the FF model holds the fast clock-to-output, and from the mode's SDC
without its driving cells. On R2 the port's driving cell moved the late
clock-to-output of eq_rsp_data[43], the latest output at SS, by 16.5 ps,
from 548.8 to 565.3 ps, so the chip adds its own drivers when it times the
block. The models' setup and hold checks include the block's on-chip
variation. Their delay arcs do not, and the chip must apply its own
``set_timing_derate -cell_delay`` (the block's sign-off uses 1.05 late and
0.95 early) to them as to any cell. So read, R2's SS and FF models agree
with its full database within 0.7 ps on the paths compared. The figures hold for propagated clocks. With an ideal
clock OpenSTA also takes the model's clock tree delay off its checks
(226.6 ps at SS for dmrs_sos on R2's model).

DMRS input and pass-through bus
===============================

The FFT drives the DMRS input as a valid/ready stream of one 128-bit beat a
cycle at most. The block throttles it with dmrs_ready and sustains one RB
every 48 cycles, which is well above the carrier's rate of one RB every 128
cycles. Under a sustained stream of one beat a cycle, dmrs_ready is high for
about 12 of every 48 cycles.

The block indexes the DMRS sequence from its own RB 0, with element m = 0 at
subcarrier 0 of RB 0. The carrier's first RB must therefore be the reference
point of the sequence, and the FFT sends the RBs from there.

The pass-through bus has a latency of exactly two core_clk cycles from pt_in
to pt_out, in every mode of operation, under either reset and with any
configuration. Its first register stage stands in the column at the west end
of the SRAM row and its second in the column at the east end, and it has no
reset and no enable. The equalizer must account for these two cycles in its
element timing. In the shift mode both stages are part of the scan chains,
so pt_out carries scan data. The gate-level check on R3's final netlist
found pt_out equal to pt_in two cycles earlier in all 999 cycles checked.

Equalizer port and records
==========================

The equalizer reads a record word with a fixed latency of four cycles from the
acceptance of its request, and a one-cycle eq_rec_valid strobe names each RB
whose record has become readable. Records hold the whitened channel and the
inverse factor in the format given in the chapter *Lielupe-CE solve engine*,
and the port's cycle timing is given in the chapter *Lielupe-CE equalizer
port*.

The equalizer must keep the following read contract.

* It reads an RB's record only after that RB's eq_rec_valid strobe.
* It finishes reading the previous symbol's record of an RB before the next
  symbol's DMRS reaches that RB.

The second rule has a margin. After the first element of RB n of the new
symbol is accepted, its last element follows no sooner than 11 cycles later.
The front end offers the RB's job no sooner than 65 cycles after that
element, the solve engine gives the record 118 cycles after it takes the job,
and the weight buffer writes the first word in the next cycle. The old
record therefore stays whole for at least 11 + 65 + 118 + 1 = 195 cycles
after the new symbol's DMRS reaches the RB. These figures come from the unit
chapters *Lielupe-CE front end*, *Lielupe-CE solve engine* and *Lielupe-CE
equalizer port*, and no run has measured the margin at the top level.

The latency from an RB's last DMRS element to its strobe must stay within the
specification's limit of 256 cycles without equalizer reads of the same SRAM,
and the plan budgets 192 to 254 cycles. The top-level latency run
(test=latency) measured at most 242 cycles on the current RTL. An equalizer
read wins the SRAM over a record write. The write then waits at most 4 cycles
a word, and the four words of a record lie in one SRAM, so reads of that SRAM
in every cycle can add up to 16 cycles to the latency. The equalizer's element
buffer is sized to the 256-cycle limit, so the equalizer must avoid reading
the SRAM of a record that is being written when it needs the full limit, or
size its buffer for the extra cycles.

eq_req_ready is low during a core reset and in the cycle in which a word write
that has waited 4 cycles is written. A request accepted before a core reset is
answered at its fixed latency with the word it addressed, and every record
reads as undefined data until it is written again after the reset.

Configuration
=============

Configuration takes effect at the next start-of-symbol beat, so software can
write it at any time. A change of NUM_RB restarts tracking at the next
symbol. To restart tracking without a change of NUM_RB, software sets CLEAR
and clears it again after the next symbol has started, because every symbol
restarts while CLEAR is 1. A write of 0 or above 273 to NUM_RB is refused
with SLVERR.

Scan
====

Chains
------

The block has sixteen scan chains from scan_in[15:0] to scan_out[15:0],
stitched by location and reordered by clock leaf after the clock tree is
built. The reorder keeps each chain's flops. Their lengths, traced in R2's
final netlist from each scan_in to its scan_out, are given in the table
below. The chains hold all 18,200 flops of the block, each once.

=========  ========  ===========  ======
Chains     Clock     Flops each   Source
=========  ========  ===========  ======
0 to 14    core_clk  1,204-1,207  R2
15         cfg_clk   128          R2
=========  ========  ===========  ======

In the shift mode scan_en is 1 and both clocks run at 100 MHz. Every flop is
an SDFH scan flop, whose QN output inverts the data along the chain, and the
pattern generator must take the inversion from the netlist. scan_en must be
0 in the functional mode, and scan_out must not be used there. R3's final
netlist shifted all sixteen chains in the project's scan shift check.

scan_en timing
--------------

Both signed-off modes hold scan_en constant, so the models carry no arc for
it and sign-off does not time its changes. The router's timer on R2's final
database, with the shift SDC less its case analysis and the change referred
to the clock edge at the pins, gives the needs in the table below, in ps. A
tester that changes scan_en 4.0 ns after a clock edge meets both at SS and
FF. TT was not timed.

======  ===========================  ========================  ====================
Corner  Settled before a clock edge  Held after a clock edge   Latest arrival at SE
======  ===========================  ========================  ====================
SS      986                          195                       1,033
FF      474                          120                       498
======  ===========================  ========================  ====================

Estimates
=========

The SRAM macro has only a typical Liberty view, so every SS and FF figure
of a path through an SRAM is an estimate. In the timing models these are the
minimum period of each clock, which internal paths set, and any check or arc
whose path touches an SRAM. The port paths in the tables above start or end
at flip-flops of the block, and the worst of each interface passes through
no SRAM. The power and IR-drop figures of R3 rest on the same view and are
estimates too. The sign-off constraints give the SRAM's delays twice the
on-chip variation of the standard cells to cover part of this.

Hand-off views
==============

``make views`` builds the hand-off views listed in the table below from the
final layout, into ``build/lielupe_ce/views`` (``VIEWS_DIR``). Each text view
opens with a header that names the script that wrote it and the estimate
above, and ``SHA256SUMS`` holds the checksum of every view.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
lielupe_ce.gds                  layout as sign-off reads it, cells merged, SRAMs as empty cells
lielupe_ce.lef                  abstract with pins, M9 supply pins and M1 to M9 obstructions
lielupe_ce_func_ss.lib          timing model, func mode, SS 0.63 V 100 C
lielupe_ce_func_tt.lib          timing model, func mode, TT
lielupe_ce_func_ff.lib          timing model, func mode, FF
lielupe_ce_shift_ss.lib         timing model, shift mode, SS
lielupe_ce.v                    netlist without tap, fill and decap cells
lielupe_ce_physical.v           netlist of every placed cell with supply connections
lielupe_ce_ss.spef, _tt, _ff    parasitics of the final extraction, one file per corner
lielupe_ce_func.sdc             constraints of the functional mode
lielupe_ce_shift.sdc            constraints of the shift mode
==============================  ==========================================================

The kit's extraction rules hold one RC corner, so the three SPEF files carry
the same parasitics. The SDC views refer every port delay to the register
nearest the mean clock arrival, by name, where the project's SDC finds that
register when it is read. The specification, the C reference model and the
testbench come with the views.
