..
   runs.rst
   Table of synthesis, layout and sign-off runs

====================
Lielupe-CE run table
====================

.. sectnum::

Runs
====

Every run that decided something is listed below, failed ones too. Slack is
in ps at SS in func mode for setup and at FF for hold. Up to detailed routing
it is the flow's own timer, and for sign-off runs it is the sign-off
command's. Overflow is the count of global-routing edges over capacity, DRC
the router's violation count, and area the standard-cell area without taps
and fill.

=====  ============================  ============  =========  =====  ==========  ========  =====  ==========
Run    RTL and flow                  Stage         Setup WNS  TNS    Hold WNS    Overflow  DRC    Cell area
=====  ============================  ============  =========  =====  ==========  ========  =====  ==========
s1     front end of a11f82e          synthesis     0          0      n/a         n/a       n/a    22,660 um²
L1     synthesis of s1 RTL           GDS           16.9       0      8.8         0         0      14,432 um²
L2     next synthesis                GDS           14.5       0      7.7         0         0      n/a
L3     same netlist as L2            GDS           16.7       0      6.9         0         0      n/a
L4     same netlist as L2            GDS           16.5       0      10.6        0         0      n/a
L6     same netlist as L2            GDS           19.3       0      9.9         0         0      n/a
R1     clean checkout of 4fa7d12     sign-off      25.6       0      8.1         0         0      14,354 um²
L7     flow of R1, class counts      GDS           19.3       0      9.9         0         0      n/a
L8     chains in leaf order          GDS           10.2       0      8.4         0         0      n/a
L9     and no hold padding           GDS           15.6       0      5.5         0         0      n/a
L10    and Vt recovery keeps hold    GDS           15.6       0      10.1        0         0      n/a
R2     clean checkout of 07810c3     sign-off      stopped    n/a    n/a         n/a       n/a    n/a
R3     clean checkout of dc33cff     sign-off      23.3       0      7.5         0         0      13,889 um²
R4     clean checkout of bcbaa1d     sign-off      23.3       0      7.5         0         0      13,889 um²
R5     clean checkout of a8ebb75     sign-off      23.3       0      7.5         0         0      13,889 um²
L11    gated SRAMs, 4287cc5          GDS           15.2       0      10.1        n/a       n/a    n/a
L12    gate two levels up, a292227   GDS           14.5       0      10.1        n/a       n/a    n/a
L13    gate three levels up          GDS           14.2       0      10.1        n/a       n/a    n/a
L14    1.0 pins, 5a5529f             GDS           14.4       0      10.0        n/a       n/a    n/a
R6     clean checkout of a2a0adc     sign-off      20.2       0      7.3         0         0      13,656 um²
L15    ICGx3 SRAM gates, 178f564     GDS           15.2       0      10.1        n/a       n/a    n/a
R7     clean checkout of 4139f60     sign-off      21.0       0      7.9         0         0      13,499 um²
L16    spares, 0fbb5c1               GDS           13.5       0      10.1        n/a       n/a    n/a
R8     L16, working tree of 0fbb5c1  sign-off      13.1       0      5.8         0         0      13,559 um²
T1     L16 and an SRAM gate driver   sign-off      6.0        0      7.0         n/a       n/a    n/a
R9     clean checkout of 5a50263     sign-off      13.1       0      5.8         0         0      13,559 um²
R10    ECO variant of R9             sign-off      13.1       0      5.8         0         0      13,559 um²
R11    clean checkout of 80ebc52     sign-off      13.1       0      5.8         0         0      13,559 um²
L17    SRAM driver, 1.2 RTL          GDS           25.2       0      12.0        n/a       n/a    n/a
L18    masks, skew limit             GDS           25.0       0      12.0        n/a       n/a    n/a
L19    tap search, 14 ps hold        GDS           25.2       0      14.1        n/a       n/a    n/a
L20    cfg_clk trimmed, late         GDS           25.2       0      14.1        n/a       n/a    n/a
L21    cfg_clk trimmed, mid          GDS           25.2       0      14.1        n/a       n/a    n/a
R12    clean checkout of e94f208     sign-off      30.2       0      11.8        0         0      13,625 um²
B1     clean checkout of 26958ac     GDS           25.2       0      14.1        n/a       n/a    n/a
W1     derivative outline            tree stage    stopped    n/a    n/a         n/a       n/a    n/a
W2     tap from depth 3              tree stage    stopped    n/a    n/a         n/a       n/a    n/a
W3     late port leaves              GDS           25.2       0      14.1        n/a       n/a    n/a
W4     classes at the ECO stage      GDS           25.2       0      14.1        n/a       n/a    n/a
W5     leaves first                  GDS           25.1       0      14.1        n/a       n/a    n/a
B2     release with W5's flow        GDS           25.2       0      14.1        n/a       n/a    n/a
S1     W5, slack and clocks          sign-off      29.1       0      12.7        n/a       n/a    n/a
R13    clean checkout of 6bbe566     sign-off      29.1       0      12.7        0         0      13,586 um²
W6     port buffered again           tree stage    stopped    n/a    n/a         n/a       n/a    n/a
W7     port buffer at the ECO stage  GDS           25.1       0      14.1        n/a       n/a    n/a
R14    clean checkout of de2c1aa     sign-off      29.9       0      12.7        0         0      13,587 um²
B3     release with 1.5's flow       GDS           25.2       0      14.1        n/a       n/a    n/a
W8     pin plan, ports kept          tree stage    stopped    n/a    n/a         n/a       n/a    n/a
W9     DMRS control pins north       tree stage    stopped    n/a    n/a         n/a       n/a    n/a
W10    SRAM search widened           GDS           25.0       0      13.4        n/a       n/a    n/a
W11    100 um clock repeaters        GDS           25.0       0      13.9        n/a       n/a    n/a
W12    80 um clock repeaters         GDS           25.0       0      13.9        n/a       n/a    n/a
W13    90 um clock repeaters         tree stage    stopped    n/a    n/a         n/a       n/a    n/a
W14    120 um, ee15996               GDS           25.1       0      13.9        0         0      n/a
S2     W14, derivative               sign-off      29.7       0      12.9        0         0      13,600 um²
S3     W14, derivative's ECO         sign-off      29.7       0      12.9        0         0      13,600 um²
S4     W14, derivative, recorded     sign-off      29.7       0      12.9        0         0      13,600 um²
R15    clean checkout of bef71e2     sign-off      29.7       0      12.9        0         0      13,600 um²
B4     release, empty build folder   GDS           25.2       0      14.1        n/a       n/a    n/a
E15    release's valid fix ECO       ECO           25.2       0      14.1        n/a       0      n/a
E16    derivative's valid fix ECO    ECO           25.1       0      13.4        n/a       0      n/a
S5     E15, release's ECO variant    sign-off      30.2       0      11.8        0         0      13,625 um²
R16    clean checkout of 1f7cb73     sign-off      29.7       0      12.7        0         0      13,600 um²
R17    clean checkout of 0515a66     sign-off      29.7       0      12.7        0         0      13,600 um²
=====  ============================  ============  =========  =====  ==========  ========  =====  ==========

