..
   front_end.rst
   Formats, rounding and behaviour of the front end

========================
Lielupe-CE front end
========================

.. sectnum::

Design
======

The front end takes the DMRS elements of one symbol from the FFT, estimates
the LS channel H of every RB, forms the covariance of the residuals that
remain after H is removed, and tracks that covariance per RB in three SRAMs.
For each RB it hands the solve engine one job, the regularized covariance
and H. It completes one RB every 48 cycles under sustained input.

The front end is the module ``front_end``, which holds six units in a chain.

============  ==========================================================
Module        Work
============  ==========================================================
dmrs_in       port register, dmrs_ready, symbol control, status events
gold_seq      Gold sequence, 12 bits per RB
ls_unit       descrambling, OCC despreading, LS sums and their register
rb_buffer     16-entry ring of descrambled elements
cov_unit      residuals, 12-bit rounding, 16 covariance sums
tracker       blend with the stored covariance, write-back, regularization, job
============  ==========================================================

The reference model (model/front.c) defines every value in this chapter
bit for bit. The RTL is checked against it by the unit check of section
`Verification`_.

Interface
=========

The ports of ``front_end`` are listed below. All run on core_clk.

===============  ====  =====  ==============================================
Port             Dir   Width  Meaning
===============  ====  =====  ==============================================
clk              in    1      core_clk
rst_n            in    1      core domain reset, synchronous, active low
early_rst_n      in    1      reset stage that clears dmrs_ready
scan_en          in    1      scan enable of every clock gate
dmrs_valid       in    1      DMRS beat offered
dmrs_ready       out   1      DMRS beat accepted if valid, from a register
dmrs_sos         in    1      start-of-symbol beat
dmrs_data        in    128    element or c_init
cfg              in    40     lielupe_pkg::cfg_t levels from cfg_clk
sram_ce          out   3      tracker SRAM requests
sram_we          out   3      write enables
sram_addr        out   3x8    word addresses
sram_wdata       out   3x128  write data
sram_rdata       in    3x128  read data, three cycles after the request
job              out   886    lielupe_pkg::solve_job_t
job_valid        out   1      job offered
job_ready        in    1      job taken if valid
symbol_done      out   1      pulse, last element of a symbol accepted
symbol_abort     out   1      pulse, symbol cut short by a start-of-symbol beat
orphan_element   out   1      pulse, element with no open symbol
saturation       out   1      pulse, a front-end value of the job's RB saturated
===============  ====  =====  ==============================================

Symbol control
==============

Beats and configuration
-----------------------

A beat is accepted in a cycle in which dmrs_valid and dmrs_ready are both 1.
A start-of-symbol beat carries c_init in dmrs_data[30:0]. It opens a symbol
of 12 x NUM_RB elements, which are the following beats in subcarrier order.
The whole cfg bundle is copied at the clock edge that ends the cycle in which
the start-of-symbol beat is accepted. A change of cfg in any later cycle
belongs to the next symbol.

An element beat carries antenna a's I in dmrs_data[32a+15:32a] and its Q in
dmrs_data[32a+31:32a+16], each Q1.15. Element k of RB rb is subcarrier k
(0 to 11) of that RB.

Special cases
-------------

The rules below apply in the order given.

* A start-of-symbol beat while an enabled symbol has not received its last
  element aborts that symbol. The RB being received is dropped, its ring
  entries are freed and the LS sums restart with the next RB. RBs whose 12
  elements were all accepted finish and give their jobs. The dropped RB and
  later RBs keep their tracker contents.
* A start-of-symbol beat that copies ENABLE = 0 opens a discarded symbol. Its
  12 x NUM_RB elements are accepted and dropped at the port register. It
  gives no job, no event, and does not change the restart state or the
  NUM_RB in use. A start-of-symbol beat that cuts it short is not an abort.
* An element beat with no open symbol is dropped and pulses orphan_element.
  A symbol is open from its start-of-symbol beat until its last element.

Restart
-------

Tracking restarts at the start-of-symbol beat of an enabled symbol when the
copied CLEAR is 1, when the copied NUM_RB differs from the NUM_RB in use, or
when the restart is pending. A core reset sets the restart pending and clears
the NUM_RB in use. The decision is written into the restart state, which
stays set until an enabled symbol accepts its last element, and the copied
NUM_RB becomes the one in use. A restarted RB is written without blending
and without reading the SRAM.

