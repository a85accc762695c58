..
   design_review.rst
   Findings of the plan review and their coverage

========================
Lielupe-CE design review
========================

.. sectnum::

Review of the plan
==================

The plan was reviewed against the specification before any design work.
The review worked concrete cases through it step by step, recomputed its
budgets, and kept only faults that a failing case shows. The plan was then
fixed. Each finding is open until the test or run in its last column has
been run and passed. A row whose coverage has not yet run says planned. A
row marked run names the runs that passed on the current RTL, where test=NAME
is a run of the top-level testbench with the vectors of tests/cases (built
with Verilator 5.046) and make targets are the unit checks.

Where a later finding changed an earlier fix, the earlier row names it. The
latency budget now stands at 192 to 254 cycles (DR-17), and the ready
outputs are cleared from the second synchronizer stage (DR-16).

The table below lists the findings of the first reading.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-1
     - An RB whose last element arrives one cycle late (one idle cycle of
       dmrs_valid), or RBs that arrive every 129 or 145 cycles, miss the
       solve program's window and wait up to 47 cycles. With a 140-cycle
       solve the latency reached 265 cycles against the limit of 256.
     - high
     - The solve takes at most 120 cycles, and the program grid restarts at
       the next RB's arrival when no RB is in flight. The worst case was
       budgeted at 239 cycles and, after DR-17, at 254.
     - Run. test=latency passes with a worst RB of 242 cycles
       (FIGURE latency_cycles), over a one-cycle gap before every element
       position, RBs every 129 and every 145 cycles and 48 RBs every 49
       cycles, which walk through every phase of the solve grid. The solve engine's
       unit bench (make -C tests/solve sim, seed 1) passes with 118 cycles
       from job to record and a wait of at most 47.
   * - DR-2
     - H of RB n + 1 replaced the covariance unit's H register at the end
       of RB n's pass, before R and H of RB n were loaded into the register
       file.
     - medium
     - A job register in the tracker holds R and H of an RB until the
       solve engine takes the job, and an assertion checks that it is taken
       before the next covariance pass ends.
     - Run. test=workload passes with the assertion live and every record
       of two sustained 273-RB symbols bit-exact against the model.
   * - DR-3
     - Three contexts, one load port and no read-out port did not fit the
       three-RB overlap. A context was held 152 cycles or more against 144,
       loading 26 entries through one port took 26 cycles, and 26 record
       fields had no read port.
     - medium
     - The whole job is written into a free context at its acceptance, the
       record packer captures fields from the write ports, the solve takes
       at most 120 cycles, and the schedule script checks every entry's
       lifetime and every port in every cycle.
     - Run. make -C tests/solve program faults passes. The schedule of
       scripts/solve_schedule.py meets its checks for two and three lanes,
       and its injected overlapping lifetime is refused. The unit bench
       (make -C tests/solve sim, seed 1) matches the model on 2,066
       records, and test=workload and test=contention pass.
   * - DR-4
     - rb_cycles as first defined reported 49 for a block that sustains 48,
       because the whole symbol time divided by 273 includes the pipeline
       fill.
     - low
     - rb_cycles is the time from the first to the last eq_rec_valid of a
       sustained 273-RB symbol divided by 272, rounded up. The symbol time
       is stated as 273 x 48 cycles plus the fill.
     - Run. test=workload prints FIGURE rb_cycles 48. The bench_rb_cycles
       goal of the sign-off configuration has not been run.
   * - DR-5
     - A 12-entry RB buffer limited the rate to 49 or 50 cycles per RB.
       Element 11 of RB m + 1 could enter only after entry 11 of RB m was
       read at cycle 44, and LS completion took 4 more cycles.
     - high
     - A 16-entry ring and a second H register, so that the next LS result
       waits for the pass boundary. DR-17 later limited the accepted but
       unread elements to 14.
     - Run. test=workload gives rb_cycles 48.
   * - DR-6
     - Ports accepted transfers in the cycle in which their logic entered
       reset, because readies cleared by the domain reset were still high
       in its first cycle, and owed responses were lost.
     - high
     - Readies clear one cycle ahead of the domain reset (from the second
       synchronizer stage after DR-16). Accepted equalizer reads are still
       answered, DMRS elements accepted before the reset are discarded with
       their symbol, and an AXI4-Lite transaction in flight at cfg_rst_n
       ends without a response. The interface specification states each
       outcome.
     - Run. test=resets_core and test=resets_cfg pass with transfers
       offered in every cycle around both reset edges at the minimum
       lengths, each reset alone and both together, and test=resets_core
       also passes from a random start state (seed 7). Both pass on the
       frozen RTL and on the fixed RTL of the ECO variants.
   * - DR-7
     - A write toggle and the register defaults made a reset of one domain
       restart or skip tracking by hidden history. After an even number of
       NUM_RB writes, cfg_rst_n alone restored NUM_RB to 273 without a
       restart, and the tracker blended RBs that had never been written.
     - medium
     - No toggle crosses the clocks. Tracking restarts at a start-of-symbol
       beat when CLEAR (a level) is set, when the copied NUM_RB differs
       from the one in use, or after a core reset.
     - Run. test=resets_cfg passes. It changes NUM_RB, resets cfg_clk
       alone, and checks the restarted symbol bit-exact against the model.
   * - DR-8
     - Equalizer requests for RBs 273 to 319 map inside the fifth weight
       SRAM, returned unwritten contents and were not counted.
     - medium
     - Any RB above 272 returns zero data with the fixed latency and counts
       in BAD_ADDR.
     - Run. test=errors passes, reading every word of RBs 272, 273, 319,
       320 and 511 and then BAD_ADDR.
   * - DR-9
     - A start-of-symbol beat in the middle of an RB stalled the input for
       good. The partial RB never completed, its buffer entries were never
       read, and dmrs_ready stayed low.
     - high
     - An aborted symbol frees the partial RB's entries and clears the LS
       accumulators and the element counter. The RBs already complete
       finish.
     - Run. test=errors passes, with NUM_RB = 3 and an abort at every
       element position of RB 0 and of RB 2 (the first and the last RB),
       and aborts of 273-RB symbols.
   * - DR-10
     - The fault of DR-3 seen from the budget. With a 24-cycle load and a
       140-cycle solve a context was held 164 cycles against 144.
     - high
     - As DR-3.
     - As DR-3.
   * - DR-11
     - The cell estimate and the repair allowance were low. The register
       file needs about 16,000 cells, and each of the 1,104 SRAM inputs
       needs hold buffering for the macro's 50 ps hold.
     - medium
     - The estimate is 54,500 cells before repair and 60,000 to 65,000
       placed, and every SRAM channel leaves room for hold buffers.
     - Run. The first synthesis (s1) gave 75,019 cells and placement of L6
       80,762 standard cells, above the estimate; the plan's size section
       was corrected to the synthesis count. R1 has 90,825 cells after
       repair, and its hold was met at FF.
   * - DR-12
     - A 900 ps stage budget does not hold under the Vt mix. An RVT scan
       flop leaves about 805 ps and an LVT one about 840 ps, and SLVT flops
       would use most of the 28% SLVT allowance.
     - medium
     - Stages are budgeted at about 800 ps after an RVT or LVT flop.
     - Run. L6 placed with setup +21.7 ps at SS, and sign-off run R1 met
       setup (+25.6 ps) with 5.0% SLVT and 78.2% RVT cells.
   * - DR-13
     - A core of 200 by 175 um is not at 53%. With scan flop areas the
       cells and macros need about 200 by 188 um.
     - low
     - The plan states about 200 by 190 um, counted with scan flops, and
       the first synthesis sets it.
     - Run. The floorplan check in CI (make check) passed at 53.0%. The
       core came out 199.80 by 228.69 um, because synthesis gave more
       cells than planned.
   * - DR-14
     - Sixteen chains, each in one clock domain and all balanced to 10%,
       cannot be built. The cfg_clk domain has about 350 flops against
       about 780 per chain.
     - low
     - Fifteen core_clk chains balanced to within 10%, and one cfg_clk
       chain.
     - Run. The scan check in CI passed with fifteen core_clk chains of
       1,204 to 1,207 flops and one cfg_clk chain of 128, and the scan shift
       simulation passed through all sixteen chains of R1's netlist.

