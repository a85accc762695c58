====================
Lielupe-CE registers
====================

.. sectnum::

Register port
=============

The block is configured and observed through a 32-bit AXI4-Lite slave on
cfg_clk with 12-bit byte addresses. Register offsets are given in
`Register map`_, and the register is selected by address bits 11:2, so bits
1:0 are ignored. The port has no protection or cache signals.

Configuration registers are levels in the cfg_clk domain. The core copies all
of them at each start-of-symbol beat, so a write takes effect at the next
symbol and every RB carries the copy of its own symbol through the whole
pipeline. Status registers are counters in the core_clk domain that the
cfg_clk side reads as plain synchronous paths, which is possible because
cfg_clk is core_clk divided by two with aligned rising edges.

Register map
============

The registers are listed below. Every register is 32 bits wide, and bits
outside the listed field read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 12 44

   * - Offset
     - Name
     - Access
     - Field
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 1:0
     - 0x1
     - Bit 0 ENABLE, bit 1 CLEAR
   * - 0x004
     - NUM_RB
     - RW
     - 8:0
     - 273
     - RBs per DMRS symbol, 1 to 273
   * - 0x008
     - PORT_MASK
     - RW
     - 3:0
     - 0xF
     - Active DMRS ports, bit p for port p
   * - 0x00C
     - FORGET
     - RW
     - 3:0
     - 3
     - Forgetting shift k
   * - 0x010
     - DIAG_LOAD
     - RW
     - 15:0
     - 0x0040
     - Diagonal load
   * - 0x014
     - SHRINK
     - RW
     - 3:0
     - 4
     - Off-diagonal shrinkage shift
   * - 0x018
     - OUT_SCALE
     - RW
     - 3:0
     - 0
     - Output scaling shift
   * - 0x100
     - SYMBOLS
     - RO
     - 31:0
     - 0
     - Symbols whose last element was accepted
   * - 0x104
     - RECORDS
     - RO
     - 31:0
     - 0
     - Records written (eq_rec_valid strobes)
   * - 0x108
     - ABORTS
     - RO
     - 31:0
     - 0
     - Symbols aborted by a start-of-symbol beat before their last element
   * - 0x10C
     - ORPHANS
     - RO
     - 31:0
     - 0
     - Elements accepted with no open symbol
   * - 0x110
     - BAD_ADDR
     - RO
     - 31:0
     - 0
     - Equalizer requests for an RB above 272
   * - 0x114
     - SATURATIONS
     - RO
     - 31:0
     - 0
     - RBs in which a product saturated, counted once for the front end and
       once for the solve engine

Every other offset is unmapped.

Configuration fields
====================

ENABLE admits DMRS symbols. A symbol whose start-of-symbol beat sees ENABLE
at 0 is still accepted at the input, but it is discarded. It writes no
records and is not counted in SYMBOLS.

CLEAR is a level, not a command. While it is 1, every start-of-symbol beat
restarts tracking, so the symbol writes every RB without blending. Tracking
also restarts when the copied NUM_RB differs from the one in use and at the
first symbol after a core reset. CLEAR stays 1 until software writes it to 0.

NUM_RB sets the number of RBs in a DMRS symbol, so a symbol is 12 x NUM_RB
resource elements after its start-of-symbol beat. Only values from 1 to 273
are taken.

PORT_MASK, FORGET, DIAG_LOAD, SHRINK and OUT_SCALE are used by the front end
and the solve engine. The meaning of their values is given in *Lielupe-CE
front end* and *Lielupe-CE solve engine*.

Status counters
===============

Each status register is a 32-bit counter that wraps from 0xFFFFFFFF to 0. The
counters run in the core_clk domain, and a core reset clears them. A reset of
cfg_clk alone leaves them unchanged. Every counter adds at most one a core_clk
cycle, except SATURATIONS, which adds one for a front-end saturation and one
for a solve-engine saturation in the same cycle. Each of the two sources
reports at most one saturation per RB.

Access rules
============

RW registers honour the byte strobes. The new value of a field is the current
value with the strobed bytes replaced, so a write to an RW register with no
strobe set is answered OKAY and changes nothing.

A write to NUM_RB is checked after the byte strobes are applied. When bits
8:0 of the result are 0 or above 273, the register is unchanged and the write
is answered SLVERR.

