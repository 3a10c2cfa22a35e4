Laxfield-CTX core
=================

The core is everything that the crossbar region's clock reaches apart from
the register decoder and the egress side: the in-flight flow table, the
parking queue, the forwarding buffer, the save and restore crossbars, the
eight lane port queues, and the enable flops of all five regional gates.
The top instantiates it once as ``ctx_core``. This note is the part of the
specification that the protocol models and the testbench are checked
against. Cycle numbers are clk_core edges, and cycle n is the time between
edges n and n+1.

Modules
-------

========================  =========================================================  =====================
Module                    Contents                                                   Clock
========================  =========================================================  =====================
``ctx_core``              instances and the request registers' fan-out to the banks
``ctx_flow_table``        table entries, lane credits, start arbitration, requests   clk_xbar
``ctx_park_queue``        two ``ctx_regfile_128x64``, free slot map, spare slot      clk_xbar
``ctx_fwd_buffer``        buffer entries, write-back request, forward counter stage  clk_xbar
``ctx_save_xbar``         lane save registers, grant, crossbar register              clk_core and clk_xbar
``ctx_restore_xbar``      bank merge, forward flight register, check-bit events      clk_xbar
``ctx_lane_port``         restore port queue of one lane (eight instances)           clk_xbar
``ctx_completion_queue``  four completions for the completion merge                  clk_xbar
``ctx_clock_enables``     the five enable flops                                      clk_core
``ctx_round_robin``       lane arbiter (start pick and save grant)
========================  =========================================================  =====================

The ungated flops of the core are the five enable flops, the eight
save-seen flags and the eight ``lane_save_ready`` flops (21 in all).

Ports
-----

Bank-side ports are packed arrays indexed by bank, for example
``rd_word[b]``. One request register of each kind drives all four banks,
so only ``rd_valid[b]`` and ``wr_valid[b]`` differ between banks.

===========================  ====  =============  =====================================================
Port                         Dir   Width          Meaning
===========================  ====  =============  =====================================================
``clk_core``                 in    1              ungated clock
``clk_xbar``                 in    1              crossbar region's gated clock
``rst``                      in    1              synchronized core reset, synchronous, active high
``desc_valid``               in    1              packet descriptor in the ingress FIFO output register
``desc_data``                in    64             the descriptor (kind 0 only)
``desc_ready``               out   1              the table takes the descriptor at the next edge
``ingress_not_empty``        in    1              ingress FIFO holds a word behind its output register
``ingress_out_valid``        in    1              ingress FIFO output register valid
``ingress_out_bank``         in    2              flow bits 1:0 of the output register
``rd_valid``                 out   4              read request to bank b, registered
``rd_macro``                 out   4 x 1          flow bit 2
``rd_word``                  out   4 x 8          flow bits 10:3
``rd_entry``                 out   4 x 6          table entry of the request
``rd_lane``, ``rd_tag``      out   4 x 3, 4 x 8   the packet's lane and tag
``rd_length``, ``rd_first``  out   4 x 14, 4 x 1  counter update inputs
``rd_inject``                out   4 x 2          0 none, 1 flip data bit 0, 2 flip data bits 0 and 1
``wr_valid``                 out   4              write-back request to bank b, registered
``wr_macro``, ``wr_word``    out   4 x 1, 4 x 8   flow bits 2 and 10:3
``wr_data``                  out   4 x 120        context
``rs_*``                     in    4 x each       bank restore outputs as the bank defines them
``bank_busy``                in    4              any valid stage in bank b
``init_busy``                in    1              init engine running
``lane_*``                   both  as the ports   the block's lane ports, driven and sampled here
``cpl_valid``, ``cpl_data``  out   1, 64          packet and unknown save completions
``cpl_ready``                in    1              the completion merge takes the word
``inject_mode``              in    2              ECC_INJECT bits 1:0
``inject_taken``             out   1              a read starts with mode 1 or 2, see Check bits
``ev_corrected``             out   1              one-cycle pulse per corrected bank restore
``ev_uncorrectable``         out   1              one-cycle pulse per uncorrectable bank restore
``ev_unknown_save``          out   1              one-cycle pulse per unknown save
``ev_save_stall``            out   1              one-cycle pulse per save stall cycle
``occupancy``                out   32             the OCCUPANCY register value
``egress_pending``           in    1              the egress side holds a completion
``enable_bank``              out   4              enable flops of the bank gates
``enable_xbar``              out   1              enable flop of the crossbar gate
===========================  ====  =============  =====================================================

