..
   test_plan.rst
   Top-level testbench runs and what each checks

======================
Lielupe-CE test plan
======================

.. sectnum::

Testbench
=========

The top-level testbench ``lielupe_ce_tb`` (tb/lielupe_ce_tb.sv) drives every
port of ``lielupe_ce`` and checks every output in every cycle against
*Lielupe-CE interface*, *Lielupe-CE registers* and *Lielupe-CE equalizer
port*. Its checks come from those documents and the reference model alone,
not from the RTL. Records are compared bit-exact with the C reference model.

Each run reads one vector file, tests/cases/NAME.vec, chosen by the plusarg
``+test=NAME``, and the clock period from ``+period_ns``. The vector files are
written by the scenario driver model/main.c, which calls the model's front end
and solve engine and writes the stimulus with the records it expects. They are
generated files. ``make -C model`` rebuilds them, and ``make -C model
check-vectors`` fails when the committed files differ from what the model
writes. A generated element stream is given by its generator state and
rebuilt inside the bench with the same xorshift generator, so the stimulus
of a 273-RB symbol takes a few kilobytes and its expected records about 38
kilobytes.

The bench has three parts. The core_clk process drives the DMRS input, the
equalizer port and the pass-through bus, and checks them. The cfg_clk process
is the AXI4-Lite master and checks the slave. A sequencer reads the vector
file and acts only at falling edges of core_clk, so it never races either
edge process. Inputs change just after a rising edge, and outputs are sampled
at the rising edge, so a sampled value is the one of the cycle that ends at
that edge. cfg_clk has twice the core_clk period from the same process, and
its rising edges coincide with every second core_clk edge.

Both resets are held low from time 0 for their minimum lengths (8 core_clk
cycles, which is also 4 cfg_clk cycles) and released. With the plusarg
``+power_up=alone`` cfg_rst_n is held low alone for its minimum length and
released, and 12 cycles later core_rst_n is held low alone for its minimum
length, so each domain leaves its start state while the other one runs. No
output is judged before its domain has left that first reset.

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line starting with ``BENCH FAIL``, the run goes on, and the run ends with
``BENCH FAIL NAME: N errors``. A watchdog ends a run that passes its cycle
limit, and every wait of the sequencer has a time-out that fails the run.

Checks in every cycle
=====================

The table below lists the checks that the bench makes in every cycle of every
run. Edges E and R are the first edges at which a domain's reset input is
sampled low and high again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port or event
     - Check
   * - Readies in reset
     - dmrs_ready, eq_req_ready, s_axi_awready, s_axi_wready and s_axi_arready
       are low at every edge from E + 3 to R + 2 of their domain, and no
       transfer is accepted there.
   * - dmrs_ready
     - Outside reset it is low only when at least 14 beats can be unread. The
       bench bounds the unread beats by counting every beat accepted since the
       input was last idle for 400 cycles, plus the elements of a partial RB.
       A beat offered for 300 cycles without acceptance fails.
   * - eq_req_ready
     - Outside reset it is low for one cycle at most, only while a record's
       last element has been accepted and its strobe has not come, and only
       after at least four requests were accepted in the 12 cycles before.
   * - eq_rsp_valid
     - High exactly in cycle t + 4 for a request accepted in cycle t, also
       across a core reset, and low otherwise.
   * - eq_rsp_data
     - Zero while eq_rsp_valid is low. With eq_rsp_valid high it equals the
       word of the current record. While a newer record of that RB has its last
       element accepted and has no strobe yet, either the old or the new word
       is taken. An RB above 272 returns zero. Words of records not written
       since the last core reset, and of a request accepted at E + 2, are not
       compared.
   * - eq_rec_valid
     - Each strobe names an RB whose next expected record has had its last
       element accepted. RBs of one symbol strobe in increasing order. No
       strobe at edges E + 3 to R + 2, and records in flight at a core reset
       are dropped from the expected list.
   * - RB latency
     - From the acceptance of an RB's last element to its strobe, at most 256
       cycles when no equalizer request was accepted in between, and at most
       272 cycles otherwise (the 21-cycle strobe with contention of
       *Lielupe-CE equalizer port*, 16 cycles above the uncontended 5).
   * - RB latency from idle
     - At most 192 cycles, without equalizer requests, for an RB whose last
       element is accepted when every earlier RB has given its strobe (the
       limit for an RB that arrives at an idle block in *Lielupe-CE plan*,
       section Latency and throughput).
   * - pt_out
     - Equals pt_in of two cycles earlier, every bit, in every cycle after the
       first reset. pt_in takes a new random value every cycle.
   * - AXI4-Lite readies
     - Outside reset awready is high unless an AW was accepted and its B
       handshake has not happened, and likewise wready with W and arready
       with AR to R. At an edge from E to E + 2 a due response with bready
       or rready high and no handshake at the port counts as lost, and its
       channel counts as free at the next edge.
   * - AXI4-Lite responses
     - bvalid is low at edge w + 1 and high at w + 2, where w is the later of
       the AW and W handshakes. rvalid is low at a + 1 and high at a + 2 after
       the AR handshake a. Both hold, with bresp, rdata and rresp unchanged,
       until their handshake. Every response matches an accepted transaction,
       in order, with the expected response code and data. None is required
       from edge E on, and none may appear from E + 4 to R + 2.
   * - Unknown values
     - No control output of either domain is unknown after its first reset,
       nor eq_rec_rb with eq_rec_valid, bresp with bvalid, or rdata and rresp
       with rvalid.
   * - Idle inputs
     - dmrs_data, dmrs_sos, eq_req_addr, the AXI4-Lite addresses, data and
       strobes and scan_in carry random values whenever their valid is low.

