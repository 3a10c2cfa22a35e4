Bank controller
===============

The 2,048 flow slots are spread over four banks (``ctx_bank``, parameter
``BANK`` from 0 to 3). Each bank holds 512 slots in two 256x128 single-port
SRAMs and serves one restore read and one write-back per cycle, as long as
the two go to different macros. A slot is found from the flow number:

======  ==================================================
Bits    Use
======  ==================================================
1:0     bank
2       macro within the bank (``rd_macro``, ``wr_macro``)
10:3    word within the macro (``rd_word``, ``wr_word``)
======  ==================================================

Every stored word is a 128-bit codeword: the 120-bit context in bits 119:0
and eight SEC-DED check bits in bits 127:120. The bank encodes on the way in
and corrects on the way out, then applies the counter update, so the lane
port receives a context ready to scan.

The bank and its two macros run on the bank's own gated clock
(``clk_bank[b]``). Every register uses the synchronous active-high ``rst``.

Ports
-----

======================  ====  =====  ==================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ==================================================
``clk``                 in    1      the bank's gated clock
``rst``                 in    1      synchronized core reset
``rd_valid``            in    1      restore read request
``rd_macro``            in    1      flow bit 2
``rd_word``             in    8      flow bits 10:3
``rd_entry``            in    6      table entry, returned with the result
``rd_lane``             in    3      lane, returned with the result
``rd_tag``              in    8      tag, returned with the result
``rd_length``           in    14     packet length for the byte count
``rd_first``            in    1      first packet of the flow
``rd_inject``           in    2      error injection (see below)
``wr_valid``            in    1      write-back request
``wr_macro``            in    1      flow bit 2
``wr_word``             in    8      flow bits 10:3
``wr_data``             in    120    context to store
``init_busy``           in    1      init engine running
``init_word``           in    8      word that the init engine clears
``rs_valid``            out   1      restore result
``rs_entry``            out   6      from ``rd_entry``
``rs_lane``             out   3      from ``rd_lane``
``rs_tag``              out   8      from ``rd_tag``
``rs_ctx``              out   120    context after correction and counter update
``rs_corrected``        out   1      a single-bit error was corrected
``rs_uncorrectable``    out   1      a double error was detected
``busy``                out   1      any pipeline stage valid
======================  ====  =====  ==================================================

All outputs come from flops except ``busy``, which is the OR of six valid
flops. ``rs_corrected`` and ``rs_uncorrectable`` are never high without
``rs_valid``. Only the valid flops and these two status flops are reset.
The data and sideband registers load at every edge and are qualified by
their valid bit.

Restore pipeline
----------------

A read is a plain register pipeline with no stall and no back-pressure. The
edges below count from the descriptor leaving the ingress FIFO (edge 0), and
the table registers the request for the bank at edge 1.

====  ===============  ==============================================================
Edge  Stage            What is registered
====  ===============  ==============================================================
2     request          read request with its entry, lane, tag, length, first flag and
                       decoded injection bits
3     access           the selected macro samples enable and address, and the access
                       stage keeps the macro select and the sideband
4     read data        the 128-bit codeword from the selected macro, with nothing in
                       front of the register but the 2:1 macro select
5     checked          corrected context, ``corrected`` and ``uncorrectable``
6     output           ``rs_*`` after the counter update
====  ===============  ==============================================================

``rs_valid`` rises four edges after the edge that registers ``rd_valid``. Results leave in request order, one per cycle at most.

We register the raw macro output before any logic because the read access
takes about 240 ps at SS with the derate (see Timing), and the flight from
the macro's pin edge into the channel comes on top of that. The decode and
the counter update each get a cycle of their own.

``busy`` covers the request, write, access, read data, checked and output
stages. The enable logic therefore keeps the bank clock running until the
edge after the output stage, which clears ``rs_valid``. Without it a result
left in the output register when the clock stops would be seen again.

Write path
----------

A write-back is registered at the next edge, like a read, and the macro is
written at the edge after that. The encoder sits between the write register
and the macro pins, so nothing else is in that path.

The issuer must follow one rule: a read and a write never name the same
macro in the same cycle. A read on one macro and a write on the other in the
same cycle are both served. A read issued in the cycle after a write to the
same word returns the new data, because the write reaches the macro one edge
before the read.

Per macro, the pins are driven as follows (init has priority, then the
write, then the read):

===================  =========  =========  =============  =============
Case                 ``ce_in``  ``we_in``  ``addr_in``    ``wd_in``
===================  =========  =========  =============  =============
init running         1          1          ``init_word``  zero
write to the macro   1          1          write word     encoded write
read from the macro  1          0          read word      encoded write
neither              0          0          read word      encoded write
===================  =========  =========  =============  =============

Two assertions in the bank check the issuer: ``a_macro_conflict`` fails when
the registered read and write name the same macro, and ``a_init_quiet``
fails when a request is registered while ``init_busy`` is high. Both are
disabled during reset.

Init engine
-----------

``ctx_init`` runs on the ungated ``clk_core`` and drives ``init_busy`` and
``init_word`` to all four banks. While ``rst`` is asserted it holds
``busy`` high and ``word`` at 0, from the first reset edge on. After reset
ends, ``word`` steps from 0 to 255, one word per edge, and ``busy`` falls at
the edge that writes word 255. ``busy`` is therefore high for 256
edges after the last reset edge.

