Laxfield-CTX implementation plan
================================

Laxfield-CTX keeps the flow contexts of one inspection cluster of eight
match lanes. A packet descriptor arrives on the NoC stream, the context of
its flow is read from one of four SRAM banks or taken from the forwarding
buffer, and it is sent to the lane that the descriptor names. When the lane
has scanned the packet it saves the context back, the block returns a
completion to the NoC, and the saved context is written back to its bank or
handed straight to the next packet of the same flow.

The block is one flat level, ``laxfield_ctx``, in ASAP7 at 1.0 GHz, with
ten SRAM macros. It was planned at about 50,000 standard cells and routes
to 77,097 in release 1.0 (see Cell budget). Release 1.1 changes the NoC
ports' flush handshake by an ECO on that routed level, which adds seven
cells and removes three (see the NoC note, section Resets). This note is the
specification of the implementation. The port-level behaviour is in the
interface specification, and each group of units has a note of its own:

* the core (table, parking queue, forwarding buffer, crossbars, lane ports
  and clock enables),
* the banks (bank controllers, SEC-DED, counter update, init engine),
* the NoC side (FIFOs, resets, registers, completions, clock gates),
* the constraints, the floorplan, the protocol models and the
  verification plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
   * - Ingress and egress FIFOs
     - ``ctx_async_fifo``, ``ctx_sync``
     - clk_noc and clk_core
   * - Register decoder
     - ``ctx_regs``
     - clk_xbar
   * - Completion merge
     - ``ctx_completion``, ``ctx_completion_queue``
     - clk_xbar
   * - In-flight flow table
     - ``ctx_flow_table``, ``ctx_round_robin``
     - clk_xbar
   * - Parking queue
     - ``ctx_park_queue``, ``ctx_regfile_128x64`` (2 x fakeregfile_128x64)
     - clk_xbar
   * - Forwarding buffer
     - ``ctx_fwd_buffer``
     - clk_xbar
   * - Save crossbar
     - ``ctx_save_xbar``
     - clk_xbar, with ungated ready flops and save-seen flags
   * - Restore crossbar and lane ports
     - ``ctx_restore_xbar``, ``ctx_lane_port``
     - clk_xbar
   * - Bank controllers (4)
     - ``ctx_bank``, ``ctx_sram_256x128`` (2 x fakeram_256x128 each)
     - clk_bank[b]
   * - Counter update (5)
     - ``ctx_counter_update``
     - in the banks and on the forward path
   * - SEC-DED
     - ``ctx_secded_encode``, ``ctx_secded_decode``
     - in the banks
   * - Init engine
     - ``ctx_init``
     - clk_core
   * - Clock enables and gates
     - ``ctx_clock_enables``, ``ctx_clock_gate``
     - clk_core
   * - Test clock selects
     - ``ctx_clock_select``
     - 
   * - Reset synchronizers and NoC sequencing
     - ``ctx_reset_sync``, ``ctx_noc_ports``
     - own domain

The SRAMs, the clock gates, the clock selects and the synchronizers each
sit behind a wrapper module, so the flow and the constraints find them by
module name.

Sizes
-----

* **Flow slots.** 2,048 slots in four banks of two fakeram_256x128 macros.
  Flow bits 1:0 select the bank, bit 2 the macro and bits 10:3 the word, so
  consecutive flow numbers spread over all eight macros.
* **Context word.** 120 bits of context and 8 check bits fill the 128-bit
  macro word exactly. Seven Hamming bits cover 120 data bits
  (2^7 = 128 >= 120 + 7 + 1) and the eighth bit gives double-error
  detection.
* **Lane credits.** Each lane's restore port queue has two entries, so each
  lane has two credits. One entry is the port register, the second lets a
  bank restore and a forward for the same lane be written in the same cycle,
  and covers the lane's restore hand-off while the next restore is in
  flight.
* **Table.** A lane can hold four open packets, each owning one flow, and
  every forwarding buffer entry can hold the newest version of one more
  flow. The table therefore has 8 x 4 + FWD_DEPTH entries, 36 at the
  chosen depth of four (40 at the planned eight, 44 at twelve), and an
  entry index of 6 bits.
* **Parking queue.** 256 descriptors in two fakeregfile_128x64 macros. A
  parked descriptor keeps lane (3 bits), tag (8), length (14), first (1)
  and cookie (16), 42 bits, plus an 8-bit next pointer, in one 64-bit word.
  The flow is implied by the list.
