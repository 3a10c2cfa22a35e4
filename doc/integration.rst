Laxfield-CTX integration notes
==============================

These notes are for the cluster top that instantiates Laxfield-CTX. The
port list and the protocol are in the interface specification. What
follows is what the top must provide, and what it can rely on. They
describe release 1.1.

Changes in release 1.2
----------------------

Release 1.2 is the function of release 1.1 laid out anew for less power
and area, with one correction of ECC_INJECT. It is not yet released, and
these notes describe release 1.1 until it is. For the top:

* Pins, pin order, layers, outline, supply pins and the reserved M7 tracks
  are those of release 1.1. The layout takes every signal pin from the
  release 1.1 database, and the view check compares the LEF abstract with
  release 1.1's, so the LEF does not change.
* The GDS, netlist, SPEF, SDC and Liberty views are all new and must
  replace those of release 1.1, and so must the power figure: about 72 mW
  on the workload at 1.0 GHz (typical corner, the macros' stated 35 mW
  included) against 105.8 mW.
* A write of ECC_INJECT that the block decodes in the cycle in which a bank
  read starts now acts on the next read, as the interface specification
  says. Releases 1.0 and 1.1 lose such a write: a written 1 or 2 is not
  used, and a written 3 reads back 0. The loss needs the bank read of a
  packet that waits in the table to start in the cycle in which the write
  is decoded.
* Each SRAM and register file clock is gated by its enable, and register
  groups with a common enable have clock gates of their own below the
  regional gates. Every gate is open in shift mode, as before.
* The clock latencies change, and the port budgets still count from the
  mean clock arrival. The flow's figures for release 1.2 (run R24, layout
  lp11 at commit cec3a11), taken as in the clock latency table below:

  ==========  ======  =======  ========  ========  ========  ========
  Clock       Corner  Pins     Earliest  Mean      Latest    Skew
  ==========  ======  =======  ========  ========  ========  ========
  clk_core    SS      13,684   275.9 ps  306.5 ps  333.9 ps  57.9 ps
  clk_core    FF      13,684   136.0 ps  152.6 ps  171.3 ps  35.3 ps
  clk_noc     SS      1,278    270.4 ps  278.9 ps  283.1 ps  12.7 ps
  clk_noc     FF      1,278    140.7 ps  143.2 ps  147.2 ps  6.4 ps
  ==========  ======  =======  ========  ========  ========  ========

  Against release 1.1 the clk_core mean is 0.1 ps earlier at SS and 1.2 ps
  earlier at FF, and the clk_noc mean 30.7 ps and 15.5 ps earlier, which
  the top takes into its tree plan.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with a functional ECO in the NoC port logic,
made on the signed-off routed database. For the top:

* Pins, outline, pin order, the LEF abstract and the reserved M7 tracks are
  unchanged. Of the placement only the new cells beside the NoC port
  registers differ, and the clock tree only by one new register on an
  existing clk_core leaf.
* The timing views (netlist, SPEF, SDC and Liberty) are written again from
  the ECO database and must replace those of release 1.0. The GDS changes
  in the ECO region.
* Every core reset now ends in a whole flush of the NoC side, at any
  spacing from the one before, so the rule that spaced core resets by the
  previous reset completion is gone.
* A NoC reset that meets only the last clk_noc edge of a core reset's
  flush no longer leaves the descriptor stream closed. In release 1.0 the
  dropped completion on offer stayed marked stale, the next reset
  completion was then taken as stale, and ``noc_desc_ready`` stayed low
  until another core reset.
* ``rst_core_n`` is held for at least 10 clk_core cycles at power-up, a
  rule that release 1.0 needed as well and did not state.

What the cluster must keep
--------------------------

* Tags are unique per lane from the descriptor's acceptance on the
  descriptor stream until its packet completion, parked packets included.
* Each lane has at most four open packets, parked packets included. The
  block stays correct without this rule, but without it a lane that stops
  taking restores can fill the table and stall every other lane.
* The NoC side should not send descriptors of flows that a stopped lane
  owns, if the other lanes are to keep their rate. Such descriptors park
  behind the stopped lane and count against their own lane's four open
  packets. In the testbench's stopped-lane run the other lanes fell from
  0.80 to 0.50 restores per cycle until the NoC model avoided those flows.
* A lane saves each restored packet exactly once, with the tag of its
  restore, and returns the packet and byte counters unchanged.
* The lanes are reset with ``rst_core_n``. A save from a lane that was not
  reset is answered with an unknown save completion and dropped.
