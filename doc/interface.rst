..
   interface.rst
   Ports and registers as seen from outside

====================
Lielupe-CE interface
====================

.. sectnum::

Overview
========

Lielupe-CE takes DMRS resource elements from the FFT, estimates the channel
and the interference-plus-noise covariance of every RB, and keeps one 512-bit
record per RB for the equalizer. It has four functional interfaces. The DMRS
input, the pass-through bus and the equalizer port run on core_clk, and the
AXI4-Lite configuration port runs on cfg_clk. This document gives what is seen
at the ports and registers, fully enough to verify the block from. Where two
requests can meet on one address or resource, it states the outcome or that
the order is free.

Cycle numbers count rising edges of the named clock. A transfer on a
valid/ready interface happens at a rising edge at which both valid and ready
are high, and the cycle that ends at that edge is the transfer's cycle. Every
ready output comes from a register and never depends on the valid input in
the same cycle. A source may raise or lower its valid in any cycle, on the
AXI4-Lite channels as well, and a valid that is lowered before its handshake
has no effect.

Ports
=====

The table below lists every port. Widths are in bits, and every signal is
active high unless its name ends in _n.

================  =========  =====  ========  ====  ==================================================
Port              Direction  Width  Clock     Edge  Function
================  =========  =====  ========  ====  ==================================================
core_clk          input          1  none      N     core clock, 983.04 MHz
cfg_clk           input          1  none      N     configuration clock, 491.52 MHz, core_clk / 2
core_rst_n        input          1  core_clk  N     core domain reset, active low
cfg_rst_n         input          1  cfg_clk   N     configuration domain reset, active low
dmrs_valid        input          1  core_clk  W     DMRS beat valid
dmrs_ready        output         1  core_clk  W     DMRS beat accepted when high
dmrs_sos          input          1  core_clk  W     beat is a start-of-symbol beat
dmrs_data         input        128  core_clk  W     c_init or one resource element of four antennas
pt_in             input        148  core_clk  W     pass-through data-element bus entry
pt_out            output       148  core_clk  E     pass-through data-element bus exit
eq_req_valid      input          1  core_clk  E     equalizer read request valid
eq_req_ready      output         1  core_clk  E     equalizer read request accepted when high
eq_req_addr       input         11  core_clk  E     {rb[8:0], word[1:0]}
eq_rsp_valid      output         1  core_clk  E     read response valid
eq_rsp_data       output       128  core_clk  E     read response word, 0 while eq_rsp_valid is low
eq_rec_valid      output         1  core_clk  E     one-cycle strobe, a record has become readable
eq_rec_rb         output         9  core_clk  E     RB of that record
s_axi_awvalid     input          1  cfg_clk   N     write address valid
s_axi_awready     output         1  cfg_clk   N     write address ready
s_axi_awaddr      input         12  cfg_clk   N     write byte address
s_axi_wvalid      input          1  cfg_clk   N     write data valid
s_axi_wready      output         1  cfg_clk   N     write data ready
s_axi_wdata       input         32  cfg_clk   N     write data
s_axi_wstrb       input          4  cfg_clk   N     write byte strobes
s_axi_bvalid      output         1  cfg_clk   N     write response valid
s_axi_bready      input          1  cfg_clk   N     write response ready
s_axi_bresp       output         2  cfg_clk   N     write response, OKAY (00) or SLVERR (10)
s_axi_arvalid     input          1  cfg_clk   N     read address valid
s_axi_arready     output         1  cfg_clk   N     read address ready
s_axi_araddr      input         12  cfg_clk   N     read byte address
s_axi_rvalid      output         1  cfg_clk   N     read data valid
s_axi_rready      input          1  cfg_clk   N     read data ready
s_axi_rdata       output        32  cfg_clk   N     read data
s_axi_rresp       output         2  cfg_clk   N     read response, OKAY (00) or SLVERR (10)
scan_en           input          1  none      N     scan shift enable, 0 in the functional mode
scan_in           input         16  none      N     scan chain inputs
scan_out          output        16  none      N     scan chain outputs
================  =========  =====  ========  ====  ==================================================

Clocks and resets
=================

core_clk and cfg_clk come from one source. cfg_clk runs at half the
frequency of core_clk, and its rising edges coincide with every second
rising edge of core_clk. There are no asynchronous clocks.

Each domain has its own active-low reset, synchronized into the domain in
three stages. The table below counts rising edges of the domain's clock from
edge E, the first edge at which the reset input is sampled low, and from
edge R, the first edge at which it is sampled high again. An input that
changes near a clock edge can be taken at that edge or at the next.

