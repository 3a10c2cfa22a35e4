Laxfield-CTX interface
======================

Laxfield-CTX sits between the cluster's NoC port and its eight match lanes.
This note gives everything that can be seen at the block's ports and
registers, to the bit and to the cycle where it matters, so that the
testbench and the cluster integration can be written from it alone.

Ports
-----

=========================  ====  =====  =========  ==================================================
Port                       Dir   Width  Clock      Meaning
=========================  ====  =====  =========  ==================================================
``clk_core``               in    1                 core clock, 1.0 GHz
``clk_noc``                in    1                 NoC clock, 800 MHz, asynchronous to clk_core
``clk_scan``               in    1                 scan shift clock, 100 MHz
``rst_core_n``             in    1      async      core reset, active low
``rst_noc_n``              in    1      async      NoC reset, active low
``noc_desc_valid``         in    1      clk_noc    descriptor stream valid
``noc_desc_ready``         out   1      clk_noc    descriptor stream ready
``noc_desc_data``          in    64     clk_noc    descriptor or configuration packet
``noc_cpl_valid``          out   1      clk_noc    completion stream valid
``noc_cpl_ready``          in    1      clk_noc    completion stream ready
``noc_cpl_data``           out   64     clk_noc    completion
``lane_restore_valid``     out   8      clk_core   one bit per lane
``lane_restore_ready``     in    8      clk_core   one bit per lane
``lane_restore_data``      out   1024   clk_core   lane i at bits 128i+127 to 128i
``lane_save_valid``        in    8      clk_core   one bit per lane
``lane_save_ready``        out   8      clk_core   one bit per lane
``lane_save_data``         in    1024   clk_core   lane i at bits 128i+127 to 128i
``scan_in``                in    16     clk_scan   scan chain inputs
``scan_out``               out   16     clk_scan   scan chain outputs
``scan_en``                in    1      static     scan shift enable, 0 in func
``test_mode``              in    1      static     test clock select, 0 in func
=========================  ====  =====  =========  ==================================================

Every stream uses the usual valid/ready rule: a transfer happens at a
rising edge where both are high, and the sender holds valid and data
steady until that edge. Every output comes straight from a flop and every
input goes into a flop, so the cluster sees no combinational path through
the block.

Before synthesis the scan ports have no function: ``scan_out`` is driven
low and ``scan_in`` is not read. The chains are stitched after placement.
In shift mode (``test_mode`` and ``scan_en`` at 1, clk_scan running) chains
0 to 13 run through the clk_core flops and chains 14 and 15 through the
clk_noc flops. Each scan flop inverts the shifted data, and every chain
of the current netlist inverts from ``scan_in`` to ``scan_out``. The
floorplan note gives the chain lengths.

Descriptor stream
-----------------

Each word on ``noc_desc_data`` is a packet descriptor or a configuration
packet, told apart by the kind field.

======  ==========================================
Bits    Field
======  ==========================================
63:62   kind: 0 packet, 1 register write, 2 register read, 3 reserved
======  ==========================================

Packet descriptor (kind 0):

======  =============  ==============================================
Bits    Field          Meaning
======  =============  ==============================================
61:59   lane           match lane that scans the packet
58:48   flow           flow slot, 0 to 2047
47:40   tag            chosen upstream, unique per lane (see below)
39:26   length         packet length in bytes
25      first          first packet of a new flow in this slot
24:16   reserved       ignored
15:0    cookie         returned unchanged in the completion
======  =============  ==============================================

Register write (kind 1): bits 61:54 hold the register address and bits
31:0 the data. Register read (kind 2): bits 61:54 hold the address. Other
bits of both are ignored. A word of kind 3 is discarded without a
completion.

Completion stream
-----------------

======  ==========================================
Bits    Field
======  ==========================================
63:61   kind: 1 packet, 2 register read, 3 reset, 4 unknown save
======  ==========================================

Packet completion (kind 1), one for every save accepted at a lane port:

======  =============  ==============================================
Bits    Field          Meaning
======  =============  ==============================================
60:58   lane           lane that saved
57:47   flow           flow slot of the packet
46:39   tag            the packet's tag
38      corrected      a single check-bit error was corrected on this packet's restore
37      uncorrectable  a double error was detected on this packet's restore
36:16   zero
15:0    cookie         from the packet's descriptor
======  =============  ==============================================

Register read completion (kind 2): bits 60:53 hold the address and bits
31:0 the data, other bits zero.

