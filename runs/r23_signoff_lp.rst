R23: sign-off of release 1.2 beside release 1.1
===============================================

``make signoff LP_SIGNOFF_FLAGS=--record`` ran from a new checkout of
55aba67 in a folder of its own, on an empty build folder. It rebuilt
release 1.0, the release 1.1 ECO and the release 1.2 layout (the lp
variant, layout lp10 of run R21), wrote and checked the release 1.2 views,
and started the sign-off command on the release 1.2 and 1.1 configurations
side by side on 4 cores each. The release 1.2 routed DEF was byte for byte
the one that ``make lp-layout`` had built in the working tree, and so was
the release 1.1 DEF.

Both sign-off runs were killed by the kernel's out-of-memory handler
after 47 minutes (release 1.1) and 54 minutes (release 1.2), while a CI run of three function configurations
and two DRC runs shared the machine: each run's main process held 11 to
12 GB. Neither run reached a verdict, and the ``--record`` run wrote no
figures to ``runs/signoff.csv``. ``make signoff`` then ran the project's
checks on both databases and the trunk report, and exited 2. This run
therefore gives no SIGNOFF PASS for either release. The machine must be
left to ``make signoff`` alone.

Checks that passed before the kill, each with its full set of items:

===============  ============================================================================
Configuration    Checks passed
===============  ============================================================================
laxfield_ctx-lp  size, placement, structure, grid, design, frozen, lvs, equiv, crossings,
                 parasitics, electrical, corners, slack, rtl, power
laxfield_ctx-    size, structure, placement, grid, design, crossings, frozen, lvs,
eco1             parasitics, electrical, slack, corners, macros, equiv, coverage
===============  ============================================================================

The lock check gave N/A in both, because the new checkout did not stand
beside the locked limits. ``signoff run --only lock`` on both
configurations from a checkout of the same commit beside them passed.
The function checks (lock, design, bench, coverage, mutants) of the
release 1.2 configuration passed in CI on 4d5ec2c.

The rest of the release 1.2 configuration, run with ``--only`` from the
working tree on the same routed database after the kill:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  macros       11 of 11 items passed, 1105 s
   PASS  routing      6 of 6 items passed, 1202 s
   PASS  power        5 of 5 items passed, 1573 s
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  gatesim      24 of 24 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2157 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others

A run of the goals with the checks whose figures they read passed all
six goals of the release 1.2 configuration:

::

   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  bench        17 of 17 items passed, 176 s
   PASS  power        5 of 5 items passed, 660 s
   PASS  goals        6 of 6 items passed, 0 s
   power_mw 71.515 (at most 78), cell_area_um2 10821 (at most 11832),
   leakage_power_mw 1.3103 (at most 1.3113), die_area_um2 43811 (at most 43811),
   bench_core_cycles_per_restore 1.25 and bench_core_cycles_per_save 1.25 (at most 1.25)

The first of these runs also started the constraint audits, which the
levels or faults check needs, and was stopped after 42 minutes, since an
audit takes about 2 h 50 min a mode (run R9). A run of the clocks check
alone started them too and was stopped after 21 minutes. The sign-off
command's clocks, levels, faults, sdc, constrained and exceptions checks
have therefore not run on release 1.2, and its clock figures in this
record are the project's clock check. The
static IR drop is 1.14% on VDD and 1.00% on VSS.

Release 1.2 against release 1.1
-------------------------------

Power comes from the sign-off command's power check (typical corner, the
workload run at 1.0 GHz, the macros' stated 35 mW included), slack from
its timing of both modes at every corner, and the cell counts from
``scripts/analysis/cell_census.py`` on each routed database (run R20 for
release 1.1).

=================================  ============  ============
Figure                             Release 1.2   Release 1.1
=================================  ============  ============
Power, total                       71.51 mW      105.76 mW
Internal                           22.52 mW      54.95 mW
Switching                          12.68 mW      14.50 mW
Leakage                            1.3103 mW     1.3113 mW
Clock network                      7.40 mW       8.35 mW
Sequential                         13.00 mW      20.09 mW
Combinational                      10.21 mW      10.88 mW
Macros                             40.91 mW      66.44 mW
Setup, func, SS                    +26.9 ps      +20.2 ps
Setup, func, TT                    +209.7 ps     +203.6 ps
Setup, func, FF                    +299.3 ps     +294.1 ps
Hold, func, SS                     +14.5 ps      +34.6 ps
Hold, func, TT                     +10.4 ps      +21.0 ps
Hold, func, FF                     +7.8 ps       +9.8 ps
Setup, shift, SS                   +546.5 ps     +544.1 ps
Setup, shift, TT                   +672.9 ps     +670.8 ps
Setup, shift, FF                   +743.9 ps     +740.3 ps
Hold, shift, SS                    +10.3 ps      +34.6 ps
Hold, shift, TT                    +7.7 ps       +21.0 ps
Hold, shift, FF                    +5.5 ps       +9.8 ps
=================================  ============  ============

Internal and switching power leave out the macros' stated 35 mW, which
the total includes. The macros' part falls by 25.5 mW because each SRAM
and register file is clocked only in the cycles that it is enabled.

Cells by kind (routed standard cells, macros and physical cells aside),
grouped as in run R20. The 1,637 delay cells that the flow puts at the
lane inputs before hold repair count as hold cells.

=====================================  ===============  ===============
Kind                                   Release 1.2      Release 1.1
=====================================  ===============  ===============
Flops (clk_core, clk_noc)              14,953           14,953
Clock gates, buffers and selects       1,465            518
Hold buffers and delay cells           3,967            5,046
Repair buffers and remapped logic      6,574            7,839
Port and scan enable buffers, ties     2,714            2,760
Logic                                  35,467           45,985
Standard cells                         65,140           77,101
Area                                   10,821.4 um2     11,831.9 um2
RVT, LVT, SLVT                         58,216, 6,924,   67,402, 9,699,
                                       0 (LVT 10.6%)    0 (LVT 12.6%)