The synthesis area of s1 is the mapped area before scan swap and repair, and
its slack is the synthesis layout estimate. L1 to L6 are recorded in
*Layout runs L1 to L4: first routing* (L5 repeated L4 and is left out), and
L7 to L10 in *Layout runs L7 to L10: hold repair by cause*. The
cell areas of L1 and R1 are the sign-off figures of their placement checks,
and the slack of R1 is the sign-off command's worst over both modes. R1 is
recorded in *Sign-off run R1*, and R2 to R4 in *Sign-off runs R2 to R4*.
R2 was stopped after its design check failed.
L11 to L15, R6 and R7 are recorded in *Release 1.1 power and area
recovery*. R6 failed its electrical check;
the slack of a layout run is the flow's own at its last stage.
L16, R8, T1 and R9 to R11 are recorded in *Release 1.2 spare cells and
metal-only ECO*. R8 failed only its rebuilt check, as L16's views had not
been built, and T1 ran only the slack and clocks checks. R10 is the ECO
variant of the rehearsal patch on R9's release. R9 ran it beside the
release's sign-off, where the kernel killed it for memory, and R10 ran it
again alone on R9's build. R11 is the whole ``make signoff`` that runs the
release's sign-off and then the ECO variant's, and both passed with R9's
and R10's figures. The ECO stage's runs E1 to E9, and E10 to E13 of the
project's checks on the ECO netlist, are in *Metal-only ECO rehearsal on
spare cells*.
L17 to L21, the tree stage trials T2 to T5 and R12 are recorded in
*Release 1.3 clock tree and port timing*. L18 and L19 also ran the sign-off
slack and clocks checks alone (``--only slack,clocks``), which gave setup
+24.9 and +30.2 ps and hold +7.7 and +11.8 ps. L17 to L20 ran from working
trees between a7d30c5 and 7d58a4b, and L21 from the working tree whose
layout files 7d58a4b committed. L21's final DEF equals R12's byte for byte,
and L20 and L21 differ only in the cfg_clk trim.
B1, B2, the derivative's layouts W1 to W7, S1, R13 and R14 are recorded in
*Release 1.4 wide derivative*. W1 and W2 stopped at the tree stage on
missed tree targets. W1 to W5 and B2 ran from working trees between
26958ac and 36abd90, and W5's and B2's layout files are those of 36abd90.
B1's and B2's final DEFs equal R12's byte for byte. R13 signed off the
release (30 checks) and the ECO variant with R12's figures, and its row
gives the derivative's figures. The derivative failed R13's electrical
check on one port buffer. W6 tried a repair of that port, whose tree stage
stopped on the SRAM feed rule, and the repair was taken back. W7 makes the
repair at the ECO stage. R14 signed off the release, the ECO variant and
the derivative, whose final DEF equals W7's byte for byte, and its row
gives the derivative's figures.
B3, the derivative's layouts W8 to W14, the tree stage trials T6 and T7,
the ECO run E14 and the sign-off runs S2 to S4 and R15 are recorded in
*Release 1.5 wide derivative*. W8, W9 and W13 stopped at the tree stage, W8 and W9
on the SRAM branch search and W13 on the SRAM clock's FF offset. W8 to W11
ran from working trees, and W12 to W14 first in copies of the working tree
that differed only in the clock repeater distance. W14 was rebuilt in the
main build folder from the files of ee15996, and S2 to S4 signed off that
build. S2 passed every check but the record, which held the derivative's
wire length to R14's recorded figure, and S4 ran it again with
``--record``. R15 is the whole recorded ``make signoff`` of release 1.5,
which signed off the release, its ECO variant, the derivative and the
derivative's ECO variant, and its row gives the derivative's figures. Its
derivative's final DEF equals W14's byte for byte, and its release's
final DEF and GDS kept release 1.3's checksums.
B4, the ECO runs E15 and E16, the equivalence runs Q1 to Q3 and the
sign-off runs S5 to S8, R16 and R17 are recorded in *Release 1.6
AXI4-Lite response valids*. B4 rebuilt both outlines in an empty build folder on a
new machine, and the release kept its checksums. E15 and E16 give the
flow's slack after the ECO, and their DRC is the router's. S5 failed the
testbench, gate-level, coverage, mutant and record checks of the ECO
variant, and S6 to S8 ran some checks alone. R16 is the whole recorded
``make signoff`` of 1f7cb73, which signed off the release and the
derivative and left both ECO variants open on the testbench rows, and its
row gives the derivative's ECO variant's figures. S5's row gives the
release's ECO variant's, which R16 gave again. R17 is the whole recorded
``make signoff`` of release 1.6 with the testbench that models a response
withheld by the reset pin, which signed off all four levels with R16's
figures, and its row gives the derivative's ECO variant's.