Runs
====

The sign-off configuration runs the bench once for each entry below, and each
run is named after its plusargs. The table gives what each run drives and
checks beyond the checks of section 2, and the design review findings it
covers.

.. list-table::
   :header-rows: 1
   :widths: 17 53 30

   * - Run
     - Drives and checks
     - Review findings
   * - test=workload
     - Two sustained 273-RB symbols at default settings. Every record is read
       in full after its strobe. RECORDS is read twice while it counts and must
       lie between its value 16 cycles before the AR handshake and the count at
       the R handshake. Prints FIGURE rb_cycles and gives the activity for
       power.
     - DR-2, DR-3, DR-4, DR-5, DR-10
   * - test=latency
     - No equalizer requests while RBs are in flight. A 273-RB symbol with 60
       sustained RBs, a one-cycle gap before each element position of RBs 60
       to 71, 28 sustained RBs, a 16-cycle gap followed by 60 sustained RBs,
       40 RBs every 129 cycles, 40 every 145 cycles and 33 sustained RBs. A
       230-RB symbol from idle with RBs every 145 and every 129 cycles, a
       16-cycle gap and 40 sustained RBs, 48 RBs every 49 cycles (which walk
       through every phase of the solve grid, since an RB is always in
       flight), six RBs at each of 50, 52, 56, 60, 64, 72 and 96 cycles, 32
       RBs with random gaps, and the gaps below. A 24-RB symbol from idle with
       11 idle cycles before element 11 of RB 10, the worst single gap found.
       Every record is read after each symbol has finished. Prints FIGURE
       latency_cycles, the worst RB.
     - DR-1, DR-17
   * - test=resets_core
     - core_rst_n alone at its minimum length in mid-symbol, with DMRS beats,
       equalizer reads and AXI4-Lite reads and writes offered in every cycle
       around both reset edges, and the next start-of-symbol beat offered
       from E + 4, so that it is the first transfer after the reset. Then a
       reset at each of ten cycles after the last element of a one-RB
       symbol, both resets together and with the cfg_clk reset 3 cycles
       before and after, and a 40-cycle reset during equalizer reads.
       Counters read 0 after each core reset and the first symbol after it
       restarts tracking.
     - DR-6, DR-16 (at the ports)
   * - test=resets_cfg
     - cfg_rst_n alone at its minimum length in mid-symbol, with traffic in
       every cycle. Read-write registers return to their reset values, the
       counters keep theirs, and the symbol in flight keeps its settings.
       NUM_RB changed to 20, then a cfg_clk reset alone, so the next symbol
       (273 RBs) restarts. A cfg_clk reset at each of eight cycles after the
       B handshake of a configuration write, and a 20-cycle reset in
       mid-symbol.
     - DR-6, DR-7
   * - test=errors
     - Three elements before any symbol. A full symbol, then reads of every
       word of RBs 272, 273, 319, 320 and 511. A 273-RB symbol aborted before
       its last element, a second one aborted at element 0 of RB 2, and with
       NUM_RB = 3 an abort at every element position of RB 0 and of RB 2.
       Five elements after a completed symbol. ABORTS, ORPHANS and BAD_ADDR
       are read.
     - DR-8, DR-9
   * - test=contention
     - A 273-RB symbol with a random equalizer read in every cycle, then two
       80-RB symbols with reads in every cycle aimed at the SRAM of the record
       being written, which also reads records while they are written.
       eq_req_ready falls and the checks of section 2 apply to each fall.
       The DMRS input is sustained, so dmrs_ready throttles it, and the AXI4
       responses are delayed at random.
     - DR-3 (contention)
   * - test=saturation
     - With NUM_RB = 8, symbols of constant -1, constant +1 - 2^-15,
       alternating extremes, full-scale random and zero elements, at default
       settings and with no load, no shrinkage, full output scaling and no
       forgetting. Four sustained 48-RB symbols in which each RB has its own
       level, so saturating and clean RBs alternate in the solve engine,
       under four settings of load, scaling, shrinkage and forgetting.
       Symbols with one antenna silent or at one LSB, with loads from 1 to
       4096, so that the silent antenna's diagonal lies from 0 to 64 units
       of Q0.17, on both sides of the inverse square root's saturation.
       Full-scale values of random sign with PORT_MASK 0x5, 0xA and 0xF, so
       that a residual passes the 12-bit clamp in both directions. Clean
       high-power channels with load 1 and 0xFFFF. Then restarted 6-RB
       symbols in which only one source of the solve engine saturates, so
       that each of the three contexts meets it. In three of them antenna 1
       copies antenna 0 with no load and no shrinkage, so the second pivot
       rounds below zero in some RBs and only the inverse square root
       flags. In the last antenna 1 is three times antenna 0 plus weaker
       noise, and with OUT_SCALE 2 only the W(1,0) field saturates, which
       lane 0 captures. SATURATIONS must match the model after each of these
       symbols.
     - none
   * - test=config
     - Structured symbols (a per-RB channel, a rank-one interferer and noise,
       with the DMRS of section 3 of *Lielupe-CE interface*) with NUM_RB = 3
       for FORGET 0, 1, 3, 7 and 15, DIAG_LOAD 0, 1, 0x40, 0x1234 and 0xFFFF,
       SHRINK 0, 1, 4 and 15, OUT_SCALE 0, 3 and 15, every PORT_MASK, CLEAR
       held for two symbols, a restarted symbol aborted after RB 0 and
       followed by one that must restart with CLEAR at 0, a symbol with
       ENABLE = 0, a disabled 5-RB symbol cut short by an enabled 3-RB one
       (no abort, and no restart since the NUM_RB in use stays 3), and
       NUM_RB 1, 2, 7, 7 and 3.
     - none
   * - test=inflight
     - 24 back-to-back symbols with NUM_RB = 1, an abort just after RB 0, and
       changes of PORT_MASK, FORGET, DIAG_LOAD, SHRINK, OUT_SCALE, CLEAR,
       NUM_RB and ENABLE written after the last element of a symbol with the
       next start-of-symbol beat offered in the cycle after the B handshake.
       The run fails unless at least two RBs of the previous symbol are in
       flight when each of the first four groups of writes starts. Then
       writes of every field while the elements of a blending 40-RB symbol
       are still being accepted, which must change only the next symbol,
       and again during the restarted 30-RB symbol that follows and during
       the blending one after it. That last group sets ENABLE to 0, and
       the symbol's last RB comes after 150 idle cycles, so a disabled
       symbol's start beat follows its last element at once. The enabled
       symbol after the disabled one blends.
     - DR-15, DR-18
   * - test=resets_core, random start
     - test=resets_core with ``+verilator+rand+reset+2 +verilator+seed+3``,
       so that every register, memory and bench variable starts at a random
       value, the power-up reset of both domains together included.
     - DR-6
   * - test=resets_cfg, random start
     - test=resets_cfg with ``+power_up=alone +verilator+rand+reset+2
       +verilator+seed+6``, so that each reset alone takes its domain from a
       random start state while the other domain runs.
     - DR-6, DR-7
   * - test=axi
     - Reset values, writes in each order (AW first, W first, together) to
       every read-write register with read-back, all 16 strobe patterns,
       NUM_RB strobes that give a legal and an illegal value, refused NUM_RB
       values, unmapped addresses, writes to the counters, byte addresses
       within a register, a read and a write of one register in one cycle for
       every register, and the counters after a symbol, orphans, an abort and
       a bad equalizer read.
     - none

