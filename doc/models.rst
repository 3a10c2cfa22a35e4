Laxfield-CTX protocol models
============================

The table, the forwarding buffer and the banks hand each flow's context
from one holder to the next, and a wrong hand-off loses a save or restores
an old version without any port protocol error. We check these rules with
two Murphi models in ``model/``, run by Rumur:

* ``ctx_messages.m``, the message model. The NoC, the table, the bank, the
  forwarding buffer and the lanes exchange descriptors, restores, saves,
  completions, write-backs and forwards through queues of any delay, and a
  message that its receiver's state does not expect is an error.
* ``ctx_pipeline.m``, the pipeline model. It follows ``ctx_flow_table``,
  ``ctx_park_queue``, ``ctx_fwd_buffer``, ``ctx_save_xbar``,
  ``ctx_restore_xbar``, ``ctx_lane_port`` and the bank pipeline register by
  register, one rule firing per clk_core cycle, with only the stalls and
  bypasses that the note Laxfield-CTX core states.

Neither model finds a fault in the current design. Each one fails on a
seeded fault, and each hazard listed below is reached in the pipeline
model.

Properties
----------

Both models check the same four properties.

* **Ownership.** At most one packet of a flow holds its context, from the
  start of its restore to the lookup of its save, and only while the
  flow's table entry is at lane. A flow without a table entry has no
  version in the forwarding buffer.
* **Newest data.** Every restore carries the version saved by the flow's
  previous packet.
* **Order.** A flow's packets are restored in descriptor order.
* **Progress.** Every accepted descriptor is restored and completed while
  the lanes keep taking restores and saving.

A version is the flow's packet count. The bank read and the forward add
one, and the lane returns it unchanged, as the counter update does. We keep
every version relative to the one in the flow's SRAM word and subtract the
written version from all live copies at each SRAM write, so the state stays
finite and a write of an older version than a live copy is caught as an
error. A descriptor gets the version that its restore must carry when the
table takes it.

Message model
-------------

Each rule is one step of one agent:

===================  ==========================================================================
Agent                Messages
===================  ==========================================================================
NoC                  sends a descriptor (flow, lane, free tag), takes the completion of a save
Table and buffer     takes a descriptor, a save or a credit, starts a bank read or a forward,
                     parks, wakes, writes the save at the buffer tail
Bank                 reads the SRAM word and sends the restore, writes back the buffer head
Forward path         carries a forwarded restore to its lane
Lane                 takes a restore from its port queue (the credit returns), saves a held
                     packet, or saves once with a tag that no packet of the lane has open
===================  ==========================================================================

The table and the forwarding buffer act as one agent, because they act in
the same cycle in the design. Bank reads, forwards and saves travel in
queues of any delay. The SRAM word is read when the restore reaches its
port, which covers every read time between the request and the port. A
write-back writes the head entry and frees it in one step.

The receiver checks every message: a restore must find room in its port
queue, a tag that is open and a packet that owns its flow, with the
version and order above. A save must match an at-lane entry, or no entry
at all when its tag is unknown. A completion must close an open tag.

Pipeline model
--------------

The state is the registers of the modules named above: table entries with
state, source, buffer index, owner, ticket, cached head, refill flag and
list pointers, lane credits and tickets, the registered start pick, the
parking memory with its free map and spare slot, the buffer ring with its
full flag, the forward decision, counter and flight registers, the six bank
read stages and two write stages, the lane port queues with their taken
flags, and the save grant, lane save and crossbar registers. One rule
firing computes the next value of every register from the present ones,
in the order of the note Laxfield-CTX core, section Per-cycle order.

The environment chooses in each cycle:

* a descriptor (flow, lane) for the ingress output register, when it is
  free or taken in that cycle, with the lowest free tag of the lane,
* for each lane, whether it acts. A lane that holds no packet takes the
  restore at its port (``lane_restore_ready`` high), and a lane that holds
  one offers its save (``lane_save_valid`` high).