Second reading
==============

A second reading of the fixed plan found the five cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-15
     - The shadow registers were overwritten at every start-of-symbol beat,
       while RBs of the previous symbol were still in the covariance unit,
       the tracker or the solve engine. When the new symbol changed the
       port mask, the forgetting shift, the load, the shrinkage or the
       output scaling, or set CLEAR, those RBs finished with the new
       symbol's settings and restart decision and their records no longer
       matched the model.
     - high
     - Every RB carries the configuration and the restart decision copied
       at its own symbol's start-of-symbol beat through the whole
       pipeline.
     - Run. test=inflight passes. Every configuration field, CLEAR,
       NUM_RB and ENABLE are changed between symbols while at least two RBs
       of the previous symbol are in flight, and the records match the
       model.
   * - DR-16
     - The ready outputs were cleared from the first synchronizer stage,
       which samples the raw reset and can be metastable. A reset edge near
       a clock edge could then be seen by the ready registers and by the
       second stage at different edges, so a port could accept a transfer
       at the edge at which its logic entered reset.
     - medium
     - A third synchronizer stage. The ready outputs are cleared from the
       second stage, which is resolved, and the domain reset comes from the
       third, one cycle later.
     - Run. test=resets_core passes at the ports, and sign-off's crossing
       check passed on R1's layout with the two-stage synchronizer entry.
       No simulation can show the metastable case itself.
   * - DR-17
     - The latency budget left out the wait for the covariance unit. In a
       sustained stream an RB's last element can be accepted 19 cycles
       before its covariance pass can start. A 16-cycle gap in dmrs_valid
       in mid-symbol followed by sustained input puts an RB off the solve
       grid as well and gives 254 cycles, and one more accepted element
       held outside the ring gives 258, above the limit of 256.
     - high
     - dmrs_ready keeps the accepted but unread elements at 14 or fewer,
       counted in the input port register, the LS unit's input register and
       the ring, and the budget carries the wait as an LS completion step of
       4 to 19 cycles. The worst case is 254 cycles.
     - Run. test=latency passes with a 16-cycle gap followed by 60
       sustained RBs among its cases. Its worst RB is 242 cycles, from an
       11-cycle gap before element 11 of an RB, the worst single gap that a
       sweep found. The sweep is not a proof that 254 is never passed.
   * - DR-18
     - The tracker could read an RB's old covariance before its last update
       had been written back. This happens with NUM_RB = 1 and back-to-back
       symbols, where RB 0 returns at once, and with an abort just after
       RB 0, where the next symbol's RB 0 follows closely.
     - high
     - The tracker reads an RB's two words at cycles 47 and 49 of its
       covariance pass and writes them back at cycles 58 and 60. Passes
       start at least 48 cycles apart, so a read always follows the
       write-back of any earlier pass over the same RB.
     - Run. test=inflight passes with 24 back-to-back symbols of
       NUM_RB = 1 and an abort just after RB 0, checked bit-exact against
       the model. The front end's unit check (make -C tests/front check)
       covers 60 back-to-back one-RB symbols and eight aborts just after
       RB 0, as reported in the chapter *Lielupe-CE front end*.
   * - DR-19
     - One inverse square root unit was needed for 4 x 17 = 68 cycles per
       RB, which a unit with one operation in flight cannot give within a
       48-cycle grid.
     - high
     - isqrt_unit has two interleaved threads. Two operations in flight
       start an odd number of cycles apart, so that they use its multiplier
       on opposite cycles.
     - Run. make -C tests/solve faults refuses the injected colliding
       inverse square roots (isqrt_multiply used twice), and the unit bench
       (make -C tests/solve sim, seed 1) passes on the two-thread unit.

Reading of the landed design
============================