==================================================  ==================
Event                                               Edge
==================================================  ==================
s_axi_bvalid and s_axi_rvalid low, cfg_rst_n only   E to R + 2
last transfer accepted before the reset             E + 2
ready outputs and the domain reset change           just after E + 2
ready outputs low, logic behind the ports in reset  E + 3 to R + 2
ready outputs and the domain reset release          just after R + 2
first transfer accepted after the reset             R + 3
==================================================  ==================

The ready outputs are low at every edge at which the domain samples its
reset, so no port accepts a transfer while the logic behind it is in reset.
s_axi_bvalid and s_axi_rvalid are also gated by the cfg_rst_n pin, so they
fall as soon as cfg_rst_n falls, without waiting for a clock edge, and a
response pending at edge E is lost. A transfer accepted at edge E + 2 or
earlier was taken before the reset, and its outcome is given in `Resets in
mid-transfer`_. The unit chapters count the same events from E = 0 and name
an edge by the output change that follows it, so their edge 2 is the edge
E + 2 above.

core_rst_n must stay low for at least 8 core_clk cycles and cfg_rst_n for at
least 4 cfg_clk cycles. Each reset can assert and release in any cycle, alone
or with the other one.

DMRS input
==========

Beats
-----

The FFT sends one beat a cycle at most. A start-of-symbol beat has dmrs_sos
high and carries the 31-bit scrambling seed c_init in dmrs_data[30:0]. Bits
127:31 of that beat are ignored. Every other beat is one resource element
with dmrs_sos low. Antenna a (0 to 3) occupies 32 bits of it, as the table
below gives.

========================  ======================================
Bits                      Content
========================  ======================================
dmrs_data[32a+15:32a]     I of antenna a, two's complement Q1.15
dmrs_data[32a+31:32a+16]  Q of antenna a, two's complement Q1.15
========================  ======================================

Symbols
-------

The start-of-symbol beat opens a symbol and copies the configuration in force
(`Configuration copy`_). The next 12 x NUM_RB element beats are the symbol's
resource elements in subcarrier order. Element e of the symbol belongs to
rb = e div 12 at subcarrier k = e mod 12 of that RB. When the last element
has been accepted, SYMBOLS counts the symbol if it is enabled, and no symbol
is open until the next start-of-symbol beat.

The DMRS is of type 1. Subcarrier k of an RB belongs to CDM group g = k mod 2
with k' = (k div 2) mod 2, and it uses element m = 6 x rb + (k div 2) of the
DMRS sequence. Ports 2g and 2g + 1 share group g, with frequency OCC (+1, +1)
for port 2g and (+1, -1) for port 2g + 1 over k' = 0, 1. The sequence element
is r(m) = (1 - 2 c(2m)) / sqrt(2) + j (1 - 2 c(2m + 1)) / sqrt(2), where c(n)
is the Gold sequence of 3GPP *NR, Physical channels and modulation*, section
5.2.1, with Nc = 1600 and x2 initialized from c_init. Element m = 0 is the
first DMRS element of the block's RB 0. The formats of the descrambled
elements, of H and of every rounding point are given in *Lielupe-CE front end*
and in the reference model.

Flow control
------------

dmrs_ready keeps the accepted elements that the covariance unit has not yet
read at 14 or fewer. It falls when the next element could exceed that count.
The block reads one element every 4 cycles while an RB is in its covariance
pass, so a sustained stream settles at 12 elements every 48 cycles. A start-of-symbol beat passes through the same handshake. The
block takes one beat a cycle while dmrs_ready is high.

Special cases
-------------

The table below gives the outcome of each beat that does not follow a normal
symbol.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
start-of-symbol beat while a symbol is open    The open symbol is aborted and ABORTS counts it. The RB being
(before its last element)                      received is dropped. RBs of the aborted symbol that are complete
                                               finish with their own configuration and write their records.
                                               The dropped RB and later RBs keep their tracker state and
                                               records. The beat opens a new symbol.
start-of-symbol beat while RBs of the          The new symbol opens at once. RBs in flight finish with their
previous symbol are in flight                  own symbol's configuration and restart decision.
element with no open symbol                    Accepted and dropped. ORPHANS counts it.
start-of-symbol beat with ENABLE = 0           The symbol and its 12 x NUM_RB elements are accepted and
                                               discarded. It writes no record, changes no tracker state,
                                               leaves the restart decision and the NUM_RB in use as they
                                               were, and is counted neither in SYMBOLS nor, when a
                                               start-of-symbol beat cuts it short, in ABORTS.
=============================================  ==============================================================

Pass-through bus
================