Besides the properties, the model checks the design's own assertions:
no park without a spare slot, no slot freed twice, no refill read of the
slot being written, no save during a refill of its list, no second match of
a lane and tag, no start without a credit, no forward from an entry that was
free before its decision, no buffer overflow, no read and write on one
macro in a cycle, no arrival refused or dropped by a lane port queue, and
waiting counts and tickets that match the waiting entries.

Progress is checked by a drain rule. From every reachable state, with no
new descriptor and every lane acting whenever it can, some open packet must
complete within 20 cycles. The drain ends in a state that the cycle rules
also reach, so the check covers every step of a drain to the empty block.
The longest wait found is 13 cycles (a limit of 12 fails), one cycle more
than an uncontended bank restore from the ingress output register to its
save lookup.

To keep the state space small the model renumbers states that behave the
same: the buffer ring is turned so that its head is entry 0, the spare
parking slot is slot 0, each lane's tags are sorted by their packets, flows
0 and 1 (which share a macro) are sorted by their entries, and the two
lanes are a symmetric type. The round robin over two lanes is written as
"the lane that did not win last", which is the same arbiter.

Sizes
-----

=============================  ========================  =============================
Size                           Message model             Pipeline model
=============================  ========================  =============================
Lanes                          2                         2
Flows                          3, one bank               3, one bank (flows 0 and 1 in
                                                         macro 0, flow 2 in macro 1)
Tags per lane                  3                         3
Open packets, both lanes       4                         4
Credits (port queue entries)   2                         2
Forwarding buffer entries      2                         2
Parking queue slots            2                         2
Table entries                  one per flow              one per flow
Packets a lane holds           up to 3, saved in any     1
                               order
Unknown saves                  one at a time             none
=============================  ========================  =============================

With three tags a lane has more restores pending than credits, so both
models reach waiting entries on a lane without a credit.

Running
-------

``make model`` builds and runs both models outside CI. For each model it
runs ``rumur --threads 4 --deadlock-detection stuttering``, compiles the
verifier with ``cc -O2 -mcx16`` and runs it for at most 300 s. An error, a
cover that is never reached or a time-out fails the target. Logs go to
``build/model/``, and a failing run leaves its trace in
``build/model/NAME.log.part``.

Results
-------

Rumur 2025.02.02 and GCC 12.4, four threads, on a busy 15-core machine:

=========  =========  ===========  ========  =======================================
Model      States     Rules fired  Time (s)  Result
=========  =========  ===========  ========  =======================================
message    985,080    4,803,270    86        no error, liveness proved
pipeline   487,454    2,419,730    76        no error, drain within 13 cycles
=========  =========  ===========  ========  =======================================

The times are from the last ``make model`` and vary with the load on the
machine (59 to 94 s and 65 to 79 s over our runs). The message model's time
includes its liveness proof, which runs on one thread. Compiling each
verifier takes about a minute more.

The hazards below are covers, reached in the pipeline model with these
counts. A cover that is never reached fails the run.

==========================================================================  =======
Pipeline cover                                                              Reached
==========================================================================  =======
descriptor and save of one flow in one cycle, descriptor takes over          21,313
descriptor and save of one flow in one cycle, descriptor parks                14,661
descriptor in the cycle its flow's buffered version is written back            1,638
descriptor parks while its list head is refilled                               3,537
save wakes a parked head and refills the next one                             76,814
woken successor waits for a credit                                             5,469
descriptor waits for a credit                                                 32,462
waiting successor forwarded from an entry freed in the same cycle                 90
waiting successor switches to the bank                                         4,769
write-back wins over a read of its macro on a full buffer                      1,392
bank read and write-back issued in one cycle                                  36,613
bank restore and forward reach one lane port in one cycle                     12,570
two saves offered in one cycle                                                57,544
==========================================================================  =======

The message model has seven covers of its own, all reached: an owner
waiting behind an older entry with a credit free, an owner waiting for a
credit, a descriptor taking over a buffered flow, a save finding two parked
successors, the source switch, a dropped unknown save, and a bank restore
reaching a lane while a forward to it is in flight.

Checks seen to fail
-------------------

We ran each model once on a scratch copy with a fault put in:

======================================================  ==========================================  ======
Fault                                                   First error                                 States
======================================================  ==========================================  ======
message model: a waiting successor keeps its buffer     invariant "waiting entry points at its      16,939
source when that entry is written back                  predecessor"
pipeline model: the same fault in the entry update      invariant "waiting entry from the buffer    18,156
                                                        points at its predecessor"
pipeline model: a lane port queue keeps only the bank   invariant "credits are conserved"           53,721
restore when a forward arrives with it
======================================================  ==========================================  ======

Decisions
---------

The core note leaves the following to the models, and we decided them so:

* A version is the packet count, and every restore adds one. The first
  flag, which restarts the count, is left out.
* The table has one entry per flow. It is never full, and the order in
  which free entries are taken plays no part.
* Every regional clock runs. The gates, the enable terms, the resets, the
  init engine, the register decoder and check-bit injection are left out,
  and so are the status bits that travel with a bank read.
* The NoC takes every completion at once, so the completion queue never
  holds a save, and a tag is free again from the cycle of its save lookup,
  the earliest reuse the cluster can make.
* The ingress output register can take a new descriptor in every cycle,
  and the lowest free tag of a lane stands for any free tag.
* In the pipeline model a lane scans one packet at a time. It takes a
  restore only while it holds none and offers no save, and it saves at any
  later cycle. The message model lets a lane hold up to three packets and
  save them in any order.
* Unknown saves are in the message model only. Their tag is open at no
  packet of the lane and is not reused until the save has been dropped.
* The forwarding buffer has two entries, below the legal range of 4 to 12.
  With three saves in flight a grant can then wait for the buffer, so the
  check that a grant never waits (``a_no_buffer_stall`` in
  ``ctx_save_xbar``) applies in the model only when the depth exceeds 3.
  At a depth of 4 or more it holds: when written and reserved entries reach
  the depth, at least one entry is written, the registered full flag is
  set, the head is written back and the freed entry keeps the grant.
* The forwarding buffer's head key register is taken as the flow of the
  head entry, which is what it holds in every cycle that uses it.
* In the message model the table and the buffer are one agent, the
  forward reads its entry when it is decided, a write-back writes and frees
  in one step, a credit returns when the lane takes its restore, and a
  descriptor waits only when it has to park and the parking queue is full.
  The pipeline model checks the timing behind each of these.
* Progress in the pipeline model is the drain rule above, with a limit of
  20 cycles. The message model uses Rumur's liveness check, that the empty
  block is reachable from every state.

What the models leave out
-------------------------

* Both: more than one bank, more than two lanes, the descriptor fields
  other than flow, lane and tag, resets, registers and check bits.
* Message model: cycle timing, the parking memory (parked descriptors are
  a list in the entry), and read and write arbitration on the macros.
* Pipeline model: lanes that hold more than one packet, unknown saves,
  forwarding buffer depths from 4 to 12, a full table, and completion
  back-pressure.

Findings
--------

No counterexample was found against the current RTL. The one error the
models reported on the design itself is the save grant check at a buffer
depth of 2. There lane 1 offers a save, is granted and transfers it, and
lane 0 offers a save one cycle later and is granted, so one save sits in
the lane save register and one holds ``lane_save_ready`` while the buffer
is empty. The two reservations fill both entries, so ``buffer_room`` is
false. The design does not allow that depth, and the argument under
Decisions shows that it cannot happen at 4 or more. For the design this
means that ``FWD_DEPTH`` must stay at 4 or more, and a check of the
parameter at elaboration would guard it. The bench checks that SAVE_STALLS
reads zero at the default depth of 4.

Hazard sequences
----------------

The shortest sequences that reach each hazard in the pipeline model are
given below as port events, so that the testbench can aim at them. Edge 0
is the edge at which the first descriptor D1 is in the ingress FIFO output
register, and "cycle n" lies between edges n and n+1. The testbench cannot
place a descriptor in the output register at an exact edge, because of the
FIFO crossing, so it must sweep the descriptor's offset around the edge
given. In every case the checks are the usual ones: each restore carries
the previous save's context with the counters updated, in descriptor
order, and every save gets its completion.

