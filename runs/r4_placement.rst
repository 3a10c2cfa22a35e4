R4: placement at FWD_DEPTH 4 with the kit-cell clock select
===========================================================

The CI chain at commit 13b8831: synthesis (30 s), the flow through global
placement (2 min 16 s on 4 cores), the equivalence proof of the placed
netlist and the sign-off command's early run on the placed DEF.

=========  ==============  ==================
Clock      WNS (SS)        TNS
=========  ==============  ==================
clk_core   -36.8 ps        -75.9 ps, 5 ends
clk_noc    +183.1 ps       0
=========  ==============  ==================

Every failing end lies in the save crossbar's ungated outputs:

::

   u_core.u_save.buffer_full$_DFF_P_/D          928.58  965.35  -36.77 (VIOLATED)
   u_core.u_save.lane_save_ready[7]$_DFF_P_/D   909.05  928.95  -19.90 (VIOLATED)
   u_core.u_save.last_grant[0]$_DFFE_PP_/D      924.86  936.41  -11.56 (VIOLATED)

The buffer-room interlock behind ``buffer_full`` can never fire in this
design (the core note explains why) and is kept as a guard with an
assertion, so it is the first candidate when setup is closed after the
clock tree. Both clocks are within 5% of their periods, which is the target
for this stage. The design area is 23,101 um2 at 55% utilization, and the
global placer ended at an overflow of 0.099.

The placed netlist (scan stitched, scan_en held at 0, scan outputs taken
off) was proved equal to the RTL in 28 s. The early run passed lock,
placement (taps), constrained, exceptions and sdc, with 64,466 timed
endpoints and 16 exceptions covering 436 endpoints, in 6 min 47 s.

Not run here: clock tree, routing, parasitics, and every check of the
whole sign-off run.