Normal operation
----------------

A descriptor that misses in the table with a credit free on its lane is
restored from its bank in seven edges. A save whose flow has a parked
successor with a credit free is forwarded in five edges. Both keep one
spare cycle below the interface bounds of 8 and 6.

====  =====================================  ====  =========================================
Edge  Restore from a bank                    Edge  Forward after a save
====  =====================================  ====  =========================================
0     descriptor in ingress output register  0     save accepted into the lane save register
1     table match, entry written, ``rd_*``   1     crossbar register
2     bank request register                  2     lookup, buffer write, forward decision
3     SRAM samples the address               3     buffer read and counter update
4     read data register                     4     forward flight register
5     corrected register                     5     lane port register, valid at the port
6     counter updated (``rs_*``)
7     lane port register, valid at the port
====  =====================================  ====  =========================================

A descriptor that hits a buffered flow is forwarded from the buffer along
the right-hand column from edge 1, so it is valid at the port at edge 4.
Every stage after the table is a plain register stage. Lane credits make
sure that every restore started finds room in its lane port queue.

Flow table
----------

The table has ``8 x 4 + FWD_DEPTH`` entries (40 at the planned depth of 8)
and one entry per live flow. A flow is live while a packet owns it or its
newest version waits in the forwarding buffer. The entry index is 6 bits
wide and travels with a bank read as ``rd_entry``.

==============  ====  ============================================================================
Field           Bits  Meaning
==============  ====  ============================================================================
live            1     the entry holds a flow
flow            11    flow slot
state           2     waiting, at lane or buffered
source          1     for a waiting entry, the newest version is in the buffer (1) or the bank (0)
buffer index    4     buffer entry of the newest version (buffered, or waiting with source 1)
owner           42    lane, tag, length, first and cookie of the owning packet
status          2     corrected and uncorrectable, from the owner's bank restore
ticket          6     place of a waiting entry in its lane's order
head valid      1     the cached head holds the first parked descriptor
refill pending  1     the head is being read from the parking queue
head            42    first parked descriptor, in the owner layout
rest head       8     slot of the second parked descriptor, or rest tail when there is none
rest tail       8     the list's spare slot, where the next park is written
==============  ====  ============================================================================

The owner, the head and the parking word share one layout: lane in bits
41:39, tag in 38:31, length in 30:17, first in 16 and cookie in 15:0. The
parking word adds the next slot in bits 49:42 and zeros above.

Each lane has a credit count (0 to 2, reset to 2), an issue ticket and a
serve ticket (6 bits each, reset to 0). A lane has waiting entries when its
two tickets differ, and its oldest waiting entry is the one whose ticket
equals the serve ticket.

States
~~~~~~

========  ===================================================================
State     Meaning
========  ===================================================================
free      live is 0
waiting   a packet owns the flow and its restore has not started
at lane   the owner's restore has started and its save has not been looked up
buffered  no owner, the newest version is in buffer entry (buffer index)
========  ===================================================================

The flow's context is in exactly one place: its SRAM word when the entry is
free or waiting with source 0, the buffer entry named by the table when
buffered or waiting with source 1, and the owner's lane when at lane.
Older versions of the flow can still sit in the buffer ahead of the newest
one. They are written back first, because the buffer drains in save order.

Per-cycle order
~~~~~~~~~~~~~~~

In every cycle the table sees at most one descriptor, one save lookup, one
waiting start, one write-back issue, one refill return and one bank status.
All of them read the entry state registered at the previous edge, and all
updates happen at the next edge. The decisions are taken in this order.

1. **Waiting start.** A waiting entry is a candidate when it is its lane's
   oldest, its lane has a credit, and, for source 0, write-back does not
   have priority on its macro (see Forwarding buffer). In each cycle the
   round robin over lanes, starting after the lane last picked, picks one
   candidate other than the one starting for the next cycle. The picked entry starts in that cycle if
   it is still a candidate, as a bank read when its source is 0 and as a
   forward when its source is 1. The entry goes to at lane and the lane's
   serve ticket and credit move by one.
2. **Write-back.** The buffer head is issued to its bank when it is valid
   and either write-back has priority or no read can start on its macro in
   this cycle. The descriptor of the cycle counts as such a read whatever
   its outcome, and so does the waiting start with source 0.