pt_out in cycle t + 2 equals pt_in in cycle t, exactly, for every bit and in
the same bit order. The two register stages have no reset, no enable and no
clock gate, so neither reset nor any configuration changes the bus or its
latency. pt_out is undefined for the first two cycles after core_clk starts.
In the shift mode the stages are part of the scan chains and pt_out carries
scan data.

Equalizer port
==============

Reads
-----

The equalizer reads one 128-bit word a cycle at most. eq_req_addr holds the
RB in bits 10:2 and the word in bits 1:0. Word j holds bits 128j + 127 to
128j of the RB's 512-bit record, whose fields are given in the chapter
*Lielupe-CE solve engine*. The port's cycle timing is given in the chapter
*Lielupe-CE equalizer port*.

A request accepted in cycle t is answered in cycle t + 4 with eq_rsp_valid
high and the word on eq_rsp_data. Every accepted request is answered, in
order, and the response has no ready. A request for an RB above 272 is
answered with zero data at the same latency, and BAD_ADDR counts it.
eq_req_ready is low during a core reset (`Clocks and resets`_) and in the
cycle in which a record word that has waited 4 cycles is written
(`Where requests meet`_). It is high otherwise.

Records
-------

When the four words of an RB's record are written, eq_rec_valid is high for
one cycle with eq_rec_rb naming the RB. Records of one symbol complete in
increasing RB order. A read accepted in the cycle of the strobe or later
returns the new record until the next record of that RB is written. Without
contention the strobe comes 5 cycles after the solve engine hands the record
over. A record
that has not been written since the last core reset reads as undefined data.

The equalizer reads an RB's record only after its strobe, and it finishes
reading the previous symbol's record of an RB before the next symbol's DMRS
reaches that RB. *Lielupe-CE integration notes* gives the margin of this
contract.

AXI4-Lite port
==============

Protocol
--------

The port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data.
The register is selected by address bits 11:2, so bits 1:0 are ignored. The
slave accepts one outstanding write and one outstanding read. AW and W may
arrive in either order or in the same cycle, and the write is performed when
both have been accepted. Its response follows on B. A read is answered on R.
A read and a write are independent and can be in flight together. The
responses are OKAY (00) and SLVERR (10). An unmapped address answers SLVERR,
and a read of it returns 0. A write to a read-only register answers SLVERR
and changes nothing. Byte strobes are honoured on the read-write registers.
Bits outside a register's fields read as 0, and writes to them are ignored.

Register map
------------

The table below lists the registers. Read-write registers are in the cfg_clk
domain and return to their reset values on cfg_rst_n. Read-only counters are
32 bits wide, wrap, count in the core domain and clear on core_rst_n.

=======  ===========  ======  ======  =======  ===============================================================
Offset   Name         Access  Bits    Reset    Content
=======  ===========  ======  ======  =======  ===============================================================
0x000    CTRL         RW      1:0     0x1      ENABLE in bit 0, CLEAR in bit 1
0x004    NUM_RB       RW      8:0     273      RBs per symbol, 1 to 273
0x008    PORT_MASK    RW      3:0     0xF      active ports
0x00C    FORGET       RW      3:0     3        forgetting shift k (weight 2^-k)
0x010    DIAG_LOAD    RW      15:0    0x0040   diagonal load
0x014    SHRINK       RW      3:0     4        off-diagonal shrinkage shift
0x018    OUT_SCALE    RW      3:0     0        output scaling shift
0x100    SYMBOLS      RO      31:0    0        enabled symbols whose last element was accepted
0x104    RECORDS      RO      31:0    0        records written (eq_rec_valid strobes)
0x108    ABORTS       RO      31:0    0        enabled symbols aborted by a start-of-symbol beat before
                                               their last element
0x10C    ORPHANS      RO      31:0    0        elements accepted with no open symbol
0x110    BAD_ADDR     RO      31:0    0        equalizer requests for an RB above 272
0x114    SATURATIONS  RO      31:0    0        RBs in which some product saturated, counted once for the front
                                               end and once for the solve engine
=======  ===========  ======  ======  =======  ===============================================================

A write to NUM_RB whose value, after the byte strobes are applied, is 0 or
above 273 is ignored and answered SLVERR. A write with no byte strobe set to
a read-write register changes nothing and is answered OKAY. The arithmetic
effect of PORT_MASK, FORGET, DIAG_LOAD, SHRINK and OUT_SCALE is given in the
chapters *Lielupe-CE front end* and *Lielupe-CE solve engine*, and the cycle
timing of the slave in the chapter *Lielupe-CE registers*.

Configuration copy
------------------