* **Forwarding buffer.** FWD_DEPTH entries, 4 to 12 allowed and 4 chosen
  (see Cell budget). The depth sets no rate. When the buffer is full, its
  head is written back ahead of any bank read on its macro, which frees an
  entry in the same cycle, so a save never waits for the buffer and
  ``SAVE_STALLS`` stays zero. A version that has already been written back
  is read from its bank, with the same data, instead of being forwarded.
  The depth therefore only sets how long a saved context stays available
  for a forward, and how many flows the table holds beyond the open
  packets. At depth four the workload run keeps the full rate of 1.25
  core cycles per restore and per save (run R5).
* **FIFOs.** 16 entries of 64 bits. A descriptor written at a clk_noc edge
  reaches the ingress output register at most 5.25 ns later (one clk_noc
  cycle into the storage, two synchronizer stages in clk_core and the load
  edge), and the freed entry is seen by the writer about four clk_noc
  cycles after the read. The round trip is about 8 clk_noc cycles, so about
  8 entries keep the port at one word per clk_noc cycle. Gray pointers need
  a power of two, and 8 would leave no margin, so we take 16. The
  egress FIFO carries one completion per save, which is also one word per
  clk_noc cycle at the full rate, and has the same depth.

Throughput
----------

The descriptor stream delivers at most one word per clk_noc cycle, 0.8 per
clk_core cycle, so the block must sustain one restore and one save every
1.25 core cycles. Each descriptor costs one table cycle. Restores from the
banks spread over eight macros at about 0.1 reads per macro per cycle, and
write-backs add the same again, so each single-port macro is busy about one
cycle in five. The forwarding buffer drains one entry per cycle from its
head, and a write-back waits only when a read has been started on the same
macro in that cycle, which happens about one cycle in ten.

Pipeline budgets
----------------

Cycles are clk_core edges. Edge 0 is the descriptor in the ingress FIFO's
output register, or the save in the lane's save register.

=====  ========================================  =====  =====================================
Edge   Restore from a bank                       Edge   Forward after a save
=====  ========================================  =====  =====================================
0      descriptor in FIFO output register        0      save accepted at the lane port
1      table match and update                    1      save crossbar select
2      request registered in the bank            2      table lookup, buffer write, decision
3      SRAM address and enable sampled           3      counter update
4      read data registered                      4      restore crossbar flight
5      SEC-DED corrected                         5      lane port register, valid at the port
6      counter updated                           6      spare
7      lane port register, valid at the port
8      spare
=====  ========================================  =====  =====================================

The requirements bound these at 8 and 6 cycles. One spare cycle stays in
each for timing fixes. The SRAM read (about 240 ps at SS with the 10%
derate) and its flight fit one cycle only because correction is the next
stage.

Clocks and regions
------------------

clk_core enters at the middle of the south edge, passes the test clock
select (clk_scan when test_mode is 1) and a root buffer, and runs north on
M5 in a corridor between banks 1 and 2 that is kept free of power straps.
M6 carries only east-west jogs and no clock wire uses M7. The trunk ends at
a tap just north of the banks, where the five regional gates are placed
together:

* four bank regions, each a bank controller and its two macros,
* the crossbar region: table, parking queue, forwarding buffer, both
  crossbars, lane ports, register decoder, completion merge and the egress
  FIFO storage.

An enable flop beside each gate drives its enable. A flop value at edge n
lets the gate pass edge n+1, so a region's enable must be set two edges
before the first register it clocks. Bank enables are therefore set from the
descriptor in the ingress FIFO output register (edge 0 for a request that
reaches the bank at edge 2), and the crossbar enable from the FIFO's
not-empty flag, which is known one edge before the output register loads.
The enable terms are listed with the core.

The enable flops, the reset synchronizers, the FIFO pointer logic and the
ingress output register, the save-seen flags, the lane_save_ready flops and
the init engine are ungated. In the routed level of run R8 they are 141 of
the 13,674 clk_core flops, so 99.0% sit behind a regional gate against the
85% required. They are ordinary sinks of the tree, balanced with the gated
flops, so the hop from an enable flop to its gate loses the regional tree
latency. No enable is a combinational function of a port.

clk_noc and clk_scan also enter at the south centre. clk_noc feeds the
ingress and egress logic at the west. In shift mode clk_scan reaches both
domains through the test clock selects and every gate's test enable follows
scan_en.

Clock budget
~~~~~~~~~~~~

