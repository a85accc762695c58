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

Measured figures come from release run R12, ``make signoff`` from a clean
clone of the release 1.3 commit, and from ``make integration-tables`` on its
build folder, which reads the final layout, the hand-off views and the
sign-off report of that run. Each table names its source in its last column
or in the sentence that introduces it. The scan chain lengths and the
results of the project's scan shift and pass-through latency checks come
from R12's project checks.

Release 1.6
===========

Release 1.6 is the metal-only ECO variant of each outline,
``lielupe_ce-eco`` on release 1.3's layout and ``lielupe_ce-wide-eco`` on
release 1.5's derivative, which gates the AXI4-Lite response valids with
cfg_rst_n (`AXI4-Lite port across a reset`_). A chip that takes release
1.6 takes the ECO variant's GDS, netlist and views, from ``make
eco-views`` or ``views/lielupe_ce-eco`` and ``views/lielupe_ce-wide-eco``.
The base layers, pins and LEF abstract equal those of the outline's
earlier release, and so do the measured tables of these notes, which were
made on the base layouts. The timing models differ in the arc from
cfg_rst_n to the two valids and in the extraction of the ECO database.

Release 1.5
===========

Release 1.5 changes the wide derivative alone (`Wide derivative`_). Its
pins follow a pin plan and move from release 1.4's places, except pt_in,
pt_out and core_clk, so a chip that took release 1.4's derivative must
read the new abstract. Its clock tree, timing models and SDC views are new,
every signal port has a port buffer of its own, and it gains a metal-only
ECO variant. The measured tables of the derivative are of layout W14 and
its sign-off S2. The release's own outline is unchanged, and so are these
notes outside `Wide derivative`_, except the two sections on a cfg_clk
reset of the AXI4-Lite port and on the SRAMs in a scan test, which hold
for both outlines.

Release 1.4
===========

Release 1.4 adds a second outline of the block, ``lielupe_ce-wide``, with
the same function, ports and timing targets (`Wide derivative`_). A chip
takes one of the two outlines. The release's own outline is unchanged: its
final DEF and GDS are those of release 1.3, which ``make signoff`` checks
against the checksums that release 1.3's rebuild gave, so every table of
these notes outside `Wide derivative`_ stands as measured on R12's build.

Release 1.3
===========

Release 1.3 rebuilds the clock tree and keeps the ports, the pins and the
outline of release 1.2. The sign-off frozen check of R12 found no change of
ports, pins or outline against the final DEF of release 1.0, and its rebuilt
check found the LEF abstract, the timing models, the SDC views and the spare
map of the release equal to those that R12 built. The LEF abstract is
byte-identical to that of release 1.2, so its pins and obstructions stand as
they were.

What changes for the chip is listed below.

* The clock tree is new (`Clock tree`_). The timing models and the SDC views
  changed with it, so the chip must read them from this release's views.
* Every measured table of these notes is of release run R12.

Release 1.2
===========

Release 1.2 keeps the function, the ports, the pins and the outline of
release 1.1 and adds what a late functional fix needs. The sign-off frozen
check compares ports, pin shapes and the die and core with the final DEF of
release 1.0, so the chip's reservation and the LEF abstract of release 1.0
stay valid.

What changes for the chip is listed below.

* The base layers carry 858 spare cells in 66 clusters (`Spare cells`_).
  They are tied off and on no scan chain or clock tree, and their 116.4 um²
  are 0.86% of the standard-cell area of release 1.1.
* A metal-only ECO path can change the function on the released base layers
  (`ECOs`_). An ECO delivers new metal and via layers, a new netlist and
  new parasitics, and leaves the LEF abstract as it is.
* The measured tables of release 1.2 were of release run R9. The clock
  tree arcs of the timing models moved against those of release 1.1, so
  the chip had to read them from that release's views.

Release 1.1 gated the clock of each SRAM and of the SRAM wrappers' banks,
which made the clock tree deeper, and cut the workload power at TT from
73.5 mW to 49.0 mW (sign-off run R7, an estimate). Its LEF abstract has the
same pins and obstructions as that of release 1.0.

Outline and pins
================

Outline
-------

The block is a rectangle of class BLOCK with its origin at the lower left
corner of the die. The abstract has no SYMMETRY statement, and the pin map
below holds for orientation R0. The outline is given in the table below,
from R12's final database.

=================  ==========================  ==============
Item               Value                       Source
=================  ==========================  ==============
Die                204.12 x 233.01 um          R12
Core               199.80 x 228.69 um          R12
Core offset        2.16 um on every side       R12
Aspect ratio       1.145 (core)                R12
=================  ==========================  ==============

The eight SRAMs stand in one row along the south edge of the core, 84 um
tall, and the logic band lies above them.

Pin map
-------

Every signal pin is a rectangle that touches the die edge, on the layer
given in the table below, as R12's abstract places it. Positions are the pin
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
Their positions in R12's abstract are given in the table below.

