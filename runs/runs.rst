Runs
====

Each run that decided something has a record below the table. Slack is
the worst setup slack at the SS corner with 5% derates, from the stage
named, and hold is at FF. Three areas are kept apart. Cell area is the
standard-cell area after synthesis, design area is the cell and macro area
that the placer reports, and die area is the outline. A dash means the
stage does not give the figure.

=====  =======  ================  ================  ========  ========  ========  =====  ===============  =================  ==============  =============================================
Run    Commit   Stage reached     WNS core / noc    TNS core  Hold      Overflow  DRC    Cell area (um2)  Design area (um2)  Die area (um2)  Decided
=====  =======  ================  ================  ========  ========  ========  =====  ===============  =================  ==============  =============================================
R1     8e410b3  synthesis x 3     met by estimate   -         -         -         -      20,920           -                  -               FWD_DEPTH 4; no depth near 50,000 cells
R2     0524183  global placement  -41.6 / +144.8    -107.9    -         0.099     -      -                -                  -               floorplan and pins work; save path first
R3     0524183  early sign-off    -                 -         -         -         -      -                -                  -               kit-cell clock select, port entries
R4     13b8831  global placement  -36.8 / +183.1    -75.9     -         0.099     -      -                23,101             -               placed within 5% of each period
R5     bf54a80  global placement  -0.9 / +180.4     -0.9      -         0.100     -      -                23,101             -               CI chain passes from a clean checkout
R6     0841055  GDS               +13.8 / +156.6    0         +10.2 FF  0 (full)  0      -                -                  43,810          routed level; first sign-off input
R7     0841055  whole sign-off    +20.2 (sign-off)  0         +9.8 FF   -         0      -                -                  43,810          23 pass; crossings, audit time-out, record
R8     2d47aad  GDS               +13.8 / +156.6    0         +10.2 FF  0 (full)  0      -                -                  43,811          frozen outline reproduces R6 exactly
R9     dfd9d05  audit sessions    -                 -         -         -         -      -                -                  -               audit takes 2 h 50 min a mode; patience 4
R10    01ebda9  crossings only    -                 -         -         -         -      -                -                  -               every crossing has an entry as built
R11    7af3be9  testbench         -                 -         -         -         -      -                -                  -               bounds 7 and 5 cycles; 28 of 30 mutants
R12    c272bb6  whole sign-off    +20.2 (sign-off)  0         +9.8 FF   0 (full)  0      -                -                  43,811          SIGNOFF PASS from a new checkout, recorded
R13    c29ad6e  bench check only  -                 -         -         -         -      -                -                  -               bench figures unchanged after the reset sweep
R14    8af7e67  release run       +20.2 (sign-off)  0         +9.8 FF   0 (full)  0      -                -                  43,811          SIGNOFF PASS under --release; tagged v1.0
R15    f63f9e3  ECO stage         -                 -         -         -         0      -                -                  43,811          7 cells added, 3 removed; equivalent
R16    f63f9e3  sign-off x 2      +20.2 (sign-off)  0         +9.8 FF   0 (full)  0      -                -                  43,811          SIGNOFF PASS for 1.0 and 1.1, recorded
R17    f63f9e3  DRC seeds         -                 -         -         -         0      -                -                  -               284 of 459 windows checked in 11 draws
R18    92c2906  release run       +20.2 (sign-off)  0         +9.8 FF   0 (full)  0      -                -                  43,811          1.1: SIGNOFF PASS under --release; tag v1.1
R19    23ae99b  DRC seeds         -                 -         -         -         0      -                -                  -               429 of 459 windows checked; 241 draws screened
R20    b551311  analysis          -                 -         -         -         -      -                -                  43,811          where 1.1's power goes: SRAM clocks, flop clocks
R21    eaa8e68  GDS x 17          +17.7 / +90.4     0         +7.9 FF   0 (full)  0      -                -                  43,811          SRAM and group clock gates, delay cells, 1.1 pins
R22    55aba67  DRC seeds         -                 -         -         -         0      -                -                  -               435 of 459 windows; wiring of the 24 unreached
R23    55aba67  sign-off x 2      +26.9 (sign-off)  0         +5.5 FF   0 (full)  0      -                -                  43,811          1.2 and 1.1 runs killed for memory; 1.2 checks run pass
R24    cec3a11  sign-off x 2      +36.3 (sign-off)  0         +1.3 FF   0 (full)  0      10,854           -                  43,811          ECC_INJECT patch laid out (lp11); both pass
=====  =======  ================  ================  ========  ========  ========  =====  ===============  =================  ==============  =============================================

Records: ``r1_synthesis.rst``, ``r2_first_placement.rst``,
``r3_early_signoff.rst``, ``r4_placement.rst``, ``r5_clean_checkout.rst``,
``r6_first_route.rst``, ``r7_first_signoff.rst``, ``r8_frozen_outline.rst``,
``r9_timing_audit.rst``, ``r10_crossings.rst``, ``r11_testbench.rst``,
``r12_signoff_pass.rst``, ``r13_bench_record.rst``, ``r14_release.rst``,
``r15_eco1.rst``, ``r16_signoff_eco1.rst``, ``r17_drc_windows.rst``,
``r18_release_eco1.rst``, ``r19_drc_draws.rst``, ``r20_power_analysis.rst``,
``r21_lp_layouts.rst``, ``r22_drc_wiring.rst``, ``r23_signoff_lp.rst``,
``r24_inject_clear.rst``.