A reading of the landed design, after sign-off run R1, found the cases in
the table below. Coverage names the run or test that passed on the current
RTL and flow. R3 is the whole recorded sign-off run and R4 the release run,
both recorded in *Sign-off runs R2 to R4*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-20
     - The floorplan sized its core from the synthesized area, so any
       change of the netlist after the freeze would have moved the outline.
     - medium
     - The settings hold the frozen core of 199.80 x 228.69 um as numbers.
       The floorplan stage reports how far the netlist lies from the 53%
       target, and the floorplan check holds the placed design to the frozen
       core and a die of at most 47,563 um².
     - Run. make floorplan-check passes, and its bad floorplan fails the
       outline rule. The die_area_um2 goal passed in R3 and R4.
   * - DR-21
     - No whole sign-off had run on the mended configuration, and
       runs/signoff.csv did not exist, so the record check failed.
     - high
     - make signoff takes SIGNOFF_RECORD=--record, and R3 was run that way
       from a clean checkout. Its figures are in runs/signoff.csv, and the
       pending row is gone.
     - Run. R3 wrote the file, and R4 compared its figures with it.
   * - DR-22
     - Hold repair inserted 8,549 buffers, about one cell in eleven. Two
       thirds of the endpoints that it found were scan inputs whose
       neighbour hung on another clock leaf, and the repair also padded
       endpoints that already met the margin (1,973 buffers on the routed
       design for 12 endpoints under it).
     - medium
     - The chains are restitched leaf by leaf after the tree, and every hold
       repair leaves endpoints that meet the margin alone.
     - Run. Layout runs L7 to L10 give 2,454 hold buffers, and the timing
       checks of R3 and R4 pass at every corner and mode.
   * - DR-23
     - Vt recovery accepted any swap that kept hold at 0 ps, and it swapped
       the SRAM clock buffers, which made the SRAM clocks later. In L9 the
       SRAM inputs of u_track_sram[1] came out of sign-off at 3.0 ps.
     - medium
     - Vt recovery keeps hold up to the ECO's margin of 10 ps and leaves
       every cell that drives a clock net alone.
     - Run. L10 keeps 10.1 ps in the flow after recovery, and R3
       reads 7.5 ps.
   * - DR-24
     - Eight mutants survived the mutant check, five of them not analysed.
     - medium
     - test=saturation gained symbols that kill the output saturation flag
       and the context match. The plan gives a latency limit of 192 cycles
       for an RB that arrives at an idle block, which the bench checks. The
       other five are analysed in the test plan as unreachable from the
       ports.
     - Run. The mutant check of R3 (90% of all and of control mutants
       caught), and the analyses in *Lielupe-CE test plan*, which were
       reasoned and not proved.
   * - DR-25
     - From a random start state the RTL checks of isqrt_unit and tracker
       fired before the domain reset had passed the synchronizer, and no
       bench run started from random values. Random starts then showed the
       same fault in solve_regfile (seeds 10 and 18 of resets_core).
     - medium
     - Every RTL check waits for a simulation-only flag that the first
       cycle of the synchronized reset sets. The synthesized netlist is
       unchanged. The bench list gained random-start runs of the reset
       tests, both resets together and each alone at its minimum length.
     - Run. The bench runs of R3, with seeds 3 and 6, and 30 random starts
       of resets_core in Verilator on the final RTL. Seeds 10 and 18 of both
       reset tests run in the second bench of the sign-off configuration,
       and seeds 1 to 30 of both tests, in either power-up order, pass.
   * - DR-26
     - The CI script named the design tools outside tools/.
     - low
     - The CI script runs tools/require.sh.
     - Run. CI.
   * - DR-27
     - The reset flags of solve_regfile and solve_record stood in
       simulation-only blocks of their own, which the sign-off design check
       counts as code that synthesis and simulation read differently. R2
       stopped there.
     - low
     - Each flag moved into the block of its assertion.
     - Run. The design check of R3.

Reading of the release 1.1 plan
===============================

The plan for release 1.1 gates the SRAM clocks and the load-enable banks,
and keeps the interface of release 1.0. Its reading found the cases in the
table below. Layout runs L11 to L15 and sign-off runs R6 and R7 are
recorded in *Release 1.1 power and area recovery*. R7 is the recorded
whole sign-off run of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-28
     - The tree stage disconnected every SRAM clock pin and hung it on a
       buffer of the register tree. With a clock gate in front of the macro
       the gate would then drive nothing, and the macro would run on the
       free clock again.
     - high
     - The tree stage takes the gate's clock input off the tree, keeps the
       gate's output net to the macro, and hangs the gate two levels above
       the leaf of its wrapper's read data gate.
     - Run. L12, L14 and L15 report each gate on the tree. The power checks
       of R6 (49.0 mW) and R7.
   * - DR-29
     - The weight SRAMs' ce comes from eq_req_valid and eq_req_addr through
       logic alone, because of the fixed four-cycle read latency. A gate
       checks its enable at the gate, ahead of the registers it clocks, so
       an address gate on that ce would take the port budget.
     - medium
     - The weight wrappers keep the address load multiplexer. Their write
       data gates open on a pending word of their SRAM, a registered
       superset of ce and we, and the wrapper asserts that every write has
       it.
     - Run. tests/sram (sram-bench) with both wrapper kinds, the bench, and
       the timing checks of R7.
   * - DR-30
     - A gate that synthesis infers ties its scan enable low, so its
       registers would hold still in shift and stall their chains.
     - medium
     - No gate is inferred. Every gate is a clock_gate instance in the RTL
       with SE on scan_en, which the scan enable tree reaches.
     - Run. The scan stitch stage finds scan_en on 18,441 pins (the 18,200
       flops and 241 gates), the scan shift check of R7 and the scan phase
       of tests/sram.
   * - DR-31
     - A register that holds its complement removes its output inverter,
       but the sign-off rtl check pairs registers by name and value, and
       synthesis offers the complement only for a whole build. The front
       end built apart saved 3,590 cells and its equivalence proof ended
       undecided after 19 minutes.
     - medium
     - No register holds its complement in release 1.1. The inverters stay,
       and the placed cell target stands open.
     - Run. The synthesis variants and proofs in *Release 1.1 power and
       area recovery*. The cell target is an open item.
   * - DR-32
     - make signoff did not build the views, so a rebuilt check on
       committed views would have nothing to compare and would fail.
     - medium
     - make signoff runs make views before the sign-off run, and views/
       holds the LEF, Liberty and SDC views of the release.
     - Run. The rebuilt checks of R6 and R7.
   * - DR-33
     - The floorplan placed pins afresh from the netlist, so a new netlist
       moved 380 of them and the frozen check of the 1.0 interface failed
       on L12.
     - high
     - The floorplan takes every signal pin's layer, shape and place from
       the pin-and-outline DEF of release 1.0.
     - Run. L14 places 722 pins from it, and the frozen checks of L14, R6
       and R7.
   * - DR-34
     - The RTL's clock gate in front of each SRAM has one drive and sat by
       its ce_q register, about 80 um from the macro's clock pin. R6 failed
       its electrical check on the eight SRAM clock pins, with up to 385 ps
       of slew at SS against 320 ps.
     - high
     - The tree stage resizes each SRAM gate to ICGx3 and sets it at the
       clock pin. The earlier macro clock also cut the hold buffers to
       1,433.
     - Run. L15 and the electrical check of R7.