The 350 ps of clk_core insertion delay splits along the structure. Every
sink sees the same common path (select, root buffer, 84 um of M5 trunk,
tap buffer and gate, all LVT), then the tree of its region. The crossbar
region spans the die north of the banks with about 10,900 sinks and has
the slowest tree, and every other region is delayed at its root to match
it. The insertion delay is therefore the common path plus the crossbar
tree, and the skew is what the balancing leaves. The gates stand together
at the tap, so their output spread is only the difference of their loads.
The figures below are from the trunk report of the routed level of run R8
(the same level as R6), late arrivals at SS and early ones at FF.

=====================================  ======  ==================  ================
Figure                                 Limit   SS                  FF
=====================================  ======  ==================  ================
Common path, pin to gate outputs               124.9 to 127.8 ps   56.5 to 58.8 ps
Earliest gate output to latest sink            201.2 ps            108.2 ps
Insertion delay (latest sink)          350 ps  326.1 ps            164.7 ps
Skew                                   80 ps   37.5 ps             26.6 ps
Spread of the five gate outputs        30 ps   2.9 ps              2.3 ps
=====================================  ======  ==================  ================

The margin at SS is 23.9 ps, 6.8% of the limit. The latest sink is the
clock pin of the second macro of bank 1, whose arrival rests on a
typical-only model.

