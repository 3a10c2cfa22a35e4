R21: release 1.2 layouts, from the first gated netlist to the sign-off candidate
=================================================================================

Each layout below is the release 1.1 sources, with or without the SRAM
clock gate patch, synthesized and laid out anew in the ``lp`` variant
(``make lp-layout``, 8 threads), on the frozen outline of release 1.1.
Each run tests what the reports of the run before it showed. The figures
are the flow's own at the end of the run (``6_clock_tree.rpt``: setup at
SS, hold at FF, clk_core latency over every flop and macro clock pin),
the clock pin slew at TT read from the routed database with its SPEF in
a session of its own, and the power check of the sign-off command where
it was run.

=====  ============================================  ========  =========  =======  =====  ===========  =====  ======  ====
Run    Change                                        Cells     Area um2   Setup    Hold   Insertion    Skew   Slew    mW
=====  ============================================  ========  =========  =======  =====  ===========  =====  ======  ====
1.1    release 1.1 (run R18)                         77,101    11,831.9   +13.8    +10.2  326.0        37.5   34.0    105.8
lp1    register group gates, ICGx2, 4 bits or more   67,208    10,931.1   +31.0    +6.8   324.6        54.1   -       96.9
lp2    and SRAM clock gates (patch)                  66,261    10,812.2   +18.1    +6.7   340.0        49.6   122.1   71.2
lp3    delay cells freed in the stage hooks          66,261    10,812.2   +18.1    +6.7   340.0        49.6   122.1   -
lp5a   ICGx4, 4 to 12 bits, input delay cells        64,095    10,724.8   +31.6    +8.7   329.0        42.0   81.9    -
lp5b   ICGx3, 4 to 8 bits, input delay cells         64,471    10,768.4   +16.5    +2.1   333.5        49.7   86.7    -
lp5d   ICGx4, 4 to 6 bits, gates at their flops      64,907    10,881.3   +17.7    +4.3   340.9        44.4   42.2    -
lp5e   ICGx8DC, 4 to 8 bits, gates at their flops    64,582    11,161.1   +17.2    +7.1   328.1        28.1   41.9    -
lp5f   ICGx4, 4 to 12 bits, gates at their flops     64,607    10,717.2   +33.0    +7.7   341.3        49.1   61.3    -
lp6    lp5e with the pins of release 1.1             64,319    11,178.5   +19.7    +8.8   367.3        50.1   -       -
lp6b   SRAM gates one level higher                   65,325    11,306.9   +27.4    +8.3   353.3        37.3   -       -
lp7    bank regions aim 10 ps under the target       65,033    11,234.4   +35.5    +7.1   352.9        41.1   -       -
lp8    bank regions aim 20 ps under the target       64,936    11,221.0   +14.8    +6.0   349.2        50.6   42.0    75.7
lp9a   ICGx4, 4 to 8 bits                            64,083    10,715.6   +32.3    +8.7   338.4        60.6   65.6    71.7
lp9b   lp8 with threshold recovery                   64,936    11,221.0   +15.3    +6.7   349.3        50.9   -       75.7
lp10a  ICGx4, 4 to 6 bits, threshold recovery        64,715    10,884.0   +23.7    +9.7   340.2        60.7   42.0    72.6
lp10b  ICGx5, 4 to 8 bits, threshold recovery        65,140    10,821.4   +17.7    +7.9   332.8        61.8   41.6    71.5
lp11   ICGx5 on RVT, threshold recovery              64,691    10,800.7   +37.8    +4.7   341.0        56.3   61.3    -
=====  ============================================  ========  =========  =======  =====  ===========  =====  ======  ====

Slack, insertion, skew and slew are in ps. The 1.1 row's slack is the
flow's (the sign-off gives +20.2 and +9.8 ps), its slew the sign-off's
(run R16).

The two gate levers
-------------------

Run lp1 gated 7,509 register bits with 643 gates and took 8.9 mW off the
power check's figure, most of it flop clock power (20.1 to 13.1 mW). Run
lp2 added the SRAM clock gates and took another 25.7 mW, 25.5 of it in
the macros (66.4 to 40.9 mW): each bank macro now takes 0.57 to 0.59 mW of
clock pin power against 2.45 mW, and the unused register files none. In
lp2 the wrapper's ICGx1 first took the macro clocks to 390 to 452 ps,
since it drove the 25 fF clock pin over a long wire, and the region
balance raised every region to that target. The flow now gives the SRAM
gates the regional gates' ICGx4 and sets the target from the regions
alone.

Clock slew
----------

The design review of the plan found 1,978 register clock pins over the
kit's 60 ps at TT in lp2, up to 122 ps: the inferred gates drive their
flops directly, and placement spreads a group's flops by their data (one
group of lp5a spanned 43 by 52 um, with its gate at a corner). Stronger
gates and smaller groups (lp5a, lp5b) brought the worst pin to 82 to 87
ps. Letting the tree builder grow a tree below each inferred gate (not in
the table) took insertion to 403 ps and skew to 117 ps at the clock tree
stage, and was stopped there. Moving each inferred gate to the middle of
its flops before the tree is built (lp5d to lp5f) halves its longest wire,
and with groups of at most 6 or 8 bits no pin is over 60 ps. lp5e, with
ICGx8DC, has the most insertion margin (328.1 ps against 350) and the
least skew, for 280 um2 more than lp5d, and was taken forward.