While ``busy`` is high, both macros of every bank write the all-zero word at
``init_word``. This is the codeword of the zero context, because the code
gives zero check bits for zero data. Word 0 is rewritten at every edge of
the reset, which does no harm. The banks' gates are open during reset and
while init runs, so every macro sees every init edge. No request may arrive
while ``busy`` is high.

SEC-DED code
------------

We use a Hsiao (128,120) code. The parity-check matrix is ``H = [D | I]``,
where ``I`` gives check bit j (codeword bit 120 + j) the column with only
bit j set, and ``D`` holds the 120 data columns. The rule for ``D`` is:

* list the 8-bit values with three ones in ascending order (56
  values), then those with five ones (56 values), then those with seven ones
  (8 values)
* data bit i takes the i-th value of that list

The list holds 120 values, so every odd-weight 8-bit value is the
column of one codeword bit. Some columns for checking an implementation:

========  ======
Data bit  Column
========  ======
0         0x07
1         0x0B
2         0x0D
55        0xE0
56        0x1F
111       0xF8
112       0x7F
119       0xFE
========  ======

Check bit j is the XOR of the 63 data bits whose column has bit j set. The
code has no inversion, so zero data gives zero check bits.

The decoder recomputes the check bits from the data as read and XORs them
with the stored check bits to form the syndrome:

==========================  =============  =================  ==============================
Syndrome                    ``corrected``  ``uncorrectable``  Data delivered
==========================  =============  =================  ==============================
zero                        0              0                  as read
odd weight                  1              0                  the bit whose column equals
                                                              the syndrome is flipped (none
                                                              for a check-bit error)
even weight, not zero       0              1                  as read, errors left in place
==========================  =============  =================  ==============================

Because every column has odd weight, an even syndrome matches no column, so
the uncorrectable case needs no separate bypass of the correction.

The status is reported for every read, including reads with the first flag
set, whose data the counter update then discards.

Error injection
---------------

``rd_inject`` travels with the read and acts on the codeword between the
read data register and the decoder. The stored word is never changed.

=============  =====================  ===============================================
``rd_inject``  Codeword bits flipped  Result
=============  =====================  ===============================================
0 or 3         none                   as stored
1              0                      ``corrected``, context as stored
2              0 and 1                ``uncorrectable`` (syndrome 0x0C), context with
                                      bits 0 and 1 inverted
=============  =====================  ===============================================

Counter update
--------------

``ctx_counter_update`` is combinational and sits between the checked stage
and the output register. The same module serves the forwarding path.

=======  ==============  ===========================  ===========================
Bits     Field           ``first`` = 0                ``first`` = 1
=======  ==============  ===========================  ===========================
119:56   state           unchanged                    zero
55:32    packet count    plus 1, modulo 2^24          1
31:0     byte count      plus length, modulo 2^32     length
=======  ==============  ===========================  ===========================

The first flag selects after the adders, so its fanout of 120 loads is kept
off the carry chains.

SRAM wrapper and model
----------------------

``ctx_sram_256x128`` is the only place that names the macro
``fakeram_256x128``. It maps ``enable``, ``write``, ``address``,
``write_data`` and ``read_data`` to ``ce_in``, ``we_in``, ``addr_in``,
``wd_in`` and ``rd_out``, with ``clk`` on ``clk``. The macro has no write
mask and no separate read enable.

The project keeps its own behavioural model of the macro in
``models/fakeram_256x128.v``, because the model supplied with the platform
ORs the write data into the stored word. At each rising edge of ``clk`` it
does the following:

=========  =========  =============================  ==========================
``ce_in``  ``we_in``  Memory                         ``rd_out``
=========  =========  =============================  ==========================
0          any        unchanged                      held
1          1          word at ``addr_in`` replaced   held
1          0          unchanged                      word at ``addr_in``
=========  =========  =============================  ==========================

The model has no timing and starts with unknown contents, which the init
engine clears.

Timing
------

The macro's Liberty gives 218 ps from ``clk`` to ``rd_out`` at the typical
corner only. With the 10% derate for the missing slow corner that is about
240 ps. After the 30 ps uncertainty, about 730 ps of the 1,000 ps cycle
remain for the flight to the bank channel, the macro select and the
register setup. The same derate applies to the 50 ps setup of the macro
inputs, which are driven from the request and write registers through one
mux level and, for the write data, the encoder.

A trial synthesis of one bank with the SS LVT libraries and a 1.0 ns clock
gave the figures below. They rest on the typical-only macro model and are
estimates.

===============================  =====================================
Figure                           Value
===============================  =====================================
Standard cells                   2,466 (plus the two macros)
Flops                            668
Standard-cell area               346 um2
Longest stage                    decode (read data to checked)
Shorter clock, met by estimate   600 ps
===============================  =====================================

Synthesis trades spare time for area, so at 1.0 ns it reports each stage as
just met. The run at a 600 ps clock shows the margin that the pipeline
leaves. The count is below the planned 3,500 cells per bank. The hold
buffers at the macro inputs are budgeted apart from it and come with
placement.