* A lane offers a save with ``lane_save_valid`` and waits for
  ``lane_save_ready``, which the block raises for one cycle per accepted
  save. A lane can therefore complete a save at most every second cycle.
* The NoC side keeps taking completions. At the full descriptor rate the
  completion stream is busy in every clk_noc cycle (0.8 saves per clk_core
  cycle are one completion per clk_noc cycle), and once the egress FIFO and
  the completion queue are full the block stops accepting saves at every
  lane.
* The power-up order is a rule as well. It is given under Resets below.

Clocks and timing
-----------------

====================  ===========================================================
Item                  Value
====================  ===========================================================
clk_core              1.0 GHz, setup uncertainty 30 ps, hold 8 ps
clk_noc               800 MHz, asynchronous to clk_core, setup uncertainty 25 ps,
                      hold 8 ps
clk_scan              100 MHz, shift mode only
Lane ports            380 ps input and 400 ps output delay outside the block
NoC ports             600 ps input and 650 ps output delay outside the block
Port reference        the mean clock arrival over the clock's registers, see Port
                      budgets below
Drive and load        the budgets assume every input driven by
                      ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF
Resets                asynchronous inputs, synchronized inside in both assertion
                      and release, bounded by a maximum delay of one period
====================  ===========================================================

Every port is registered inside the block. The constraints that the block
was built with are in ``constraints/``, one file for each mode.

Clock latency
~~~~~~~~~~~~~

The block's trees start at its ``clk_core`` and ``clk_noc`` pins. The top
balances its own tree against the arrivals below, which come from the
routed level of run R8 (the same level as R6) with the final extraction.
They are late arrivals at SS and early ones at FF, 5% derates included, at
every register and macro clock pin of the clock, clock gates aside.

==========  ======  =======  ========  ========  ========  ========
Clock       Corner  Pins     Earliest  Mean      Latest    Skew
==========  ======  =======  ========  ========  ========  ========
clk_core    SS      13,684   288.6 ps  306.6 ps  326.0 ps  37.5 ps
clk_core    FF      13,684   144.8 ps  153.8 ps  171.2 ps  26.3 ps
clk_noc     SS      1,278    304.2 ps  309.6 ps  315.1 ps  10.9 ps
clk_noc     FF      1,278    154.7 ps  158.7 ps  162.7 ps  8.0 ps
==========  ======  =======  ========  ========  ========  ========

The registers of the block that talk to the top see their edge about one
mean latency after the block's clock pin. The top therefore takes the
block's clock from a point of its tree that lies about 307 ps (SS) and
154 ps (FF) ahead of its own lane and NoC registers. The timing models carry these
latencies in their arcs, so a top timed with them needs the table only to
plan its tree.

The clock check, which times the same database in a session of its own,
reads the same clk_core range at SS (288.6 to 326.1 ps) but 138.0 to
164.7 ps at FF, up to 6.8 ps earlier than the flow. We have not traced the
difference, so the top should allow 7 ps either way in its hold checks at
FF against the block. The
same check finds the five regional gate outputs within 2.9 ps of each other
at SS and 2.3 ps at FF.

Port budgets
~~~~~~~~~~~~

Each outside delay counts from the mean clock arrival of its clock over
the block's registers, each taken midway between its early and late
arrival, with macros and clock gates left out. That reference lies a
little before the late mean of the table at SS and a little after the early
mean at FF. The hand-off SDC names the register nearest it with
``-reference_pin`` (see Hand-off views).
The top must therefore deliver a lane input at the block's pin at most
380 ps after that edge, and it can capture a lane output from 400 ps before
the next one. NoC ports have 600 ps and 650 ps of the 1,250 ps period on
the same terms. The block keeps 590, 570, 625 and 575 ps for its own side,
as the implementation plan derives in its section Port budgets.

The minimum delays are 0 ps on both sides. An input to the block must not
change before the reference edge, and an output of the block may change
from that edge on. The scan ports have their own budgets (see Test mode).

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer on its own domain's clock, in both assertion and
release, so the block acts on the third edge of that clock after the pin
changes. The interface specification (section Resets) gives every port
edge by edge. The top sees this:

===================  ===================================================================
Event                What the top sees
===================  ===================================================================
Power-up             Both resets are asserted while both clocks run, and ``rst_noc_n``
                     stays asserted for at least 8 clk_noc cycles after ``rst_core_n``
                     is asserted, so that the completion output stage is cleared.
                     ``rst_core_n`` stays asserted for at least 10 clk_core cycles. The
                     releases need no order (the testbench releases ``rst_noc_n``
                     first, and the other order is not simulated). After release the
                     lane ports stay quiet for the 256 cycles of the init engine, the
                     reset completion is the first completion, and ``noc_desc_ready``
                     rises in the clk_noc cycle after it has been taken.
Core reset alone     Every flow context and open packet is lost, every register returns
                     to its reset value, and every flow slot reads as the zero context
                     afterwards.
                     ``lane_restore_valid`` and ``lane_save_ready`` fall on the third
                     clk_core edge and stay low until the init engine ends, 256
                     cycles after release. ``noc_desc_ready`` falls three clk_noc edges
                     after the block's flush request, about 7 ns after the pin at
                     most. A descriptor accepted up to then is lost without a
                     completion. A completion on offer stays on offer until taken,
                     the completions behind it are dropped, and the next one is the
                     reset completion, which closes every tag opened before it.
                     ``noc_desc_ready`` rises in the clk_noc cycle after the reset
                     completion has been taken.
NoC reset alone      ``noc_desc_ready`` and ``noc_cpl_valid`` fall on the third
                     clk_noc edge and rise on the third edge after release, and a
                     descriptor offered then is accepted at the fourth. Nothing is
                     lost. Descriptors already accepted are restored, and completions
                     wait and are offered after the reset, the one that was on offer
                     first. A NoC reset long enough to fill the egress FIFO and the
                     completion queue stops saves at the lanes until it ends.
===================  ===================================================================

The top must keep one more rule and can rely on a second:

* After a core reset the NoC side takes the reset completion, or the
  descriptor stream stays closed.
* Core resets need no spacing. A core reset that comes during the flush
  handshake of the one before is kept pending and gets a handshake of its
  own once that one has ended (see the note NoC side and top level,
  section Resets).

A NoC reset that overlaps the NoC side of a core reset's flush also clears
the completion on offer, as at power-up.

Test mode
---------

There are two modes. In functional mode ``test_mode`` and ``scan_en`` are
held at 0. In shift mode both are 1, clk_scan runs at 100 MHz and reaches
both domains through the test clock selects, and every regional clock gate
is held open. clk_core and clk_noc are not used in shift mode, and the
testbench holds them low. The test clock selects are plain multiplexers,
so the top changes ``test_mode`` only while the clocks are stopped.

The scan flops form 16 chains, each in one clock domain. The figures are
those of the floorplan check on the level of run R8.

=======================  ========  ======  ==========================================
Chains                   Clock     Flops   Ports
=======================  ========  ======  ==========================================
14 chains of 975 flops   clk_core  13,650  ``scan_in[0:13]``, ``scan_out[0:13]``
2 chains of 627 flops    clk_noc   1,254   ``scan_in[14:15]``, ``scan_out[14:15]``
=======================  ========  ======  ==========================================

The ASAP7 scan flop has only an inverted output, so each flop inverts the
shifted data, and every chain of this netlist inverts from ``scan_in[i]``
to ``scan_out[i]``. The bit that leaves ``scan_out[i]`` is the inverse of
the bit sent ``length - 1`` shifts earlier. The flops of the synchronizers
are on no chain.

In shift mode every data port has 4,000 ps outside the block against
clk_scan. In functional mode the scan ports have 200 ps against their
chain's clock. Run R7 met setup in shift mode at SS with +540.5 ps, and
hold in both modes at FF with +9.8 ps.

Physical
--------

The die is 263.412 x 166.320 um (43,811 um2), with its origin at the
lower-left corner and the long edges north and south. The core is 259.092
x 162.000 um, from (2.160, 2.160) to (261.252, 164.160) um. Both figures
are frozen since run R8. The flow takes them as fixed settings, and the
floorplan check fails on a change of one database unit, so the top can
plan around them.

The block routes signals on M1 to M7. M8 and M9 carry its power mesh.

Pins
~~~~

Lane ports are on the north edge in eight groups, lane 0 at the west. Lane
i has 260 pins: bits 128i to 128i+127 of ``lane_restore_data`` and
``lane_save_data`` and bit i of the four handshake buses. NoC ports are on
the upper half of the west edge and scan ports on its lower half. Clock
and reset pins sit at the centre of the south edge, and the east edge has
no pin.