The bench list is at the sign-off limit of twelve runs, so five more runs
go into a second bench of the same testbench in the sign-off configuration.
They are listed below. The mutant and coverage checks run them, but the
bench check does not, and a release run counts them for neither.

.. list-table::
   :header-rows: 1
   :widths: 17 53 30

   * - Run
     - Drives and checks
     - Review findings
   * - test=rounding
     - Two 1-RB symbols with PORT_MASK 0, FORGET 1, DIAG_LOAD 0x800 and
       SHRINK 0, in which every antenna carries the same real sample on each
       subcarrier. Each residual part is then plus or minus a chosen level
       whatever the pilot, so every diagonal and real off-diagonal sum is
       twice the sum of the squared levels. The restarted first symbol has
       sums of 2 x 32767, and the blended second one 2 x 32769 on top of the
       stored 65532. Both give floor(U / 4) = 32767 at E = 2, so the rounded
       mantissa is 16384 and must be held at 16383 (section Shared exponent
       and rounding of *Lielupe-CE front end*), in all four rounding lanes.
       The load keeps the rank-one solve from saturating, and every W field
       of the record moves when one lane's held mantissa is off by one.
     - none
   * - test=resets_core, random starts 10 and 18
     - test=resets_core with ``+verilator+rand+reset+2`` and
       ``+verilator+seed+10`` or ``+verilator+seed+18``, the two start states
       that fired the register file's program check before the synchronized
       reset had reached it.
     - DR-25
   * - test=resets_cfg, random starts 10 and 18
     - test=resets_cfg with ``+power_up=alone +verilator+rand+reset+2`` and
       the same two seeds.
     - DR-25

Vector files
============

