NoC side and top level
======================

Descriptors arrive on ``clk_noc`` and are used on ``clk_core``, and
completions go the other way. Two asynchronous FIFOs carry them across.
``ctx_noc_ports`` owns the NoC handshakes and the order in which a core
reset reaches the two domains. The register decoder ``ctx_regs`` sits on
the ingress FIFO's output and passes packet descriptors to ``ctx_core``,
and ``ctx_completion`` merges the completions into the egress FIFO. The top
``laxfield_ctx`` adds the reset synchronizers, the test clock selects and
the five regional clock gates, and wires the core, the init engine and the
four banks.

FIFOs
-----

Both FIFOs are ``ctx_async_fifo`` with 16 entries of 64 bits, flop
storage, and 5-bit pointers (4 address bits and a wrap bit). Each side keeps
its pointer in binary and in Gray code, and only the Gray pointer, taken
straight from its flops, crosses to the other side through a
``ctx_sync``. ``ctx_sync`` is two flops named ``sync_stage1`` and
``sync_stage2``, and these are the only flops that are left out of the scan
chains. The reader compares its Gray pointer with the synchronized write
pointer for empty, and the writer compares with the synchronized read
pointer, top two bits inverted, for full.

===============  ==================================  =============================
                 Ingress                             Egress
===============  ==================================  =============================
Write pointer    ``clk_noc``                         ``clk_core``, ungated
Storage          ``clk_noc``                         ``clk_xbar``
Read pointer     ``clk_core``, ungated               ``clk_noc``
Input register   yes (``INPUT_REGISTER``)            no
Output register  yes, ungated (``OUTPUT_REGISTER``)  no, read by ``ctx_noc_ports``
Writer           NoC descriptor port                 ``ctx_completion``
Reader           ``ctx_regs``                        completion stage
===============  ==================================  =============================

**Ingress.** ``noc_desc_ready`` is the write side's ready flop. A word
accepted at the port goes into an input register whose data flops load on
every cycle, and is written into the storage at the next edge, together with
the Gray pointer that crosses. A separate reserve pointer counts every
accepted word, including the one in the input register, and the full test
runs on it. Both outcomes of that test (with and without an accept in this
cycle) are formed from flops, so ``noc_desc_valid`` only selects between
them and ``noc_desc_data`` drives nothing but the input register.

On the core side the read pointer and a 64-bit output register are on the
ungated ``clk_core``. The output register loads whenever it is empty or
being emptied and the FIFO is not empty. It is edge 0 of the restore
pipeline. The core receives three status signals from it: the not-empty
flag of the pointer logic, the output register's valid, and bits 49:48
(flow bits 1:0) of the word in it. The bank bits are not qualified by the
kind field, so a register access in the output register can open one bank
gate for a cycle.

**Egress.** The write pointer runs on the ungated ``clk_core`` and the
storage on ``clk_xbar``, in the crossbar region with ``ctx_completion``.
The NoC side reads the storage directly into the completion stage of
``ctx_noc_ports``.

**Gated neighbours.** ``ctx_regs`` and ``ctx_completion`` run on
``clk_xbar``, while the FIFO pointers beside them are ungated. A pop from
the ingress output register and a push into the egress FIFO therefore
happen only in a cycle in which the crossbar gate's enable is high, so
that the pointer moves exactly at the edges where the gated logic moves.
The FIFO takes this enable as ``read_enable`` and ``write_enable``, and the
ready it shows to the gated side is low otherwise.

**Latency and depth.** A descriptor accepted at edge t0 of ``clk_noc``
reaches the storage one ``clk_noc`` period later. Its pointer is caught by
the first synchronizer stage within 2 ns (one edge that can miss the change
and one more), passes the second stage at the next edge, and the output
register loads at the edge after. The descriptor is at edge 0 no later than
t0 + 1.25 + 4 = 5.25 ns, and with the restore bound of 8 cycles it reaches
its lane within 13.25 ns, inside the 14 cycles of the interface
specification. A freed entry is seen by the writer about 4 ``clk_noc``
cycles after the read, so the round trip is about 8 ``clk_noc`` cycles and
16 entries keep the port at one word per ``clk_noc`` cycle.

Crossing bound
--------------