3. **Save lookup.** The save's lane and tag are compared with the owner of
   every at-lane entry. With no match the save is unknown (see Save
   crossbar). A match on entry e writes the save at buffer tail t, returns a
   packet completion with e's flow, cookie and status, and then:

   * if e has a valid head, the head is woken (below),
   * else if the descriptor of this cycle hits e, it takes the flow over,
   * else e becomes buffered at t.

4. **Wake.** The head becomes the owner and its status is cleared. It starts
   a forward from t in this cycle if no waiting start uses the forward
   slot, its lane has a credit and its lane has no waiting entries.
   Otherwise it waits with source 1 at t.
5. **Descriptor.** The descriptor (flow f, lane l) is matched on f against
   every live entry.

   * A miss allocates the lowest free entry. It starts a bank read in this
     cycle when lane l has a credit, lane l has no waiting entries, no head
     of lane l is woken in this cycle, no waiting start uses the read slot,
     and write-back does not have priority on the descriptor's macro.
     Otherwise it waits with source 0.
   * A hit on a buffered entry, or on the entry that the save of this cycle
     leaves without a parked successor, takes the flow over. It starts a
     forward in this cycle under the same lane conditions, when neither a
     waiting start nor a wake uses the forward slot. Otherwise it waits with
     source 1 at the version's buffer entry. When that entry is the one
     written back in this cycle, it waits with source 0 instead.
   * Any other hit parks the descriptor at the end of the entry's list.

6. **Source switch and release.** A waiting entry with source 1 whose
   buffer entry is written back in this cycle, and which does not start in
   this cycle, switches to source 0. A buffered entry whose buffer entry is
   written back is freed, unless the descriptor of the cycle takes it over.

New waiting entries take their lane's issue ticket in the order wake first,
descriptor second, so a woken head is older than a descriptor of the same
cycle. At most one start happens per lane per cycle, and at most one bank
read and one forward start per cycle in all. A credit returns at the edge
after the edge at which the lane took a restore.

A descriptor is taken (``desc_ready`` high) when the crossbar enable flop is
1, the init engine is not running, the reset is not asserted, the table has
a free entry and the parking queue holds a spare slot. The match plays no
part in it, so a full table or a full parking queue holds every descriptor,
also one that would hit.

Parking queue
-------------

Parked descriptors wait in one list per table entry, in descriptor order.
The first one is cached in the table's head field and the rest are words in
two fakeregfile_128x64 macros. A slot number has 8 bits, bit 7 selects the
macro and bits 6:0 the word.

From its first park on, a list holds one spare slot at its end (rest tail),
so appending a descriptor is one full-word write into the spare slot with
the next pointer set to a newly taken slot. Each parked descriptor therefore
owns exactly one slot, and the 256 slots hold 256 parked descriptors.

================================  =========================================================
Event on entry e                  Action
================================  =========================================================
park, list empty                  head takes the descriptor, rest head and rest tail take
                                  the spare slot, no write
park, list not empty              write {spare slot, descriptor} at rest tail, rest tail
                                  takes the spare slot
wake, rest head = rest tail       head empties and the slot at rest tail is freed
wake, rest head /= rest tail      read rest head, head becomes refill pending, the slot at
                                  rest head is freed
wake and park in the same cycle,  head takes the descriptor, the spare slot stays, nothing
rest head = rest tail             is freed
wake and park in the same cycle,  refill as above and the append as above
rest head /= rest tail
refill return                     head takes the word's descriptor, rest head its next slot
================================  =========================================================

The refill read address is registered at the wake edge n, the macro samples
it at n+1, and the head is written at n+2. The woken packet's own save is
looked up in cycle n+7 at the earliest, so no save ever finds its entry's
refill pending, and a descriptor that parks meanwhile is appended behind
the slot being read. An assertion checks that a save never meets a pending
refill.

A free map of 256 bits and one spare slot register feed the parks. The
spare is picked from the map a cycle ahead (lowest free slot first) and is
taken out of the map, so a park never waits for the search. Freed slots
return to the map at the next edge. The parked count in OCCUPANCY is the
number of slots in use, updated one cycle after the park or wake.

Forwarding buffer
-----------------

The buffer holds ``FWD_DEPTH`` entries of a flow and a context, used as a
ring in save order. The save lookup writes the tail entry whenever the
crossbar register holds a save, and the tail advances only when the save
matched. Write-back issues from the head, so each flow's versions reach
its SRAM in save order and the newest one last.

An entry is freed at the edge at which its write-back request is
registered. The bank pipeline never stalls and handles requests in the
order they were registered, so a later read of that flow samples the SRAM
after the write. A forward reads its buffer entry in the cycle after the
decision. An entry freed at the decision edge is reused by a save at the
next edge at the earliest, after that read.