The table was read from the LEF abstract of the level of run R8, and it
agrees pin for pin with the final DEF of that run. Positions are pin
centres in um from the die's lower-left corner, x on the north and south
edges and y on the west edge. The clock and reset pins were placed on M5
by hand. All other pins were spaced by the pin placer, which leaves them
on tracks without a regular pitch, so the last column gives the closest
spacing of two pins on each layer.

===============================  ====  =====  ==============  ========  ========  ============
Group                            Pins  Edge   Layers (pins)   First     Last      Closest
===============================  ====  =====  ==============  ========  ========  ============
lane 0                           260   north  M5 176, M7 84   14.508    32.912    0.096, 0.128
lane 1                           260   north  M5 182, M7 78   38.892    65.808    0.096, 0.128
lane 2                           260   north  M5 182, M7 78   65.868    98.700    0.096, 0.128
lane 3                           260   north  M5 176, M7 84   98.796    131.472   0.096, 0.128
lane 4                           260   north  M5 177, M7 83   136.208   164.364   0.096, 0.128
lane 5                           260   north  M5 182, M7 78   164.652   196.620   0.096, 0.128
lane 6                           260   north  M5 181, M7 79   197.580   227.436   0.096, 0.128
lane 7                           260   north  M5 173, M7 87   230.508   248.720   0.096, 0.128
``noc_desc_data``                64    west   M4 36, M6 28    83.216    86.672    0.096, 0.128
``noc_desc_ready``, ``_valid``   2     west   M6 1, M4 1      146.960   147.852
``noc_cpl_data``                 64    west   M4 35, M6 29    138.128   141.968   0.096, 0.128
``noc_cpl_valid``, ``_ready``    2     west   M6 2            145.040   145.296   0.256
``scan_out``                     16    west   M4 8, M6 8      10.896    82.448    0.096, 0.128
``scan_in``                      16    west   M4 10, M6 6     10.956    83.088    0.096, 0.128
``test_mode``, ``scan_en``       2     west   M4 2            81.708    83.148    1.440
``rst_noc_n`` to ``rst_core_n``  5     south  M5 5            129.804   133.644   0.960
===============================  ====  =====  ==============  ========  ========  ============

* The closest spacing is 0.096 um on M4 and M5 and 0.128 um on M6 and M7,
  two tracks of each layer.
* The north pins are 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7,
  the west pins 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6, and the
  five south pins 0.024 x 0.384 um on M5.
