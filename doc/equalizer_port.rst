=========================
Lielupe-CE equalizer port
=========================

.. sectnum::

Records and addresses
=====================

The weight buffer holds one 512-bit record per RB in five 256x128 SRAMs. A
record is stored as four 128-bit words, and word j holds record bits
128j + 127 to 128j. The equalizer reads one word at a time on a 128-bit
valid/ready port in the core_clk domain, with eq_req_addr = {rb[8:0],
word[1:0]}. Word w = 4 x rb + j lies in SRAM w[10:8] at address w[7:0], so
all four words of an RB are in SRAM rb div 64.

The port signals are listed below. Every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Signal
     - Direction
     - Width
     - Function
   * - eq_req_valid
     - in
     - 1
     - Request present
   * - eq_req_ready
     - out
     - 1
     - Request taken when both are high at a rising edge
   * - eq_req_addr
     - in
     - 11
     - {rb, word}
   * - eq_rsp_valid
     - out
     - 1
     - Response present, no backpressure
   * - eq_rsp_data
     - out
     - 128
     - Word read, 0 while eq_rsp_valid is low
   * - eq_rec_valid
     - out
     - 1
     - One-cycle strobe, record of eq_rec_rb written
   * - eq_rec_rb
     - out
     - 9
     - RB of the record strobed

Record format
=============

A record holds the whitened channel G = L^-1 H and the inverse Cholesky
factor W = L^-1 of its RB, with G indexed by antenna a and port p. Every field
is a two's complement integer, rounded and saturated to its width. The
scaling of the fields and the effect of OUT_SCALE are given in *Lielupe-CE
solve engine*. The fields are listed below, with k counting from 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Bits
     - Width
     - Content
   * - 22k + 10 to 22k
     - 11
     - Real part of G(a, p), k = 4a + p from 0 to 15
   * - 22k + 21 to 22k + 11
     - 11
     - Imaginary part of G(a, p)
   * - 352 + 10k + 9 to 352 + 10k
     - 10
     - Diagonal W(k, k), which is real, k from 0 to 3
   * - 392 + 20k + 9 to 392 + 20k
     - 10
     - Real part of off-diagonal k of W, in the order (1,0), (2,0), (2,1),
       (3,0), (3,1), (3,2) as (row, column), k from 0 to 5
   * - 392 + 20k + 19 to 392 + 20k + 10
     - 10
     - Imaginary part of off-diagonal k of W

Reads
=====

A request is accepted in a cycle in which eq_req_valid and eq_req_ready are
both high. If it is accepted in cycle 0, eq_rsp_valid is high in cycle 4 and
eq_rsp_data holds the word in that cycle. A request can be accepted in every
cycle, and the responses follow in the same order with the same latency.
eq_rsp_valid has no ready, so the equalizer must take every response in the
cycle it appears.

A request for an RB above 272 returns a zero word with the same latency and
adds one to the BAD_ADDR status register. It does not access an SRAM.

A record that has not been written since the last core reset reads as
undefined data.

Record strobes
==============

The solve engine hands a record to the weight buffer in one cycle, at least
48 cycles after the previous one. The weight buffer writes the four words in
order, starting in the next cycle. After the last word is written,
eq_rec_valid is high for one cycle and eq_rec_rb names the RB. Without
contention the strobe comes 5 cycles after the handover. A request accepted
in the cycle of the strobe or later returns the new record.

A request accepted before the strobe for a record that is being written
returns, for each word separately, the old word or the new word.

Contention
==========

A read and a write of the same SRAM cannot take place in the same cycle.
The read wins, and a word write waits while requests to that SRAM are
accepted. Requests to the other four SRAMs do not delay the write. A word
write that has waited 4 cycles holds eq_req_ready low in the next cycle and is
written in that cycle. The table below gives the resulting bounds.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Cycles
   * - Response after acceptance
     - 4
   * - Record strobe after handover, no contention
     - 5
   * - Longest wait of one word write
     - 4
   * - Record strobe after handover, requests to its SRAM in every cycle
     - 21
   * - eq_req_ready low outside reset, longest run
     - 1

Outside reset, eq_req_ready is low only in a cycle in which a word is written.
With a request to the SRAM of the record in every cycle, eq_req_ready falls
once for each of the four words.

Resets
======

core_rst_n must be held low for at least 8 core_clk cycles. It is synchronized
by three register stages. Edge E is the first core_clk edge that samples
core_rst_n low and edge R the first that samples it high again. The weight
buffer is held in reset at every edge from E + 3 to R + 2.

eq_req_ready and eq_rec_valid are low at every edge from E + 3 to R + 2, so
the port takes no request while the logic behind it is in reset. The last
edge at which a request can be accepted is E + 2, and the first after the
reset is R + 3.

A request accepted before the reset is still answered with eq_rsp_valid at
the fixed latency of 4 cycles, also when the response falls inside the reset.
The response pipeline has no reset and empties while eq_req_ready is low. A
request accepted at edge E + 2 or earlier returns the word it addressed,
because the SRAM wrapper's read register has no reset.

The last record strobe that can appear is at edge E + 2, so a record still
being written then gets no strobe. Its words read as old or new words until
the RB is written again.

cfg_rst_n does not affect the equalizer port.