Saves in flight are the grant of the current cycle, the accepted save in a
lane save register and the save in the crossbar register. The buffer is
full when its written entries plus the saves in flight reach
``FWD_DEPTH``. A registered full flag gives write-back priority. Its next
value counts every save in flight as written, so it is never clear while
the buffer is full.

While write-back has priority, the head is issued in every cycle and no
bank read starts on its macro in that cycle. A read that would, waits for a
cycle (a descriptor joins the waiting entries with source 0). The entry
freed by the issue lets the next save be granted in the same cycle, so
saves never wait on the forwarding buffer in this design, whatever the
burst. ``ev_save_stall`` pulses for a cycle in which a lane offered a save
and no grant was possible because of the buffer. It therefore stays low,
SAVE_STALLS stays at zero, and an assertion checks that the condition never
arises. The cost of a same-flow burst longer than the depth is the one-cycle
delay of reads on the head's macro.

Save crossbar
-------------

Each lane has a save-seen flag, a ``lane_save_ready`` flop (both ungated)
and a 128-bit lane save register (gated). The save-seen flag is the lane's
``lane_save_valid`` registered at every edge and keeps the crossbar region
clocked while a lane offers a save.

At most one lane is granted per cycle. Lane L gets ``lane_save_ready`` high
in cycle n+1 when, in cycle n:

* L offers a save and is not taking one at edge n+1,
* L wins the round robin over such lanes, starting after the lane last
  granted,
* the next value of the crossbar enable flop is 1, so ``lane_save_ready``
  is low whenever the crossbar enable flop is low,
* the init engine is not running,
* the buffer can take one more save after this cycle's write-back,
* the completion queue can take one more completion, counting the saves in
  flight and the completion taken in this cycle (four entries).

Two lanes that offer in the same cycle are therefore accepted one after the
other, and the lane that waits sees ready low. A save offered to an idle
block is accepted 3 edges after ``lane_save_valid`` rises, because the
save-seen flag opens the region two edges ahead of the grant.

The accepted save moves into the crossbar register at the next edge and is
looked up in the cycle after. A save with no matching at-lane entry is
dropped. It writes no buffer entry, changes no entry, returns an unknown
save completion (lane and tag) and pulses ``ev_unknown_save`` in the next
cycle. Completions leave in the order in which their saves were accepted.

Restore crossbar and lane ports
-------------------------------

Banks have equal latency and the table starts at most one read per cycle,
so at most one bank delivers per cycle. Its ``rs`` word, tag above context,
is merged onto one bus and written into the port queue of ``rs_lane`` at the
next edge. The forward path has its own flight register between the
counter stage and the port queues.

Each lane port queue has two entries, and the first one is the port
register behind ``lane_restore_valid`` and ``lane_restore_data``. Entries
move forward in the order head, second entry, bank arrival, forward
arrival. A bank restore and a forward for the same lane in one cycle are
both written, the bank restore ahead of the forward. Credits keep the
restores started and not yet taken at two per lane, so two arrivals in one
cycle always find an empty queue and no arrival is ever refused.

Check bits
----------

A bank read carries ``rd_inject`` equal to ``inject_mode``. In the cycle in
which a read starts with mode 1 or 2, ``inject_taken`` is high (it is not
registered), and the register decoder clears ECC_INJECT at the edge that
registers the read, so a read that starts in the next cycle sees 0. A
write to ECC_INJECT decoded in that same cycle wins over the clear: the
read that starts uses the old mode, and the written value acts on a later
read.

The bank's ``rs_corrected`` and ``rs_uncorrectable`` are written into the
status of entry ``rs_entry`` at the edge after ``rs_valid``. The status is
cleared whenever an entry gets a new owner (allocation, take-over and wake),
and the save's completion carries the status of its entry. Forwarded
restores leave the status at zero. The owner's save is looked up after its
restore reached the lane, so the status write always comes first.
``ev_corrected`` and ``ev_uncorrectable`` pulse in the cycle after the
restore leaves the bank.

Where requests meet
-------------------

=============================================  ======================================================================
Case                                           Outcome
=============================================  ======================================================================
Descriptor and save of one flow in one cycle,  The descriptor takes the flow over with the saved version at the
no parked successor                            buffer tail, and is forwarded in that cycle when its lane allows,
                                               else it waits with source 1