Reading of release 1.1 and the release 1.2 plan
===============================================

Release 1.2 adds spare cells to the base layers and a metal-only ECO stage,
and keeps the function and the interface of release 1.1. A reading of what
landed for 1.1 and of the 1.2 plan found the cases in the table below. The
layout and sign-off runs are listed in the run table, and the ECO runs in
*Metal-only ECO rehearsal on spare cells*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-35
     - The 1.1 record gave L14's 82,986 placed cells for the missed cell
       target, where the release figure is L15's 81,068, and said that a
       stronger SRAM gate was not tried, while L15 is that gate.
     - low
     - The record gives 81,068 cells and names the ICGx3 gate of L15.
     - Read. *Release 1.1 power and area recovery*, section on what
       failed.
   * - DR-36
     - The 1.1 record had no worst-path table for R7, so its +21.0 ps of
       setup had no cause.
     - low
     - The record lists R7's worst setup and hold paths by mode and corner
       with their cause. The worst setup path at SS runs through the
       covariance unit's adder and saturation logic into a register behind
       a clock gate.
     - Read. R7's sign-off timing reports.
   * - DR-37
     - The 1.1 closing figures compared the worst port register of R7 at
       FF (+26.1 ps) with 1.0's SS figure (17.6 ps). Compared at the same
       corner, 1.1 moved from 9.3 to 26.1 ps at FF and from 10.8 to 25.3
       ps at TT, against the plan's 30 ps.
     - medium
     - The port register record compares R4 and R7 corner by corner and
       finds the cause, the eight SRAM gates on one second-level tree net.
       A driver of their own for the gates brought the worst port register
       to about 11 ps at every corner, at a cost in hold slack.
     - Run. The clock reports of R4 and R7 and the trial in *Port register
       clock arrival of release 1.1*.
   * - DR-38
     - The integration notes gave the insertion delay, skew and clock tree
       arc tables of R2, while the chip reads the views of the current
       release.
     - medium
     - scripts/integration_tables.tcl prints every figure of those tables
       from a release's final database and views, and each table names the
       release run it comes from.
     - Run. The script gave R2's tables from R4 to the last digit.
   * - DR-39
     - The scan stitch stops on a flop clocked from a tie cell, and the
       floorplan and scan shift checks fail on a scan flop off the chains,
       so spare flops would stop the flow and fail both checks.
     - high
     - The stitch and both checks pass over cells with the spare prefix and
       count the spare flops apart. Both checks still fail on a scan flop
       that is neither stitched nor a spare.
     - Run. L16 and R9 stitched 18,200 flops with 132 spare flops apart.
       The scan shift check of R9 and the floorplan check of CI passed, and
       their new bad cases fail.
   * - DR-40
     - A dont_touch cell refuses a new connection, so spares with
       dont_touch could not be rewired by an ECO, and Vt recovery would
       swap a spare, whose open output has no path and so the most slack.
     - high
     - The ECO stage clears dont_touch on each spare that its patch uses,
       which also marks the spare as used, and on a tie net only around a
       disconnect. Vt recovery passes over dont_touch cells and spares.
     - Run. E1, E7 and R9's ECO stage rewired four spares, and the spare
       report of R9 found all 858 spares RVT.
   * - DR-41
     - A frozen start or an ECO file that names the router's database
       cannot be read by the sign-off command, which reads DEF.
     - medium
     - The ECO configuration names the ECO's DEF and GDS under [files] and
       the release's final DEF, built by the same make call, as its frozen
       start.
     - Run. E3 and the frozen check of R10 read those files.
   * - DR-42
     - The release 1.1 cell figure held with no margin, while spares placed
       before repair move the repair and hold buffer counts, and the sign-off
       count of placed cells includes the spares.
     - medium
     - The held figure is 81,900 placed cells without spares, 1.1's 81,068
       and 1%. The spare report counts the cells without spares and the
       spares apart, and fails above that figure.
     - Run. The spare report of R9 (80,727 cells without spares) and its
       planted faults.
   * - DR-43
     - make signoff ran the release's and the ECO variant's sign-off side by
       side. In R9 they outgrew the machine's 47 GB, and the kernel killed
       the ECO variant's run after its coverage check, with no verdict.
     - medium
     - make signoff runs the two one after the other.
     - Run. R10 ran the ECO variant's sign-off alone on R9's build. R11, a
       whole make signoff from a clean checkout of 80ebc52, ran the two in
       turn, and both ended SIGNOFF PASS.

Reading of release 1.2 and the release 1.3 plan
===============================================

