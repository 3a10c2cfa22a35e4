R2: first placement on the designed floorplan
=============================================

The first run of the flow through global placement, on a netlist of
14,812 registers with the scan flops swapped in after the floorplan and
stitched into 16 chains after the first global placement.

The outline came out at 262.5 x 165.5 um (core 258.2 x 161.2 um, 1.602:1)
at 53.5% utilization at the floorplan and 55% after placement. The banks
sit on the south edge with a 12.1 um channel in each pair and a 35.9 um
corridor between banks 1 and 2. 1,368 reserved M7 tracks are blocked. The
global router's estimate put 98 tracks (0.3% of the die) over capacity,
most at the north end of bank 1's channel.

=========  ==============  ==================
Clock      WNS (SS)        TNS
=========  ==============  ==================
clk_core   -41.6 ps        -107.9 ps, 9 ends
clk_noc    +144.8 ps       0
=========  ==============  ==================

The worst clk_core ends were a bank's checked data register, the write data
into bank 0's SRAMs and the parking queue's free map. The flow's own checks
(a constraint that selects nothing, an unconstrained endpoint, a macro off
the site grid, an unconnected supply pin, a grid without its M7 landings)
were each seen to fail on a spoiled copy.