Descriptor and save of one flow in one cycle,  The head is woken with the saved version and the descriptor is
parked successor                               appended to the list (it becomes the head if the list had one)
Descriptor for a buffered flow whose entry is  Forwarded from the entry in that cycle when its lane allows (the
written back in the same cycle                 read comes after the free), else it waits with source 0 and reads
                                               the bank after the write
Waiting entry with source 1 whose entry is     It starts from the entry if picked in that cycle, else it switches
written back                                   to source 0, so it never reads a freed entry
Waiting start and write-back on one macro      The write-back waits, unless the buffer is full, when the start waits
Descriptor and write-back on one macro         As above, whatever the descriptor's outcome
Save wakes a head and the descriptor of the    The head is woken first and takes the lower ticket, and the descriptor
same cycle needs the same lane                 waits behind it
Save during a refill of its own list           Does not occur (refill ends five edges before the earliest such save)
Park during a refill                           Appended at rest tail, read order is unchanged
Two saves offered in one cycle                 One granted by round robin, the other sees ready low
Bank restore and forward to one lane           Both written, bank restore first
Unknown save                                   Dropped, unknown save completion, ``ev_unknown_save``
Buffer full                                    Head write-back issued in that cycle, reads on its macro wait one
                                               cycle, saves are not held
Table full, or parking queue without a spare   ``desc_ready`` low until an entry or a slot is free
Lane without a credit                          The entry waits and starts oldest first once a credit returns
=============================================  ======================================================================

Clock enables
-------------

An enable flop's value at edge n lets its gate pass edge n+1, so every
term must be true in the cycle before the first edge that the region has to
see. All five flops are set to 1 by the reset, so every gate is open while
the synchronous reset is asserted.

==================================================  =======================================================
Bank b term                                         Why it is early enough
==================================================  =======================================================
ingress output register valid, flow bits 1:0 = b    true in cycle 0, the table registers the read at edge 1
                                                    and the bank takes it at edge 2
read or write request to b in the centre registers  true in the cycle after the request edge, covers the
                                                    SRAM edge that follows the bank's request register
``bank_busy[b]``                                    every bank stage moves while any stage is valid
a buffer entry of bank b                            a write-back is only issued while its entry is valid,
                                                    one cycle before the bank takes it
a waiting entry of bank b with source 0             a waiting read is only started while the entry waits,
                                                    one cycle before the bank takes it
``init_busy``                                       the init engine writes every macro
==================================================  =======================================================

==============================================  ========================================================
Crossbar term                                   Why it is early enough
==============================================  ========================================================
``ingress_not_empty`` or ``ingress_out_valid``  the FIFO is not empty in the cycle before its output
                                                register loads, so the table sees edge 1
waiting entries, read and forward requests,     a stage valid in cycle n sets the flop at edge n+1,
refill and forward pipeline, check-bit pulses,  so edge n+2 moves on what the stage hands over at
completion queue, lane port queues, lane save   edge n+1, and edge n+1 is open because the stage
registers, crossbar register, buffer entries    that wrote at edge n was a term in cycle n-1
any ``bank_busy``                               the bank's last stage is written into a lane port at the
                                                next edge
any save-seen flag or ``lane_save_ready``       a save offered in cycle n sets its flag at n+1, the gate
                                                passes n+3, ready is first high in cycle n+2
``egress_pending``, ``init_busy``               the completion merge and the reset sequence
==============================================  ========================================================

No term is a combinational function of a port. ``desc_ready`` and
``lane_save_ready`` are low whenever the crossbar enable flop is low, so no
transfer is taken at an edge that the region does not see.

Limits and sizes
----------------

* ``FWD_DEPTH`` is legal from 4 to 12. The table then has 36 to 44
  entries, and the ticket width of 6 bits covers every entry waiting on one
  lane.
* Credits are 2 per lane, equal to the lane port queue depth
  (``PORT_DEPTH``).
* The completion queue has 4 entries, enough for the three saves in flight
  and the one being taken.
* The core holds about 10,660 flops at ``FWD_DEPTH`` = 8: 5,400 in the table
  (134 per entry), 2,070 in the lane ports, 1,310 in the buffer, 1,160 in
  the save crossbar, 400 in the parking queue control and the rest in the
  restore crossbar, completion queue and request registers. Synthesis at
  the slow corner gives about 45,000 cells for ``ctx_core`` alone (39,000 at
  depth 4 and 52,000 at depth 12), an estimate that rests on typical-only
  macro models.