Release 1.3 rebuilds the clock tree, times the port budgets in the flow as
sign-off times them and sets the flow's margins from the sign-off targets,
with the function, the interface and the spares of release 1.2. A reading of
what landed for 1.2 found DR-44 to DR-50, and a reading of the 1.3 plan found
DR-51 to DR-55. The layout runs are recorded in *Release 1.3 clock tree and
port timing*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-44
     - The tree stage built the tree without the eight SRAM gates and then
       hung them all on one second-level net, which the tree builder had
       balanced without their load (49.2 fF against 20.6 fF on its sibling,
       62.7 ps of slew at SS against 30.1 ps). Every register below it came
       one slow stage late, and the skew over all registers rose from
       39.1 ps in R4 to 96.4 ps in R7.
     - high
     - The gates hang from one driver of their own, on the tree net that
       the tree stage picks by depth, driver and gate flavour against the
       plan's offset, and the net that feeds it may carry at most 20% more
       load than its siblings. The plan derives the offset from the SRAM's
       hold and the read paths.
     - Run. The tree stage of L21 and the clock report of R12.
   * - DR-45
     - R9's worst setup path was read as launching from a free register
       37 ps after its gated capture register. The figure set the late
       launch arrival against the early capture arrival, so it holds the
       derates on the whole clock path. With arrivals of one kind the pair
       rb[7] to lane_difference[60] was 1.5 ps apart on R9's final database,
       and the gated groups lay within 10 ps of the free registers' mean
       at SS.
     - low
     - The tree is built under a skew limit of 15 ps, and the clock report
       gives the mean arrival of the free registers and of every group of
       clock gates, failing at SS on a class more than 10 ps from the mean.
     - Run. The class reports of the tree stage of L20 and of the clock
       report of R12.
   * - DR-46
     - Every stage from the tree on read the SDC before its parasitics, and
       with two or three corners loaded, so the flow chose another port
       reference than sign-off. In the 1.1 trial the flow read +10.1 ps of
       hold on pt_in where sign-off read +2.5 ps.
     - high
     - Each stage reads the SDC once its estimate or extraction is in, and
       stops unless the shared reference register lies within 1 ps of the
       mean at each loaded corner. The flow's final slack is also timed one
       corner a session (make flow-slack).
     - Run. The port reference lines of every stage of L20, and the
       correlation table of R12. The gap on the pass-through inputs stays
       over 3 ps (DR-50).
   * - DR-47
     - The ECO variant's netlist had no scan shift, reset unknowns or
       pass-through latency check, and the scan check refused the
       rehearsal's own spare flop on a chain.
     - medium
     - make signoff runs the three checks on the ECO netlist too. The scan
       check reads the patch, accepts exactly its forks and replacements,
       counts the replaced flop as off the chain and shifts through the
       clone.
     - Run. E11 and E12, and the project checks of R12 on the 1.3
       rehearsal.
   * - DR-48
     - The test plan named the register file's program check as the cause
       of two failing random-start seeds, which had waited for the reset
       since e195cb2. The mantissa hold at tracker.sv:344 was never reached.
     - low
     - Seeds 1 to 30 of both reset tests were run, and seeds 10 and 18 of
       both run as a second sign-off bench, since the design's bench list
       is at the design check's limit of 12 runs. test=rounding reaches the
       hold in all four lanes.
     - Run. 120 random starts passed, and test=rounding kills twelve hand
       mutants of the hold. The second bench counts only in the mutant and
       coverage checks.
   * - DR-49
     - The register file decoded 42 lane write selects that the two-lane
       program never uses.
     - low
     - The generator emits each lane's write mask with the program, for two
       and three lanes, and an unused pair has no comparator. An assertion
       fires on a write outside the mask.
     - Run. Both solve benches, the sign-off bench checks and a wrong mask,
       which the assertion caught. Synthesis gave 49 um2 less area and 17
       more cells.
   * - DR-50
     - Vt recovery kept at most 15 ps of setup and the repairs 10 ps of
       hold, below the sign-off figures of release 1.1 (+21.0 and +7.9 ps)
       plus the flow to sign-off gap.
     - high
     - The plan derives 25 ps of setup and 14 ps of hold from the targets
       and the gap measured on L18, and every repair stage and Vt recovery
       keep them.
     - Run. Sign-off of R12. The pass-through hold gap of 4.8 ps on L18
       misses the 3 ps target and is listed open.
   * - DR-51
     - The plan's ECO checks as first written would have failed on the
       rehearsal's own fork and on the flop it replaces, not only on an
       unused spare.
     - medium
     - The rule names the clone, the replaced flop and the one scan input
       the clone takes, all read from the patch.
     - Run. E11, with failing cases for an unused spare on a chain, a fork
       that the patch does not name and a replaced flop that drives a scan
       input again.
   * - DR-52
     - The plan's per-corner port timing would still have chosen the port
       reference before the parasitics, and with several corners loaded.
     - high
     - As DR-46.
     - Run. As DR-46.
   * - DR-53
     - The plan kept the 15 ps of setup and 10 ps of hold below the
       sign-off margins they must give.
     - high
     - As DR-50.
     - Run. As DR-50.
   * - DR-54
     - The SRAM offset that the plan asked for could not be placed by the
       tree builder, and the tap's depth gives it only in whole stages,
       bounded by the hold buffers of R4 (at the mean) and L13 (one level
       too early).
     - medium
     - The tree stage searches tap depth, driver and gate flavour for the
       FF target inside the SS window, and stops the flow if none meets it.
     - Run. The tree stage of L20.
   * - DR-55
     - The register file's program check, named as the cause of the two
       failing seeds, had waited for the synchronized reset since before
       release 1.1.
     - low
     - As DR-48.
     - Run. As DR-48.
   * - DR-56
     - The register file masks changed the mutant draw, and mutant 109 (lane
       1's select of entry 5 in context 2 with its context term stuck at 1)
       survived the bench.
     - low
     - No change to the design. A check over the program's schedule places
       every lane's writes of each entry by every RB that can run beside an
       RB of another context, and an sby proof on solve_seq fixes the job
       spacing and the context order that the check relies on.
     - Run. make -C tests/solve selects and spacing, each seen to fail on a
       bad input. The check finds mutant 109's select unreachable. Two steps
       of the argument were read from the RTL and not proved.
   * - DR-57
     - The clock report read late arrivals while sign-off reads each
       latency halfway between early and late, and the tree stage matched
       cfg_clk's delay chain on estimated wires. L19's final layout had
       cfg_clk 22.2 ps late at SS by the mid reading.
     - medium
     - The clock report and the SRAM offsets read mid arrivals. The ECO
       stage swaps chain buffers to LVT on the extraction until cfg_clk's
       mid mean lies within 5 ps of core_clk's at SS.
     - Run. The ECO stage and clock report of L21 (0.1 ps at the stage,
       -0.1 ps in the report).

Reading of release 1.3 and the derivative's plan
================================================

Release 1.4 adds the wide derivative ``lielupe_ce-wide`` beside an
unchanged release 1.3. A reading of what landed for 1.3 found DR-58 to
DR-61, a reading of the derivative's plan found DR-62 to DR-68, and the
derivative's first layout found DR-69 to DR-71, and the derivative's sign-off
in R13 found DR-72. The runs are recorded in
*Release 1.4 wide derivative*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-58
     - The cfg_clk registers lay 0.1 ps from core_clk's register mean at SS
       but 9.5 ps early at TT and 16.0 ps early at FF in R12, because the
       delay chain is made of cells, whose delay scaled 1.84 times from FF
       to SS against 1.69 for core_clk's wire-heavy tree.
     - medium
     - The setting latency_match_corners names the corners at which the
       chain must meet core_clk. The tree stage tries the chain cell's
       faster flavours where a listed corner misses, and the ECO stage
       trades chain flavours on the extraction for the worse listed
       corner. The derivative lists SS and FF. The release keeps SS alone,
       so that its DEF stays as signed off, and its 16.0 ps at FF stands.
     - Run. The clock report of layout W5 (+6.1, -0.7 and -5.6 ps at SS,
       TT and FF). The release's rebuilt DEF kept its checksum.
   * - DR-59
     - The insertion table of the integration notes read late arrivals,
       while the clock report, sign-off and the chip read each latency
       halfway between its early and late arrival.
     - low
     - scripts/integration_tables.tcl reads mid arrivals through the clock
       report's procedures, and an unclocked register fails it.
     - Run. The script on R12's final database at SS, TT and FF, and four
       bad inputs, each of which failed.
   * - DR-60
     - Mutant 109's unreachability rested on two steps read from the RTL,
       the lane write in issue cycle + 4 with its issue's context, and the
       RBs that a domain reset drops.
     - low
     - No change to the design. sby proofs on solve_engine, for two and
       three lanes, cover both steps, and three damaged claims must fail.
     - Run. make -C tests/solve writes. Mutant 109 still counts as a
       survivor in the sign-off mutant check, and the steps that remain
       read from the RTL are listed in the test plan.
   * - DR-61
     - The plan gave no figure for the tree's depth. Release 1.3's tree has
       14 levels, 1,963 buffers and inverters and a mean insertion of
       326.6 ps at SS, against 1,526 and 275.1 ps in release 1.2.
     - low
     - The run record gives levels, buffers and insertion for both outlines
       and the cause of the derivative's rise.
     - Run. Layout W5 and the release's final database, one corner a
       session.
   * - DR-62
     - The derivative's aspect range was first stated on the die, while the
       outline check measures the core (a die ratio of 1.298 is a core
       ratio of 1.305).
     - medium
     - The plan and the outline check hold the core's width over height to
       1.28 to 1.30, and the core to the derivative's settings.
     - Run. The outline check of W5 (1.2887), and the derivative's core
       turned upright, which fails the aspect and the outline.
   * - DR-63
     - A cfg_clk target at three corners could not be met by the chain and
       trim scripts that the release shares without changing the release's
       DEF.
     - high
     - As DR-58. One setting holds the rule, and its release value repeats
       L21's three trimmed buffers.
     - Run. The release rebuilt with the changed scripts has the final DEF
       checksum of release 1.3.
   * - DR-64
     - The release's [[rebuilt]] patterns would take derivative views named
       lielupe_ce_wide_* for the release's and fail its rebuilt check.
     - medium
     - The derivative's views keep the cell's file names in a folder of
       their own, views/lielupe_ce-wide/, which the release's patterns do
       not reach.
     - Run. R14's rebuilt checks passed for the release (its views in
       views/) and for the derivative (views/lielupe_ce-wide/).
   * - DR-65
     - Sign-off runs side by side outgrew the machine's 47 GB in R9, and the
       kernel stopped the second.
     - medium
     - make signoff runs the release's, the ECO variant's and the
       derivative's sign-off one after the other.
     - Run. R14 ran the three sign-offs in sequence to the end, each
       SIGNOFF PASS.
   * - DR-66
     - The release was to stay byte-identical, with no DEF of it kept to
       compare against.
     - medium
     - The release rebuilt from 26958ac gave the final DEF's sha256 and a
       digest of its GDS with the stream's date stamps zeroed, which
       signoff/release_1_3.checksums holds. make signoff compares both, and
       a moved DEF and a cut GDS must fail.
     - Run. release-checksum on the release rebuilt from the derivative's
       flow.
   * - DR-67
     - An end column of 36.8 um, which a centred row with the 1.2 channels
       leaves, puts its outer registers about 23 um from a cluster of the
       1.2 grid, since one column of clusters covers at most 28.6 um.
     - medium
     - The end columns keep 15 um and the channels take the spare width
       (19.278 um). The band grid has 10 columns and 4 rows.
     - Run. The spare report of W5.
   * - DR-68
     - At the derivative's ratio the frozen cell count of 24,215.0 um2 gives
       no whole-row, whole-site outline under the die goal (697 rows by
       4,496 sites, a die of 47,570 um2).
     - medium
     - The core is sized from the current netlist, 23,838.6 um2, to 692 rows
       by 4,459 sites and a die of 46,854.5 um2.
     - Run. The outline and floorplan checks of W5.
   * - DR-69
     - The SRAM row is 41.1 um wider, and at tap depths 4 to 6 the SRAM
       branch came at most 36.5 ps ahead of the mean at FF, with a depth 4
       feed at 1.97 times its siblings' load.
     - medium
     - The derivative's tree stage also tries depth 3.
     - Run. The tree stage of W5 (53.9 and 48.2 ps at SS and FF, feed
       ratio 1.04).
   * - DR-70
     - At the tree stage 29 pass-through stage 2 registers in the far
       corner of the east column came up to 16.6 ps late at SS, in a class
       0.0 ps from the mean.
     - medium
     - Leaves of port registers outside the 15 ps window take the late
       class options, and the best stays.
     - Run. The tree stage of W5 (29 to 0, both leaves on BUFx12f in LVT).
   * - DR-71
     - The extraction moved two small gated classes to 10.5 and 10.4 ps
       early at SS after the tree stage held them within 10 ps on
       estimated wires.
     - medium
     - A class beyond the limit at SS on the extraction takes the next
       slower flavour on its own tree buffers, leaves first, at the ECO
       stage.
     - Run. The ECO stage of W5 (-1.9 and -4.0 ps).
   * - DR-72
     - In R13 the derivative failed the electrical check: eq_req_addr[0]
       met a logic gate with no port buffer. Timing-driven global
       placement had buffered its net, so the port buffering passed it
       over, and setup repair at the detailed placement stage then
       rebuffered the net and left the port on logic.
     - high
     - A BUFx2 at the pin of every port that meets logic, given at the
       ECO stage after the tree. At detailed placement (b4bb57b, W6) it
       moved the tree out of the SRAM feed rule and was taken back.
     - Run. R14's electrical check of the derivative (0 ports on logic),
       after R13's had failed on eq_req_addr[0]. The release kept its
       checksum. No project bad case plants a port on logic.