A vector file is a list of commands, one a line. Numbers are hexadecimal
except counts, cycles, symbols and RBs, which are decimal. Lines starting
with ``#`` are comments. The commands are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - Action
   * - ``L cycles``
     - Watchdog limit of the run in core_clk cycles
   * - ``S seed``
     - Seed of the bench's own random choices
   * - ``k state``
     - State of the element generator
   * - ``w addr data strb order resp``
     - AXI4-Lite write, waiting for its response. Order 0 offers AW and W
       together, 1 AW first and 2 W first.
   * - ``W addr data strb order resp``
     - The same write without waiting. The next DMRS beat is held until its
       B handshake, so it is accepted in the cycle after it at the earliest.
   * - ``r addr data resp``
     - AXI4-Lite read with its expected data and response
   * - ``n addr``
     - Read of RECORDS checked against the strobes counted by the bench
   * - ``b addr data strb old new wresp rresp``
     - Read and write of one register offered in one cycle
   * - ``a raddr old new waddr wdata``
     - Reads and writes in every cycle until ``A``, the reads expecting
       ``old`` before a cfg_clk reset and ``new`` after it
   * - ``s c_init``
     - Start-of-symbol beat, with random bits 127:31
   * - ``p count shift``
     - Generated elements, each half shifted right by ``shift``, or for a
       shift of 16 set to +32767 or -32768 by its sign
   * - ``P count shift antenna mask``
     - Generated elements with the word of one antenna ANDed with ``mask``
   * - ``c count data``
     - The same element ``count`` times
   * - ``e data``
     - One element, antenna 3 in the leftmost digits
   * - ``g cycles``
     - Idle cycles before the next beat
   * - ``x symbol rb record``
     - Record completed by the last beat queued, bit 511 leftmost
   * - ``f symbol``
     - Symbol whose strobes give rb_cycles
   * - ``y``, ``i``, ``t cycles``
     - Wait until every beat is accepted, until the block is idle, or a
       number of cycles
   * - ``z count``
     - Fail unless at least ``count`` RBs are in flight
   * - ``v``
     - Fail unless beats are still queued. The scenario waits with ``y``
       for the first RBs of the symbol before writing, so the queued beats
       belong to the open symbol.
   * - ``m mode``
     - Equalizer reader off (0), reads of each record after its strobe (1),
       and a random read in every cycle as well (2), or one aimed at the SRAM
       being written (3)
   * - ``q addr``, ``Q``
     - One equalizer read, or every word of every RB
   * - ``h core cfg delay offset``
     - After ``delay`` cycles, core_rst_n low for ``core`` core_clk cycles
       and cfg_rst_n low for ``cfg`` cfg_clk cycles, offset by ``offset``
       core_clk cycles. A length of 0 leaves that reset alone. At E + 3 of a
       core reset the queued beats and expected records are dropped and the
       next commands run while the reset is still low.
   * - ``E``
     - End of the run once the block is idle

Figures
=======

The figures below are printed by the runs named. rb_cycles is the number of
cycles from the first to the last eq_rec_valid of the second symbol of
test=workload divided by 272 and rounded up. latency_cycles is the worst RB
of test=latency from the acceptance of its last element to its strobe.
idle_latency is the latency of an RB that arrives at an idle block, which
every run prints in a BENCH NOTE line.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Run
     - Value
     - Limit
   * - rb_cycles
     - test=workload
     - 48
     - 48
   * - latency_cycles
     - test=latency
     - 242
     - 256
   * - idle_latency
     - every run
     - 188
     - 192

All three values come from Verilator 5.046 runs of the bench on the RTL of
this revision. For rb_cycles and latency_cycles the four-state simulator
gave the same values from the same vectors, and idle_latency was not run
there. Every one of the 94 RBs from an idle block in the twelve runs took
exactly 188 cycles. The worst latency
pattern was found by sweeping the length (1 to 60 cycles) and the element
position (0 to 11) of one idle gap in a sustained stream, a second gap after
it, and RB spacings from 48 to 260 cycles. No pattern gave more than 242
cycles, against the 254 of the plan's budget, but the sweep is not a proof
of the worst case.

Mutants and coverage
====================