* From west to east the south pins are ``rst_noc_n``, ``clk_noc``,
  ``clk_core`` (x = 131.724, next to the die's centre line at 131.706),
  ``clk_scan`` and ``rst_core_n``.
* Of the scan ports, 12 inputs and 13 outputs lie within 1.3 um below the
  middle of the west edge. The others are spread down to y = 10.9 um.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The top owns every third M7 track over the whole die for its lane buses,
at x = 0.016 + 0.192 k um from the die's lower-left corner for k = 0 to
1,371. These are 1,372 tracks, the last at x = 263.248 um, and each runs
the full height of the die. The block uses the two tracks between them,
0.064 um on either side of a reserved track, for signal wires, lane pins
and the landings of its power grid. No clock wire of the block uses M7.

* A top wire on a reserved track must have the M7 minimum width of
  0.032 um and no wider spacing rule. It then keeps exactly the M7 spacing
  of 0.032 um to the block's wires beside it.
* Over the die the top's wires stay on their tracks. M6 below and M8
  above belong to the block, so a top wire changes layer only outside the
  die.
* The route check of run R8 found all 1,372 reserved tracks blocked in the
  final DEF and free of block wiring. The abstract leaves them open (see
  Hand-off views).

Supply pins and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS are pins on M9, read from the same LEF. Each net has 24
straps, 1.6 um wide, that run north to south from y = 2.151 um to
y = 164.169 um. VDD straps are centred at x = 9.560 + 10.8 k um and VSS
straps at x = 4.160 + 10.8 k um, for k = 0 to 23, so the two nets
alternate every 5.4 um. The top feeds every strap of both nets.

The block's own static drop was 1.91% (13.4 mV) in run R7, which is 1.91%
of 0.70 V, the supply of the typical corner. The analysis fed each net
over its 24 M9 pin shapes and used the power of the workload run,
105.7 mW. That power is an estimate, because it rests on the
macros' stated 4 mW (fakeram_256x128) and 1.5 mW (fakeregfile_128x64) at
full rate and on their typical-only views.

The drops of the block and the top add, and the requirement of at most 3%
per rail covers their sum. We leave the top the whole remainder:
3% - 1.91% = 1.09% per rail, 7.6 mV at 0.70 V, for its own grid from its
supply down to the block's M9 pins, with the block drawing about 151 mA
(105.7 mW at 0.70 V). The block keeps no margin of its own, because its
figure comes from the routed level that is handed over. If a later run of
the block raises its drop, the top's share falls by the same amount. The
block's sign-off check holds the block alone to 3% and would not show
that, so such a run must state the new share.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into
``build/views`` and then checks them, and ``make signoff`` runs it after the
layout. Every view comes from the final routed database. A view is written
again only when the content of that database or of its own scripts in
``flow/views/`` changes.

======================================================  ======================================
File                                                    Content
======================================================  ======================================
``laxfield_ctx.gds``                                    the layout
``laxfield_ctx.lef``                                    abstract: outline, signal pins, VDD and VSS on M9, obstructions
``laxfield_ctx.v``                                      routed netlist without fill, tap and decap cells
``laxfield_ctx_ss.spef``, ``_tt.spef``, ``_ff.spef``    parasitics at SS, TT and FF
``laxfield_ctx_func.sdc``, ``laxfield_ctx_shift.sdc``   constraints of each mode in one file
``laxfield_ctx_func_ss.lib``, ``_tt.lib``, ``_ff.lib``  timing models of the func mode at SS, TT and FF
``laxfield_ctx_shift_ss.lib``, ``_ff.lib``              timing models of the shift mode at SS and FF
======================================================  ======================================

The corners are those of the cell libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The SRAM macros have a typical view
only, which every corner uses with the 10% derate. Times are in ps and loads
in fF.

* The abstract blocks M1 to M9 over the whole die, with two exceptions. On
  M7 each reserved track is left open 0.096 um wide (its wire and the M7
  spacing on each side), and the M7 obstruction has a design rule width of
  0.032 um, so that a top wire on a reserved track keeps legal spacing. On
  M9 each supply strap is left open with 1.0 um, the widest M9 spacing, on
  each side, so that the top's straps can lie on the block's.
* Each timing model was written in a session with its corner alone, from
  the constraints without their driving cells. Inputs have setup and hold
  arcs and outputs clock-to-output arcs against clk_core or clk_noc (func)
  or clk_scan (shift). The resets have setup arcs only.
* The block's worst hold slack at FF is +9.8 ps (release 1.1, runs R16
  and R18; the same in release 1.0), judged with the block alone. A top
  that times the block flat, with its own tree driving clk_core and
  clk_noc and its own cells beside the ports, can read hold inside the
  block a few picoseconds worse; the top should check hold in flat
  timing too and not take the block's figure as its margin.
* The setup and hold arcs include the block's 5% derates and the
  clock-to-output arcs do not. The top must therefore derate the block's
  instance by 0.95 early and 1.05 late, like its own cells.
* The SDC files are the committed constraints with the base file and the
  procedures for the mean clock arrival put in place, driving cells included.
  Each port budget counts from a ``-reference_pin``, the register nearest
  the mean clock arrival with SS, TT and FF loaded together. Its arrival
  lies within 0.2 ps of the mean at each corner. Sign-off picks the
  register at each corner alone and may name a neighbour.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction.

``make views-check`` checks the views as they stand:

* every view is present and reads without an unparsed line,
* the LEF's signal pins and each timing model's pins equal the netlist's
  ports, and VDD and VSS are supply pins on M9,
* every LEF pin lies on the edge and layers that the floorplan note gives
  in its section Pins, and M1 to M9 carry obstructions,
* no M7 shape of the LEF touches a reserved track or comes within the M7
  spacing of one, and the M7 obstruction covers the rest of the die,
* every port that a mode times has its arcs against that clock, and every
  output is slower at SS than at TT and FF,
* for the lowest, middle and highest bit of each port group, setup and hold
  slack of each timing model at SS and FF agree within 2 ps with the routed
  netlist timed with its SPEF. Both sides see a zero port delay against the
  port's clock, no driving cell and the 4 fF load. The model is read by sta
  in a top that holds it alone, with 5% derates,
* each mode's SDC reads on the netlist with every object found.

``make views-cases`` spoils one view in each of the ways of
``tests/cases/views_*.py`` and passes only if the check fails on each.

The views are written from the ECO database that ``make eco-layout``
builds from the committed files on the release 1.0 database of ``make
layout``, the database that runs R16 and R18 signed off. The README lists
what is open.