=====  ======  ==========================================
Net    Straps  Left edge of each strap (um)
=====  ======  ==========================================
VSS    10      5.36 + 21.6 k, for k = 0 to 9
VDD    9       8.56 + 21.6 k, for k = 0 to 8
=====  ======  ==========================================

Blockages and routing layers
----------------------------

The abstract obstructs M1 to M9 over the whole die and leaves open only each
pin, grown by its layer's minimum spacing. In R12's abstract that leaves
one rectangle each on M1 to M3, M7 and M8, and 567, 145, 297 and 22
rectangles on M4, M5, M6 and M9. No routing layer is left free over
the block, so the chip routes around it. The only signal that crosses the
block is the pass-through bus, inside it on M6. The abstract has no antenna
values, so the chip's antenna check does not see the gate area behind the
block's inputs.

Static IR drop
--------------

The specification limits static IR drop to 3% per rail, with each SRAM
counted at 3.5 mW while accessed, and R12 held the block within it. Sign-off
feeds each supply net over its block pins, the M9 straps, so the share
assumed at the block's pins is zero. The chip's own drop to the straps adds
to the block's and must come out of the chip's share of the supply budget.
If both levels share the specification's 3%, R12 leaves the chip the share in
the table below.

=====  ===========  ===============  ======
Rail   Block drop   Left to 3%       Source
=====  ===========  ===============  ======
VDD    1.44%        1.56%            R12
VSS    1.35%        1.65%            R12
=====  ===========  ===============  ======

The supply must deliver the power in the table below, which R12's sign-off
gives for the workload run of the testbench (test=workload) in func mode at
TT. The SRAM figure is what the macro's typical Liberty view states plus the
specification's 3.5 mW for each SRAM, which the power check charges in every
cycle, so the total is an estimate.

======================  ========  ======
Part                    Power     Source
======================  ========  ======
Whole block             49.45 mW  R12
Eight SRAMs             29.64 mW  R12
Leakage, whole block    1.08 mW   R12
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

Clock tree
----------

The core_clk tree is balanced over every register, free or behind a clock
gate, under a skew limit of 15 ps. The eight SRAM clock gates hang from a
driver of their own, clkbuf_sram_driver, which the tree stage chooses so
that the SRAM clock pins come 50 ps ahead of the register mean at FF, within
10 ps (*Lielupe-CE plan*, section *Clock tree*). cfg_clk has a tree of its
own.

The project's clock report reads each latency halfway between its early and
late arrival, as sign-off does. Read that way, the clocks check of R12's
sign-off found every port register within 9.0, 9.9 and 10.5 ps of the mean
at SS, TT and FF, and a clock skew of 20.3 ps.

Insertion delay and skew
------------------------

The insertion delay from each clock pin to the block's registers is given in
the table below, in ps. ``scripts/integration_tables.tcl`` measured it on the
release's final database of sign-off run R12 with its final extraction, one
corner a session. It reads each latency halfway between its early and late
arrival, as the clock report does. The mean is taken over the registers
alone, which is the mean that the port budgets are referred to. The minimum,
the maximum and the skew between them also count the SRAM clock pins. The
last column gives the port register farthest from the mean. The spare flops
have their clock tied low and are not counted.

======  ===========================  =====  ===========================  =====  =====================
Corner  core_clk min / mean / max    Skew   cfg_clk min / mean / max     Skew   Worst port register
======  ===========================  =====  ===========================  =====  =====================
SS      257.9 / 326.6 / 337.1        79.2   325.4 / 326.4 / 327.0        1.6    -7.5 (core_clk)
TT      178.2 / 241.3 / 250.2        72.0   231.0 / 231.8 / 232.4        1.4    +8.8 (core_clk)
FF      134.2 / 193.1 / 202.7        68.5   176.4 / 177.1 / 177.8        1.4    +9.5 (core_clk)
======  ===========================  =====  ===========================  =====  =====================

The core_clk minimum is an SRAM clock pin, since the SRAM branch puts those
pins ahead of the registers by design. That minimum and the core_clk skew
rest on the macro's typical-only view and are estimates. Over the registers
alone the clock report of the same database gives a core_clk skew of 20.1,
18.4 and 19.2 ps at SS, TT and FF. The worst port register is a data
register of the DMRS input at SS and a second-stage register of the
pass-through bus at TT and FF. The clocks check of sign-off reads the same
kind of latency on its own extraction of the final layout, and its worst
port register (see `Clock tree`_) lies 1.5, 1.1 and 1.0 ps farther from the
mean than the table's.

The timing models carry the clock tree as min_clock_tree_path and
max_clock_tree_path arcs. Their rising values at zero input slew are given in
the table below, in ps, as the same script reads them from R12's func models.
The chip's tree must allow for this insertion when it balances the block's
clock pins against the registers that talk to the block.

======  =====================  =====================
Corner  core_clk min / max     cfg_clk min / max
======  =====================  =====================
SS      236.31 / 331.35        312.57 / 323.08
TT      163.92 / 245.30        222.49 / 229.73
FF      124.39 / 199.60        170.70 / 176.04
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

AXI4-Lite port across a reset
-----------------------------