Every path between ``clk_core`` and ``clk_noc`` ends at a
``sync_stage1`` flop (the four Gray pointers, the flush request and its
acknowledge) or at a register that loads FIFO storage under a synchronized
valid (the ingress output register, the completion head and spare). The
constraints put ``set_max_delay -ignore_clock_latency`` of 1,000 ps on both
directions, with hold false paths. We take the smaller of the two periods
for these reasons:

* A Gray pointer changes at most one bit per cycle of its launching clock.
  If all its bits reach the first stage within one launching period, two
  successive changes are never sampled together, and the reader sees either
  the old or the new pointer. The launching period is 1,000 ps from
  ``clk_core`` and 1,250 ps from ``clk_noc``, so 1,000 ps covers both
  directions with one figure.
* A storage word is written at the edge that moves the Gray pointer. The
  reader uses it no earlier than two of its own edges after the pointer
  reaches the first stage, which is at least 2,000 ps. A data path within
  1,000 ps has settled by then.
* The flush request and acknowledge are levels that stay put until the
  other side answers, so any bound serves them, and they take the same one.
  The only short request is the one that a core reset raises while the
  old acknowledge is still seen (see Resets). Whether the NoC side samples
  it does not matter, because ``flush_pending`` raises a whole request
  after it.

The storage on ``clk_xbar`` is timed as ``clk_core``, because the gate
passes the clock through.

Resets
------

Each reset pin passes a ``ctx_reset_sync`` in its own domain: the pin
drives ``sync_stage1`` directly and the synchronized reset is the inverse
of ``sync_stage2``. Assertion and release are both synchronous, and an
assertion that covers one clock edge acts on at least one whole cycle. All
registers reset synchronously. Every handshake output comes from a flop
that its own domain's synchronized reset forces low.

============  ==================  ================================================
Reset         Domain              Effect
============  ==================  ================================================
``rst_core``  ``clk_core``        every core register, ``lane_restore_valid`` and
                                  ``lane_save_ready`` low, the flush below
``rst_noc``   ``clk_noc``         ``noc_desc_ready`` and ``noc_cpl_valid`` low,
                                  nothing else
both          both                also clears the completion stage (power-up)
============  ==================  ================================================

**Gated regions.** The enable flops of the regional gates reset to 1, but
they reach that value one edge after the synchronized reset rises. A core
reset of a single cycle would then miss every flop behind a closed gate,
and an idle block would lose its reset completion. The top therefore opens
each gate with the enable flop or ``rst_core``. Both are flops on
``clk_core``, so the gate enable stays free of glitches.

**Core reset sequence.** The core side keeps a flush request, set by
``rst_core`` and held until the NoC side acknowledges it, so a core reset
of any length reaches the slower domain. In ``clk_noc`` edges, counted from
the edge n0 at which the synchronized request rises:

==========  ==========================================================
Edge        Action
==========  ==========================================================
n0          no completion is loaded from the egress FIFO after n0
n1          ``noc_desc_ready`` is low, the acknowledge rises. A
            descriptor can still be accepted at n1, because ready was
            high before it, and it is lost with the FIFO contents.
n2          the NoC-side pointers of both FIFOs are cleared, and stay
            cleared while the acknowledge is high
==========  ==========================================================

Two or three ``clk_core`` edges after n1 the core side sees the acknowledge, clears
its pointers and drops the request once ``rst_core`` is low. The NoC side
then drops the acknowledge, and the core side sees it fall. Each side treats
both FIFOs as empty and full while its own part of the handshake is
active, and it changes its pointers only by single Gray steps or while the
other side is blocked, so a cleared pointer is never read half-changed. The
handshake takes about 10 ``clk_core`` cycles, far less than the init
engine's 256 cycles, so the reset completion never waits for it.

**Core resets close together.** A core reset that comes while the core
side still sees the acknowledge of an earlier request raises the request
as any core reset does, but that request falls as soon as ``rst_core`` is
low, because the old acknowledge is still seen. It can be a single
``clk_core`` cycle long and fall between two ``clk_noc`` edges. The reset is
therefore also kept in ``flush_pending``, a ``clk_core`` register that is
set by ``rst_core`` while the acknowledge is seen and holds until the
acknowledge has fallen. At that edge it raises the request again, and this
request is held until it is acknowledged like any other. Every core reset,
of any length and at any spacing from the one before, is so followed by a
whole handshake, and the NoC side flushes after the reset has started.
``core_flush`` includes ``flush_pending``, so the core side stays held from
the reset until the handshake is idle.