Reads of unmapped offsets return 0 and are answered SLVERR. Writes to
unmapped offsets and to the RO registers change nothing and are answered
SLVERR, whatever their byte strobes. Every other access is answered OKAY.

The slave holds one write and one read at a time. AW and W are accepted in
either order, each as soon as its channel is free, and the write is performed
once both have arrived. The table below gives the timing in cfg_clk rising
edges. Edge w is the later of the AW and W handshakes, edge a the AR
handshake, and edges b and r the B and R handshakes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - Register takes the written value, bvalid rises
     - w + 1
   * - awready and wready rise again
     - b
   * - Read value sampled, rvalid rises
     - a + 1
   * - arready rises again
     - r

awready falls at the AW handshake and wready at the W handshake. Both stay
low until the B handshake, and arready stays low from the AR handshake to the
R handshake.

Collision outcomes
==================

A read and a write of the same register can overlap. A read whose AR
handshake is at edge w or earlier returns the old value, and a read whose AR
handshake is at edge w + 1 or later returns the new value. In particular, a
read and a write that are accepted in the same cycle return the old value.

A read of a status counter returns the count held in the core_clk domain just
before its sample edge, the core_clk edge that coincides with cfg_clk edge
a + 1. The table below gives, for a port event at core_clk edge A, the
sample edges whose read includes it.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Counter
     - Port event at core_clk edge A
     - Included when the sample edge is
   * - SYMBOLS, ABORTS, ORPHANS
     - Counted beat accepted (last element of an enabled symbol,
       start-of-symbol beat that aborts one, element with no open symbol)
     - A + 3 or later
   * - BAD_ADDR
     - Request for an RB above 272 accepted
     - A + 2 or later
   * - RECORDS
     - eq_rec_valid high
     - A + 1 or later
   * - SATURATIONS
     - eq_rec_valid high for the RB
     - A or later, with both counts of the RB. A read sampled after the
       RB's last element and before A may already hold either count.

A configuration write reaches the core at edge w + 1. A start-of-symbol beat
that the core copies after that edge sees the new value, and the time at which
the copy is taken is given in *Lielupe-CE front end*.

Resets
======

cfg_rst_n must be held low for at least 4 cfg_clk cycles. It is synchronized
by three register stages. Edge E is the first cfg_clk edge that samples
cfg_rst_n low and edge R the first that samples it high again, so the
shortest reset has R = E + 4. The register block is held in reset at every
edge from E + 3 to R + 2.

The table below gives what the port presents at each edge of the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Edge
     - bvalid and rvalid
     - awready, wready and arready
     - Register block
   * - E - 1 and earlier
     - as in normal operation
     - as in normal operation
     - running
   * - E to E + 2
     - low
     - as in normal operation
     - running
   * - E + 3 to R + 2
     - low
     - low
     - in reset
   * - R + 3
     - low
     - high
     - running

bvalid and rvalid are each the response register ANDed with the cfg_rst_n
pin, so they fall as soon as cfg_rst_n falls, without waiting for a clock
edge. The response registers are cleared from edge E + 2 by the second
synchronizer stage and stay clear up to R + 2, so the valids stay low at R,
R + 1 and R + 2 as well. A response pending at edge E is lost and never
reappears after R. Only a response taken at edge E - 1 or earlier
completes, so a write or read whose last handshake is at edge E - 2 or
later gets no response.

awready, wready and arready keep their function up to edge E + 2 and follow
the response registers, not the gated valids. A response lost while bready
or rready is high therefore frees its channel as its handshake would, and a
master that holds awvalid, wvalid or arvalid high across the falling edge
can complete an AW, W or AR handshake at E + 1 or E + 2. Such a transfer
gets no response, and a write taken then leaves no change after the reset.
The fabric is reset with the port, so it abandons these transfers. The
first transfer after the reset is accepted at R + 3, and its response
follows as in `Access rules`_.

The RW registers take the reset values of `Register map`_ at edge E + 3, so
a start-of-symbol beat accepted at a later core_clk edge copies the reset
values and one accepted at E + 3 or earlier the old values. The status
counters are unchanged. The core keeps the configuration it copied at the
last start-of-symbol beat until the next one. If the reset changes NUM_RB,
tracking restarts at the next symbol.

core_rst_n must be held low for at least 8 core_clk cycles. It clears the
status counters and leaves the configuration registers and the AXI4-Lite port
unchanged. A counter read during a core reset returns 0 or the count from
before the reset.
