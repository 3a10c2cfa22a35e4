R14: release run from a new checkout
====================================

The repository at commit 8af7e67 was cloned into an empty folder beside
the locked copy of the limits and built as the README says, with ``make
release`` and an empty home folder. The one command synthesized the RTL,
built the routed level, wrote and checked the hand-off views, ran the
whole sign-off command with ``--release`` on 4 cores into
``build/signoff/release``, then the project's own checks and the trunk
report, and exited 0 after 3 h 33 min. The sign-off command took 3 h 9 min,
most of it in the two audit sessions:

::

   signoff run signoff/laxfield_ctx.toml -j 4 --release --out build/signoff/release

   PASS  lock size structure design placement grid crossings equiv lvs
   PASS  parasitics electrical slack corners bench macros coverage power rtl
   PASS  routing ir gatesim drc mutants exceptions clocks constrained sdc
   PASS  goals record
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS laxfield_ctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and no check left out. The lock
check passed here (it was not applicable in run R12, whose clone had no
locked copy beside it), and the record check compared all 24 figures of
``runs/signoff.csv``: each measured figure equals the recorded one.

=====================================  ============  ============  ============
Figure                                 Limit         R12           R14
=====================================  ============  ============  ============
Setup slack, worst (func, SS)          0             +20.2 ps      +20.2 ps
Setup slack, shift at SS               0             +540.5 ps     +540.5 ps
Hold slack, worst (FF)                 0             +9.8 ps       +9.8 ps
Port registers from mean arrival       30 ps         13.0 ps       12.9 ps
Clock pin slew at TT                   60 ps         34.0 ps       34.0 ps
Static IR drop, VDD and VSS            3%            1.91%         1.91%, 1.75%
Power, workload run (estimate)         -             105.8 mW      105.8 mW
Router violations, opens, shorts       0             0             0
Mutants caught, all and control        85%, 70%      28/30, 20/20  28/30, 20/20
Crossings with an entry                all           3,096         3,096
Die area (goal)                        43,811 um2    43,811 um2    43,811 um2
=====================================  ============  ============  ============

The port register figure is the largest over the corners of clk_core at
SS (0.012884 ns, limit 0.05 ns in the sign-off command and 30 ps in the
specification); R12's 13.0 ps is the same figure rounded. The power and IR
figures rest on the typical-only SRAM views and are estimates.

The hand-off views and their check, before the sign-off command:

::

   PASS files: 13 of 13 views present
   PASS lef_pins: 2251 signal pins for 2251 ports
   PASS lef_m7_cover: 1372 full-height M7 obstructions leave 1372 openings for 1372 reserved tracks, design rule width 0.032
   PASS timing_func_ss: 76 port paths, view minus block at most -0.67 ps (scan_out[0] max) against 2.0 ps
   PASS timing_shift_ss: 68 port paths, view minus block at most -0.81 ps (scan_out[0] max) against 2.0 ps

The project's checks and the trunk report after it:

::

   PASS scan_shift_0 .. scan_shift_13: 129 bits out after 975 shifts, inverted
   PASS scan_shift_14, scan_shift_15: 477 bits out after 627 shifts, inverted
   PASS netlist_powerup_known: handshake outputs known in 506 clk_core and 403 clk_noc samples
   PASS gate_spread_slow: gate output arrivals 124.9 to 127.8 ps, spread 2.9 ps (limit 30)
   PASS insertion_slow: latest of 13684 sinks (13674 flops, 10 macro pins) 326.1 ps (limit 350)
   PASS skew_slow: 288.6 to 326.1 ps, skew 37.5 ps (limit 80)
   PASS skew_fast: 138.0 to 164.7 ps, skew 26.6 ps (limit 80)
   PASS gated_share: 13533 of 13674 clk_core flops behind a regional gate, 99.0% (limit 85%)
   PASS enable_timing: worst setup 353.5 ps (slow), worst hold 148.9 ps (fast), single cycle
   PASS vt_slvt: SLVT 0 of 77097 cells, 0.0% (limit 35%)
   PASS trunk_layers: trunk clk_core_trunk10955: M5 83.2 um, M4 1.4 um, M3 0.2 um, M2 0.1 um, M1 0.0 um

Commit 8af7e67 is the release commit and carries the tag v1.0. The
commits after it add this record and change documents only. The CI
command passed on a clean clone of 8af7e67 ("ci: 6 passed, 0 failed",
19 min). ``make bench``, whose probes give the restore and forward
latencies, is not part of ``make release``; it was run on its own in the
same clone afterwards:

::

   bench simulator: 12 passed, 0 failed, 14.79 s
   bench simulator cases: 9 passed, 0 failed
   bench verilator: 12 passed, 0 failed, 3.21 s
   FIGURE restore_latency_max 7    (largest over the runs)
   FIGURE forward_latency_max 5    (largest over the runs)