Hold repair
-----------

Freeing the kit's delay cells in the stage hooks (lp3) changed nothing:
the stage bars them again after its hook. The flow now inserts them itself
after the clock tree and before repair, at each register input that an
input port reaches short of hold, one cell a pass, each the smallest that
covers the lack at both corners (``flow/input_hold.tcl``). Before repair
all 1,024 ``lane_data`` inputs missed hold, and with the 5 ps margin they
needed 35 to 61 ps at FF. In lp5e
the hook added 1,256 delay cells, and repair added 2,140 hold buffers,
against 4,998 hold buffers in release 1.1.

Power and area recovery
-----------------------

A scratch run (lp4, not in the table) let the layout tool's repair
recover power at global route with a setup margin of 20 ps. It changed no
cell, since the worst path was already under the margin, and the run was
stopped. Standard cell leakage at TT is 0.022 mW (run R20), so threshold
swaps cannot move the power figure, but they decide the leakage goal (see
below). The flow therefore swaps cells itself at global route
(``flow/vt_recovery.tcl``): each LVT logic cell with over 60 ps of setup
slack at SS moves to the RVT cell of the same footprint, and the cells
on any path that then falls under 30 ps go back.

The pins of release 1.1
-----------------------

Runs lp1 to lp5 placed their pins anew, and the view check against release
1.1's LEF (added after the plan's review) found 2,157 of the 2,251 signal
pins moved. From lp6 on the flow draws every signal pin from the release
1.1 routed DEF, fixed, before the pin placer runs, and the routed DEF of
lp8 has all 2,251 pins where release 1.1 has them. A first version drew
them after the pin placer, whose stage had already written its database,
and changed nothing.

With the pins of release 1.1 the lane port registers keep their places at
the north edge, and the crossbar region, which holds most of the register
group gates, came out 17 ps later than in lp5e (337.9 ps at the clock tree
stage). Every other region is delayed to it, and in lp6 the SRAM clocks
came out at 360 ps: the balance had read their latency before their
region's delay buffers went in. The flow now reads it again after them,
and hangs each SRAM gate one level higher than a macro buffer, which
brought the SRAM clocks to 316 to 331 ps (lp6b). The latest sinks were
then bank flops, since the balance matches means and a delayed bank
region keeps its own spread, so the bank regions aim under the target
(lp7, lp8). In lp7 one leaf net of the crossbar tree that drives register
group gates was routed on M7, which the route check refused. lp8 passes
the route check, with the latest sink at 349.2 ps, a lane save register
of the crossbar region, 0.8 ps under the limit. A sign-off run of 18 of
its checks (placement to gate simulation) passed on lp8, and a full run
had passed coverage, bench, DRC and mutants as well when it was stopped
for the leakage below.

Leakage and the gate cell
-------------------------

The power check of the sign-off command on lp8 gave 75.7 mW and
1.3177 mW of leakage against the goal of 1.3113 mW. Its instance table
put 9.0 uW of leakage and about 4 mW of clock power in the 1,005 ICGx8DC
gates, a double-height cell. The tree builder reaches the group gates at
about release 1.1's flop latency and balances the region's other flops
to the flops behind them, so the gate's own delay adds to the whole
crossbar region: ICG clock pins at 310 ps mean, flops at 335 ps in lp8.
A smaller gate is both faster there and leaks less: with ICGx4 (lp9a) the
latest sink came to 338.4 ps and the power to 71.7 mW, but two clk_noc
pins were over 60 ps of slew and leakage was still 2 uW over. Threshold
recovery alone (lp9b) moved 1,543 LVT cells to RVT and saved 1.6 uW. ICGx5
with groups of up to 8 bits and threshold recovery (lp10b) meets every
figure: 332.8 ps of insertion, 41.6 ps of slew, 71.5 mW and 1.3103 mW of
leakage. The same gate on RVT (lp11) left one pin at 61.3 ps of slew.
lp10b is the setting of release 1.2, and ``make lp-layout`` builds it as
lp10.

The crossbar region's latency stays the main cost of the group gates. A
shallower tree above the gates, which are far fewer sinks than the
flops, would give the margin back.

The layout of release 1.2
-------------------------

``make lp-layout`` at commit eaa8e68 rebuilt lp10b from a new build folder,
and a clean checkout of 55aba67 built the same routed DEF byte for byte.
Its clock check gave the figures of lp10b (332.8 ps of insertion and
61.8 ps of skew at SS), and the power check 71.515 mW.

Hold fixing takes 1,079 cells and 138 um2 less than in release 1.1 (4,998
hold buffers there, 2,282 hold buffers and 1,637 delay cells here), about
half of the saving that the plan expected. A review of this database found that the SRAM
clocks are not ahead of their banks' flops as the plan intends: at FF, 7
of the 8 bank macros are clocked 4.5 to 7.0 ps after their bank region's
mean, because the macros aim at the crossbar target less 15 ps while the
bank regions aim 20 ps under it. The SRAM input hold is met (+16.3 ps at
FF), but 121 hold buffers remain in the SRAM input cones (233 in release
1.1). The next layout aims each macro at its own region's mean.

Not measured here
-----------------

Insertion delay and skew above are the flow's. The project's clock check
and the sign-off command time them again on the final database (run
R23). Power is the sign-off command's power check, run alone on each
layout where the table gives it.