Throttle
--------

dmrs_ready is a register. It keeps the accepted elements that the
covariance unit has not yet read at 14 or fewer, counted in the port
register, the LS unit's input register and the ring. In each cycle it is set
for the next cycle from the count that the next cycle will hold, and the
beat being accepted enters that count as a late select, so the input port
sees only a multiplexer. A start-of-symbol beat counts as nothing but waits
for dmrs_ready like any beat.

Status events
-------------

Each event is a one-cycle pulse, at most one per cycle, as listed below. A
cycle A is the cycle in which the beat concerned is accepted.

==============  ===================================================  =========
Event           Cause                                                Cycle
==============  ===================================================  =========
symbol_done     last element of an enabled symbol                    A + 2
symbol_abort    start-of-symbol beat that aborts an enabled symbol   A + 2
orphan_element  element beat with no open symbol                     A + 2
saturation      job of an RB in which a value saturated              first cycle of job_valid
==============  ===================================================  =========

Gold sequence and descrambling
==============================

The sequence c(n) is that of 3GPP *NR, Physical channels and modulation*,
section 5.2.1, with Nc = 1600, x1 started at 1 and x2 started at c_init.
Element k of RB rb uses c(12 rb + 2 (k div 2)) as c_re and
c(12 rb + 2 (k div 2) + 1) as c_im. ``gold_seq`` loads x1 and x2 at
n = 1600 from the start-of-symbol beat, x1 as a constant and x2 through a
fixed 31 x 31 GF(2) matrix printed by scripts/gold_jump.py, and steps both
registers by 12 at the last element of each RB.

Each antenna's element y = y_re + j y_im is multiplied by the conjugate of the
pilot without its 1/sqrt(2), with s = 1 - 2c for each part, as given below.

.. code-block:: text

   z_re = s_re y_re + s_im y_im
   z_im = s_re y_im - s_im y_re

z is exact in 17 bits except for y = -1 - j, where z_re (pair bits 11) or
z_im (pair bits 01) reaches 65536. That value saturates to 65535 and marks
the RB as saturated. The ring entry holds the eight parts of z as 17-bit two's
complement numbers, antenna a's z_re in bits 34a+16:34a and its z_im in bits
34a+33:34a+17.

LS sums and H
=============

Each CDM group g = k mod 2 holds six elements. The OCC weight of element k is
w = +1 when (k div 2) mod 2 is 0 and w = -1 otherwise. The LS unit forms, for
each antenna a, the exact sums below in 20 bits, with k running over the
elements of group g in increasing order.

.. code-block:: text

   S(a, 2g)     = sum of z_a(k)
   S(a, 2g + 1) = sum of w(k) z_a(k)