The sign-off mutant check (``signoff run signoff/lielupe_ce.toml --only
mutants``) on the revision before the register file's write masks and on
these vectors caught 27 of the 30 mutants drawn over all modules and 18 of
the 20 drawn in control logic, against bars
of 26 and 14. One more mutant of the first draw was proved equivalent and
replaced. Before the runs and checks of this revision, eight mutants
survived, and the check then caught 27 and 15. The table below gives each of
them with the test that now catches it or the analysis that shows no
stimulus at the ports can reach it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Status
   * - 0
     - cov_unit.sv:309, bit 27 of the difference of a covariance sum
       inverted (odd sum of multiplier 6, the imaginary part of entry
       (3,1))
     - Not reachable. The sum register takes this difference in phase 3 of
       each element and a sum in phase 2. The inverted bit adds 2^27 modulo
       2^28, and the additions carry that offset unchanged. A pass clears
       the base at count 2 and then subtracts exactly 12 times (counts 3, 7
       to 47), so the offset is 12 x 2^27, which is 0 modulo 2^28, when the
       tracker reads the sum after pass_end. A core reset stops the pass and
       the next one starts from a zero base. The bit serves the function,
       since it is the sign bit of a sum that can exceed 2^26 in magnitude.
   * - 22
     - solve_regfile.sv:62, write select of entry 5 in context 2, its write
       and context term inverted
     - Not reachable. The mutated netlist places the term in lane 0's
       select (mutant 28 names lane 1's). The select then fires only while
       lane 0's write entry is 5. That entry is the dest field of the
       program row, delayed through the lane's control registers, which
       every cycle refills. In all 64 phases lane_program_2 has lane 0
       write entries 1, 2, 3, 4, 6, 7, 8, 10, 11 and 14, never 5. Only a random
       start state can hold 5 there, for the first four cycles, and entry 5
       is a load entry that the next job of context 2 writes before any
       read. This logic did not serve the function with two lanes, and the
       register file with write masks no longer builds it.
   * - 28
     - solve_regfile.sv:62, write select of entry 14 in context 2, lane 1's
       write inverted
     - Not reachable, for the same reason. lane_program_2 has lane 1 write
       entries 5, 6, 8, 9, 10, 12, 13 and 15, never 14. Entry 14 is written
       at age 1 (sum31) before any read at age 2, so a write from a random
       start state is overwritten. This logic did not serve the function
       with two lanes, and the register file with write masks no longer
       builds it.
   * - 90
     - isqrt_unit.sv:247, saturation flag of the thread at the output stage
       stuck at 0
     - Caught by test=saturation. The symbols with antenna 1 a copy of
       antenna 0 give RBs whose second pivot rounds below zero, so that the
       inverse square root alone flags them, and SATURATIONS reads 0x143
       where the model expects 0x144.
   * - 91
     - isqrt_unit.sv:62, bound step <= 13 of multiply_hit stuck at 1
     - Not reachable. A thread then also drives the multiplier at step 15,
       its output step, with an update. The two-lane program starts thread 0
       at phases 0 and 27 and thread 1 at phases 7 and 34, so at either
       thread's step 15 the other thread is at step 8, at step 1 or idle,
       and never at an odd step from 3 to 13 that uses the multiplier. The
       extra product lands a cycle later in the estimate of a finished
       thread, which the next operation on that thread overwrites at its
       seed step, and the saturation flag it may set is cleared at the
       normalize step. The bound serves no function seen at the ports. It
       only keeps the multiplier idle at step 15.
   * - 101
     - solve_record.sv:210, context match of the saturation flag stuck at 0
       (lane 0, context 2)
     - Caught by test=saturation. In the symbol with antenna 1 three times
       antenna 0 only the W(1,0) field saturates, and lane 0 captures it.
       The two RBs of context 2 go uncounted, and SATURATIONS reads 0x154
       where the model expects 0x156.
   * - 105
     - dmrs_in.sv:161, load condition of symbol_forget_shift inverted
     - Not reachable. port_cfg changes only when a start-of-symbol beat is
       accepted, and the mutated register loads it in every cycle except
       the one after an enabled start beat. Both registers then differ only
       in the second cycle after an enabled start beat (S + 2 for a beat
       accepted at S), and from S + 2 after a disabled start beat to S + 2
       of the next enabled one. The LS result register takes the setting two
       cycles after the acceptance of an RB's last element, through the
       port register and the LS input register, with no stall. The last RB
       before a start beat accepted at S therefore takes it at S + 1 at the
       latest, and the first RB after an enabled one at S + 13 at the
       earliest. Elements of a disabled symbol complete no RB. The enable
       serves no function seen at the ports. It only keeps the register
       from toggling.
   * - 107
     - solve_seq.sv:60, busy stuck at 1
     - Caught by the 192-cycle limit for an RB that arrives at an idle
       block, which every run but test=contention meets. The sign-off check
       records test=axi, where RB 0 takes 214 cycles, and test=workload
       fails as well, with 196 cycles.

The analysis of mutants 0, 22, 28, 91 and 105 was made from the RTL and
the program tables. No proof was run on it. The register file held 42
such write selects, 14 in each context, that the two-lane program never
uses. Lane 0 never writes entries 0, 5, 9, 12, 13 and 15, and lane 1 never
writes entries 0 to 4, 7, 11 and 14. The register file now decodes a lane's
write select only for the entries in the lane's write mask, which the
program generator emits (*Lielupe-CE solve engine*, section Register file),
so these 42 selects are not built.

The check was run again (``--only lock,design,bench,mutants,coverage``)
with the second bench of section 3 added. It drew the same 30 and 20
mutants as before and gave each the same verdict, so it again caught 27 and
18, with the same five survivors. The second bench caught none that the
bench list missed. That draw holds no mutant of the tracker's mantissa hold
(tracker.sv:344). Twelve mutants of that line were therefore made by hand
in a copy of the RTL outside the repository: the hold lost, bit 0 of 16383
inverted and bit 14 inverted, each in one of the four rounding lanes. All
twelve fail test=rounding on a record of its first symbol, and all twelve
pass every run of the bench list. In the model, each of the 15 bits of the
held value inverted and the hold lost, in each lane (64 changes), changes
the records that it writes for test=rounding.

The sign-off coverage check (``--only coverage``) passed on the same
revision with 100% of lines and 99.70% of branches. With the second bench
it reached 1135 of 1135 lines and 339 of 339 branches, and the bench list
alone still reaches 99.7% of the branches, which is the figure that binds
at a release. The three branches that no run reached before are listed
below. A separate line-coverage build of
the bench in Verilator showed which runs reach the first two, and both are
reached only from the random start state, so their stimulus is not part of
the function.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Branch
     - Status
   * - isqrt_unit.sv:218, a product below -131072
     - Reached once in the random-start run of test=resets_core and in no
       run from a defined state. Not analysed further.
   * - solve_field_round.sv:23, a field shift below -20
     - Reached in the random-start run of test=resets_cfg, by a context
       shift that no job has loaded yet. A job needs an exponent of 32 or
       more at OUT_SCALE 0 to reach it, which the 5-bit even exponent of
       *Lielupe-CE solve engine* cannot hold. Reasoned, not proved.
   * - tracker.sv:344, a rounded mantissa of exactly 16384
     - Reached by test=rounding of the second bench, in all four rounding
       lanes, on a restart and on a blend. No run of the bench list reaches
       it, so a release run still counts it as not reached.

Write masks
-----------

The sign-off checks ``lock,design,bench,mutants,coverage`` (``make
signoff-bench``) were run again on the register file with write masks. They
passed. The mutant check caught 29 of 30 mutants over all modules and 17 of
20 in control logic, with two more proved equivalent and replaced. Coverage
was 100% of lines (1,135) and 99.71% of branches (340 of 341, not
tracker.sv:344). The changed select expressions move the draw. Mutants 22
and 28 are gone with the selects that they hit. In the new draw mutant 0
keeps its number, and mutants 91 and 105 of the table above survive as 94
and 107 with the same change, so their analysis stands. One new mutant
survives in a select that is built. It is listed below with the numbering
of the new draw.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Status
   * - 109
     - solve_regfile.sv:103, write select of entry 5 in context 2 by lane
       1, its context term stuck at 1
     - Not reachable, by the select analysis, the spacing proof and the
       lane write proofs below. Context 2's entry 5 then also takes lane
       1's writes of entry 5 in contexts 0 and 1. The two-lane program
       writes entry 5 only from factor20, in program cycle 21 of an RB, and
       the entry holds a value that its RB still reads in cycles -1 to 17
       (R20) and 21 to 50 (L20). The writes of the other contexts fall in
       cycles -75, -27, 69 and 117 of an RB of context 2, outside both
       spans. The mutant survives every run because no input can show it,
       and it still counts as a survivor in the sign-off mutant check,
       since no test kills it.

Lane write selects across contexts
----------------------------------

The select analysis of the program generator (``make -C tests/solve
selects``) covers every mutant that drops the context term of a lane write
select, in every context and for both lane counts. For each select it
places the lane's writes of the entry by every other RB that the sequencer
can run beside an RB of that context. The select is listed as reachable
when one of those writes lands between the write of a value and the last
read of that value by its own RB, both cycles included. Values that no
operation reads are not counted, since the record is captured from the
lanes and not from the register file.

The analysis takes the job spacing and the context order from the
sequencer. While an RB is in flight the next job starts 48 or 96 cycles
after it, and once the last record is out it starts 118 cycles or more
after it. Contexts are used in the order 0, 1, 2 from a domain reset. Both
rules are proved on solve_seq for two and three lanes (``make -C tests/solve
spacing``, abc pdr from a reset in the first cycle, with job_valid and
rst_n free).

The analysis also places every lane write of an RB four program cycles
after its issue, in the RB's own context, and lets no RB before a domain reset
meet one after it. These two rules are proved on solve_engine for two and
three lanes (``make -C tests/solve writes``, abc pdr from a reset in the
first cycle, with job_valid, the job, scan_en and rst_n free). The claims
are listed below. Each holds in every cycle after the first, and each
claim on a lane holds in every lane.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Claim
     - Statement
   * - write_issue
     - A lane write in cycle c comes from a write issue of the same lane in
       cycle c - 4, with that issue's context and entry.
   * - write_lands
     - A write issue in cycle c - 4 writes in cycle c unless a reset cycle
       lies in cycles c - 4 to c - 1.
   * - fetch_row
     - An issue is the program row that the grid phase selects.
   * - issue_cycle
     - An issue belongs to the RB of its context, loaded since the last
       reset cycle, and comes in that RB's program cycle, counted from 0 in
       the cycle after the load.
   * - reset_clear
     - No lane write lands in the four cycles after a reset cycle.
   * - reload_clear, reload_past
     - No job loads a context that issued in the same cycle or in the
       three cycles before.
   * - reset_load
     - No job is accepted in a reset cycle.

Together they give the analysis's model of a lane write. A write in cycle c
is the issue of cycle c - 4, which is the row of program cycle c - 4 of an
RB of the write's context loaded after the last reset before it. No reset
cycle and no load of that context lies between the issue and the write, so
the RB's program cycle has advanced by exactly 4. A write in a reset cycle
itself lands before any job after the reset is loaded. No lane write of an
RB issued before a reset therefore lands after it. This composition is
reasoned from the proved claims and was not checked as one assertion.

The proof reads the sequencer's grid state (phase, ages and their contexts,
the last context) for five invariants that are proved with the claims, so
that pdr converges. The build leaves out the register file's simulation
checks (the macro SYNTHESIS), which would pull the inverse square root unit
into the proof. The register file's entries, clock gates and read ports are
outside the cone of the claims, so the proof says nothing about them.

