R18: release 1.1 from a new checkout
====================================

The repository at commit 92c2906 was cloned into an empty folder beside
the locked copy of the limits and built as the README says, with an empty
home folder:

::

   make release

The one command synthesized the release 1.0 RTL, built its routed level,
ran the ECO stage on that database and the synthesis of the patched RTL,
wrote and checked the release 1.1 hand-off views, ran the sign-off
command on the ECO configuration with ``--release`` on 4 cores into
``build/signoff/release``, then the project's checks on the ECO database
(with its equivalence proof and the patched bench) and the trunk report.
It exited 0 after 4 h 8 min. The sign-off command took 3 h 37 min of
that, most of it in the two audit sessions; six cores ran the DRC draws
of run R17 beside it.

::

   signoff run signoff/laxfield_ctx_eco1.toml -j 4 --release --out build/signoff/release

   PASS  lock size placement structure grid design frozen lvs equiv
   PASS  crossings macros power rtl bench coverage electrical parasitics
   PASS  slack corners routing ir gatesim drc mutants exceptions clocks
   PASS  constrained sdc goals record
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  frozen       7 of 7 items passed, 402 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS laxfield_ctx-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first four lines gather the one-line results of the report in the
order the command printed them; the rest are its lines as printed.
``report.json`` gives ``"release": true`` and no check left out. The lock
check passed (2 of 2 items). The record check compared the 24 figures
that run R16 wrote to ``runs/signoff.csv`` under ``laxfield_ctx-eco1``,
and each measured figure equals the recorded one; its two other items
found no figure missing from the file and none in the file left
unmeasured.

The ECO's frozen figures and goals are those of runs R15 and R16:

==================  ======  =====
Figure              Value   Goal
==================  ======  =====
cells_added         7       8
cells_removed       3       3
cells_resized       0       -
cells_moved         0       0
nets_rerouted       24      26
==================  ======  =====

Ports, pins, pin order, outline, placement and clock tree show no change
beyond the three placement and one clock tree entries that the
configuration lists.

=====================================  ============  ============  ============
Figure                                 Limit         R16           R18
=====================================  ============  ============  ============
Setup slack, worst (func, SS)          0             +20.2 ps      +20.2 ps
Setup slack, shift at SS               0             +544.1 ps     +544.1 ps
Hold slack, worst (FF)                 0             +9.8 ps       +9.8 ps
Port registers from mean arrival       30 ps         12.9 ps       12.9 ps
Clock pin slew at TT                   60 ps         34.0 ps       34.0 ps
Static IR drop, VDD and VSS            3%            1.91%, 1.75%  1.91%, 1.75%
Power, workload run (estimate)         -             105.8 mW      105.8 mW
Router violations, opens, shorts       0             0             0
Mutants caught, all and control        85%, 70%      28/30, 20/20  28/30, 20/20
Crossings with an entry                all           3,096         3,096
Placed cells                           -             77,101        77,101
Die area (goal)                        43,811 um2    43,811 um2    43,811 um2
=====================================  ============  ============  ============

The port register figure is the largest over the corners of clk_core at
SS (0.012881 ns, limit 0.05 ns in the sign-off command and 30 ps in the
specification); the record check does not hold it. The routed DEF and
netlist of both databases equal, byte for byte, those of an earlier build
of the same layout scripts on this machine, so the layout repeated
exactly. The GDS files were compared only by checksum, which differs; the
sign-off command's drc and lvs checks held this run's GDS to its own
database. The power and IR figures rest on the typical-only SRAM views
and are estimates.

Setup and hold slack by mode and corner equal run R16's for release 1.1
to the tenth of a picosecond (func SS +20.2 ps setup, FF +9.8 ps hold;
shift SS +544.1 ps setup), so the three worst setup and hold paths of
release 1.0 and release 1.1 that run R16's record lists under Worst
paths, with what would be tried next on each, stand for this release.

What the sign-off command noted about its own coverage is as in run R16
and the README's list: DRC on 92 of the die's 459 windows with 49,755
markers in the 14 rules that stock blocks break too, LVS without device
extraction, 552 of 47,374 compare points of the rtl check on 20,000
random cycles, equivalence and the rtl check in functional mode only, the
shift mode not searched for crossings, and one set of RC rules for both
corners. The README says what covers each of them. Run R19 later ran the
DRC check on further windows of this run's GDS.

The hand-off views and their check, before the sign-off command:

::

   PASS files: 13 of 13 views present
   PASS lef_pins: 2251 signal pins for 2251 ports
   PASS lef_m7_cover: 1372 full-height M7 obstructions leave 1372 openings for 1372 reserved tracks, design rule width 0.032
   PASS timing_func_ss: 76 port paths, view minus block at most -0.67 ps (scan_out[0] max) against 2.0 ps
   PASS timing_func_ff: 76 port paths, view minus block at most -0.49 ps (scan_out[0] max) against 2.0 ps
   PASS timing_shift_ss: 68 port paths, view minus block at most -0.81 ps (scan_out[0] max) against 2.0 ps
   PASS timing_shift_ff: 68 port paths, view minus block at most -0.38 ps (lane_restore_data[0] max) against 2.0 ps

The project's checks on the ECO database and the trunk report after it:

::

   PASS scan_shift_11: 129 bits out after 976 shifts, as sent
   PASS scan_shift_14: 478 bits out after 627 shifts, inverted
   PASS netlist_scan_alive: reset completion sent, 16 descriptors accepted, 16 restores
   PASS insertion_slow: latest of 13685 sinks (13675 flops, 10 macro pins) 326.1 ps (limit 350)
   PASS skew_slow: 288.6 to 326.1 ps, skew 37.5 ps (limit 80)
   PASS skew_fast: 138.0 to 164.7 ps, skew 26.6 ps (limit 80)
   PASS gated_share: 13533 of 13675 clk_core flops behind a regional gate, 99.0% (limit 85%)
   PASS enable_timing: worst setup 353.7 ps (slow), worst hold 148.9 ps (fast), single cycle
   PASS vt_slvt: SLVT 0 of 77101 cells, 0.0% (limit 35%)
   PASS trunk_layers: trunk clk_core_trunk10955: M5 83.2 um, M4 1.4 um, M3 0.2 um, M2 0.1 um, M1 0.0 um

All 16 scan chains shifted (chain 11, which holds the new register, by
one bit more), the six four-state reset starts, three on the RTL and
three on the netlist, each kept the handshake outputs known and came
alive, the equivalence proof found the ECO netlist equivalent to
the patched RTL, and the patched bench passed its twelve runs in each
simulator with ``FIGURE reset_flush_missed 0``, while its twelve bad
inputs failed as required (the two ECO cases among them with three core
resets left without a NoC flush).

Commit 92c2906 is the release commit of 1.1 and carries the tag v1.1.
The commits after it add this record and change documents only.