A core reset that is still asserted when the acknowledge arrives also
leaves a reset pending, and gets a second handshake about 10 cycles after
the first. Both end within the init engine's 256 cycles. The second one
finds both FIFOs empty and the descriptor stream closed, so the ports show
no difference.

Release 1.0 had no ``flush_pending``. There, a core reset of a single
``clk_core`` cycle that started within about 6 ns after the previous
request had fallen could leave the NoC side without a flush, and the
``core_reset`` sweep found 2 such resets in 45. No port showed it, because
the init engine's 256 cycles outlast that window.

The completion on offer at the core reset (the head of the completion
stage) is kept and offered until taken. The completion behind it in the
spare register and everything in the egress FIFO are dropped. The head is
marked stale, and ``noc_desc_ready`` stays low until a reset completion is
taken that is not stale. A head that a NoC reset drops during the flush is
not marked stale, since the next completion to load into the head is the
reset completion. Release 1.0 marked it when the NoC reset met only the
flush's last clk_noc edge, and the stream then stayed closed. A stale reset completion is one left over from an
earlier core reset, and taking it does not reopen the stream. Ready is high
in the ``clk_noc`` cycle after the reset completion's transfer, so a
descriptor offered then is accepted at the next edge.

**NoC reset alone.** ``noc_desc_ready`` and ``noc_cpl_valid`` fall at the
first ``clk_noc`` edge at which the synchronized reset is high, and rise
again at the first edge after it falls. With ``rst_noc_n`` released, that is
the third ``clk_noc`` edge, and a descriptor offered then is accepted at the
fourth. The FIFO pointers are cleared only by the core flush, so descriptors
in the ingress FIFO are processed and completions wait. A completion that
was on offer is offered again.

**Power-up.** Both resets must be asserted with both clocks running, and
``rst_noc_n`` must stay asserted for at least 8 ``clk_noc`` cycles after
``rst_core_n`` is asserted. The completion stage is cleared only while both
the synchronized NoC reset and the core flush are seen together, and the
flush reaches the NoC domain up to about 7 ns after ``rst_core_n`` falls.

Register decoder
----------------

``ctx_regs`` takes one word per cycle from the ingress output register, in
stream order, on ``clk_xbar``:

* a packet descriptor is passed to ``ctx_core`` (``desc_valid``,
  ``desc_data``) and leaves when ``desc_ready`` is high,
* a register write updates the register at the edge at which it leaves,
* a register read leaves when ``ctx_completion`` takes its completion, with
  the value at that edge,
* a word of kind 3 leaves without effect.

The next descriptor reaches the table one edge after a write at the
earliest, so a write takes effect before any later descriptor is looked up,
and a read returns the value after every earlier write. The read completion
carries kind 2, the address in bits 60:53 and the value in bits 31:0.

The registers are the interface specification's. These details are the
decoder's own:

* The four counters are 16 bits and stop at 0xFFFF. A write to a counter
  clears it, and an event in the same cycle counts, so the counter reads 1
  afterwards. No event is lost.
* ECC_INJECT stores bits 1:0 as written and reads them back. The value 3 is
  passed to ``ctx_core`` as 0, since it does nothing. The field clears at
  the edge that registers a bank read that starts with mode 1 or 2
  (``inject_taken``), unless a write to ECC_INJECT is decoded in that
  cycle. The write then wins, and its value acts on a later read.
* OCCUPANCY is ``ctx_core``'s ``occupancy`` as it stands.
* The event pulses are sampled on ``clk_xbar``, so ``ctx_core`` keeps the
  crossbar clock running in any cycle in which it raises one.

Completion merge
----------------

``ctx_completion`` puts completions from three sources into a two-entry
queue on ``clk_xbar``, which writes the egress FIFO:

#. the reset completion (kind 3, every other bit 0), pending from the core
   reset until it is queued, and queued only once ``init_busy`` has fallen,
#. ``ctx_core``'s completions (packet and unknown save),
#. register read completions.

One completion is queued per cycle, in that order of priority. While the
reset completion is pending the other two sources are refused, so it is
the first completion after every core reset. Each source keeps its own
order, so read completions follow stream order. Between sources the order
is free, as between packets of different flows. A source's ready depends
only on the queue's count and the priority, so the FIFO's full flag never
reaches ``ctx_core`` in the same cycle. ``egress_pending`` is high while the reset completion is
pending or the queue holds a completion, and ``ctx_core`` uses it as a term
of the crossbar enable.