cfg_rst_n resets the AXI4-Lite port with the configuration registers. The
chip must reset the interconnect fabric that drives the port together with
cfg_rst_n and hold cfg_rst_n low for at least the port's 4 cfg_clk cycles.
A response that is pending when cfg_rst_n falls is lost, so the fabric need
not take its responses before that edge. The fabric may raise its valids
again after edge R, and awready, wready and arready are high from edge R + 3
on.

Edges are counted as in *Lielupe-CE registers*, section *Resets*, which
gives the port's timing across the reset. Edge E is the first cfg_clk edge
that samples cfg_rst_n low, and edge R the first that samples it high
again. The *AMBA AXI and ACE Protocol Specification*, section A3.1.2
*Reset*, requires a slave to drive BVALID and RVALID low during reset.
s_axi_bvalid and s_axi_rvalid are each the response register ANDed with the
cfg_rst_n pin, so they are low at every edge from E to R + 2. No register
samples the pin for this, so no output or state comes from a synchronizer
stage that can be metastable.

The readies are cleared from the second synchronizer stage and keep their
function up to edge E + 2. A fabric that holds awvalid, wvalid or arvalid
high across the falling edge, which the same section forbids to a master,
can still complete an AW, W or AR handshake at E + 1 or E + 2, and such a
transfer gets no response. The readies need nothing more of the chip than
the fabric's reset with the port, by which the fabric abandons these
transfers. The table below gives what the fabric sees at edges E to R + 2,
by its state at the falling edge.

==================================================  ========================================================
Fabric at the falling edge                          Seen at edges E to R + 2
==================================================  ========================================================
Nothing in flight, valids low                       nothing
Responses pending, bready, rready and valids low    nothing, and the responses are lost
Responses pending, bready and rready high           nothing, the responses are lost and their channels free
Valids, bready and rready held high, accepted at E  AW, W and AR handshakes at E, no response
The same, accepted at E - 1                         AW, W and AR handshakes at E + 2, no response
The same, accepted at E - 2                         AW, W and AR handshakes at E + 1, no response
==================================================  ========================================================

The gate gives the ECO variants, which are the delivered block in both
outlines, a combinational arc from cfg_rst_n to s_axi_bvalid and
s_axi_rvalid. The constraints of the func mode hold it with the maximum
delay of one cfg_clk period from cfg_rst_n that also bounds the path to the
first synchronizer stage, less the 1,120 ps output budget of the AXI4-Lite
port, and, as on that path, its hold is not checked. The chip should time
it as a reset-to-output path. The two paths meet the same limit but are not
ordered, so when cfg_rst_n falls just before the edge that the block takes
as E, the fabric can still see a valid high at E. The constraint makes it
see both valids low from E + 1 on. In the views of the ECO runs E15 and
E16, at 2.88 fF and an input slew of up to 10 ps, the arc is 116 to 127 ps
at SS and 58 to 62 ps at FF on the release, and 149 to 157 ps and 75 to
77 ps on the derivative (*Release 1.6 AXI4-Lite response valids*).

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
out, 40% of the 10 ns shift period. Every output comes from a register
except s_axi_bvalid and s_axi_rvalid, which are also gated by cfg_rst_n
(`AXI4-Lite port across a reset`_), and every input meets a register within
a few cells of its pin. No other path runs from an input port to an output
port through logic.

Measured against the budgets
----------------------------

The worst slack of each interface against these budgets, in func mode, is
given in the table below in ps, as ``scripts/port_slack.tcl`` measures it
one corner a session. The first figure of each pair is OpenSTA's on R12's
final DEF with its final extraction, the second the router's own timer on
R12's final database. Both read ``constraints/func.sdc`` of the release.

==================  ===============  ===============  =============
Interface           Setup, SS        Hold, FF         Source
==================  ===============  ===============  =============
DMRS input          196.3 / 196.3    18.0 / 18.0      R12
dmrs_ready          311.4 / 273.5    98.4 / 79.7      R12
pt_in               204.3 / 204.2    15.7 / 15.7      R12
pt_out              98.2 / 64.2      77.7 / 54.6      R12
Equalizer inputs    59.1 / 52.7      16.0 / 15.9      R12
Equalizer outputs   256.7 / 222.6    52.3 / 29.2      R12
AXI4-Lite inputs    558.1 / 557.8    15.2 / 14.9      R12
AXI4-Lite outputs   680.0 / 674.5    54.7 / 51.6      R12
scan_in             192.2 / 192.2    21.8 / 21.8      R12
scan_out            76.9 / 45.5      48.9 / 18.8      R12
Resets              957.3 / 957.3    not timed        R12
==================  ===============  ===============  =============

The two timers refer the port delays to different registers near the mean.
For an output, OpenSTA also takes that register's late arrival at setup and
its early arrival at hold, which is the optimistic side of each, and the
router's timer takes the other side. The output slacks therefore read up to
38 ps lower at setup and 30 ps lower at hold in the router's timer. The
inputs differ by up to 6.4 ps at setup and 0.3 ps at hold. Sign-off runs
OpenSTA with its own extraction.

