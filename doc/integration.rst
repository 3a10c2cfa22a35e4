Laxfield-CTX integration notes
==============================

These notes are for the cluster top that instantiates Laxfield-CTX. The
port list and the protocol are in the interface specification. What
follows is what the top must provide, and what it can rely on.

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
* At power-up both clocks run while both resets are asserted, and
  ``rst_noc_n`` stays asserted for at least 8 clk_noc cycles after
  ``rst_core_n`` is asserted.
* ``test_mode`` and ``scan_en`` are held at 0 in functional operation. In
  scan shift both are 1 and clk_scan runs at 100 MHz; clk_core and clk_noc
  are then not used.

Clocks and timing
-----------------

====================  ===========================================================
Item                  Value
====================  ===========================================================
clk_core              1.0 GHz, setup uncertainty 30 ps, hold 8 ps
clk_noc               800 MHz, asynchronous to clk_core, setup uncertainty 25 ps
clk_scan              100 MHz, shift mode only
Lane ports            380 ps input and 400 ps output delay outside the block
NoC ports             600 ps input and 650 ps output delay outside the block
Port reference        the mean clock arrival at the block's port registers
Resets                asynchronous inputs, synchronized inside in both assertion
                      and release, bounded by a maximum delay of one period
====================  ===========================================================

Every port is registered inside the block. The constraints that the block
was built with are in ``constraints/``, one file for each mode.

Physical
--------

* The outline is about 262.5 x 165.5 um with the long edges north and
  south (the floorplan note gives the exact figures of the current run).
* Lane ports are on the north edge in eight groups, lane 0 at the west.
  NoC ports are on the upper half of the west edge and scan ports on its
  lower half. Clock and reset pins sit at the centre of the south edge.
* The block routes signals on M1 to M7. Every third M7 track,
  x = 0.016 + 0.192 k um from the die's lower-left corner, is left free for
  the top's lane buses over the whole block.
* Supply pins are on M9. M8 and M9 carry the block's power mesh.
* For IR analysis the macros draw 4 mW (fakeram_256x128) and 1.5 mW
  (fakeregfile_128x64) each at full rate.

Hand-off status
---------------

The block has been taken through global placement. The GDS, LEF, Liberty,
routed netlist and SPEF are not produced yet, and the block is not signed
off. The README lists what is open.