In each sequence D1 is flow A on lane 1, restored from the bank and valid
at lane 1's port at edge 7. Lane 1 takes it in cycle 7 (edge 8) and offers
its save in cycle 8, which is accepted at edge 10 and looked up in cycle
11.

1. **Descriptor and save of one flow in one cycle, no successor.** D2
   (flow A, lane 1) is in the output register at edge 11. It takes the flow
   over in cycle 11 and is forwarded, valid at lane 1 at edge 15 with
   packet count 2.
2. **Descriptor and save of one flow in one cycle, parked successor.** D2
   (flow A, lane 0) is in the output register at edge 10 and parks. D3
   (flow A, lane 0) is in the output register at edge 11. In cycle 11 the
   save wakes D2, which is forwarded to lane 0 (valid at edge 15), and D3
   becomes the head. D3 is restored after D2's save with packet count 3.
3. **Descriptor in the cycle its flow's buffered version is written
   back.** D2 (flow B, lane 1) is in the output register at edge 3. Lane 1
   takes D2 at edge 11 and offers its save in cycle 11, while D1's save
   leaves flow A buffered in cycle 11. D3 (flow A, lane 1) is in the output
   register at edge 12. In cycle 12 the buffer counts as full (one entry
   written, one save granted), so A's entry is written back with priority
   in the cycle in which D3 takes A over. D3 is forwarded from the freed
   entry with packet count 2. At the default depth the same case needs the
   written and reserved entries to reach four, with A's version at the
   head.
4. **Save and head refill.** D2 and D3 (flow A, lane 1) are in the output
   register at edges 9 and 10 and park, D3 in the parking memory. In cycle
   11 the save wakes D2 (forwarded, valid at edge 15) and reads D3 from the
   memory. D4 (flow A, lane 1, with a new tag of lane 1) is in the output
   register at edge 13 and parks while D3's refill is still pending. Lane 1
   must receive D2, D3 and D4 in that order with packet counts 2, 3 and 4.
5. **Waiting successor whose buffered context is written back.** D2
   (flow A, lane 0) is in the output register at edge 8 and parks. D3 and D4
   (flows B and C, lane 0) are in the output register at edges 9 and 10 and
   take both of lane 0's credits. Lane 0 holds ``lane_restore_ready`` low.
   In cycle 11 the save wakes D2, which waits for a credit on buffer entry
   0, and in cycle 12 that entry is written back, so D2 must read the bank.
   When lane 0 takes D3 and D4, D2 is restored from the bank with packet
   count 2. The model cannot reach a reuse of the freed entry before D2
   starts at this size, because all three flows are owned, so the
   ``collisions`` run's reuse cases go beyond it.
6. **Bank restore and forward to one lane in one cycle.** D2 (flow B,
   lane 1) is in the output register at edge 8 and reads the bank. D3
   (flow A, lane 1) is in the output register at edge 11 and takes A over
   from D1's save in cycle 11. D2's bank restore and D3's forward both
   enter lane 1's port queue at edge 15. Lane 1 must see D2 first and D3
   next, and neither may be lost.

Sequences 1, 2, 4, 5 and 6 match cases that the ``collisions`` run
sweeps (a descriptor against the save of its flow, woken heads during
refills, a successor without a credit whose context is written back, and a
bank restore against a forward).

Sequence 3 is a directed case of the same run, at the default depth of
four. Lanes 0 to 3 hold packets of flow A and three other flows, lane 0
saves first and lanes 1 to 3 follow, so four saves are accepted on
successive edges. The buffer then counts as full in the cycle after A's
lookup, with A's version at its head, and A's entry is written back with
priority in that cycle. A descriptor of A on one of lanes 4 to 7 is sent
at four offsets around the first release, at eight phases of clk_noc each,
so that it reaches the table in that cycle. Its restore must carry A's
saved context with the counter update, from the buffer or from the bank,
as the specification gives. The testbench's probes count the cycles in
which a descriptor takes over the entry that the full buffer writes back in
that cycle, and the run fails if none is seen. Five of the 32 tries hit it
exactly.