An enable path runs from a sink of the tree to a gate's clock pin, which
lies before the regional tree. The timer's worst clock gating skew at SS is
231.1 ps (the core reset synchronizer's output flop against the gate of
bank 1, in the flow's final clock report of run R8), which leaves
1,000 - 231 = 769 ps for the path and the gate's setup. The worst enable
slack is 353.5 ps for setup at SS and 148.9 ps for hold at FF, each timed
within one cycle (trunk report, run R8).

Resets
------

Each reset passes a two-flop synchronizer in its own domain, with both
assertion and release synchronous, and every register uses a synchronous
reset. ASAP7 scan flops have no asynchronous reset, and an asynchronous
assertion could reach a FIFO pointer or a handshake output inside its
setup window. Every regional gate is open while the core reset is asserted,
because each gate's enable is its enable flop or the synchronized core
reset, so even a reset of one cycle reaches every flop. The sequencing of
each reset is given in the interface specification.

Port budgets
------------

The limits give the delay outside the block. It counts from the mean
clock arrival over the clock's registers, each taken midway between its
early and late arrival, with macros and clock gates left out. After the
tree is built the constraints name the register nearest that mean as the
``-reference_pin``. What is left inside the block is the period less the
outside delay and the setup uncertainty:

==========  =========  =========  ===========  ==============================
Port group  Period     Outside    Uncertainty  Left for the block
==========  =========  =========  ===========  ==============================
lane in     1,000 ps   380 ps     30 ps        590 ps to the port register
lane out    1,000 ps   400 ps     30 ps        570 ps from the clock
noc in      1,250 ps   600 ps     25 ps        625 ps
noc out     1,250 ps   650 ps     25 ps        575 ps
==========  =========  =========  ===========  ==============================

A port register is an ordinary sink, so its own edge can lie off the
reference by up to the spread of the tree. At SS the clk_core sinks arrive
from 288.6 to 326.0 ps around a mean of 306.6 ps (run R8), which takes at
most about 20 ps off a budget and leaves at least 550 ps. Every port is
registered next to its pin, so that holds one wire from the pin and one
flop, with the flop's own setup or clock-to-output time. Run R7 met setup
in every mode and corner with a worst slack of +20.2 ps, the port paths
included.

Floorplan
---------

The outline is about 1.6:1 with the long edges north and south. The banks
lie along the south edge, the table, parking macros, forwarding buffer and
save crossbar in the middle band, and the lane-port band along the north
edge with lane i's pins above its port logic. NoC pins are on the upper half
of the west edge, scan pins on its lower half and clock pins at the south
centre. Every third M7 track is reserved for the cluster top.

The outline follows from the netlist at the starting utilization of 53%,
counted as the flow counts it. For the netlist of runs R6 and R8 the
standard cells, each flop at the area of its scan twin, take 10,448.7 um2,
and the macros 11,797.6 um2 (8 x 16.72 x 84.0 plus 2 x 8.36 x 33.6). The
core is then (10,448.7 + 11,797.6) / 0.53 = 41,974 um2, 259.15 x 161.97 um
at 1.6:1. Rounded to 600 rows of 0.270 um and 4,798 sites of 0.054 um, it
is 259.092 x 162.000 um. A margin of 2.160 um on every side gives the die
of 263.412 x 166.320 um (43,811 um2). The outline is frozen at these
figures since run R8.

The other sizes of the floorplan follow from the macros and from what must
sit beside them. The floorplan note gives each in full, and these are the
figures of the frozen outline as the floorplan check of run R8 reads them:

==============================  ==========  ===================================================
Size                            Value       Derived from
==============================  ==========  ===================================================
Bank channel                    12.116 um   pin-edge registers and hold buffers (178 um2) at
                                            the placement density of 0.6 fill less than half
                                            of the 9.96 um rows along the 84 um macro edge
Bank width                      45.556 um   2 x 16.72 um of macro and the channel
Gap between banks 1 and 2       36.308 um   half of the width that the four banks leave,
                                            for the clock corridor
West and east end gaps          18.090 um,  a quarter each
                                18.110 um
Strap-free clock corridor       5.4 um      one M5 strap pitch about the core's centre line
Lane band                       8.64 um     a lane's port registers and buffers (114 um2)
                                            fill 40% of 32.93 x 8.64 um, its eighth of the edge
Middle band                     68.28 um    162.000 - 84.0 - 1.08 (macro halo) - 8.64
Die margin                      2.160 um    8 rows, 40 sites and 45 M4 pitches, so the bank
                                            macros on the core's south edge have their pins
                                            on M4 tracks
==============================  ==========  ===================================================

The power grid keeps the block's own static drop at 1.91% (13.4 mV) with
the power of the workload run (run R7), against the 3% per rail of the
requirements. The drops of the block and the cluster top add, so the top
gets the remaining 1.09%, as the integration notes state.

Cell budget
-----------

The statement of work estimates about 50,000 standard cells, fill, tap and
decap cells aside. That is an estimate, not a limit. The sign-off size
check holds the synthesized netlist to 1.5 times the locked ``cells``
setting of 100,000. At the first synthesis the routed count was estimated
as the synthesized count plus 4,000 hold buffers at the SRAM inputs and
2,000 for the clock tree and setup repair, and FWD_DEPTH (4 to 12) was set
from that estimate.

The measured design is larger at every legal depth, so we took the
smallest, FWD_DEPTH = 4. It synthesizes to 62,371 logic cells and routes
to 77,097 standard cells (runs R1 and R6). Depth 8 synthesizes to 72,893
cells and depth 12 to 78,252, so a buffer entry with its table entry
costs about 1,300 to 2,600 cells, against the 680 that the plan assumed.
The design is neither padded nor cut to meet the estimate.

A synthesis that keeps each unit as a level of its own (``make
syn-units``, 63,236 cells with its buffers) shows where the cells are:

=============================================  ======  =======  =====
Unit                                           Copies  Cells    Share
=============================================  ======  =======  =====
In-flight flow table                           1       27,490   43.5%
Lane ports                                     8       9,323    14.7%
Bank controllers with SEC-DED                  4       8,790    13.9%
Ingress and egress FIFOs                       2       7,999    12.6%
Forwarding buffer                              1       2,990    4.7%
Save crossbar                                  1       1,982    3.1%
Parking queue control                          1       1,771    2.8%
Completion queue, restore crossbar             2       1,222    1.9%
Registers, completion, NoC ports, the rest     7       1,669    2.6%
=============================================  ======  =======  =====

The table dominates because it matches every descriptor against all 36
entries (four open packets for each of eight lanes, and one for each
buffer entry) and updates in the same cycle, as the architecture requires,
and each entry keeps its flow, tag, length and buffer state in flops. The two FIFOs are 16 words of 64 bits in flops.

Release 1.2
-----------

Release 1.2 is the function of release 1.1 with the same pins, pin order,
outline, reserved M7 tracks and supply pins, laid out anew for less power
and area. Every target above holds for it and is measured on its own
database, and it adds the targets below. The release 1.2 power and area
plan derives them and gives the levers that meet them.

==================================  ======================
Figure                              Release 1.2 target
==================================  ======================
Power on the workload (typical)     at most 78.0 mW
Standard cell area                  at most 11,832 um2
Leakage (typical)                   at most 1.3113 mW
Routed standard cells               at most 72,000
==================================  ======================

Open points
-----------

The figures in this note that come from synthesis and layout are recorded
in the runs table with the run that made them.
