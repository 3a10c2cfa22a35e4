R1: first synthesis and the forwarding buffer depth
===================================================

The whole top was synthesized at FWD_DEPTH 4, 8 and 12 on the SS corner
with LVT and RVT cells, from the RTL at commit 8e410b3. The routed estimate
is the logic cells (buffers and ties aside) plus 4,000 hold buffers at the
SRAM inputs and 2,000 cells for the clock tree and setup repair.

=========  ========  ===========  =========  ===============  ===================
FWD_DEPTH  Cells     Logic cells  Registers  Routed estimate  Timing estimate
=========  ========  ===========  =========  ===============  ===================
4          63,052    62,499       14,952     68,499           met, 7 ps spare
8          67,754    66,893       16,001     72,893           met, 6 ps spare
12         72,714    72,252       17,050     78,252           met, 26 ps spare
=========  ========  ===========  =========  ===============  ===================

No legal depth comes near the planned 50,000 cells, so we took the nearest,
FWD_DEPTH 4. Each buffer entry costs about 1,220 logic cells with its table
entry, against the 680 that the plan assumed. The table is the largest unit
(its entries hold the cached head descriptor and the owner fields with their
multiplexers), followed by the lane port queues, the two 16-entry FIFOs and
the four banks of about 2,470 cells each. Nothing was padded and no function
was removed.

The estimate met 1.0 GHz with ideal clocks. The worst paths before any
repair ran from the lane_restore_ready inputs into the port queues (fanout
of about 150 per lane), from the save tag match into the table and the
parking free map, and through the counter update adder.

After the test clock select was rebuilt from kit cells (commit 13b8831) the
netlist has 62,371 logic cells and a routed estimate of 68,371.
