R13: bench figures renewed at the release candidate
===================================================

The figures in ``runs/signoff.csv`` came from the testbench of commit
c272bb6 (run R12). The ``core_reset`` run gained a sweep of a second core
reset afterwards (commit 7af3be9), which could have moved a bench figure,
and the release run compares every main figure with the file. The sign-off
command's bench check was therefore run alone with ``--record`` on commit
c29ad6e, in its own output folder:

::

   signoff run signoff/laxfield_ctx.toml --only bench --record --out build/signoff/bench-rec

   PASS  bench        17 of 17 items passed, 152 s
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   figures: bench_core_cycles_per_restore=1.25 bench_core_cycles_per_save=1.25
     bench_window_start_ns=923 bench_window_end_ns=13424 bench_cycles=13688
     bench_restore_accept_latency_max=11.11 bench_forward_latency_max=5
     bench_save_accept_max=3 bench_burst_save_stalls=0
     bench_lane_stall_core_cycles_per_restore=1.25 bench_table_entries=36
   SIGNOFF PARTIAL laxfield_ctx (not signed off): 1 passed; not applicable: record; ...

The 11 figures it wrote equal those of R12 to the last digit, so
``runs/signoff.csv`` did not change. Each bench run is a simulation of its
own, and the sweep lengthened only the ``core_reset`` run. Only the bench
check ran; every other check was left out.
