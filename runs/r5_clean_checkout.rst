R5: the CI chain from a clean checkout
======================================

The CI steps after the sign-off command's function checks were run in a
fresh clone of commit bf54a80, with an empty build folder: synthesis, the
flow through global placement on 4 cores, the floorplan check and its three
bad inputs, the equivalence proof of the placed netlist and the early
sign-off run. Every step passed. The first attempt, from commit d7c5aa4,
had failed at once because the synthesis rule wrote its log into a folder
that a clean checkout does not have yet.

=========  ==============  ==================
Clock      WNS (SS)        TNS
=========  ==============  ==================
clk_core   -0.9 ps         -0.9 ps, 1 end
clk_noc    +180.4 ps       0
=========  ==============  ==================

The synthesized netlist was the same file as in R4 (the same checksum), yet
clk_core came out 36 ps better. R4 ran in the working tree while the flow
settings of the clock tree and routing stages were being added there, so
its placement did not come from the committed flow alone. R5 is the
committed state. The one failing end is the counter update output of
bank 2:

::

   g_bank[2].u_bank.rs_ctx[31]$_DFF_P_/D   927.84  928.71   -0.87 (VIOLATED)

The early run passed lock, placement (taps), constrained, exceptions and
sdc with 64,466 timed endpoints. The placed netlist was proved equal to the
RTL. The function checks of the same commit passed lock, design and bench, with
1.25 core cycles per restore and per save in the workload run, a longest
restore of 11.11 cycles after descriptor acceptance (bound 14) and a
longest forward of 5 cycles (bound 6). The mutation check gave 24 of 30 mutants caught
over all modules (bar 26) and 18 of 20 in control logic (bar 14); the survivors are
listed in the verification note.