Reading of release 1.4 and the release 1.5 plan
===============================================

Release 1.5 revises the wide derivative where its layout rested on tool
defaults or on a repair after the fact, and adds its metal-only ECO
variant, beside an unchanged release 1.3. A reading of what landed for 1.4
found DR-73 to DR-80, and a reading of the 1.5 plan found DR-81 to DR-86.
The layouts are recorded in *Release 1.5 wide derivative*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - DR-73
     - The pin placer, given only an edge region, put each group where its
       wire was shortest. In the derivative's 1.4 abstract the 128
       dmrs_data pins take 22.9 um of the west edge's 102.8 um logic band
       span, the 128 eq_rsp_data pins 12.2 um, the 11 eq_req_addr pins
       1.0 um and the 16 scan_in pins 1.4 um, at 0.096 um in places.
     - medium
     - The floorplan stage places each group of the plan's pin table in
       bit order across its span, on tracks clear of the straps of its
       layer (*Lielupe-CE plan*, section *Wide derivative*, *Pins*).
     - Run. The floorplan check's pin plan rule on W14 (8 groups, least
       pitch 0.624 um), and its bad case with the DMRS data pins packed
       0.096 um apart, which fails that rule alone.
   * - DR-74
     - The derivative's trunk had a BUFx4 and a BUFx6f where the release
       has BUFx12f, and its third buffer drove four loads over 147.2 um.
       Its mean insertion at SS was 368.9 ps against 326.6 ps, all of the
       42.3 ps above level 4.
     - medium
     - The trunk buffers to depth 3 are BUFx12f, and the derivative's
       clock repeaters stand up to 120 um apart. Sizing alone brought
       level 4 to 87.1 ps in W10 but left 14 levels and 368.0 ps.
     - Run. The clock report of W14 (297.2 ps at SS, 10 levels).
   * - DR-75
     - eq_req_addr[0] never had a port buffer. Its first cell was a timing
       buffer from global placement, so the port buffering passed it over,
       and setup repair then left the port on logic. Release 1.4 buffered
       it again at the ECO stage, after the tree, and no bad case showed
       the rule acting.
     - high
     - Detailed placement gives each port that the port buffering passed
       over a BUFx2 of its own and keeps every port net out of later
       repair (port_buffer_keep, off in the release). It buffered scan_en
       on the derivative, whose first cell is the scan enable tree's root.
     - Run. make port-buffers on every stage DEF of W14, each port on its
       own port buffer, and on the release's stage DEFs under the buffers
       rule. Its bad case fails a port on a timing buffer and a port on
       logic.
   * - DR-76
     - The floorplan check's bad case had its only measured channel widths
       inside the derivative's range or overlapping, and its expected
       rules left the channel rule out for the derivative, so that rule
       was seen to fail only with the release's settings.
     - low
     - The bad case gains a 3 um channel, outside both outlines' ranges,
       and the channel rule is expected to fail for both.
     - Run. make floorplan-check and make OUTLINE=wide floorplan-check on
       W14's build.
   * - DR-77
     - The derivative's 58 spare clusters had never been used by a patch,
       and no sign-off showed that its spare grid serves a metal-only ECO.
     - medium
     - The variant lielupe_ce-wide-eco, built by make OUTLINE=wide
       metal-eco from the derivative's final database with
       eco/wide_rehearsal.eco, a register clone with its scan hop and an
       AND2 rebuilt from spare gates, and signed off with its own
       configuration.
     - Run. The ECO stage and the ECO netlist checks on W14, and the
       variant's sign-off (*Release 1.5 wide derivative*, section
       *Sign-off*).
   * - DR-78
     - The derivative's worst port register at SS lay 14.2 ps early by the
       sign-off clocks check and 14.8 ps by the clock report, 0.8 and
       0.2 ps inside the 15 ps window, and the tree stage could move only
       late port registers.
     - medium
     - Leaves of port registers more than 15 ps early take the slower
       early class options at the tree stage.
     - Probe. With the window set to 8 ps the step moved 6 leaves and
       brought the port registers outside from 153 to 96. In W14 no port
       register lies beyond 15 ps, so the step does not act there.
   * - DR-79
     - A write and a read response pending at the falling edge of
       cfg_rst_n stay presented at edges E + 1 and E + 2, and a master
       that holds awvalid, wvalid or arvalid across that edge completes
       handshakes at E + 1 or E + 2 that get no response. The port's
       valids and readies clear from the second synchronizer stage, while
       the *AMBA AXI and ACE Protocol Specification*, section A3.1.2
       *Reset*, requires BVALID and RVALID low during reset.
     - medium
     - In the metal-only ECO of both outlines, s_axi_bvalid and
       s_axi_rvalid are the response registers gated by the cfg_rst_n pin,
       so they are low from edge E to R + 2 and a response pending at E is
       lost. The frozen RTL and base layers are unchanged. The readies keep
       their timing and follow the response registers, so a response lost
       while bready or rready is high frees its channel as a handshake
       would. A master that holds its valids across the falling edge still
       completes handshakes at E + 1 or E + 2 that get no response, and
       *Lielupe-CE integration notes*, section *AXI4-Lite port across a
       reset*, requires the fabric to be reset with the port.
     - Run. tests/axi_reset runs the cases pending and stream on the
       fixed RTL, which pass, and the pending case on the frozen RTL,
       which fails on bvalid and rvalid at E + 1 and E + 2. R17 signed
       off both ECO variants, whose netlists were proved equal to the
       fixed RTL and passed the top-level testbench at gate level.
   * - DR-80
     - In a scan test scan_en opens each SRAM's clock gate while the
       wrapper's ce_q, we_q, addr_q and wdata_q, scan flops on the chains,
       carry shift data, so shift and capture edges write the macros and
       their contents are lost.
     - low
     - None in the RTL, which is frozen and signed off. *Lielupe-CE
       integration notes*, section *SRAMs in a scan test*, states that the
       SRAM contents are lost and that the block is reset before functional
       use after a scan test.
     - Read, not simulated. The RTL, the plan's scan section, the scan
       swap and stitch scripts, and the netlist of make synth, in which
       every macro's enables come from ce_q and we_q and every macro
       gate's SE pin is on scan_en. No scan simulation checks SRAM
       contents.
   * - DR-81
     - Both outlines built their ECO variants into build/lielupe_ce/eco,
       which the stage empties first, so the derivative's ECO would be
       set against the release's final DEF and each build would delete
       the other.
     - high
     - The ECO stage builds each outline's variant in that outline's build
       folder, from its own final database and with its own patch.
     - Run. make OUTLINE=wide metal-eco in build/lielupe_ce-wide/eco, and
       the release's variant rebuilt byte for byte in build/lielupe_ce/eco.
   * - DR-82
     - The release's bad patches name spares of a six-row band grid
       (spare_b4_5_inv_0 is row 5), which the derivative's four-row grid
       lacks, so on the derivative they failed with "no instance" instead
       of their own refusal.
     - medium
     - The derivative has four bad patches of its own, written against its
       rehearsal and netlist.
     - Run. make OUTLINE=wide eco-patch-fault on W14, each refused with
       its own reason. As a probe on the derivative's 1.4 layout, the
       release's bad_used_gate.eco was refused with "no instance
       spare_b4_5_inv_0" and the target failed.
   * - DR-83
     - The plan aimed the port buffer fix at a buffer that eq_req_addr[0]
       never had: the port buffering had passed the port over because a
       timing buffer stood first on its net.
     - high
     - As DR-75, the pass after the port buffering judges each port by
       whether it meets one buffer of the port buffering, whatever buffer
       stands first.
     - Run. As DR-75.
   * - DR-84
     - The 15 ps port register window had 0.2 to 0.8 ps left at SS, every
       pin but three moves and the tree is rebuilt, and the flow had no
       remedy for an early register.
     - medium
     - As DR-78.
     - Run. The clock report of W14 (worst port register 11.7, 7.7 and
       8.0 ps at SS, TT and FF).
   * - DR-85
     - A whole sign-off run with the derivative's ECO variant takes about
       4 h 07 min, which leaves no room for a second in a session that
       must land within six hours.
     - medium
     - The session that finishes the design signs off the derivative and
       its ECO variant alone with signoff run, each into a folder of its
       own, and the whole recorded make signoff starts at the beginning
       of the next.
     - Run. R15, the whole recorded make signoff from a clean checkout of
       bef71e2 with both ECO variants, took 4 h 20 min and passed.
   * - DR-86
     - core_clk keeps its place while the moved pins must clear the
       straps, and the plan said nothing of whether core_clk does.
     - low
     - The plan checks it: core_clk lies over the VDD strap of the pair at
       122.46 um, and the router takes it to M4 at the pin, 2.1 um north
       of the straps' ends, so its place is kept. The floorplan stage
       reports it.
     - Run. The floorplan stage of W14 and the routes of W10 and W14.

Reading of the release 1.6 fix
==============================

Release 1.6 gates the AXI4-Lite response valids with the cfg_rst_n pin in
a metal-only ECO of both outlines (DR-79). A reading of the fix against
the top-level testbench found DR-87. The runs are recorded in *Release
1.6 AXI4-Lite response valids*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-87
     - A read response is pending at edge E with rready high. The pin gate
       withholds rvalid, so the master sees no R handshake, but the
       response register takes rready and frees the channel, and arready
       rises at E + 1 while the testbench counted the read as
       outstanding, so test=resets_cfg and test=resets_core failed with
       'arready 1 where 0 is expected'.
     - low
     - The testbench's ready model follows the response registers. A
       response due at an edge from E to E + 2 with bready or rready high
       and no handshake at the port counts as lost, and its channel as
       free at the next edge. A slave without the gate shows the
       handshake, so the frozen RTL is checked as before. The design is
       unchanged, because keeping the channel busy would need a register
       that samples the raw pin.
     - Run. S8 and R17 pass test=resets_cfg and test=resets_core on the
       fixed RTL, and R17 on both ECO netlists of both outlines.