Reset completion (kind 3): all other bits zero. It is the first completion
after every core reset and closes every tag that was opened before it.

Unknown save completion (kind 4): bits 60:58 hold the lane and bits 46:39
the tag of a save that matched no open packet. Other bits are zero.

Lane ports
----------

Each lane has a restore port and a save port, both 128 bits wide. Lane i
uses bits 128i+127 to 128i of the data buses.

=======  =============  ==============================================
Bits     Field          Meaning
=======  =============  ==============================================
127:120  tag            the packet's tag
119:0    context        the flow context
=======  =============  ==============================================

The context holds the automaton state, the partial-match offsets and two
counters:

======  ===============  ==============================================
Bits    Field            Meaning
======  ===============  ==============================================
119:56  state            automaton state and offsets, opaque to the block
55:32   packet count     packets of the flow, modulo 2^24
31:0    byte count       bytes of the flow, modulo 2^32
======  ===============  ==============================================

On every restore, from a bank or forwarded, the block adds one to the
packet count and the descriptor's length to the byte count. If the
descriptor has the first flag set, the whole context is taken as zero
before that update, so the lane receives packet count 1, byte count equal
to the length and a zero state. A packet with the first flag is restored
in descriptor order behind the earlier packets of its flow slot. Lanes
return the counters unchanged in their save. After a core reset every flow slot holds the zero context.

A save carries the tag of the packet that the lane was scanning. The
block finds the packet by lane and tag, stores the context as the flow's
newest version and returns a packet completion.

Registers
---------

Registers are 32 bits wide and are reached through configuration packets
on the descriptor stream. They are decoded in stream order: a write takes
effect before any later descriptor is looked up in the table, and a read
returns the value after every earlier write. Addresses that are not listed
read as zero and ignore writes. Writes to read-only registers are ignored.

=======  ====================  ======  ============================================================
Address  Name                  Access  Meaning
=======  ====================  ======  ============================================================
0x00     ``ID``                RO      0x4C584354
0x01     ``SCRATCH``           RW      no function, reset to 0
0x02     ``ECC_INJECT``        RW      bits 1:0: 1 flips data bit 0, 2 flips data bits 0 and 1, of
                                       the next bank read that the table starts after the write;
                                       0 and 3 do nothing. Values 1 and 2 clear to 0 when that
                                       read starts, and 3 stays. Bits 31:2 read as zero
0x03     ``CORRECTED``         RC      restores with a corrected error, 16 bits, saturating
0x04     ``UNCORRECTABLE``     RC      restores with an uncorrectable error, 16 bits, saturating
0x05     ``UNKNOWN_SAVES``     RC      saves that matched no open packet, 16 bits, saturating
0x06     ``SAVE_STALLS``       RC      cycles in which a lane offered a save that waited for the
                                       forwarding buffer, 16 bits, saturating (zero by design)
0x07     ``OCCUPANCY``         RO      bits 5:0 live table entries, bits 11:8 forwarding buffer
                                       entries, bits 24:16 parked descriptors
=======  ====================  ======  ============================================================

RC registers read their count and are cleared by any write. All registers
reset with the core reset.

The clear of ECC_INJECT happens when the bank read starts, which can be
after a later register read in the stream (the descriptor may wait for a
lane credit), so such a read returns either the written value or 0. A
descriptor with the first flag still reads its bank, and the check-bit
status of that read is reported in its completion.

An uncorrectable restore is delivered as read, with both flipped bits in
place, and the packet counter update is applied on top. A corrected
restore is delivered corrected. Forwarded contexts carry no check bits and
report neither status.

Rules for the cluster
---------------------

* A tag is unique per lane from the cycle its descriptor is accepted on
  the descriptor stream until its packet completion, parked packets
  included.
* A lane saves only a packet that it was restored, once, with the tag of
  that restore, and returns the counters unchanged.
* The cluster keeps at most four open packets per lane, where open means
  accepted and not yet completed, parked packets included. The block stays
  correct without this rule, but the rule is what keeps a lane that stops
  taking restores from filling the table and stalling the other lanes.
* The lanes are reset with ``rst_core_n``.
* At power-up both clocks run while both resets are asserted, and
  ``rst_noc_n`` stays asserted for at least 8 clk_noc cycles after
  ``rst_core_n`` is asserted, so that the completion output stage is cleared.
  ``rst_core_n`` stays asserted for at least 10 clk_core cycles, so that
  the flush handshake leaves its unknown power-up state in a four-state
  simulation. Release 1.0 needed the same and did not state it.