Three steps of the argument still rest on reading the RTL. A lane write
select with its context term lost takes exactly that lane's writes of the
entry in the other contexts. An entry takes a lane write at the clock edge
that ends the write cycle. A lane reads its operands from the register file
in its issue cycle, which fixes the last read of each live span. The
analysis itself is a script, checked by its damaged table, and not a formal
proof.

The results below are from ``make -C tests/solve all`` on the revision that
added the claim reset_load, which passed in 2 min 39 s. The run times are
the elapsed times of the proofs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Select analysis, two lanes
     - 54 selects, 27 unreachable and 27 reachable. Lane 1's select of
       entry 5 is unreachable in all three contexts.
   * - Select analysis, three lanes
     - 72 selects, 42 unreachable and 30 reachable
   * - Select analysis on a table in which whitened20 reads L20 in cycle
       80
     - Refused. The RB of context 0 that starts 48 cycles later writes
       entry 5 in cycle 69, while L20 is live from 21 to 80.
   * - Spacing proof, two lanes and three lanes
     - PASS, converged, 21 s and 22 s
   * - Spacing proof claiming a restart no earlier than 119 cycles
     - FAIL, counterexample at step 119, 11 s
   * - Spacing proof claiming context 1 first after a reset
     - FAIL, counterexample at step 1, 4 s
   * - Lane write timing proof (write_issue, write_lands), two lanes and
       three lanes
     - PASS, converged, 3 s and 3 s
   * - Lane write reset proof (fetch_row to reset_load), two lanes and
       three lanes
     - PASS, converged, 29 s and 26 s
   * - Timing proof claiming a write in issue cycle + 3
     - FAIL on write_issue, counterexample at step 28, 5 s
   * - Reset proof claiming that a write issued before a reset still
       lands after it
     - FAIL on reset_kept, counterexample at step 23, 8 s
   * - Reset proof claiming that a lane issues a row one program cycle
       early
     - FAIL on issue_cycle, counterexample at step 19, 7 s