At the pins, from the timing models
-----------------------------------

The table below gives the worst figure of each interface at the block's pins
in ps, from R12's func models, as ``scripts/model_pins.tcl`` reads them in
OpenSTA with propagated clocks, zero input slew and 4 fF on every output.
Setup and hold are referred to the clock edge at the block's clock pin, and
clock-to-output runs from that edge to the output pin, with the chip's 5%
on-chip variation applied to the model's delay arcs (see `Using the timing
models`_).

==================  ===============  ===============  ===============  ===============
Interface           Figure           SS               TT               FF
==================  ===============  ===============  ===============  ===============
DMRS input          setup / hold     40.7 / 231.9     9.7 / 176.1      -10.8 / 148.4
pt_in               setup / hold     -82.2 / 248.3    -80.5 / 192.8    -77.9 / 161.4
Equalizer inputs    setup / hold     135.9 / 234.5    86.7 / 182.1     66.5 / 150.3
AXI4-Lite inputs    setup / hold     -20.8 / 248.1    -26.6 / 182.0    -26.7 / 142.1
scan_in             setup / hold     -52.6 / 239.3    -46.9 / 170.7    -47.1 / 144.6
dmrs_ready          clock-to-output  511.0 - 594.6    364.9 - 420.4    279.7 - 321.9
pt_out              clock-to-output  465.2 - 707.6    333.7 - 492.7    259.2 - 372.0
Equalizer outputs   clock-to-output  411.5 - 599.3    298.0 - 423.0    233.7 - 323.2
AXI4-Lite outputs   clock-to-output  428.9 - 543.2    299.6 - 374.0    225.6 - 278.0
scan_out            clock-to-output  447.8 - 731.1    311.5 - 512.0    233.1 - 388.4
==================  ===============  ===============  ===============  ===============

Each clock-to-output entry gives the least early and the largest late figure
of the interface. R12's shift model at SS gives the same figures as its func
model at SS.

Using the timing models
-----------------------

Each corner's model was written in a session with only that corner loaded,
so the FF model holds the fast clock-to-output, and from the mode's SDC
without its driving cells. The chip therefore adds its own drivers when it
times the block. The models' setup and hold checks include the block's
on-chip variation. Their delay arcs do not, and the chip must apply its own
``set_timing_derate -cell_delay`` (the block's sign-off uses 1.05 late and
0.95 early) to them as to any cell. The figures hold for propagated clocks.
With ideal clocks OpenSTA also takes the model's clock tree delay off its
checks.

The same script times the full final DEF with its extraction and the
block's own derates under the same plain constraints, and
``scripts/model_gap.py`` sets the two side by side. The table below gives
the result on R12 at SS and FF in ps, with the two effects named above.

==================================================  ========  ========
Figure                                              SS        FF
==================================================  ========  ========
Largest gap, model against DEF, 20 figures          6.7       3.5
Largest gap on the optimistic side of the model     0.2       0.1
Latest output, later with BUFx2 on the clock port   17.5      7.9
Worst DMRS input setup, ideal against propagated    236.3     124.4
==================================================  ========  ========

The largest gap is the setup of the equalizer inputs at both corners, on
which the model asks for more than the full layout needs.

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
so pt_out carries scan data. The pass-through latency check of R12, a
gate-level simulation of its final netlist, found pt_out equal to pt_in two
cycles earlier in every cycle checked.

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
(test=latency) of R12's sign-off measured at most 242 cycles. An equalizer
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
built. The reorder keeps each chain's flops. Their lengths, traced by R12's
scan shift check in its final netlist from each scan_in to its scan_out,
are given in the table below. The chains hold all 18,200 functional flops
of the block, each once. The 132 spare flops are on no chain in the release.

=========  ========  ===========  ======
Chains     Clock     Flops each   Source
=========  ========  ===========  ======
0 to 14    core_clk  1,204-1,207  R12
15         cfg_clk   128          R12
=========  ========  ===========  ======

In the shift mode scan_en is 1 and both clocks run at 100 MHz. Every flop is
an SDFH scan flop, whose QN output inverts the data along the chain, and the
pattern generator must take the inversion from the netlist. scan_en must be
0 in the functional mode, and scan_out must not be used there. R12's final
netlist shifted all sixteen chains in the project's scan shift check.

SRAMs in a scan test
--------------------

The contents of the eight SRAMs are lost in a scan test, and the chip must
reset the block before functional use after one. Both resets must then be
held for their minimum lengths (`Resets`_), because every flop holds scan
data, the reset synchronizer stages included.

scan_en opens every clock gate, so each SRAM's macro gate clocks the macro
at every shift edge. The macro's chip enable and write enable come from the
wrapper's request registers ce_q and we_q, and its address and write data
from addr_q and wdata_q. These are scan flops on the chains and carry shift
data, so any shift edge at which ce_q and we_q both hold 1 writes a shifted
word at a shifted address. A capture edge does the same from the loaded
pattern. A low core_rst_n does not protect the macros, because the request
registers reset synchronously through their data input, which a scan flop
ignores in shift. The macros themselves are on no chain and are not tested
by scan.

After the core reset the first symbol restarts tracking, and every record
reads as undefined until it is written again (*Lielupe-CE interface*,
section *Resets in mid-transfer*), so tracking uses no lost word. A record
that the equalizer reads before it is written again returns undefined data.

This was found by reading the SRAM wrapper, the clock gate wrapper and the
top level of the RTL, *Lielupe-CE plan*, section *Scan and Vt mix*, and the
layout's scan swap and stitch scripts, which put every functional flop on a
chain. ``make synth`` was run on the frozen RTL. In its netlist the chip
enable and write enable of each of the eight macros are an inverter of a
register's QN (ce_q and we_q of the wrapper), and each macro gate's SE pin
is on scan_en. The stitched netlist was not built, and no simulation of a
scan test looks at the SRAM contents.

scan_en timing
--------------

Both signed-off modes hold scan_en constant, so the models carry no arc for
it and sign-off does not time its changes. The needs of a scan_en change
(settle time before a clock edge, hold time after it, latest arrival at the
flops' SE pins) were last measured on the final database of release 1.0,
in a timing session outside the project's scripts. No script of the
project measures them, and the clock tree changed in
releases 1.1 and 1.3, so no figure is given for release 1.3.

Estimates
=========

The SRAM macro has only a typical Liberty view, so every SS and FF figure
of a path through an SRAM is an estimate. In the timing models these are the
minimum period of each clock, which internal paths set, and any check or arc
whose path touches an SRAM. The port paths in the tables above start or end
at flip-flops of the block, and the worst of each interface passes through
no SRAM. The power and IR-drop figures of R12 rest on the same view and are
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
lielupe_ce_spares.csv           spare cells of the base layers, one a line
==============================  ==========================================================

The kit's extraction rules hold one RC corner, so the three SPEF files carry
the same parasitics. The SDC views refer every port delay to the register
nearest the mean clock arrival, by name, where the project's SDC finds that
register when it is read. The specification, the C reference model and the
testbench come with the views.

Spare cells
===========

The base layers of release 1.2 carry spare cells for a metal-only fix. They
stand in 66 clusters of 13 cells. 48 clusters form a grid of 8 columns and
6 rows over the logic band, named b0_0 at the south-west to b7_5 at the
north-east, and 18 stand beside the SRAMs, three in each of the columns c0
(west end) to c5 (east end), named c0_0 to c5_2 from south to north. The grid is spaced so that every
register lies within 20 um of a cluster (*Lielupe-CE plan*, section *Spare
cells*). The cells of one cluster are listed in the table below.

=========  =====================  =====
Kind       Cell                   Count
=========  =====================  =====
sdfh       SDFHx1_ASAP7_75t_R     2
inv        INVx2_ASAP7_75t_R      2
aoi22      AOI22x1_ASAP7_75t_R    1
oai22      OAI22x1_ASAP7_75t_R    1
and2       AND2x2_ASAP7_75t_R     1
nand2      NAND2x1_ASAP7_75t_R    1
or2        OR2x2_ASAP7_75t_R      1
nor2       NOR2x1_ASAP7_75t_R     1
xor2       XOR2x2_ASAP7_75t_R     1
buf        BUFx2_ASAP7_75t_R      1
tielo      TIELOx1_ASAP7_75t_R    1
=========  =====================  =====

The tie cell's net holds every spare input of its cluster low, the flops'
clock, data, scan input and scan enable included, and every spare output is
open. The spares are RVT. They are on no scan chain and no clock tree, and
the scan shift check counts the 132 spare flops apart.

``make views`` writes the spare map ``lielupe_ce_spares.csv`` beside the
other views, by ``scripts/spare_map.py`` from the final DEF. Its first line
names the generator, and each further line gives one spare in the columns
below, sorted by cluster and kind.

===========  ==========================================================
Column       Content
===========  ==========================================================
name         instance name, ``spare_`` followed by cluster, kind, index
kind         function, as in the table above
cell         library cell
cluster      cluster name, b or c followed by column and row
x_um, y_um   origin of the cell in um
orientation  placement orientation
===========  ==========================================================

A fix takes its spares by name from the map, from a cluster near the cells
that it changes, and checks the slack at the pins that it moves before the
patch is written. A spare is in use once a patch has connected it. The
patch check refuses a combinational spare whose dont_touch is clear, and
any spare with an input off its cluster's tie net or a net on its output,
so a later patch cannot take a spare that an earlier one used.

ECOs
====

A metal-only ECO changes the function on the released base layers. The fix
is written as a patch file in ``eco/``, with one command a line, as listed
in the table below. Names are written as the database spells them.

==============================  ================================================
Command                         Effect
==============================  ================================================
``use SPARE``                   takes a spare cell and clears its dont_touch
``net NAME``                    creates a new signal net
``disconnect INSTANCE/PIN``     takes the pin off its net
``connect INSTANCE/PIN NET``    puts a free pin on an existing or new net
==============================  ================================================

A spare input sits on its cluster's tie net, so it is disconnected before it
is connected. The ECO is built by the command below on the released final
database.

::

    make metal-eco ECO_PATCH=eco/<fix>.eco

The stage checks the whole patch before the first edit, and refuses it with
one line naming the patch line when it names a cell that is no spare, a
spare in use, a missing pin or net, or a supply. It then makes the edits,
reroutes the touched nets, and fails when the router leaves a violation or
any instance moved, changed size or was added or removed. It writes the
database, DEF, netlist, extracted SPEF and merged GDS of the ECO to ``eco/``
in the build folder.

The ECO has its own sign-off configuration, ``signoff/lielupe_ce_eco.toml``,
with the limits of the release and a frozen table that holds the base
layers, ports, pins and outline to the release's final DEF. ``make
signoff`` builds the ECO of ``ECO_PATCH`` and runs that configuration on it
after the release run.

The chip receives from an ECO a new GDS whose base layers equal the
release's, a new netlist and new SPEF files. The LEF abstract does not
change. ``make eco-views`` writes the timing models, SDC views, netlist,
SPEF and GDS of the ECO database into ``eco/views`` in the build folder, in
the same sessions as ``make views``, so the models hold the arcs that the
patch adds.

The delivered ECO of each outline is the fix of the AXI4-Lite response
valids, ``eco/axi_reset_valid.eco`` on the release and
``eco/wide_axi_reset_valid.eco`` on the derivative, with the RTL patch
``eco/axi_reset_valid.patch`` that ``make eco-rtl`` applies to a copy of
``rtl/``. The ECO's sign-off proves the ECO netlist against that fixed RTL.
The function-neutral rehearsal patches of release 1.2 and 1.5 are kept as
the fixture on which the refusal of a spare in use and the scan faults
beside a clone are shown.


Scan chains of an ECO
---------------------

A patch that clones a register onto a spare flop forks the register's scan
chain. The clone takes the scan input net of the flop that it replaces, and
its QN takes the scan input of the next flop, so the chain shifts through
the clone. The replaced flop keeps its functional loads and leaves the
chain. ``make scan-shift-eco``, ``reset-x-eco`` and ``pt-latency-eco`` run
the scan shift, reset and pass-through latency checks on the ECO netlist,
and ``make signoff`` runs them with the release's checks. The scan check
reads the patch and holds the ECO netlist to the rules below.

* Every pin that the patch connects or disconnects is on the net, or on no
  net, that the patch leaves it on.
* Every spare flop that the patch uses has its scan input connected by the
  patch to a net on which exactly one other scan flop, which is no spare,
  has its scan input. That flop is the replaced flop and is counted off the
  chain.
* The clone's QN reaches exactly one scan input or scan_out port, through
  buffers and inverters, and the patch connects that pin.
* The replaced flop's QN reaches no scan input and no scan_out port,
  through buffers and inverters.
* Any other fork, and any spare flop on a chain that the patch does not
  use, fails the check.

The chains are then shifted in simulation with the traced lengths. Before
that run, ``tests/cases/eco_scan_faults.py`` writes three failing copies of
the rehearsal's ECO netlist beside its first clone, since the fix of the
response valids uses no flop: an unused spare flop
stitched into the chain, a fork that the patch does not name, and the
replaced flop driving a scan input again. Each must fail the trace with its
own message. The reset and latency checks first run the release's failing
cases (a reset held deasserted, two pt_out bits swapped) on the ECO netlist.

The following are not checked by these scripts.

* A spare flop stitched into a chain in series, without a fork, fails the
  check, and a fix that needs one must widen the rule first.
* A patch that uses no spare flop fails ``scan-shift-eco``, because its
  failing cases are built beside a clone.
* The failing cases are judged on the trace alone, and no shift is
  simulated on them.
* The replaced flop is off the chain, so scan does not observe a defect in
  it or on its functional outputs. The clone captures the same D input. No
  test coverage figure is computed.
* The capture cycle is not simulated, and the clone's D input and its
  equality with the replaced flop are not checked here. The function of the
  ECO is left to the sign-off command's checks of the ECO variant.
* The reset and latency testbenches are the release's and do not aim at
  the patched logic.
* The floorplan and scan check of CI and the spare cell report read the
  release only.

Wide derivative
===============

Outline
-------

The derivative is the release's synthesized netlist in an outline wider
than tall, for a short slot along the chip's west to east data path. Its
cell is also named ``lielupe_ce``, and its views lie in
``views/lielupe_ce-wide``. The outline is given in the table below, from
the derivative's final database of layout W14 (release 1.5), which
release 1.4's R14 had too.

=================  ==========================  ==============
Item               Value                       Source
=================  ==========================  ==============
Die                245.106 x 191.16 um         W14
Core               240.786 x 186.84 um         W14
Core offset        2.16 um on every side       W14
Aspect ratio       1.289, width over height    W14
=================  ==========================  ==============

The eight SRAMs stand in one row along the south edge, in the release's
order, with channels of 19.28 um, and the logic band of 102.84 um lies above
them (*Lielupe-CE plan*, section *Wide derivative*).

Pin map
-------

The derivative has the release's ports on the same edges and layers. Its
pins follow a pin plan of its own, by which the floorplan stage spreads
each group in bit order over its span (*Lielupe-CE plan*, section *Wide
derivative*, *Pins*), where the release keeps the pins of release 1.0. The
groups are given in the table below, as the derivative's abstract of
release 1.5 places them (``scripts/abstract_pins.py``). Positions are pin
centres along the edge from the origin.

=====  ===================  ====  =====  ====================  ===========  ================
Edge   Group                Pins  Layer  Span (um)             Least pitch  Pin shape (um)
=====  ===================  ====  =====  ====================  ===========  ================
West   pt_in                 148  M6     y 3.216 to 75.664     0.448        0.070 x 0.032
West   DMRS input            131  M4     y 88.188 to 187.116   0.720        0.084 x 0.024
East   pt_out                148  M6     y 3.216 to 75.664     0.448        0.070 x 0.032
East   Equalizer port        152  M4     y 88.188 to 187.116   0.624        0.084 x 0.024
North  Scan                   33  M5     x 6.012 to 234.972    2.592        0.024 x 0.084
North  Clocks and resets       4  M5     x 56.028 to 126.012   3.360        0.024 x 0.084
North  AXI4-Lite             106  M5     x 66.012 to 169.980   0.672        0.024 x 0.084
=====  ===================  ====  =====  ====================  ===========  ================

The north groups lie from west to east as scan_in[0] to scan_in[15], then
core_rst_n, cfg_rst_n and scan_en, the AXI4-Lite inputs, core_clk, cfg_clk,
the AXI4-Lite outputs and scan_out[0] to scan_out[15]. The DMRS input runs
from dmrs_data[0] at the south to dmrs_valid, dmrs_sos and dmrs_ready at
the north, and the equalizer port from eq_req_valid and eq_req_addr at the
south to eq_rec_rb at the north. pt_out[i] leaves at the height of
pt_in[i], as in the release. The clock and reset pins are placed as listed
below.

==========  =========  =====
Pin         x (um)     Layer
==========  =========  =====
core_rst_n  56.028     M5
cfg_rst_n   59.388     M5
core_clk    122.556    M5
cfg_clk     126.012    M5
==========  =========  =====

Release 1.4's derivative (de2c1aa) placed the same groups by the pin
placer, packed next to their logic, as listed below for a chip that took
that abstract.

=====  ===================  ====  =====  ====================  ===========
Edge   Group                Pins  Layer  Span (um)             Least pitch
=====  ===================  ====  =====  ====================  ===========
West   DMRS input            131  M4     y 150.828 to 175.500  0.096
East   Equalizer port        152  M4     y 88.236 to 180.300   0.096
North  Scan                   33  M5     x 4.044 to 126.540    0.096
North  Clocks and resets       4  M5     x 47.628 to 128.556   2.448
North  AXI4-Lite             106  M5     x 5.580 to 240.972    0.096
=====  ===================  ====  =====  ====================  ===========

Supply pins
-----------

The supply pins are the derivative's M9 straps, 1.6 um wide, running from
y = 2.151 to 189.009 um, as given in the table below.

=====  ======  ==========================================
Net    Straps  Left edge of each strap (um)
=====  ======  ==========================================
VSS    11      5.36 + 21.6 k, for k = 0 to 10
VDD    11      8.56 + 21.6 k, for k = 0 to 10
=====  ======  ==========================================

The derivative's static IR drop and workload power at TT in S2's sign-off
of W14 are given in the table below.

======================  ========  ======
Figure                  Value     Source
======================  ========  ======
IR drop, VDD            1.06%     S2
IR drop, VSS            0.86%     S2
Whole block power       49.58 mW  S2
Leakage, whole block    1.08 mW   S2
======================  ========  ======

Clocks
------

The derivative's clocks, frequencies and relations are the release's. Its
insertion delay from each clock pin is given in the table below, in ps, as
``scripts/integration_tables.tcl`` measures it on the derivative's final
database of W14 with its final extraction, halfway between early and late
arrival, one corner a session. The mean is over the registers, and the
minimum and skew count the SRAM clock pins, which their branch puts about
50 ps ahead by design.

======  ===========================  =====  ===========================  =====  =====================
Corner  core_clk min / mean / max    Skew   cfg_clk min / mean / max     Skew   Worst port register
======  ===========================  =====  ===========================  =====  =====================
SS      199.1 / 297.2 / 319.5        120.4  290.9 / 292.1 / 292.8        1.9    -11.7 (core_clk)
TT      147.2 / 217.6 / 230.9        83.7   219.3 / 220.3 / 221.0        1.7    +7.7 (core_clk)
FF      118.8 / 173.2 / 183.0        64.2   178.4 / 179.6 / 180.3        1.9    +8.0 (core_clk)
======  ===========================  =====  ===========================  =====  =====================

The mean insertion at SS is 29.4 ps shorter than the release's and
71.7 ps shorter than release 1.4's derivative, from a tree of 10 levels
with repeaters up to 120 um apart (*Release 1.5 wide derivative*, section
*Tree*). The SRAM clock pins, 91.3 ps ahead at SS, set the minimum and the
skew. cfg_clk lies within 10 ps of core_clk's mean at every corner. The timing models'
clock tree arcs, rising at zero input slew, are given in the table below,
in ps.

======  =====================  =====================
Corner  core_clk min / max     cfg_clk min / max
======  =====================  =====================
SS      180.45 / 312.66        278.21 / 288.30
TT      134.39 / 226.33        211.17 / 218.37
FF      109.35 / 179.55        173.08 / 178.59
======  =====================  =====================

Derivative's port timing
------------------------

The derivative's ports have the release's budgets (`Budgets`_). Its worst
slack of each interface against them, in func mode, is given in the table
below in ps, measured as for the release (`Measured against the budgets`_).
The first figure of each pair is OpenSTA's on W14's final DEF with its
final extraction, the second the router's own timer on W14's final
database.

==================  ===============  ===============  =============
Interface           Setup, SS        Hold, FF         Source
==================  ===============  ===============  =============
DMRS input          138.0 / 141.9    17.0 / 17.1      W14
dmrs_ready          378.5 / 333.9    74.9 / 57.2      W14
pt_in               212.0 / 215.8    12.7 / 12.7      W14
pt_out              124.5 / 80.0     63.3 / 45.6      W14
Equalizer inputs    25.8 / 29.1      15.5 / 15.2      W14
Equalizer outputs   131.4 / 86.9     63.4 / 45.7      W14
AXI4-Lite inputs    508.0 / 507.7    15.5 / 15.2      W14
AXI4-Lite outputs   645.3 / 636.4    55.2 / 50.1      W14
scan_in             62.9 / 66.8      15.4 / 15.6      W14
scan_out            73.4 / 39.6      71.9 / 54.3      W14
Resets              954.3 / 954.3    not timed        W14
==================  ===============  ===============  =============

As in the release, the router's timer reads the outputs lower, by up to
44.6 ps at setup and 17.7 ps at hold. The inputs differ by up to 3.9 ps at
setup and 0.3 ps at hold. Against release 1.4's derivative the equalizer
inputs' setup fell from 51.2 to 25.8 ps and the equalizer outputs' from
171.9 to 131.4 ps, as the pin plan spreads those pins over the band.

The worst figure of each interface at the derivative's pins, from W14's
func models and read as for the release (`At the pins, from the timing
models`_), is given in the table below in ps.

==================  ===============  ===============  ===============  ===============
Interface           Figure           SS               TT               FF
==================  ===============  ===============  ===============  ===============
DMRS input          setup / hold     120.2 / 191.2    59.9 / 148.7     27.1 / 128.4
pt_in               setup / hold     -86.6 / 213.1    -78.7 / 166.6    -72.2 / 140.8
Equalizer inputs    setup / hold     180.2 / 195.4    116.0 / 154.5    85.8 / 130.3
AXI4-Lite inputs    setup / hold     66.6 / 214.8     21.9 / 170.8     -0.9 / 143.9
scan_in             setup / hold     97.2 / 193.9     46.3 / 152.9     16.7 / 133.8
dmrs_ready          clock-to-output  429.5 - 506.6    305.9 - 354.7    235.6 - 270.4
pt_out              clock-to-output  399.2 - 660.3    286.7 - 459.7    223.9 - 345.8
Equalizer outputs   clock-to-output  404.4 - 703.6    288.9 - 486.0    224.0 - 362.7
AXI4-Lite outputs   clock-to-output  397.6 - 540.6    289.9 - 381.7    228.4 - 292.7
scan_out            clock-to-output  434.3 - 713.6    305.0 - 491.4    232.6 - 367.6
==================  ===============  ===============  ===============  ===============

W14's shift model at SS gives the same figures as its func model at SS.
Against the full final DEF under the same constraints
(`Using the timing models`_), the models' largest gap is 1.2 ps at SS, on
the equalizer inputs' hold, and 2.6 ps at FF, on the equalizer inputs'
setup, both on the pessimistic side. The largest gap on the optimistic
side is 0.1 ps at both corners. A BUFx2 on the clock port makes the latest
output 17.1 ps later at SS and 7.7 ps later at FF.

Views
-----

``make OUTLINE=wide views`` builds the derivative's views, named and made as
the release's (`Hand-off views`_), into ``build/lielupe_ce-wide/views``. The
LEF abstract, the timing models, the SDC views and the spare map are kept in
``views/lielupe_ce-wide``. The spare map lists 754 spare cells in 58
clusters. The kept views are those of layout W14, which the rebuilt checks
of S2 and S4 found equal to their own. The derivative's ECO variant is
built by ``make OUTLINE=wide metal-eco`` into ``build/lielupe_ce-wide/eco``
from a patch written against the derivative's netlist
(``eco/wide_axi_reset_valid.eco``, the fix of release 1.6), and signed off
with ``signoff/lielupe_ce_wide_eco.toml``.

