..
   plan.rst
   Specification with floorplan, clocking and budgets

===============
Lielupe-CE plan
===============

.. sectnum::

Design
======

Lielupe-CE estimates the DMRS channel and the interference-plus-noise
covariance of one 100 MHz NR carrier (273 RBs at 30 kHz, four receive
antennas, up to four layers). For every RB it writes a 512-bit record that
holds the whitened channel and the inverse Cholesky factor of the regularized
covariance, and the equalizer reads that record over its own port.

The block is one hard macro named ``lielupe_ce`` on ASAP7, closed at
983.04 MHz at SS, 0.63 V, 100 C with OCV. It holds about 50,000 placed cells
(the specification's estimate, see `Size`_) and eight fakeram_256x128
SRAMs. The design is flat, so the sign-off configuration has one level and
flat timing is the level's own timing. Results are bit-exact to the C
reference model, which defines every format, rounding point and order of
summation.

Data moves west to east. DMRS elements enter from the FFT on the west edge,
the LS and covariance units work on one RB at a time, the tracker keeps
per-RB covariance in three SRAMs, the solve engine factors it, and the weight
buffer's five SRAMs are read by the equalizer on the east edge. A 148-bit
data-element bus passes straight through the block from west to east in two
register stages.

What is seen at the ports and registers is specified in *Lielupe-CE
interface*. What chip integration needs is in *Lielupe-CE integration notes*.

Clocks and modes
================

The block has two clocks from one source, listed in the table below. Their
rising edges coincide at every second core_clk edge, and every path between
them is timed as a synchronous path.

============  ============  ==========  ========  ==============================================
Clock         Port          Frequency   Period    Used by
============  ============  ==========  ========  ==============================================
core_clk      core_clk      983.04 MHz  1.017 ns  data path, SRAMs, pass-through
cfg_clk       cfg_clk       491.52 MHz  2.034 ns  AXI4-Lite slave and configuration registers
============  ============  ==========  ========  ==============================================

The SDC creates both clocks on their ports with zero-phase waveforms and no
clock groups, and the sign-off configuration lists them as related clocks.
Only registered levels cross between them. Configuration values are copied by
the core at a start-of-symbol beat, and status counters are sampled by the
cfg_clk side. No pulse, toggle or handshake crosses, so no behaviour depends
on the phase of cfg_clk or on the history of the other domain.

The sign-off modes are ``func`` and ``shift``. In ``func`` scan_en is held at
0 by case analysis. In ``shift`` scan_en is 1 and both clocks run at 100 MHz
(10 ns) as scan clocks.

Resets
======

Each clock has its own active-low reset, core_rst_n and cfg_rst_n. Each is
synchronized into its domain by a three-stage synchronizer behind the
``reset_sync`` wrapper. The first stage samples the raw reset as data,
because no ASAP7 scan flop has an asynchronous reset, and it can be
metastable. The second stage (early_rst_n) clears the ready outputs
(dmrs_ready, eq_req_ready, s_axi_awready, s_axi_wready, s_axi_arready), and
the third stage (rst_n) is the domain reset. Every other register resets
synchronously from rst_n or has no reset. In the ECO variants, s_axi_bvalid
and s_axi_rvalid are also gated by the cfg_rst_n pin itself, through gates
and no register, so that they are low whenever cfg_rst_n is low.

The ready registers take early_rst_n, which changes exactly one cycle ahead of
rst_n on both edges of the reset. A ready output is therefore low at every
clock edge at which the logic behind it samples its reset. The last transfer
before a reset and the first after it are accepted at edges at which that
logic runs. The cycle-by-cycle rule at the ports is given in *Lielupe-CE
interface*.

The minimum reset lengths are listed in the table below.

==========  ===============================  ===========================
Reset       Minimum low time                 Domain reset asserted for
==========  ===============================  ===========================
core_rst_n  8 core_clk cycles (8.14 ns)      at least 6 core_clk cycles
cfg_rst_n   4 cfg_clk cycles (8.14 ns)       at least 2 cfg_clk cycles
==========  ===============================  ===========================

A reset held for L cycles is sampled low at L consecutive edges of its clock.
The first and the last of these samples can be metastable, so at least L - 2
clean low samples pass through the synchronizer and the domain reset stays
asserted for at least that many cycles. One cycle clears every register with
a synchronous reset, and the rest is margin.

A reset of one domain alone has the effects listed below. The other domain
keeps running in both cases.

* core_rst_n clears the open symbol, the RB buffer, the LS, covariance and
  tracker pipelines, the solve engine's grid and pipelines, the weight
  buffer's write queue and the status counters. Data registers, the solve
  engine's register file and the SRAMs keep their contents. DMRS elements
  accepted before the reset are discarded with their symbol, and RBs in flight
  write no record and give no eq_rec_valid strobe. An equalizer read accepted
  before eq_req_ready fell is still answered with its fixed latency, because
  the response pipeline and the SRAM read register drain without reset. The first symbol after
  the reset restarts tracking, so no RB blends with covariance from before the
  reset.
* cfg_rst_n returns the AXI4-Lite slave and every configuration register to
  its reset value. A transaction in flight ends without a response, because
  this reset is the interface's own and the fabric is reset with it. The core
  copies the reset values at its next start-of-symbol beat. Tracking then
  restarts only if the copied NUM_RB differs from the one in use (the reset
  value is 273). Status counters live in the core domain and keep counting.

The pass-through bus has no reset and is not affected by either reset.

Ports
=====

Ports are grouped by interface, and each interface lies on one edge. The
table below gives the pin count of each group and its input and output delay
in ``func``.

=====  ==================  ====  ======================================
Edge   Interface           Pins  Budget (func)
=====  ==================  ====  ======================================
West   DMRS input           131  410 ps in and out, core_clk
West   Pass-through entry   148  510 ps in, core_clk
East   Equalizer port       152  460 ps in and out, core_clk
East   Pass-through exit    148  510 ps out, core_clk
North  AXI4-Lite            106  1,120 ps in and out, cfg_clk
North  Clocks and resets      4  none
North  Scan                  33  set in the shift SDC
=====  ==================  ====  ======================================

The west edge carries 279 pins, the east edge 300 and the north edge 143, or
722 in all. The south edge carries none, because the SRAM row stands on it.
Every output is driven from a register, except s_axi_bvalid and
s_axi_rvalid, which the cfg_rst_n pin also gates in the ECO variants
(`Resets`_), and no other path runs from an input port to an output port
through logic. The scan ports stand in the RTL with
scan_out tied low and are rewired when the chains are stitched.

Data path
=========

The data path is a chain of units, each a module of its own, with the RB as
the unit of work. The table below names them.

================  ==============================  =====================================================================
Unit              Modules                         Work per RB
================  ==============================  =====================================================================
DMRS input        dmrs_in, gold_seq               parses the start-of-symbol beat, seeds x2 from c_init and jumps 1,600 steps with a fixed GF(2) matrix, then advances 12 bits per RB
LS unit           ls_unit                         descrambles type-1 DMRS, despreads the length-2 frequency OCC of both CDM groups and averages three pairs per port, giving H (4 antennas by 4 ports)
RB buffer         rb_buffer                       a 16-entry ring of descrambled elements (16 x 136 bits), so that the next RB enters while the current one is read
Covariance unit   cov_unit                        forms each element's residual against H for the active ports, rounds it to 12 bits and accumulates the 4x4 Hermitian outer product (16 real sums) with eight 12x12 multipliers, one element every 4 cycles
Tracker           tracker                         reads the RB's old covariance, blends it with forgetting weight 2^-k, renormalizes to a shared exponent, writes it back, and passes the regularized covariance to the solve engine
Solve engine      solve_engine, solve_seq,        Cholesky factor, its inverse, and the whitened channel G = L^-1 H, packed into the 512-bit record
                  solve_regfile, solve_lane,
                  isqrt_unit, solve_record,
                  solve_field_round
Weight buffer     weight_buffer                   writes the record as four words and serves the equalizer's reads
Configuration     cfg_regs                        AXI4-Lite slave, configuration and status registers
Pass-through      pass_through                    two register stages with no reset, no enable and no clock gate
================  ==============================  =====================================================================

The modules dmrs_in, gold_seq, ls_unit, rb_buffer, cov_unit and tracker form
the front end under front_end. The solve engine's program is the generated
package solve_program_pkg.

Each RB carries the configuration that was copied at its own symbol's
start-of-symbol beat through the whole pipeline. This covers the port mask,
the forgetting shift, the diagonal load, the shrinkage shift, the output
scaling and the restart decision. RBs still in flight when the next symbol
starts therefore finish with their own symbol's settings.

An element enters the RB buffer only when an entry is free. dmrs_ready keeps
the accepted elements that the covariance unit has not yet read at 14 or
fewer, counted in the input port register, the LS unit's input register and
the ring. The input is therefore throttled to the covariance unit's rate of
one RB every 48 cycles, and the limit bounds how early an RB's last element
can be accepted ahead of its covariance pass (see `Latency and throughput`_).
H moves through three registers. These are the LS result register, the
register that the covariance unit reads during its pass, and the tracker's
job register, which holds R and H until the solve engine takes the job. An
assertion checks that the job is taken before the next covariance pass ends,
so one job register is enough.

A start-of-symbol beat before the last element of a symbol aborts it. The RB
being received is dropped, its buffer entries are freed, and the LS
accumulators and the element counter are cleared. RBs already complete finish
normally. The tracker state and the records of the dropped RB and of later RBs
keep their values. The chapters *Lielupe-CE front end*, *Lielupe-CE solve
engine*, *Lielupe-CE equalizer port* and *Lielupe-CE registers* give the
cycle-level behaviour of each unit.

Memories
========

All eight memories are fakeram_256x128 macros (16.72 um by 84 um, single
port, 128-bit words, pins on one long edge on M4), each behind the
``sram_256x128`` wrapper. The wrapper registers the request beside the macro
pins and registers the read data before any arithmetic, so a request
presented in cycle t returns its data in cycle t + 3, and the read data holds
the last word read. The blend adders and the register file therefore see a
register, not the macro's 240 ps clock-to-output and the wire.

The table below gives the contents and address mapping.

====================  ========================================  ================================================
Instances             Content                                   Mapping
====================  ========================================  ================================================
u_track_sram[0..2]    covariance, two words per RB (546 words)  word w = 2 x rb + j, SRAM w[9:8], address w[7:0]
u_weight_sram[0..4]   records, four words per RB (1,092 words)  word w = 4 x rb + j, SRAM w[10:8], address w[7:0]
====================  ========================================  ================================================

The four words of a record lie in one SRAM. The only Liberty view of the
macro is typical, so sign-off applies a 10% derate to it, and every figure
that rests on the macro's timing or power is an estimate.

In the weight buffer an equalizer read wins the SRAM. A word write that has
waited 4 cycles holds eq_req_ready low for one cycle and is written then, so
a word write never waits more than 4 cycles and the equalizer's accepted
reads keep their fixed latency.

Solve engine
============

The solve engine has N_LANES complex multiply-accumulate lanes (a parameter
of 1 to 3, planned 2). A lane multiplies two 18-bit complex operands with
four 18x18 multipliers in two pipeline stages, rounds half up and saturates
each product to 18 bits, and accumulates. Operands are read into registers in
their own cycle, so no register file mux feeds a multiplier in the same
cycle. A dependent lane operation takes 5 cycles (read, two multiply stages
with rounding and saturation, accumulate, write).

The shared register file holds three RB contexts of 32 complex entries, which
are R and its factor with the inverse diagonal, the inverse factor's
off-diagonal, and H then G. It is 96 x 36 bits of flip-flops behind
per-entry clock gates, with two read ports and one write port per lane, one
read and one write port for the inverse square root, and a load port that
writes a whole context at once.

The inverse square root normalizes its input by an even shift, looks up a
64-entry seed and runs two Newton steps y(3 - d y^2)/2 on its own two-stage
18-bit multiplier, about 17 cycles in all. Column j of the Cholesky factor
waits on the inverse square root of its diagonal, so one RB's dependent chain
is four inverse square roots, six dependent lane operations and a tail of
about 12 cycles. One RB needs the inverse square root for 4 x 17 = 68
cycles, which a unit with a single operation in flight cannot give within a
48-cycle grid. isqrt_unit therefore has two threads. Two operations in
flight start an odd number of cycles apart, so that they use the multiplier
on opposite cycles.

A fixed program, one instruction per lane per cycle, overlaps three RBs on a
48-cycle grid and restarts its grid at the next RB's arrival when no RB is in
flight. The whole job, R and H, is written into a free context in the cycle
of its acceptance. The record packer captures the inverse factor and G from
the lane and inverse square root write ports, so a context is held for less
than 144 cycles. The program is a table
derived by a committed script from the operation list and the lane latencies
for the chosen N_LANES. The script keeps the model's order of every sum and
checks, for every cycle, port use, inverse square root occupancy and the
lifetime of every entry across the three contexts. With two lanes the program
uses 78 of the 96 lane slots of each 48-cycle window. One lane has only 48
slots and cannot meet 48 cycles per RB, so N_LANES is 2 or 3. The program
table, the number formats and the record layout are given in the chapter
*Lielupe-CE solve engine*.

Configuration and status
========================

Configuration registers live in the cfg_clk domain and are copied into
core_clk shadow registers at each start-of-symbol beat, so a write takes
effect at the next symbol. All of them are levels. Tracking restarts at a
start-of-symbol beat when CLEAR is set, when the copied NUM_RB differs from
the one in use, or at the first symbol after a core reset. A restarted symbol
writes every RB without blending, and the restart stays pending until a
symbol completes. Status registers count symbols, records, aborted symbols,
elements without a symbol, bad equalizer addresses and RBs with a saturated
product. The register map is given in *Lielupe-CE interface* and the fields
in the chapter *Lielupe-CE registers*.

Latency and throughput
======================

Two lanes complete one RB every 48 cycles. A sustained 273-RB symbol
therefore takes 273 x 48 = 13,104 cycles plus the pipeline fill, about
13,300 cycles in all. The equalizer consumes one RB every 128 cycles
(273 x 128 = 34,944 cycles a symbol), so the block stays ahead of it.

The latency runs from the acceptance of an RB's last DMRS element to its
eq_rec_valid strobe, without contention at the weight buffer. Its worst case
combines two waits. The first is the wait for the covariance unit. In a
sustained stream the last element of an RB can be accepted up to 19 cycles
before the covariance pass of that RB can start, because the pass of the
previous RB still runs. The LS completion step therefore takes 4 to 19
cycles. The second is the wait for the solve program's next 48-cycle window,
0 to 47 cycles, for an RB that arrives off the grid while other RBs are in
flight. A 16-cycle gap in dmrs_valid in mid-symbol followed by sustained
input meets both. The budget is given in the table below.

=======================================================================  ==========
Step                                                                     Cycles
=======================================================================  ==========
LS completion, wait for the covariance unit and transfer of H            4 to 19
Covariance over 12 elements, with pipeline                               54
Tracker blend, normalization and regularization                          8
Wait for the next program window                                         0 to 47
Solve                                                                    120
Four word writes                                                         6
Total                                                                    192 to 254
=======================================================================  ==========

The tracker reads the old covariance during the covariance pass, and the
record fields are captured as the lanes produce them, so neither adds a step.
The front end offers the job 65 cycles after the last element without a
wait for the covariance unit and at most 72 cycles under sustained input,
against 66 to 81 cycles in the budget for the first three steps, as the
chapter *Lielupe-CE front end* reports from its unit check. The solve
engine's program takes 118 cycles from the job's acceptance to
record_valid, and the weight buffer strobes the record 5 cycles after it,
against 120 and 6 in the budget.

The specification's limit is 256 cycles, so 2 cycles remain in the worst
case. The limit of 14 accepted but unread elements is what holds the first
step at 19 cycles. Each further element accepted ahead of the pass would add
4 cycles, and one element held outside the ring would give 258.

An RB that arrives at an idle block has a shorter limit. When its last
element is accepted after every earlier RB has given its eq_rec_valid
strobe, the covariance unit is free and the solve program restarts its grid
at the job's acceptance, so neither wait applies. Its latency is then at
most 192 cycles, the lowest total of the budget. The front end offers its
job 65 cycles after the last element, the program takes 118 cycles and the
strobe follows 5 cycles later, so such an RB takes 188 cycles and 4 cycles
remain. A grid that did not restart would add up to 47 cycles and stay
hidden under the 256-cycle limit, which is why the tighter limit is given.

A word write that meets equalizer reads of its SRAM waits at most 4 cycles,
so the strobe of a record can come at most 16 cycles later than without
contention, and that contention lies outside the limit.

The testbench measures the worst RB of a sustained symbol, of a symbol with
a one-cycle gap in dmrs_valid, of a symbol with a 16-cycle gap followed by
sustained input, and of RBs arriving every 129 and every 145 cycles, with no
equalizer traffic. It holds every uncontended RB that arrives at an idle
block to the 192-cycle limit in every run. rb_cycles is the number of cycles
from the first to the last eq_rec_valid of a sustained 273-RB symbol, divided
by 272 and rounded up. The table below gives the figures with the runs that
print them, as measured on the current RTL.

==================  =============  ================  ========
Figure              Run            Budget or limit   Measured
==================  =============  ================  ========
rb_cycles           test=workload  48                48
latency_cycles      test=latency   256               242
idle_latency        every run      192               188
==================  =============  ================  ========

The latency run includes the 16-cycle gap case and the worst pattern that a
sweep of gap lengths, gap positions and RB spacings found, an 11-cycle gap
before element 11 of an RB. It gives 242 cycles, 12 below the budgeted worst
case of 254. This equals 72 + 47 + 118 + 5, the sum of the longest measured
time of each part, and the 12 cycles are the budget's margin over the front
end (81 against 72), the solve (120 against 118) and the writes (6 against
5). The sweep is not a proof of the worst case.

Timing budgets
==============

Every port budget is the period less the setup uncertainty of 30 ps and the
external delay. The table below gives the time left inside the block from an
input port to its first register, or from the last register to an output
port.

==================  ========  ==============  =====================================
Interface           Period    External delay  Left inside the block
==================  ========  ==============  =====================================
DMRS input          1,017 ps  410 ps          1,017 - 30 - 410 = 577 ps
Pass-through        1,017 ps  510 ps          1,017 - 30 - 510 = 477 ps
Equalizer port      1,017 ps  460 ps          1,017 - 30 - 460 = 527 ps
AXI4-Lite           2,034 ps  1,120 ps        2,034 - 30 - 1,120 = 884 ps
==================  ========  ==============  =====================================

Every port therefore meets a register within a few cells of its pin, and the
registers on port paths arrive within 30 ps of the mean clock arrival at
every corner. A path between core_clk and cfg_clk has one core_clk period,
because the cfg_clk edges coincide with every second core_clk edge.

Inside the block a stage has 1,017 - 30 = 987 ps. An RVT scan flop's
clock-to-output and setup at SS leave about 805 ps of it, and an LVT flop's
about 840 ps, so a stage is budgeted at about 800 ps of logic and wire at SS
with OCV. That is half of a rounded 18x18 multiplication, one register file
read, or one SRAM access. Flip-flops are RVT or LVT, because about 13,000
SLVT flops would take most of the SLVT allowance of the Vt mix. Hold is
closed at FF with 8 ps of uncertainty, and each SRAM input needs about 50 ps
of hold.

Floorplan
=========

The core is 199.80 um wide and 228.69 um tall. The eight SRAMs form one row
along the south edge, flush with the core edge, in unrotated or mirrored
orientation only. They stand in four pairs whose pin edges face a shared
channel that holds their interface registers, and the pairs abut back to
back. A column at each end of the row holds the pass-through stages. The row
is laid out from west to east as listed in the table below.

==============  ===================================  ========  =========
Position        Content                              Width     Subtotal
==============  ===================================  ========  =========
West column     pass-through stage 1                 15 um     15.00 um
Pair 1          u_track_sram[0], channel,            42.44 um  57.44 um
                u_track_sram[1]
Pair 2          u_track_sram[2], channel,            42.44 um  99.88 um
                u_weight_sram[0]
Pair 3          u_weight_sram[1], channel,           42.44 um  142.32 um
                u_weight_sram[2]
Pair 4          u_weight_sram[3], channel,           42.44 um  184.76 um
                u_weight_sram[4]
East column     pass-through stage 2                 15 um     199.76 um
==============  ===================================  ========  =========

Each pair is 2 x 16.72 + 9 = 42.44 um. The row takes
8 x 16.72 + 4 x 9 + 2 x 15 = 199.76 um, which sets the core width at
200 um. The macro pins sit on the west long edge in the unrotated
orientation, so the western SRAM of each pair is mirrored to face its
channel. A channel holds the request and read data registers of two SRAMs,
2 x (138 + 128) = 532 flops or about 194 um² of SDFHx1, plus the hold
buffers on their 276 inputs, about 30% of its 9 x 84 = 756 um².

The core height follows from the utilization of the first synthesis of the
frozen RTL. Its cells take 12,979.2 um² with every plain flop counted at the
area of its scan twin, and the eight macros take 8 x 16.72 x 84 =
11,235.8 um². At the 53% starting utilization (cells and macros over the
core) the core needs 24,215.0 / 0.53 = 45,688.7 um², and over the row's
width that is 228.67 um, which rounds up to 847 rows of 0.27 um, or
228.69 um. The row of 199.76 um rounds up to the 0.054 um site grid at
199.80 um. The core is therefore 199.80 x 228.69 um (45,692 um², aspect ratio
228.69 / 199.80 = 1.145, inside the specification's 1.0 to 1.3), and a margin
of 2.16 um on each side gives a die of 204.12 x 233.01 um, or 47,562 um².

This outline is frozen with the RTL. The floorplan settings hold it as
numbers, and the floorplan stage reports how far the current netlist lies
from the 53% target without changing it. The floorplan check holds the placed
design to the frozen core and to a die of at most 47,563 um². The first
estimate of the plan, a core of 200 x 190 um at aspect ratio 1.05, rested on
the size estimate, which synthesis exceeded (see `Size`_).

The SRAM row is 84 um tall and leaves a logic band of 144.69 um above it. The
band follows the data flow. The DMRS input, Gold sequence, LS unit, RB buffer
and covariance unit lie in the west third, the tracker control above its SRAM
channels, the solve engine at the centre, and the record packing and
equalizer port in the east third. The AXI4-Lite slave, the configuration
registers and the reset synchronizers lie along the north edge.

The pins are placed as listed in the table below, with the room each pin has
along its edge.

=====  ===================  ====  ===========================  ============
Edge   Group                Pins  Span                         Per pin
=====  ===================  ====  ===========================  ============
West   pt_in                 148  macro band, 84 um            0.57 um
West   DMRS input            131  logic band, 144.7 um         1.10 um
East   pt_out                148  macro band, 84 um            0.57 um
East   Equalizer port        152  logic band, 144.7 um         0.95 um
North  AXI4-Lite, clocks,    143  whole edge, 200 um           1.40 um
       resets and scan
=====  ===================  ====  ===========================  ============

pt_out leaves at the same heights as pt_in in the same bit order. The bus
crosses over the macros on M6, which the macros leave free (they block M1 to
M4), so it stays out of the logic band. On M6 at 64 nm pitch the 84 um band
offers 1,312 tracks, about 6% of which lie under the M6 power straps (a pair
0.672 um wide every 10.8 um), and the bus takes 148 of the rest. The DMRS and
equalizer pins sit on M4, the pass-through pins on M6 and the north pins on
M5. The channels and the
columns are the only placement sites in the macro band, so any repeater on
the bus is placed there.

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps (M5 over the SRAMs to reach their M4 supply pins), M7 straps every
21.6 um that join M6 to the mesh, and an M8 and M9 mesh that carries nothing
else. The M7 straps replace a via stack from M5 to M8, whose M6 landings were
wider than M6 allows. The block's supply pins are its M9 straps.
Static IR drop stays within 3% per rail (18.9 mV at 0.63 V) with each SRAM
counted at 3.5 mW while accessed, so the eight SRAMs draw at most 28 mW, or
44 mA.

core_clk enters at the middle of the north edge. Its tree is described in
`Clock tree`_.

Clock tree
==========

Structure
---------

core_clk enters at the middle of the north edge and drives a root buffer
and a trunk buffer, both BUFx12f, from which the tree builder fans out to
leaf clusters of at most 24 registers within 40 um. The tree builder sees
every register, free or behind any of the design's clock gates, and builds
one tree balanced over all of them under a skew limit of 15 ps. Without a
limit it spends skew on setup paths, which in release 1.2 left port
registers up to 26 ps from the mean. Clock wires run on M4 to M7 and are
estimated with M5's values.

The eight SRAM clock pins are not sinks of that tree. The tree builder
would put the macros on an early tree of their own, so each SRAM's gate
waits outside with its net to the macro intact until the register tree
stands. The gates then form a designed branch, described below.

cfg_clk has a tree of its own, whose root gets delay buffers until its mean
arrival at the registers meets core_clk's at SS within 10 ps, because paths
between the clocks see both trees.

SRAM clock branch
-----------------

Each SRAM's gate is resized to ICGx3 and set beside the macro's clock pin.
The eight gates hang from one BUFx12f driver of their own, which takes its
clock from a tree net beside that net's pin nearest the gates. The net that
feeds the driver may carry at most 20% more load than the mean of its
sibling nets, those driven from the same net above it, and the tree stage
stops otherwise. Release 1.1 hung the gates themselves on one tree net, whose
load grew to 49.2 fF against 20.6 fF on its sibling, and every register
below it came one slow stage late. A feed without siblings, such as the
trunk, drives every register and so moves none against another, and is
held to 20% over its own load before the driver instead.

The macro clock's offset from the register mean is set by the SRAM's 50 ps
input hold and 50 ps setup and by its read data paths. Each picosecond by
which the macro clock comes earlier adds a picosecond of hold to the paths
into the SRAM and takes one from the paths out of it, and the reverse for
setup. The final database of release 1.2 (R9) gave the slacks below at the
offset it had, timed one corner a session on its final extraction. Offsets
here and in the clock report take each latency halfway between its early
and late arrival, as sign-off reads it.

======  ========  ===========  ===========  ===========  ===========
Corner  Offset    Input hold   Read hold    Input setup  Read setup
======  ========  ===========  ===========  ===========  ===========
SS      61.4 ps   +80.3 ps     +68.8 ps     +602.4 ps    +743.3 ps
FF      42.7 ps   +20.1 ps     +115.8 ps    not binding  not binding
======  ========  ===========  ===========  ===========  ===========

The worst input is a write data register of u_track_sram[2] into its
wd_in pin, and the worst read path runs from rd_out to the read data bank.
Keeping every hold at the flow's 14 ps margin (`Flow margins`_) without a
hold buffer bounds the offset from below by the input hold and from above
by the read hold. Setup, at the 25 ps margin, binds only far outside these
bounds, which are given below.

======  ============================  ============================
Corner  Least offset                  Greatest offset
======  ============================  ============================
SS      61.4 - (80.3 - 14) = -4.9     61.4 + (68.8 - 14) = 116.2
FF      42.7 - (20.1 - 14) = 36.6     42.7 + (115.8 - 14) = 144.5
======  ============================  ============================

FF binds. The target there is 50 ps, met within 10 ps, which keeps the
offset at least 3 ps above its least value for the difference between the
tree stage's estimate and the final extraction. At SS the offset must lie
from 5 to 106 ps, 10 ps inside its bounds. A single SS target would not
serve, since the branch's ratio of slow to fast delay depends on the
flavour of its gates and the length of its wire, and ranged from 1.5 to 2.3
over the tree stage's trials. The tree stage tries each tap depth from two
to six buffers below the clock port, a BUFx12f or BUFx6f driver in RVT or
LVT and RVT or LVT gates, and keeps the set nearest the FF target that
meets the SS window and the feed's load rule. The records bound the offset from both sides as well. The macro clock
at the mean (release 1.0) put 749 SRAM inputs under the margin at the tree
stage, and a gate three levels up (layout L13) put 489 functional endpoints
under it instead.

Register classes
----------------

The project's clock report and the tree stage give the mean arrival of each
class of register against the mean over all core_clk registers: the free
registers, the registers behind each group of clock gates (gates grouped by
name without their indices), pass-through stage 1 and stage 2, the SRAM
clock pins and the cfg_clk registers. Every register class lies within
10 ps of the mean at SS. A group of gates whose registers come more than
10 ps early gets one delay buffer ahead of each gate, the fastest that
brings it within the limit. The SRAM clock pins are the one deliberate
offset, for the reasons above.

Every register on a port path lies within 15 ps of the mean clock arrival
at SS, TT and FF, the target that the clock report checks, within the
30 ps that the port budgets allow.

Flow margins
------------

Sign-off must give at least +21.0 ps of setup at SS and +7.9 ps of hold at
FF in func mode, the figures of release 1.1. The flow's margins are these
figures plus the gap between the flow's final timing and sign-off's. The
gap was measured on layout L18 (see *Release 1.3 clock tree and port
timing*), whose flow times each corner in a session of its own and reads
the constraints after the extraction, as sign-off does.

============  ==========  ==========  =====  ==============  ==========
Check         Flow, L18   Sign-off    Gap    Target          Margin
============  ==========  ==========  =====  ==============  ==========
Setup, SS     +25.0 ps    +24.9 ps    -0.1   +21.0 ps        25 ps
Hold, FF      +12.2 ps    +7.7 ps     -4.5   +7.9 ps         14 ps
============  ==========  ==========  =====  ==============  ==========

Setup also read 0.4 ps below the flow in R9. The setup margin is therefore
21.0 + 0.4 = 21.4 ps rounded up to 25 ps, and the hold margin
7.9 + 4.5 = 12.4 ps rounded up to 14 ps, where release 1.2 kept 15 and
10 ps. Setup repair at the tree and global route stages aims at 25 ps, the
routed ECO repairs where setup falls below 25 ps or hold below 14 ps, and
Vt recovery keeps 25 ps of setup and 14 ps of hold, or what the routed
design had where that is less. The hold gap comes from the two
extractions. On the worst pass-through input sign-off's extraction gave the
input buffer's net 7.7 fF against the flow's 9.6 fF, so its data arrived
4.6 ps sooner, and its clock to pass-through stage 1, whose branch runs
long wires through the macro band, 5.5 ps later.

Scan and Vt mix
===============

Every flip-flop is a scan flop (SDFH, whose QN output inverts the chain).
Sixteen chains are stitched by location after the first global placement.
Fifteen are on core_clk and balanced to within 10%, and one is on cfg_clk,
because the cfg_clk domain holds about 350 flops against about 780 per
chain. No chain ends on a synchronizer's first stage. Clock gates are ICG
cells behind the ``clock_gate`` wrapper with their SE pin on scan_en.

Synthesis may use SLVT, LVT and RVT cells, and no SRAM-flavour cells. After
first closure a recovery stage on the routed database swaps cells to slower
flavours by slack, until SLVT is at most 28% of cells and RVT at least 30%,
with setup and hold still met at SS and FF. The run records give the Vt
counts and TT leakage before and after recovery.

Spare cells
===========

From release 1.2 the base layers carry spare cells, so that a functional fix
after tape-out needs new metal and via masks only. They stand in clusters,
one at the centre of each cell of a grid of 8 columns and 6 rows over the
logic band, and three in each channel and end column beside the SRAMs, 66
clusters in all. The band grid is 24.98 um by 24.12 um and the channel rows
are 28 um apart, so every register lies within 20 um of a cluster. The
spare report of sign-off run R9 found the farthest at 17.3 um.

The kinds follow the functions that the synthesized netlist of release 1.1
uses most, counted without drive strength and flavour in the table below.

===========================  ======  ========================================
Function                     Cells   In a cluster
===========================  ======  ========================================
Flip-flop                    18,200  2 SDFHx1
Inverter                     12,507  2 INVx2
OA332, AO32, AO332, AO21     14,719  as AOI22x1 and OAI22x1 with an inverter
Full adder                    3,620  none, rebuilt from XOR2 and AOI22
OR2 and NOR2                  6,001  OR2x2, NOR2x1
AND2 and NAND2                3,463  AND2x2, NAND2x1
XOR2 and XNOR2                2,243  XOR2x2
Buffer                          250  BUFx2
===========================  ======  ========================================

Each cluster also holds one TIELOx1, whose net ties every spare input of the
cluster low, the flops' clock, data, scan input and scan enable included.
Every spare output is open. A cluster is 13 cells and 1.764 um2, and the 66
clusters are 858 cells and 116.4 um2, 0.86% of the standard-cell area of
release 1.1. All spares are RVT, as the slack of a late fix does not
justify leakage before it.

The spares stage inserts the clusters after global placement. A cluster's
cells are fixed on free sites of the rows nearest its grid point, filling
3.5 um of a row centred on the point before the next row takes the rest, so
that the legalizer and the later stages settle the logic round them. Each name starts
with ``spare_`` and names its cluster, as in ``spare_b3_2_nand2_0``. The
combinational spares, the tie cells and the tie nets carry dont_touch, set
after their supply pins are joined, so that repair, Vt recovery and fill
leave them alone. The spare flops do not, because the clock tree builder
stops on a dont_touch flop, and their tied clock keeps them off the tree.
The scan stitch, the floorplan check and the scan shift check pass over
them and count them apart.

A metal-only ECO starts from the released final database and uses spares by
name. Its procedure is in *Lielupe-CE integration notes*, section on ECOs.

Size
====

The cell estimate below is for two lanes before the clock tree and repair
buffers.

==================================================================  =======
Unit                                                                Cells
==================================================================  =======
DMRS input, Gold sequence and LS unit with its result register        5,500
RB buffer                                                             4,000
Covariance unit with its H register                                   5,500
Tracker                                                               4,000
Solve engine                                                         30,700
Weight buffer and equalizer port                                      2,500
Configuration, pass-through, resets and clock gates                   2,300
Total                                                                54,500
==================================================================  =======

The solve engine's share is made up of the lanes (11,000), the register file
(16,000), the pending-H register (700), the inverse square root (1,500) and
the program (1,500). About 13,000 of the cells are flip-flops. Hold buffers
on the 8 x 138 = 1,104 SRAM inputs, the clock tree and repair add 10% to
20%, so the estimate is 60,000 to 65,000 placed cells against the
specification's estimate of about 50,000.

The first synthesis of the whole RTL (run s1 in the runs table) gave 75,019
cells, of which 18,200 are flip-flops. A hierarchical synthesis of the same
units, made only to share the count out, gave the figures below. The
planned size is corrected to them.

==================================================================  =======
Unit                                                                Cells
==================================================================  =======
DMRS input, Gold sequence and LS unit                                 8,747
RB buffer                                                             3,677
Covariance unit                                                      10,586
Tracker with its job register                                        15,735
Solve engine                                                         32,539
Weight buffer and equalizer port                                      2,575
SRAM wrappers (eight, with their input and read registers)            6,419
==================================================================  =======

The count is higher than planned for three reasons. Every flop of the kit
that has a scan twin has only an inverted output, and synthesis keeps every
register's value for the equivalence proof and the sign-off rtl check, so an
inverter follows a flop wherever a reader needs the true value. The count of
the 1.0 netlists finds 7,096 such inverters after synthesis and 6,457 in the
final netlist, not one behind each flop. After synthesis 3,449 of them drive
logic alone, 1,853 drive only another flop's D pin, 360 drive both, and
1,434 drive SRAM pins or output ports (1,104 of these are the 138 inputs of
each SRAM). The solve engine holds three contexts of record
fields (about 1,640 flops) that the plan did not count. The SRAM wrappers
register the inputs and the read data of every macro. N_LANES stays at 2,
because one lane cannot meet 48 cycles per RB and three lanes move the size
further from the specification's estimate. The sign-off size limit is 1.5
times the planned 100,000 cells.

Wide derivative
===============

Purpose and name
----------------

The derivative ``lielupe_ce-wide`` is the same block in an outline wider
than tall, for a chip that places the estimator in a short slot along its
west to east data path. It has the release's RTL, synthesized netlist,
ports, constraints, margins and targets, and its cell and module names stay
``lielupe_ce``. A chip takes one of the two outlines. The derivative's
layout settings are those of the release, replaced where the outline needs
it in ``flow/settings_wide.tcl``, and ``make OUTLINE=wide`` builds it in a
folder of its own. Release 1.3 stays as it was signed off.

Outline
-------

The outline is held to a core aspect ratio, width over height, of 1.28 to
1.30. The outline check and this plan measure the core, whose ratio lies a
little above the die's (a die ratio of 1.298 is a core ratio of 1.305).

The core is sized from the current netlist at the 53% starting
utilization, counted as in `Floorplan`_. Its cells take 12,602.8 um2 with
its 18,200 plain flops at the area of their scan twins, and the macros
take 11,235.8 um2, so the core needs 23,838.6 / 0.53 = 44,978.5 um2. At the
ratio of 1.29, the middle of the range, the height is 186.73 um, which
rounds up to 692 rows of 0.27 um, or 186.84 um. The width is then
44,978.5 / 186.84 = 240.73 um, which rounds up to 4,459 sites, or
240.786 um. The core is 240.786 x 186.84 um (44,988.5 um2, ratio 1.2887,
53.0%), and the margin of 2.16 um gives a die of 245.106 x 191.16 um, or
46,854.5 um2, under the goal of 47,563 um2.

The frozen count of the release (24,215.0 um2) would not serve. At this
ratio it needs 697 rows and 4,496 sites, a die of 47,570 um2, over the
goal. The current netlist is 376.4 um2 smaller than that count, 49 um2 of
it from the register file's write masks.

Macro row and channels
----------------------

The eight SRAMs keep the release's order, orientations and pairing along
the south edge. The row is laid out from west to east as listed in the
table below.

==============  ===================================  =========  ==========
Position        Content                              Width      Subtotal
==============  ===================================  =========  ==========
West column     pass-through stage 1                 14.96 um   14.96 um
Pair 1          u_track_sram[0], channel,            52.72 um   67.68 um
                u_track_sram[1]
Pair 2          u_track_sram[2], channel,            52.72 um   120.39 um
                u_weight_sram[0]
Pair 3          u_weight_sram[1], channel,           52.72 um   173.11 um
                u_weight_sram[2]
Pair 4          u_weight_sram[3], channel,           52.72 um   225.83 um
                u_weight_sram[4]
East column     pass-through stage 2                 14.96 um   240.79 um
==============  ===================================  =========  ==========

The row of the release leaves 41.0 um of the wider core spare. It all goes
to the four channels, which grow from 9 to 19.278 um (357 sites). The end
columns keep the release's width. Their 148 pass-through registers take
about 54 um2 of a column's 1,260 um2, and the release's final layout shows
them mostly empty. The pass-through bus crosses the macro band on M6 over
the macros, so a wider end column would shorten none of its wires. The
channels hold the interface registers of their two SRAMs and the hold
buffers of their 276 inputs, and the logic band is 41.85 um lower than the
release's, so the logic that the band no longer holds is best placed
beside the SRAMs it feeds. A channel of 19.278 um also stays within the
28.6 um that one column of spare clusters covers (`Spare grid`_).

Logic band
----------

The band is 102.84 um tall and 240.786 um wide, 24,762 um2 against the
release's 28,909 um2. The units keep the release's order from west to east.
In layout W5 (see *Release 1.4 wide derivative*) the DMRS input, LS unit,
RB buffer and covariance unit lie in the west half, the tracker above its
three SRAM channels, the register file at the centre, and the lanes, the
record, the inverse square root unit and the weight buffer in the east
third, above the weight SRAMs. The configuration registers lie along the
north edge.

Pins
----

The release's pins cannot be kept in the new outline, so the floorplan
stage places every pin afresh. pt_in, pt_out and core_clk keep the places
of release 1.4. Every other pin belongs to a group of the pin plan
(``pin_plan`` in the derivative's settings), and the floorplan stage takes
each group's ports in bit order and spreads them evenly over the clear
tracks of the group's span. The pin placer is no longer used, since it put
each group where its wire was shortest and in release 1.4 packed the 128
DMRS data pins into 22.9 um of the west edge at 0.096 um in places.

The groups are listed in the table below, with spans measured along the
edge from the die's west or south corner and the pitch that the floorplan
stage reported.

==================  =====  =====  ====  ===================  =======  =========
Group               Edge   Layer  Pins  Span                 Pitch    Least
==================  =====  =====  ====  ===================  =======  =========
pt_in               west   M6      148  3.22 to 75.66 um     0.49 um  0.448 um
DMRS input          west   M4      131  88.16 to 187.16 um   0.76 um  0.720 um
pt_out              east   M6      148  3.22 to 75.66 um     0.49 um  0.448 um
Equalizer port      east   M4      152  88.16 to 187.16 um   0.65 um  0.624 um
scan_in             north  M5       16  6.0 to 51.0 um       3.00 um  2.592 um
Resets, scan_en     north  M5        3  56.0 to 62.0 um      3.00 um  2.592 um
AXI4-Lite inputs    north  M5       65  66.0 to 118.0 um     0.81 um  0.672 um
core_clk            north  M5        1  122.553 um           -        -
cfg_clk             north  M5        1  126.0 um             -        -
AXI4-Lite outputs   north  M5       41  130.0 to 170.0 um    1.00 um  0.864 um
scan_out            north  M5       16  190.0 to 235.0 um    3.00 um  2.592 um
==================  =====  =====  ====  ===================  =======  =========

The side spans cover the logic band from 2 um above the macros to 4 um
short of the die's north corners, as the pin placer's region did in release
1.4. The DMRS input takes dmrs_data[0] to dmrs_data[127] from the south,
then dmrs_valid, dmrs_sos and dmrs_ready at the north end, next to the
input gate's registers. The equalizer port takes its request (eq_req_valid
and eq_req_addr) at the south end, nearest the weight SRAMs that it reads,
then eq_req_ready, eq_rsp_valid, the response data and the record signals.
On the north edge the AXI4-Lite inputs lie west of core_clk and its outputs
east of cfg_clk, both next to the configuration registers at the middle of
the edge. The scan ports take the rest of the edge at 3 um, since their
paths are timed only in shift at the scan clock.

The side groups use M4, the lowest horizontal layer above the cells' pins.
M4 carries no supply strap, so every M4 track is clear. The north groups
use M5, the lowest vertical layer. M5 carries a VDD and VSS strap pair of
0.312 um every 5.4 um, so the north pins take only tracks that keep 0.2 um
from a pair, the rule by which the pass-through pins keep clear of the M6
straps. That rule costs each north span about 13% of its tracks and sets
the least pitches below the even pitch. The floorplan check holds each
group to its layer, its edge, its span to within 1 um at either end, its
bit order and a least pitch of 0.5 um.

core_clk stays at 122.553 um, the middle of the edge, as in release 1.4.
That place does not meet the strap rule, since it lies over the VDD strap
of the pair at 122.46 um. The straps end at the core's edge, 2.16 um south
of the pin. In layout W14 the router takes the clock from the pin to M4 at
once, 2.1 um north of the straps' ends, runs it 2.0 um east on M4 and down
a clear M5 track to the root buffer (in W10, 2.8 um west), so the pin's own
track is never used inside the core and the place is kept.

Port buffers
------------

Every signal port of the derivative has a port buffer of its own from
detailed placement on, and nothing stands between the port and that
buffer. Two steps of release 1.4 broke this on eq_req_addr[0]. Timing-driven
global placement had put a timing buffer first on its net, the port
buffering passes over a port whose first cell is already a buffer, and
setup repair then rebuffered the net and left the port on a logic gate.

The detailed placement stage now follows the port buffering with a pass
over every signal port but the two clocks. A port whose net does not meet
exactly one buffer of the port buffering gets a BUFx2 of its own at its
pin, named port_buffer_N. The net from each port to its buffer is then
marked dont_touch in the database, so that repair at every later stage,
hold repair among them, leaves it alone. The setting
``port_buffer_keep`` turns both steps on. The release keeps it off, since
its layout is held to release 1.3, whose scan enable meets the root of its
tree and whose hold repair put buffers ahead of 29 port buffers. The ECO
stage's rule, which buffers any port it finds on logic, stays as a last
guard and names its buffers eco_port_buffer_N.

The project's port buffer check reads the DEF of every stage from detailed
placement on. It holds the derivative to a port buffer of its own on every
signal port, and the release to buffers alone between each port and its
logic, the rule of sign-off. Its bad case holds a port on a timing buffer
with no port buffer behind it and a port on a logic gate.

Power grid
----------

The grid has the release's layers, widths, pitches and offsets, counted
from the core's corner. The wider core takes 11 M9 straps of each rail,
where the release has 9 of VDD and 10 of VSS, and the lower core shortens
every strap by 41.85 um.

Spare grid
----------

The spare cells keep the release's cluster and rule, every register within
20 um of a cluster. The band grid has 10 columns and 4 rows of 24.08 x
25.71 um, whose centres lie at most 17.6 um from any point of their cell.
Each channel and end column takes three clusters 28 um apart, as in the
release, so a channel's farthest point lies sqrt(9.64^2 + 14^2) = 17.0 um
from one. The 58 clusters are 754 cells and 102.3 um2, about 0.75% of the
standard-cell area. An end column wider than 28.6 um would have needed a
second column of clusters.

Tree of the derivative
----------------------

The tree is built with the release's settings and targets, with the
differences given here and in `Settings`_.

The trunk is planned from three places. core_clk enters at the middle of
the north edge, at x = 122.6 um. The band's registers centre near the
middle of the core, about 85 um south of the pin, and the SRAM gates stand
in a row at y = 86 um beside the macros' clock pins. The trunk therefore
runs straight down the middle of the band to one branch buffer near the
core's centre, which feeds three branch points (west, east and south into
the macro row) and the SRAM branch's driver beside it. Layout W14 built it
as listed in the table below (``scripts/clock_levels.tcl`` at SS).

=====================  ========  ===========================  ======  ================
Net                    Driver    Run                          Loads   Wire
=====================  ========  ===========================  ======  ================
core_clk               port      pin to the root buffer       1       4.2 um
clknet_0_core_clk      BUFx12f   down the band's middle       1       89.7 um
clknet_1_0_0_core_clk  BUFx12f   west, east, south and the    4       154.2 um
                                 SRAM driver
three branch nets      BUFx12f   into the band's parts        3 to 5  116.5 to 159.1 um
clknet_sram_driver     BUFx12f   along the SRAM gates         8       219.6 um
=====================  ========  ===========================  ======  ================

Each trunk net carries 90 to 160 um of wire, the longest of the tree, so
every buffer of the first three depths below core_clk is a BUFx12f, the
largest of the tree's cells (the setting ``clock_trunk_masters``). The
tree stage sizes them right after the tree builder and before it taps the
SRAM branch. In W10 and W11 the builder had chosen BUFx6f for four and
eight of them, as it did in release 1.4, whose second and third trunk
buffers were a BUFx4 and a BUFx6f. In W14 it chose BUFx12f throughout, so
the setting changed no cell there.

The sizing alone did not shorten the tree. In W10, with the release's
60 um between clock repeaters, the trunk reached its fourth level at
87.1 ps against 129.6 ps in release 1.4, but the wider band's branches
took a repeater every 60 um and the tree grew to 14 levels, and its mean
insertion at SS stayed at 368.0 ps. The derivative therefore sets
``clock_buffer_distance`` to 120 um, so that one BUFx12f drives each long
branch whole. The tree then has 10 levels and a mean insertion of 297.2 ps
at SS by the clock report, against 368.9 ps in release 1.4 and 326.6 ps
in the release. The worst register clock pin slew at TT is 31.7 ps,
against the limit of 60 ps. The distances tried are listed in *Release
1.5 wide derivative*, section *Tree*.

The SRAM branch's search on the derivative tries tap depths 2 to 6, the
three nets of each depth nearest the gates (``sram_branch_nets``, one in
the release) and a BUFx4 driver beside the release's four, since the
builder's topology moves with the placement and the nearest net of a depth
can carry more than its siblings' load. In W14 the branch taps the first
branch buffer's net at depth 2 with a BUFx12f driver and ICGx3 gates in
LVT, and comes 91.3 and 48.1 ps ahead of the register mean at SS and FF.

The cfg_clk delay chain is matched at FF as well as at SS (the setting
``latency_match_corners``, which the release keeps at SS alone). The chain
is made of cells, and release 1.3's cfg_clk insertion grew 1.84 times from
FF to SS (177.1 to 326.4 ps by the mean) against 1.69 times for core_clk's
tree (193.1 to 326.6 ps), so a chain matched at SS alone left cfg_clk
16.0 ps early at FF. The tree stage builds the chain at SS and tries the
chain cell's faster flavours where the fast corner misses. The ECO stage
swaps chain buffers from the port inwards to the next faster or slower
flavour while that brings the worse of the two corners nearer, which needs
no new wire. TT, which the flow does
not time, lies between the two corners and is checked by the clock report.

Three rules of the tree and ECO stages serve both outlines and change
nothing in the release. A core_clk port register more than 15 ps late sits
on a late leaf of an on-time class, and such leaves take the late class
options. One more than 15 ps early sits on an early leaf, and such leaves
take the slower early class options, a BUFx12f, BUFx6f or BUFx4 in RVT,
and the option that leaves the fewest port registers outside the window
stays. The release's worst port register lies 10.5 ps from the mean, so
neither rule moves it. A class that the extraction moves beyond 10 ps at
SS takes the next slower flavour on its own tree buffers, leaves first, or
the next faster if late, at the ECO stage.

Settings
--------

The derivative's settings differ from the release's as listed in the
table below.

=====================  ==================  ===================  =============================
Setting                Release             Derivative           Reason
=====================  ==================  ===================  =============================
core_width             199.800 um          240.786 um           outline
core_height            228.690 um          186.840 um           outline
sram_channel           9.0 um              19.278 um            spare width of the row
pin_source             release 1.0 pins    placed afresh        outline
pin_plan               none                eight groups         pins over their spans
port_buffer_keep       0                   1                    a port buffer of its own
spare_band_columns     8                   10                   wider band
spare_band_rows        6                   4                    lower band
clock_buffer_distance  60 um               120 um               fewer levels on a wide band
clock_trunk_masters    builder's sizes     BUFx12f to depth 3   long trunk nets
sram_branch_depths     4 5 6               2 3 4 5 6            wider SRAM row, faster trunk
sram_branch_nets       1                   3                    topology moves with placement
sram_branch_drivers    four                four and BUFx4       slower SRAM branch
latency_match_corners  slow                slow fast            cfg_clk at FF
=====================  ==================  ===================  =============================
