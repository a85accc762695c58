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

Clocks
======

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
therefore balance the two clock pins to each other. The Liberty view of each
corner gives the insertion delay from each clock pin. The AXI4-Lite ports are
timed against cfg_clk, and every other functional port against core_clk.

In the scan shift mode both clocks run at 100 MHz with scan_en high.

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
configuration. It has no reset and no enable. pt_out keeps pt_in's bit order
and leaves the east edge at the same heights as pt_in enters the west edge.
The equalizer must account for these two cycles in its element timing.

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

Physical view
=============

The block is a rectangle of about 200 um by 190 um, settled from the first
synthesis at 53% starting utilization. The pins lie on three edges as listed
in the table below.

=====  ============================================  ====
Edge   Interfaces                                    Pins
=====  ============================================  ====
West   DMRS input, pass-through entry (pt_in)         279
East   equalizer port, pass-through exit (pt_out)     300
North  AXI4-Lite, clocks, resets, scan                143
South  none (SRAM row)                                  0
=====  ============================================  ====

pt_in and pt_out lie in the southern 84 um of their edges, beside the SRAM
row, on M6. The DMRS and equalizer pins lie above them on M4, and the north
pins on M5. core_clk enters at the middle of the north edge. The die adds a
margin of 2.16 um around the core on every side.

Signals use M1 to M7 inside the block. M8 and M9 carry only the power mesh,
and the supply pins VDD and VSS are the block's M9 straps. The chip connects
its grid to these straps. The block holds static IR drop within 3% per rail
with each SRAM counted at 3.5 mW while accessed, measured from its M9 pins.
The chip's own drop to those pins adds to it and needs its own share of the
chip's supply budget.

The boundary timing assumes the external delays listed in the table below,
which the specification gives.

=================  ===============  =========================
Interface          Clock            Input and output delay
=================  ===============  =========================
DMRS input         core_clk         410 ps
Pass-through       core_clk         510 ps
Equalizer port     core_clk         460 ps
AXI4-Lite          cfg_clk          1,120 ps
=================  ===============  =========================

Every output comes from a register, and every input meets a register within
a few cells of its pin. No path runs from an input port to an output port
through logic.

Scan
====

The block has sixteen scan chains, fifteen on core_clk and one on cfg_clk,
from scan_in[15:0] to scan_out[15:0]. In the shift mode scan_en is 1 and
both clocks run at 100 MHz. Every flop is an SDFH scan flop, whose QN output
inverts the data along the chain, and the pattern generator must take the
inversion from the netlist. scan_en must be 0 in the functional mode, and
scan_out must not be used there.

Hand-off views
==============

The hand-off consists of the views listed in the table below, built from the
signed-off database by the repository's Makefile.

=================  ==========================================================
View               Content
=================  ==========================================================
GDS                layout of the signed-off database, SRAM macros merged
LEF                abstract with pins, M1 to M7 obstructions and M9 supply pins
Liberty            timing model of the block, one per corner (SS and FF)
Netlist            gate-level Verilog of the signed-off database
SPEF               extracted parasitics, one per corner
SDC                constraints of the functional and shift modes
=================  ==========================================================

The specification, the C reference model and the testbench come with them.
The SRAM macro has only a typical Liberty view, so every timing and power
figure that rests on it is an estimate.