Completion stage
----------------

The NoC side of the egress FIFO ends in two registers. The head drives
``noc_cpl_data`` and ``noc_cpl_valid`` comes from its own flop. The spare
takes the next completion while the head waits. The FIFO is read whenever
the spare is empty, and ``noc_cpl_ready`` only chooses whether the head
loads from the spare, from the FIFO, or holds. A port transfer every
``clk_noc`` cycle is sustained with one completion in the stage.

Clock gates and selects
-----------------------

``ctx_clock_gate`` instantiates the kit cell ``ICGx1_ASAP7_75t_R`` with
``CLK`` the root clock, ``ENA`` the region's enable, ``SE`` tied to
``scan_en`` and ``GCLK`` the gated clock. ``clk_bank[b]`` clocks bank b and
its two SRAMs. ``clk_xbar`` clocks the crossbar region, which holds the
table, the parking queue, the forwarding buffer, both crossbars, the lane
ports, ``ctx_regs``, ``ctx_completion`` and the egress FIFO storage. In
shift mode ``scan_en`` holds every gate open.

=========================  ==================================  ===============
Instance                   Enable (``ENA``)                    Gated clock
=========================  ==================================  ===============
``g_bank_gate[b].u_gate``  ``enable_bank[b]`` or ``rst_core``  ``clk_bank[b]``
``u_xbar_gate``            ``enable_xbar`` or ``rst_core``     ``clk_xbar``
=========================  ==================================  ===============

``ctx_clock_select`` passes ``clk_scan`` when ``test_mode`` is 1 and the
functional clock otherwise. It is a plain multiplexer. ``test_mode`` is
static in both modes, so the select never switches under a running clock,
and the constraints fix it by case analysis. ``clk_core`` and ``clk_noc``
each pass their own select (``u_core_clock_select``,
``u_noc_clock_select``) before anything else, and the reset synchronizers
run on the selected clocks.

Top level
---------

``laxfield_ctx`` has the ports of the interface specification and the
parameter ``FWD_DEPTH`` (default 4), which it passes to ``ctx_core``.

=====================  ======================  ================================
Instance               Module                  Clock
=====================  ======================  ================================
``u_core_reset_sync``  ``ctx_reset_sync``      ``clk_core`` root
``u_noc_reset_sync``   ``ctx_reset_sync``      ``clk_noc`` root
``u_noc_ports``        ``ctx_noc_ports``       both roots
``u_ingress_fifo``     ``ctx_async_fifo``      ``clk_noc``, ``clk_core`` roots
``u_egress_fifo``      ``ctx_async_fifo``      ``clk_core`` root, ``clk_xbar``,
                                               ``clk_noc`` root
``u_regs``             ``ctx_regs``            ``clk_xbar``
``u_completion``       ``ctx_completion``      ``clk_xbar``
``u_core``             ``ctx_core``            ``clk_core`` root, ``clk_xbar``
``u_init``             ``ctx_init``            ``clk_core`` root
``g_bank[b].u_bank``   ``ctx_bank``            ``clk_bank[b]``
=====================  ======================  ================================

The banks receive their read, write and init signals from ``ctx_core`` and
``ctx_init``, and return their restores and ``busy`` to ``ctx_core``. Every
``clk_core`` register takes ``rst_core``. ``scan_out`` is driven low and
``scan_in`` is not read until the chains are stitched after placement.

Checks
------

Verification of this part must cover at least these rules:

* Each FIFO delivers every word once and in order at any ratio of the two
  clocks, and holds exactly 16 words when its reader stops (17 for the
  ingress FIFO with its output register).
* After a core reset, ``noc_desc_ready`` is low from edge n1 until the
  reset completion is taken, and high in the next cycle. A completion on
  offer is held with the same data until taken, and the next completion is
  the reset completion.
* A stale reset completion does not raise ``noc_desc_ready``.
* A core reset one ``clk_core`` edge long, with every regional gate closed,
  still produces the reset completion.
* A NoC reset loses no descriptor and no completion, keeps both handshake
  outputs low from the first edge of the synchronized reset, and a
  descriptor offered after the release is accepted at the fourth
  ``clk_noc`` edge.
* Registers read back in stream order, counters stop at 0xFFFF and clear on
  a write, and ECC_INJECT clears on use.