The job carries h(4a + p) = floor((S(a, p) + 2) / 4) for each part, an 18-bit
value that never saturates. h is zero for a port whose PORT_MASK bit is 0.
With H the channel in Q1.15 units, S is about 6 sqrt(2) 2^15 H, so h / 2^17
(the solve engine's Q0.17 reading) is about 0.530 H.

Covariance
==========

Residual
--------

The covariance unit reads the RB's 12 ring entries in order, one every four
cycles, and forms six times each element's residual exactly in 22 bits. The
masks m0 and m1 are the PORT_MASK bits of ports 2g and 2g + 1.

.. code-block:: text

   d_a(k) = 6 z_a(k) - m0 S(a, 2g) - m1 w(k) S(a, 2g + 1)
   e_a(k) = sat12(floor((d_a(k) + 128) / 256))

sat12 clamps to -2048 and 2047 for each part, and a clamp marks the RB as
saturated. One e unit is 256 / (6 sqrt(2) 2^15), about 9.2e-4 of full scale
in the element's own units, and e clamps for a residual part beyond about
1.89 full scale.

Sums
----

The 16 sums C(v) below are exact in 28 bits over the 12 elements, because
every product is at most 2^22 in magnitude. Their order of summation does not
change them. Entry (r, c) of the lower triangle is
C(r, c) = sum of e_r conj(e_c).

======  ======================================  ======================
Value   Sum over k                              Meaning
======  ======================================  ======================
0 to 3  e_re(a)^2 + e_im(a)^2 for a = v         diagonal (a, a)
4 + 2i  e_re(r) e_re(c) + e_im(r) e_im(c)       real part of pair i
5 + 2i  e_im(r) e_re(c) - e_re(r) e_im(c)       imaginary part of pair i
======  ======================================  ======================

Pair i takes (r, c) in the order (1,0) (2,0) (2,1) (3,0) (3,1) (3,2), the
order of solve_job_t.r_off. Eight multipliers each form one 12 x 12 product a
cycle. Multiplier j forms the two products of value 2j in phases 0 and 1 and
those of value 2j + 1 in phases 2 and 3, so one element takes four cycles. A
product is split on the upper and lower six bits of its second operand and the
halves are added in the accumulate stage.

Tracker
=======

Storage
-------

Each RB holds its 16 values as 15-bit two's complement mantissas m(v) with one
exponent E, so that the stored value is R(v) = m(v) 2^E. Word w = 2 rb + j
lies in SRAM w[9:8] at address w[7:0], laid out as below. Bits not listed
are written as zero.

======  ===========  ===============================================
Word    Bits         Content
======  ===========  ===============================================
j = 0   15i+14:15i   m(2i) for i = 0 to 7 (even values)
j = 0   124:120      E
j = 1   15i+14:15i   m(2i + 1) for i = 0 to 7 (odd values)
======  ===========  ===============================================

E is even. Because every sum C is below 2^27 in magnitude, a stored value never needs E
above 14, and the RTL asserts this when it reads E.

Blend
-----

With k the FORGET value, the tracker forms for each value the number U below,
which is twice the blended value with one fractional bit.

.. code-block:: text

   U = 2 C                                          restart, or k = 0
   U = 2 R + floor((C - R) / 2^(k - 1))             otherwise

The new value is thus R + (C - R) 2^-k with weight 2^-k on the new
covariance, truncated below half an integer unit.

Shared exponent and rounding
----------------------------

The new exponent E is the smallest even number for which floor(U / 2^E) fits
in 16 bits for all 16 values. Each mantissa is then
m = floor((floor(U / 2^E) + 1) / 2), which is U / 2^(E+1) rounded half up,
and the only value that does not fit, 16384, is held at 16383. This hold is
not counted as a saturation. The new m and E are written back.

Regularization
--------------

The job carries the stored mantissas regularized as below. The stored values
are not changed. With L the DIAG_LOAD value and s the SHRINK value, the
diagonal is loaded with L in the stored value's own units, and the
off-diagonal mantissas are scaled by 1 - 2^-s.

.. code-block:: text

   r_diag(a) = m(a) + floor((L + 2^(E-1)) / 2^E)      (L itself when E = 0)
   r_off     = m - floor((m + 2^(s-1)) / 2^s)         s = 1 to 15
   r_off     = m                                      s = 0

All results fit in 18 bits without saturation. The job's exponent is E, its
port_mask and out_shift are the RB's own copied PORT_MASK and OUT_SCALE, and
its rb is the RB index.

SRAM access
-----------

Every RB makes at most four accesses at fixed cycles of its pass, counted
from the pass's cycle 0 (section `Timing`_). Word 0 is read at cycle 47 and
word 1 at cycle 49, word 0 is written at cycle 58 and word 1 at cycle 60. A
restarted RB makes only the two writes. Passes start at least 48 cycles
apart, so the reads of an RB always follow the write-back of any earlier
pass over the same RB. This covers two back-to-back symbols with NUM_RB = 1
and an abort just after RB 0, which the unit check runs.

Configuration per RB
====================

Every RB carries the settings copied at its own symbol's start-of-symbol
beat through the LS result register, the covariance unit's channel register
and the tracker, so RBs still in flight when the next symbol starts finish
with their own settings. The settings are listed below.

=========  ======================================================
Register   Use in the front end
=========  ======================================================
ENABLE     0 discards the symbol
CLEAR      1 restarts tracking
NUM_RB     length of the symbol, a change restarts tracking
PORT_MASK  ports removed in the residual, H of other ports zero, job
FORGET     k of the blend, 0 writes the new covariance alone
DIAG_LOAD  L of the diagonal loading
SHRINK     s of the off-diagonal shrinkage, 0 leaves them alone
OUT_SCALE  passed to the job as out_shift
=========  ======================================================

Timing
======

Latency and throughput
----------------------

The covariance pass of an RB starts one cycle after its LS result is ready
if the previous pass has ended, and in the previous pass's last cycle
otherwise. The steps below count from the cycle A in which the RB's last
element is accepted, with no wait for the covariance unit.

==================================================  ==========
Step                                                Cycle
==================================================  ==========
Port register                                       A + 1
LS unit input register, last LS sum                 A + 2
LS result register valid, pass starts               A + 3
Pass cycle 0, first ring read                       A + 4
Last ring read (pass cycle 44)                      A + 48
Pass ends, channel register copied (cycle 47)       A + 51
Even sums final, blend starts (cycle 50)            A + 54
Odd sums final (cycle 52)                           A + 56
Exponent (cycle 55)                                 A + 59
Rounding in four lanes (cycles 56 to 59)            A + 60
Job loaded (cycle 60)                               A + 64
job_valid                                           A + 65
==================================================  ==========

Under sustained input an RB waits for the covariance unit, and the latency
rises to at most 72 cycles. Both figures were measured by the unit check of
section `Verification`_, as were one job every 48 cycles on two sustained
273-RB symbols.

Job hand-off
------------

The tracker loads a job when the job register is empty or its job is taken
in that cycle, so a job can follow in the cycle after the last one was taken.
A finished RB waits in the tracker until then. The solve engine must take
each job within 47 cycles of job_valid, which keeps one job every 48 cycles.
An assertion fails if a job is still waiting when the next pass ends, and
another if a pass ends while the tracker is busy.

Reset
=====

rst_n clears the port register, the symbol state, the ring pointers, the LS
result, the covariance pass, the tracker sequence, the job register's valid
bit and the events. A symbol open at the reset is forgotten, elements
accepted before it are discarded and RBs in flight give no job. The SRAMs
keep their contents, but the first enabled symbol after the reset restarts
tracking. dmrs_ready is cleared by early_rst_n, one cycle before rst_n
asserts, and is set again in the first cycle after rst_n is released. Data
registers have no reset.

Verification
============

The unit check in tests/front drives ``front_end`` with its three SRAM
wrappers in Verilator, feeds every accepted beat to the reference model with
the cfg copied in the same cycle, and compares every field of every job at
its handshake, the saturation pulse with each job, and the totals of the
event pulses. A solve engine stand-in takes each job at once, at a random
cycle up to 47 cycles after job_valid, or always at the 47th cycle. It is run
with ``make -C tests/front check`` (seed 1, four random rounds). The results
of that run are listed below.

==========================  =====  =========================================
Case                        Jobs   Content
==========================  =====  =========================================
sustained 273 RB            546    two symbols without gaps, jobs taken at
                                   the 47th cycle, rb_cycles 48
latency                     36     lone RBs, RBs every 129 and 145 cycles,
                                   a one-cycle gap in a 20-RB symbol
back-to-back NUM_RB=1       60     60 symbols of one RB, random settings
aborts                      106    eight aborts just after RB 0, an abort
                                   at every element of RBs 0, 1 and 4
control and saturation      19     orphans, discarded symbols, NUM_RB change,
                                   CLEAR, elements of -1 - j
random (4 seeds)            7,586  random sizes, settings, gaps, aborts,
                                   discards, orphans and core resets
==========================  =====  =========================================

All nine cases passed, with latencies from 65 to 72 cycles. The check was
seen to fail on a changed model (residual shift 7) and on RTL copies with one
change each, listed below.

* the write-back removed, or the restart ignored in the blend
* one bit of the Gold matrix flipped, or the descrambling clamp of z_im on
  the wrong pair bits
* the abort rollback of the ring removed, or the drop of the unfinished
  element removed
* the rounding removed from the shrinkage or from the diagonal load
* word 1 read one cycle late, or the RB's own port mask replaced by 0xF
* a throttle limit of 17, which overflows the ring

A four-state run of tests/front/front_x_check.sv resets the front end, runs
three symbols of two RBs from unwritten SRAMs and checks that no control
output and no field of a valid job is unknown. It passed with 6 jobs, and
failed on a copy whose restarted RBs read the unwritten SRAM words.

The following were not run. The E bound of 14 is argued in section
`Storage`_ and asserted, not proven. This chapter gives no timing or size
figure, which the block's own synthesis and layout give, and the front end
was not run inside the top-level testbench.