=====================================  ===============  ===============

The logic falls by 10,518 cells because the register group gates take
the place of the hold multiplexers in front of 7,509 register bits.

Leakage at SS 100 C from the same census is 1.5303 mW, 0.2413 mW of it
in the standard cells (release 1.1: 0.246 mW), and the macros' 1.289 mW
is their typical figure at every corner.

Worst paths
-----------

The three worst setup paths at SS (func mode) and hold paths at FF:

================================================================  ===========================================  ========
Path                                                              Mode, corner                                 Slack
================================================================  ===========================================  ========
g_bank[1].u_bank.checked_data[0] to g_bank[1].u_bank.rs_ctx[25]   func setup, SS                               +26.9 ps
g_bank[1].u_bank.checked_data[0] to g_bank[1].u_bank.rs_ctx[31]   func setup, SS                               +28.8 ps
u_core.u_table.owner[0][39] to u_core.u_table.lane_serve[4][5]    func setup, SS                               +29.4 ps
scan_in[6] to u_core.u_table.owner[32][29]                        shift hold, FF                               +5.5 ps
lane_save_data[476] to u_core.u_save.lane_data[3][92]             shift hold, FF                               +6.2 ps
g_bank[3].u_bank.rs_tag[5] to u_completion.slot[1][43]            func hold, FF                                +7.8 ps
================================================================  ===========================================  ========

The two bank paths are the SEC-DED correction of bank 1's read data into
the restore context register, which release 1.1 also had among its worst.
The threshold recovery keeps every cell whose path falls under 30 ps, so
these paths are as the repair left them. The worst hold paths come from
input ports, timed in shift against clk_scan with the 0 ps minimum input
delay, where the delay cells stop 5 ps over the need. A later layout
would try a larger hold margin for the delay cells at the input ports
before repair, and upsizing on the bank decode.

Project checks
--------------

In the same ``make signoff``, the view check of release 1.2 passed, its
LEF equal to release 1.1's in outline, 2,251 signal pins and both supply
pins (``lef_against_reference``), and so did ``make lp-checks`` (scan
shift through all 16 chains, four-state reset, clock tree, Vt mix,
utilization, M7 reservation, the three-step gated equivalence proof and
the patched bench with its probes), ``make eco-checks`` and the trunk
report. The clock check there still timed both corners in one session.
At b9d3860, with each corner in a session of its own, ``make lp-checks``
and ``make eco-checks`` passed again in the working tree, ``make
lp-checks-cases`` found every bad input failing with a FAIL line, and
``make lp-equiv-cases`` ended each of its five spoiled netlists in exit 1.

=============================================  ============  ============
Project clock check                            Release 1.2   Release 1.1
=============================================  ============  ============
clk_core insertion delay, SS / FF              332.8 /       326.1 /
                                               167.2 ps      171.2 ps
clk_core skew, SS / FF                         61.8 / 33.1   37.5 / 26.3
                                               ps            ps
Regional gate output spread, SS / FF           25.9 / 9.3    2.9 / 1.7
                                               ps            ps
Flops behind a regional gate                   99.0%         99.0%
Worst gate enable setup (SS) / hold (FF)       +73.0 /       +353.7 /
                                               +72.1 ps      +153.4 ps
Gates whose enable is timed                    1,034         5
SLVT cells                                     0             0
Utilization at the floorplan                   51.6%         53.5%
=============================================  ============  ============

DRC on the release 1.2 GDS
--------------------------

``make lp-drc-seeds`` runs the sign-off DRC check on the release 1.2 GDS
for each seed of the list of runs R17, R19 and R22, as ``make drc-seeds``
does on release 1.1's. The default draw and seeds 1 to 3 ran from it, and
run R19's first picks (33, 13 and 66) side by side. Each run took 56 to
65 minutes on 2 cores with the machine shared, against 18 to 27 minutes in
run R19. Seeds 4 and 5 were stopped before their verdict, together with
the list, and count for nothing here.

::

   seeddefault: 92 windows, 92 not seen before, 92 seen in all
   seed1: 92 windows, 52 not seen before, 144 seen in all
   seed2: 92 windows, 42 not seen before, 186 seen in all
   seed3: 92 windows, 23 not seen before, 209 seen in all
   seed33: 92 windows, 14 not seen before, 223 seen in all
   seed13: 92 windows, 18 not seen before, 241 seen in all
   seed66: 92 windows, 13 not seen before, 254 seen in all
   windows seen: 254 of 459 (55.3%)
   .###########.#########..##.
   .########################..
   ...##############.######...
   .#.##############.######...
   .#...##################....
   ....####################...
   ##################.####....
   .#######################...
   ##..#..#########.#....##.#.
   .#..#...##.#####...........
   ........##..####.#....#..#.
   ...#.#...#..##..##....#....
   .#........#...#.##.........
   .........#...#...##...#....
   .........#..####.###..##...
   ....##..##.####..#....##...
   ....#....##.######....#....

All seven runs passed, and together they checked 254 of the die's 459
windows (55.3%) of the release 1.2 GDS. The other 52 seeds of the list,
which checked 435 windows of release 1.1 in runs R17, R19 and R22, have
not run on it.

Not run
-------

The constraint audits of release 1.2, the sign-off command's record run
with ``--record`` and ``make release`` have not run. DRC on the release 1.2
GDS beyond the default draw is in the DRC section below.
