R24: release 1.2 with the ECC_INJECT correction, layout lp11 and its sign-off
============================================================================

The ECC_INJECT correction (``eco/inject_clear.patch``) changes four RTL
files of the release 1.2 sources. The table now tells the register decoder
in the same cycle that a bank read starts with mode 1 or 2, and the
decoder clears the register at the edge that registers that read, unless
a write to ECC_INJECT is decoded in that cycle. The registered
``inject_used`` flop and the one-cycle mask of the mode are gone. We laid
the change out once, in the next layout run of the lp flow variant from
synthesis on (layout lp11), with no change to the flow's scripts or
settings. No ECO script or metal change was made, so none is left unused.

The other places where a register is cleared or consumed on a registered
report of an earlier event were read for the same fault: the event
counters against a clearing write (an event that lands one cycle later is
still counted once, and the specification ties no count to a cycle), the
NoC flush request against the synchronized acknowledge (mended in release
1.1 by the pending flush), the stale head and reset completion flags (a
set wins over the clear), the lane credits and the parked count (updated
a cycle later, as specified), the spare slot map, the entry status, the
waiting pick, the buffer's full flag and head key, and the save grant.
None other loses a write or an event, so the patch changes ECC_INJECT
alone.

The ``ecc`` run's new sweep (verification note, Release 1.2 bench) fails
on the release 1.1 RTL at 12 of 144 steps and passes with the patch in
both simulators. The sign-off command's function checks of the patched
sources passed: bench 17 of 17 items, coverage, and mutants with 29 of 30
and 20 of 20 caught, survivor 3 being the bank 2 corrector mutant that the
verification note shows equivalent at the ports.

Layout lp11
-----------

``make lp-layout`` built lp11 in about 12 minutes on 8 threads in the
working tree, and the new checkout of cec3a11 in the sign-off below built
a byte-identical routed DEF (md5 d3c71003...). The release 1.1 DEF that
lp11 takes its pins from was also identical in both builds.

Power and slack are the sign-off command's (power at the typical corner on
the workload at 1.0 GHz, the macros' stated 35 mW included), and the cell
counts come from ``scripts/analysis/cell_census.py``. Layout lp10 is the
release 1.2 layout of runs R21 and R23, before the correction.

=================================  ============  ============  ============
Figure                             lp11          lp10          Release 1.1
=================================  ============  ============  ============
Power, total                       72.11 mW      71.51 mW      105.76 mW
Internal                           22.74 mW      22.52 mW      54.95 mW
Switching                          13.07 mW      12.68 mW      14.50 mW
Leakage                            1.3099 mW     1.3103 mW     1.3113 mW
Clock network                      7.68 mW       7.40 mW       8.35 mW
Sequential                         13.07 mW      13.00 mW      20.09 mW
Combinational                      10.46 mW      10.21 mW      10.88 mW
Macros                             40.90 mW      40.91 mW      66.44 mW
Setup, func, SS                    +36.3 ps      +26.9 ps      +20.2 ps
Setup, func, TT                    +203.5 ps     +209.7 ps     +203.6 ps
Setup, func, FF                    +291.1 ps     +299.3 ps     +294.1 ps
Hold, func, SS                     +14.5 ps      +14.5 ps      +34.6 ps
Hold, func, TT                     +6.8 ps       +10.4 ps      +21.0 ps
Hold, func, FF                     +1.3 ps       +7.8 ps       +9.8 ps
Setup, shift, SS                   +546.8 ps     +546.5 ps     +544.1 ps
Setup, shift, TT                   +673.0 ps     +672.9 ps     +670.8 ps
Setup, shift, FF                   +741.8 ps     +743.9 ps     +740.3 ps
Hold, shift, SS                    +20.6 ps      +10.3 ps      +34.6 ps
Hold, shift, TT                    +13.3 ps      +7.7 ps       +21.0 ps
Hold, shift, FF                    +2.2 ps       +5.5 ps       +9.8 ps
=================================  ============  ============  ============

=====================================  ===============  ===============
Kind                                   lp11             lp10
=====================================  ===============  ===============
Flops (clk_core, clk_noc)              14,952           14,953
Clock gates, buffers and selects       1,492            1,465
Hold buffers and delay cells           3,713            3,967
Repair buffers and remapped logic      8,041            6,574
Port and scan enable buffers, ties     2,820            2,714
Logic                                  34,255           35,467
Standard cells                         65,273           65,140
Area                                   10,854.0 um2     10,821.4 um2
RVT, LVT, SLVT                         59,350, 5,923,   58,216, 6,924,
                                       0 (LVT 9.1%)     0 (LVT 10.6%)
=====================================  ===============  ===============