Records
=======

The records below give the cause, the fix and the figures of the runs that
decided something.

- *Layout runs L1 to L4: first routing* (clock pins of the SRAMs, cfg_clk
  balance, scan_en slew, the power grid's via stack and the first sign-off
  lines).
- *Sign-off run R1* (the first whole sign-off from a clean checkout).
- *Layout runs L7 to L10: hold repair by cause* (scan chains restitched leaf
  by leaf, hold repair without padding, Vt recovery that keeps hold).
- *Sign-off runs R2 to R4* (the recorded run, the release run, their worst
  paths and the Vt record of the signed-off database).
- *Power breakdown of release 1.0* (power by unit and class, cells by class
  and SRAM accesses of R5).
- *Release 1.1 power and area recovery* (SRAM and bank clock gates, the
  SRAM gate's tap, hold, Vt recovery, the held interface and R6).
- *Port register clock arrival of release 1.1* (the SRAM gates on one tree
  net, and a driver of their own for them).
- *Release 1.2 spare cells and metal-only ECO* (spare clusters, cells and
  power by class, worst paths, R9 and R11).
- *Metal-only ECO rehearsal on spare cells* (the patch format and check, the
  rehearsal patch, and R10).
- *Release 1.3 clock tree and port timing* (the balanced tree and its SRAM
  branch, register classes, port timing in the flow against sign-off, the
  flow's margins and their cost, and R12).
- *Release 1.4 wide derivative* (release 1.3's checksums, the derivative's
  floorplan, tree by class and corner, depth, correlation, hold buffers,
  cells by class, R13 and R14).
- *Release 1.5 wide derivative* (the pin plan and port wire lengths, the
  trunk and the clock repeater distance, port buffers kept from repair,
  early port registers, the derivative's ECO variant, correlation, cells
  by class, S2 to S4 and R15).
- *Release 1.6 AXI4-Lite response valids* (the cause and the fix, the ECO
  patches of both outlines, their equivalence, the reset bench, the
  testbench's ready check and its model, S5 to S8, R16 and R17).