Each proof task has a limit of 240 s, and the make target fails on a
time-out, an undecided result, and a damaged claim that passes or whose
own assertion is not among the failed ones. The damaged claims were run for two lanes only. The
counterexample step of a damaged claim can differ between runs, and steps
19 to 20 and 23 to 24 were seen in earlier runs of the same claims.

The context term of an unreachable select changes no result under the
program, so a later mutant there is answered by this table and not by a
test. A mutant of a reachable select overwrites a live value with another
RB's, which the unit bench compares with the model. This was tried once,
outside the make targets, on copies of the register file with the context
term of one select forced true, for each of the 18 two-lane selects of
context 2 (``make -C tests/solve sim`` settings, seed 1). The nine
reachable selects each stopped on a record that differs from the model (RB
2, and RB 8 for lane 0's select of entry 2). The nine unreachable ones,
lane 1's select of entry 5 among them, each passed with 2,066 records, so
the analysis and the bench agree on all 18.

The analysis does not cover the inverse square root unit's write select
or the load port, which take their contexts on other paths. The sign-off
mutant check was not run again for the lane write proofs, which touch no
RTL. Mutant 109 stays a survivor in its count, because a proof that it
is unreachable does not kill it.

AXI4-Lite port across a port reset
==================================

A separate bench, ``axi_reset_tb`` in tests/axi_reset, drives the AXI4-Lite
port across a cfg_rst_n reset alone. Its monitor applies the rule of the
*AMBA AXI and ACE Protocol Specification*, section A3.1.2 *Reset*, under
which a slave drives BVALID and RVALID low during reset, together with the
ready timing of *Lielupe-CE interface*, section *Clocks and resets*.

The design under test is the fixed RTL of the ECO, the copy of rtl/ with
the ECO patch applied that ``make eco-rtl`` builds in build/eco_rtl, and
``make -C tests/axi_reset`` brings that copy up to date before it runs.
``DESIGN=`` names another design description, absolute or under the
repository root, so ``DESIGN=design.json`` runs the same cases on the frozen
RTL. Each design has its own build folder. ``SIM=hook``, the default, runs
the four-state simulator from unknown values, and ``SIM=verilator`` runs
Verilator from random register values with seed 1.

cfg_clk is core_clk divided by two, as in the top-level testbench, and the
master changes its outputs 0.2 ns after a cfg_clk edge. core_rst_n is
asserted only at power-up. The plusarg ``+stand_in`` connects the monitor to
a stand-in slave instead of the block. The stand-in resets synchronously at
E, sets rvalid in reset and keeps awready and wready high in reset.

Monitor rules
-------------

The monitor judges the values sampled at each cfg_clk edge, which are those
of the cycle that ends there, so the cycle that ends at R still began in
reset. The power-on reset is not judged. The table below lists the rules for
every later reset. An unknown valid, ready or handshake counts as high,
and a ready counts as high at R + 3 only when it is 1.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Rule
     - Edges
   * - bvalid and rvalid low, and no B or R handshake
     - E + 1 to R
   * - awvalid, wvalid and arvalid low (the master's rule)
     - E + 1 to R, except in the stream case
   * - No AW, W or AR handshake
     - E + 1 to R + 2, and E + 3 to R + 2 in the stream case
   * - awready, wready and arready low
     - E + 3 to R + 2
   * - awready, wready and arready high
     - R + 3
   * - bvalid high only while a write whose AW and W handshakes both came
       after R has not had its B handshake, and rvalid likewise for a read
     - R + 1 up to the next E

The last rule makes a response lost at the reset fail the run if it
reappears later, whether it was pending at the falling edge or belongs to a
transfer accepted at E to E + 2. A response that fails this rule is not
matched to a later transfer, so one stale response gives one failure.

The master of the stream case breaks AXI on purpose. The testbench sets the
monitor's late_master input for that case, and the monitor then prints the
master's valids from E + 1 to R and the handshakes at E + 1 and E + 2 as
NOTE lines, which do not fail the run. The clean and pending cases hold the
master to its rule.

A run fails on any FAIL line, when no reset after power-up is seen, and when
the run ends before R + 3 of a reset. The make target also requires the
monitor's PASS line with the case's number of resets and the testbench's
PASSED line.

Cases
-----

The default target runs the three cases below on the fixed RTL. In each of
them cfg_rst_n is sampled low at exactly 4 edges, its minimum length, so R
is E + 4. After the case the testbench asks the monitor for the premise
given in the last column and fails when it was not met.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Case
     - Drives and checks
     - Premise
   * - clean
     - A write of NUM_RB with bready and rready high, its read-back and two
       idle cycles. The master is idle through the reset and offers a read
       of NUM_RB in the first cycle after R, which is accepted at R + 3 and
       returns 273. A write of 200 and its read-back follow.
     - One reset, with no response presented and left untaken at the edge
       before E.
   * - pending
     - A write and a read of NUM_RB with bready and rready low, held for one
       more cycle so that both responses are presented and not taken at the
       edge before E. The master is idle through the reset, then raises
       bready and rready and offers a read of NUM_RB in the first cycle after
       R, which returns 273. A write of 200 and its read-back follow.
     - One reset, with both responses pending at the falling edge.
   * - stream
     - awvalid, wvalid and arvalid held high with bready and rready high for
       9, 10 and 11 cycles before each of three resets, so that the falling
       edge meets each phase of the port's three-cycle write and read turns.
       The valids are high at E, E + 1 and E + 2 and low from E + 3. Six
       idle cycles follow each reset, and NUM_RB reads 273 after the last.
     - Three resets, and a late AW, W or AR handshake at E + 1 in one of
       them and at E + 2 in another.

Soundness
---------

The default target first runs the four inputs below, each of which must
fail with the lines given. ``+hold_edges=4`` keeps the stream master's
valids up to E + 3, where the stand-in's awready meets them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Required result
   * - Stand-in, clean
     - rvalid high while cfg_rst_n is low at E+1 E+2 E+3 E+4, and awready
       high from E+3 to R+2 at E+3 E+4 R+1 R+2
   * - Stand-in, pending
     - rvalid high after R with no read accepted since R at R+1, and
       arready not high at R+3
   * - Frozen RTL, pending
     - Exactly two FAIL lines, bvalid and rvalid high while cfg_rst_n is
       low at E+1 E+2. This is the failure that the ECO removes.
   * - Stand-in, stream, ``+hold_edges=4``
     - AW handshake from E+3 to R+2 at E+3 alone, and no FAIL line on the
       master's valids

Results
-------

The results below are from the revision that added these cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make -C tests/axi_reset``
     - The four soundness runs failed with their lines and the three cases
       passed, in about 3 s from an empty build folder.
   * - ``make -C tests/axi_reset SIM=verilator``
     - The same results, in about 35 s from an empty build folder, most
       of it the builds of both models. Every run printed the same FAIL,
       NOTE and PASS lines as in the four-state simulator.
   * - ``make -C tests/axi_reset DESIGN=design.json cases``, in both
       simulators
     - clean passed. pending failed with the two lines of the frozen run
       above. stream failed with bvalid, rvalid and B and R handshakes at
       E + 2 of the first reset and at E + 1 of the second.
   * - stream on the fixed RTL
     - Late handshakes on all three channels at E + 2 of the second reset
       and at E + 1 of the third, none in the first, and none answered
       after R.

Not checked
-----------

Only cfg_rst_n alone at its minimum length is run, after one power-up and
with the three stimuli above. Longer resets, resets together with
core_rst_n, other traffic patterns and other random start states are not
run on this bench.

Edge E itself is not judged, because a slave with a synchronous reset can
still answer there. The fixed RTL gates its valids with the cfg_rst_n pin,
so they should already be low at E, but no rule checks it. The monitor
samples only at cfg_clk edges, so the fall of bvalid and rvalid between
edges and the timing of the path from the cfg_rst_n pin to s_axi_bvalid and
s_axi_rvalid are outside it.

A response that the master takes is checked for OKAY, and a read for the
NUM_RB value expected. Whether a write accepted at E + 1 or E + 2 changes a
register before the register reset is not checked. The top-level testbench
allows a response up to E + 3 (`Checks in every cycle`_), so only this bench checks the
valids at E + 1 to E + 3.

On the block the stream master's valids are low from E + 3, so the
handshake rule from E + 3 to R + 2 is met there through the readies rule,
and only the stand-in run with ``+hold_edges=4`` offers a transfer in that
window.

What is not checked
===================

The bench shows that saturating inputs give the model's records and the
model's SATURATIONS count. It does not show that every product of the
design saturates at least once, because neither the ports nor the model
report which products saturated.

The bench cannot see when the covariance unit reads an element, so the rule
for dmrs_ready is checked as a bound, and sustained throughput is checked by
rb_cycles. The exact cycle in which eq_req_ready falls is not predicted, only
the conditions it needs. A counter read is checked exactly only when the
block is idle, and RECORDS in the workload run is checked against a window.

Records written before a core reset are not compared after it, since they
read as undefined until written again. The shift mode and the scan chains
are not exercised by this bench.

Two runs of the bench list and four of the second bench start from a random
state, with ``+verilator+rand+reset+2`` and seeds 3, 6, 10 and 18. On the RTL
before its checks waited for the synchronized reset, seeds 3 and 6 stop at
the first clock edges on tracker.sv:473 and tracker.sv:471. On the RTL just
before the register file's check waited for it, seeds 10 and 18 of both
random-start reset tests stop on that check (solve_regfile.sv:97, two writes
to entry 6 of context 2 and to entry 0 of context 0). These runs would
therefore have caught both faults.

On the current RTL, seeds 1 to 30 of test=resets_core and test=resets_cfg,
each with both resets together and with ``+power_up=alone``, all pass (120
runs of the bench built as the sign-off bench check builds it). Each run
took under 0.9 s, and the twelve runs of the bench list took 6.3 s
together. Other seeds, and random starts of the other tests, were not run.

The second bench of section 3 runs only in the sign-off mutant and coverage
checks, because the bench list is at its limit of twelve runs. The bench
check does not run it, and a release run counts it for neither. At a
release, test=rounding and random starts 10 and 18 therefore give no result,
and tracker.sv:344 counts as not reached.