The correction itself removes one flop and a few gates. The rest of the
difference is a new placement of the same flow: the placer and the repair
steps start from a netlist that differs in a handful of cells, so every
cell moves and the repair buffers fall differently. Power rises by 0.6 mW
(0.8%), the clock network taking 0.28 mW of it, and stays 5.9 mW under the
goal.

=============================================  ============  ============
Project clock check                            lp11          lp10
=============================================  ============  ============
clk_core insertion delay, SS / FF              333.7 /       332.8 /
                                               171.2 ps      167.2 ps
clk_core skew, SS / FF                         57.7 / 35.2   61.8 / 33.1
                                               ps            ps
Regional gate output spread, SS / FF           22.3 / 7.4    25.9 / 9.3
                                               ps            ps
Flops behind a regional gate                   99.0%         99.0%
Worst gate enable setup (SS) / hold (FF)       +51.9 /       +73.0 /
                                               +81.4 ps      +72.1 ps
SLVT cells                                     0             0
Utilization at the floorplan                   51.5%         51.6%
=============================================  ============  ============

Worst paths
-----------

================================================================  ===================  ========
Path                                                              Mode, corner         Slack
================================================================  ===================  ========
u_core.u_table.lane_serve[7][0] to u_core.u_table.state[13][0]    func setup, SS       +36.3 ps
u_core.u_table.owner[5][41] to u_core.u_table.pick[33]            func setup, SS       +37.5 ps
u_core.u_table.owner[8][41] to u_core.u_table.credit[2][1]        func setup, SS       +37.5 ps
noc_desc_data[12] to u_ingress_fifo...input_data[12]              func hold, FF        +1.3 ps
noc_desc_data[20] to u_ingress_fifo...input_data[20]              func hold, FF        +1.8 ps
lane_save_data[558] to u_core.u_save.lane_data[4][46]             shift hold, FF       +2.2 ps
================================================================  ===================  ========

The worst setup paths are now the table's start logic, which the new
``inject_taken`` joins through ``read_start``. The bank decode paths that
led in lp10 are no longer among the three. The worst hold paths come from
input ports with the 0 ps minimum input delay: the NoC descriptor inputs
into the ingress input register (clk_noc) and a lane save input in shift.
Their margin is 1.3 to 2.2 ps, within the port budgets but thinner than
lp10's 5.5 ps. A later layout would give the delay cells and hold repair
at the input ports a larger margin, as run R23 already proposed.

Sign-off
--------

``make signoff LP_SIGNOFF_FLAGS=--record`` ran from a new checkout of
cec3a11 beside the locked limits, on an empty build folder, with the
machine to itself. It rebuilt release 1.0, the release 1.1 ECO and layout
lp11, wrote and checked the release 1.2 views (the LEF equal to release
1.1's in outline, 2,251 signal pins, both supply pins and the
obstructions), and ran the sign-off command on both configurations side
by side on 4 cores each, which took 2 h 13 min (release 1.2) and 2 h 27
min (release 1.1):

::

   SIGNOFF PASS laxfield_ctx-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS laxfield_ctx-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  clocks       13 of 13 items passed, 7991 s
   PASS  constrained  19 of 19 items passed, 7991 s
   PASS  sdc          22 of 22 items passed, 7996 s
   PASS  goals        6 of 6 items passed, 0 s
   power_mw 72.114 (at most 78), cell_area_um2 10854 (at most 11832),
   leakage_power_mw 1.3099 (at most 1.3113), die_area_um2 43811 (at most 43811),
   bench_core_cycles_per_restore 1.25 and bench_core_cycles_per_save 1.25 (at most 1.25)

This is the first run in which the clocks check and the constraint
audits ended on release 1.2. The clocks check gives the register clock
pin slew at TT as 46.2 ps (limit 60) and the port register skew at most
24.0 ps against 50 ps for clk_core at SS. The static IR drop is 1.51% on
VDD and 1.37% on VSS. The record check is not applicable in a
``--record`` run, which wrote the 24 figures of release 1.2 to
``runs/signoff.csv``. Release 1.1's record check compared its 26 figures
with run R16's and passed. The sign-off command's notes are those that
the README lists, the rtl check with 552 of 47,383 compare points on
random cycles, and the DRC check with its default draw of 92 windows.

``make signoff`` then ran ``make lp-checks`` (scan shift through all 16
chains, four-state reset, the project's clock check, Vt mix, utilization,
the M7 reservation, the three-step gated equivalence proof, all
EQUIVALENT, and the patched bench with its thirteen bad inputs),
``make eco-checks`` and the trunk report, and exited 0 after 3 h 10 min.

What was not checked
--------------------

* DRC of the lp11 GDS covers the sign-off check's default draw of 92 of
  the die's 459 windows. ``make lp-drc-seeds`` was not run on it, so the
  coverage of run R23 (254 windows on lp10) does not carry over.
* ``make release`` was not run on lp11.