* ``test_mode`` and ``scan_en`` are 0 in functional operation.

Ordering and latency
--------------------

Packets of one flow are restored in descriptor order, and each restore
carries the context saved by the flow's previous packet, with the counter
update applied. Packets of different flows have no order between them, on
the lane ports or on the completion stream.

A restore from a bank is valid at the lane port at most 8 clk_core cycles
after the descriptor leaves the ingress FIFO, and at most 14 clk_core
cycles after it is accepted at ``noc_desc_ready``. A packet whose
predecessor saves while it is parked is restored by forwarding at most 6
cycles after that save is accepted at ``lane_save_ready``. These bounds
hold without contention: the table, the parking queue and the forwarding
buffer are not full, the packet's lane has a credit free and no other
packet waiting or starting, and no packet of any lane waits in the table to
start. The bound from ``noc_desc_ready`` also needs the ingress FIFO empty
when the descriptor is accepted. The bounds hold when a bank or the
crossbar region has been idle and its clock stopped. A packet that has to
wait starts later, oldest first on its lane, and a woken packet whose
predecessor's context is written back meanwhile is restored from its bank.

``lane_save_ready`` answers a save that is already offered. It comes from
a flop, rises at the earliest one cycle after ``lane_save_valid`` and is
high for one cycle per accepted save, so one lane has a save accepted at
most every second cycle. It is low while the crossbar region's clock is
stopped, and a save offered to an idle block is accepted within 4 cycles.

Where requests meet
-------------------

============================================  ==========================================================
Case                                          Outcome
============================================  ==========================================================
Descriptor and save of one flow in the        The descriptor's packet is restored with the saved
same cycle                                    context, by forwarding
Descriptor in the cycle its flow's last       The descriptor's packet is restored with that version,
buffered version is written back              from the buffer or from the bank
Save that wakes a parked successor while the  Parked packets are restored in list order, each with
list's head is being refilled                 its predecessor's saved context
Two saves in one cycle                        One is accepted (round robin over lanes); the other
                                              waits with ready low
Register write among packets                  Takes effect in stream order
Bank restore and forward to one lane in one   Both are written into the lane's port queue; their order
cycle                                         at the port is free
Save with an unknown lane and tag             Dropped, counted in UNKNOWN_SAVES, answered with an
                                              unknown save completion; no context changes
Forwarding buffer full                        The buffer's head is written back ahead of any bank read
                                              on its macro, which frees an entry in the same cycle, so
                                              a save never waits for the buffer and SAVE_STALLS stays
                                              zero. A bank read that meets that write-back waits and
                                              starts two or more cycles later
Table full, or parking queue full             The next descriptor waits at the ingress FIFO output,
                                              whether or not it needs the full resource;
                                              noc_desc_ready falls once the FIFO is full
A lane's credits exhausted                    The flow's entry waits; it starts, oldest first, when the
                                              lane takes a restore
============================================  ==========================================================

Resets
------

Both resets are asserted and released synchronously in their own domain:
each passes a two-flop synchronizer before it reaches any logic, so an
assertion close to a clock edge acts on a whole cycle. Edges are counted in
the domain's own clock, edge 1 being the first edge that samples the pin's
new level. The synchronized reset changes after edge 2, and the registers
act on it at edge 3. A pulse on ``rst_core_n`` or ``rst_noc_n`` that no
rising edge of its clock samples may be ignored. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

Every clk_core register is cleared. The open packets, the contexts in the
forwarding buffer and the register values are lost, and the init engine
then writes the zero context to every flow slot in 256 cycles, so no saved
context survives. Nothing of the core state is kept.

The core side raises a flush request at clk_core edge 3, and the NoC side
acts on it in clk_noc edges n0, n1 and n2, the second, third and fourth
clk_noc edges that sample the request (see NoC side and top level, section
Resets). n1 comes at most about 7 ns after ``rst_core_n`` falls.

====================================  ================  =====================================  ==========================================
Port                                  Low or held from  Until                                  Lost or kept
====================================  ================  =====================================  ==========================================
``lane_restore_valid``                clk_core edge 3   the first restore after the reset      a restore on offer and the restores in the
                                                                                               lane port queues are lost
``lane_save_ready``                   clk_core edge 3   the init engine ends, 256 cycles       a save on offer waits, and afterwards it
                                                        after the synchronized reset falls     matches no packet (unknown save)