The core copies all configuration fields at the core_clk edge at which a
start-of-symbol beat is accepted, so a write takes effect at the next
symbol. A write is taken by its register at the cfg_clk edge after the later
of its AW and W handshakes. A start-of-symbol beat accepted at a later
core_clk edge sees the write, and one accepted at that edge or earlier sees
the old value. A beat accepted after the write's B handshake therefore always
sees it. Every RB carries the configuration of its own symbol through the
pipeline.

Tracking restarts at the start-of-symbol beat of an enabled symbol when the
copied CLEAR is 1, when the copied NUM_RB differs from the one in use, or at
the first enabled symbol after a core reset. A FORGET value of 0 gives the new
covariance a weight of 1, so it also writes every RB without blending. A
restarted symbol writes every RB without blending with the tracker's old
covariance. The restart stays pending until a symbol completes, so a restarted
symbol that is aborted leaves the next symbol restarted too. CLEAR is a level,
so every symbol restarts while it stays 1.

Where requests meet
===================

The table below gives the outcome wherever two requests meet on one address
or resource.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
equalizer read and record write on one SRAM in     The read wins and keeps its latency, and the word write waits.
one cycle                                          A word write that has waited 4 cycles holds eq_req_ready low in
                                                   the next cycle and is written then. With a read of that SRAM
                                                   in every cycle the strobe comes 21 cycles after the handover
                                                   instead of 5. Reads of the other SRAMs do not delay it.
equalizer read of a record being written, before   Each word returns either its old or its new content whole,
its strobe                                         and the words of one record can differ in which.
equalizer read of an RB above 272                  Zero data in cycle t + 4, BAD_ADDR counts it, no SRAM content
                                                   is returned.
AXI4-Lite read and write of one register in one    The read returns the old value and the write takes effect. A
cycle                                              read whose AR handshake is at the edge after the later of the
                                                   AW and W handshakes, or later, returns the new value.
AW before W, W before AW, or both in one cycle     The same write is performed in all three orders.
AXI4-Lite write while a symbol is in flight        The symbol and its RBs keep the configuration copied at their
                                                   start-of-symbol beat.
counter read while the counter changes             A read whose AR handshake is at cfg_clk edge a returns the
                                                   count held just before edge a + 1, never a mix of two values
                                                   (*Lielupe-CE registers*, section *Collision outcomes*).
start-of-symbol beat in mid-symbol                 See `Special cases`_.
=================================================  ==============================================================

Resets in mid-transfer
======================

The table below gives what a reset of each domain alone does at every
interface. When both resets are asserted together, each interface behaves as
under its own domain's reset.

=================  ===================================================  ===============================================
Interface          core_rst_n alone                                     cfg_rst_n alone
=================  ===================================================  ===============================================
DMRS input         dmrs_ready is low (`Clocks and resets`_). Elements   No effect. A start-of-symbol beat accepted
                   accepted before the reset are discarded with their   after the edge at which the registers take
                   symbol, and no symbol is open after it. The first    their reset values (*Lielupe-CE registers*,
                   symbol after it restarts tracking.                   section *Resets*) copies them, and tracking
                                                                        restarts then only if NUM_RB was not 273.
                                                                        Symbols in flight keep the configuration
                                                                        they copied.
equalizer port     eq_req_ready and eq_rec_valid are low. Every read    No effect.
                   accepted before the reset is answered with
                   eq_rsp_valid at its fixed latency and returns the
                   word it addressed, up to a read accepted at edge
                   E + 2. A record
                   being written at edge E + 2 gets no strobe and
                   reads as old or new words. RBs in flight write no
                   record. Every record reads as undefined until it is
                   written again.
AXI4-Lite port     No effect on the protocol or on the configuration    s_axi_bvalid and s_axi_rvalid are low from
                   registers. The status counters clear. A read         edge E and the ready outputs from E + 3
                   during the reset returns 0 or the count from         (`Clocks and resets`_). A response pending at
                   before it.                                           E is lost and does not reappear after the
                                                                        reset, so a transaction whose response has
                                                                        not been taken by edge E - 1 ends without
                                                                        one. Transfers accepted at edges E to E + 2
                                                                        get no response either. Every read-write
                                                                        register returns to its reset value, and the
                                                                        status counters are unchanged.
pass-through bus   No effect.                                           No effect.
=================  ===================================================  ===============================================

Scan
====

scan_en is 0 in the functional mode. In the shift mode scan_en is 1, both
clocks run at 100 MHz, and the sixteen chains shift from scan_in to scan_out.
Fifteen chains are on core_clk and one is on cfg_clk. Every flip-flop is an
SDFH scan flop, whose QN output inverts the data along the chain, and every
clock gate is enabled while scan_en is 1. In the functional mode scan_out
carries the state of the last flop of each chain and must not be used.