``noc_desc_ready``                    clk_noc edge n1   the clk_noc cycle after the reset      a descriptor accepted up to n1 and the
                                                        completion has been taken              ingress FIFO's contents are lost without
                                                                                               a completion
``noc_cpl_valid``, ``noc_cpl_data``   held from n0      the completion on offer is taken       that completion is kept with its data, the
                                                                                               ones behind it are dropped, and the next
                                                                                               one is the reset completion
====================================  ================  =====================================  ==========================================

The inputs (``lane_restore_ready``, ``lane_save_valid``,
``lane_save_data``, ``noc_desc_valid``, ``noc_desc_data``) are ignored
while the ready or valid that they answer is low. ``noc_cpl_ready`` is
followed throughout.

The reset completion is sent when the init engine ends, ahead of every
other new completion, and closes every tag opened before it. A descriptor
offered in the clk_noc cycle after the reset completion's transfer is
accepted at the next edge. Tags of descriptors accepted after the reset
completion are new.

Two core resets close together give one reset completion if the second
comes before the first one's reset completion has been queued (during the
init engine, for example), and two otherwise. The NoC side may reopen the
descriptor stream on the first before it sees the second, so a descriptor
accepted between the two reset completions can be lost, and the second
reset completion closes its tag. Every core reset, of any length and at any
spacing from the one before, is followed by a flush of the NoC side that
starts after the reset has begun. The cluster sees the same completions at
every spacing:

=============================================  ==============================================
Second core reset                              Completions that the cluster sees
=============================================  ==============================================
before the first reset completion is queued    one reset completion, after the second reset
(within the init engine's 256 cycles)
while the first reset completion waits in the  that completion is dropped, and one reset
egress FIFO or behind the completion on offer  completion follows the second reset
while the first reset completion is on offer   it is kept and offered, but taking it does not
                                               reopen the stream. The second reset completion
                                               follows and reopens it
after the first reset completion was taken     two reset completions, each reopening the
                                               stream in turn
=============================================  ==============================================

Release 1.0 differed in one case. There, a core reset of a single clk_core
cycle that started within about 6 ns after the previous reset's flush
request had fallen could leave the NoC side unflushed, and the cluster
asserted ``rst_core_n`` again only after the previous reset completion had
been taken. Release 1.1 needs no such rule.

NoC reset alone
~~~~~~~~~~~~~~~

The NoC reset clears only the handshake outputs of the NoC ports, and
nothing is lost. The clk_core side runs on.

==========================  =====================  ======================================  ============================================
Port                        Low from               Until                                   Lost or kept
==========================  =====================  ======================================  ============================================
``noc_desc_ready``          clk_noc edge 3         edge 3 after release, so a descriptor   descriptors already accepted are restored
                                                   offered then is accepted at edge 4
``noc_cpl_valid``           clk_noc edge 3         edge 3 after release                    the completion that was on offer is offered
                                                                                           again, and the others follow in order
==========================  =====================  ======================================  ============================================

``noc_desc_ready`` stays low beyond the release while a core reset's
completion is still awaited. The lane ports keep working. Completions wait
in the egress FIFO and the queues in front of it, and once these are full
``lane_save_ready`` stays low at every lane until the NoC reset ends.

Both resets together
~~~~~~~~~~~~~~~~~~~~

At power-up both resets are asserted with both clocks running, and
``rst_noc_n`` stays asserted for at least 8 clk_noc cycles after
``rst_core_n`` is asserted. The completion stage is cleared only while the
synchronized NoC reset and the core flush are seen together, so the
completion on offer is then dropped as well, and the reset completion is
the first completion. The same happens when the synchronized NoC reset is
high at any clk_noc edge from n1 to the end of a core reset's flush, which
comes 3 to 5 clk_noc cycles after n1 for a short core reset and later for a
long one. Near the first and last edges of the flush,
and between the two flushes of a core reset that was still asserted when
the acknowledge came, the completion on offer can be kept instead. It is
then stale, and taking it does not reopen the stream, so the stream always
reopens on the latest reset completion. The releases need no order. In
release 1.0 a NoC reset that met only the last clk_noc edge of the flush
left the dropped completion marked stale, so the next reset completion did
not reopen the stream.

**The first cycle after a reset** behaves as any other: a descriptor or a
save offered then is accepted as soon as ready is high.
