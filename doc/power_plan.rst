Laxfield-CTX release 1.2: power and area plan
=============================================

Release 1.2 is the function of release 1.1 with the same pins, pin order,
outline, reserved M7 tracks and supply pins, laid out anew to spend less
power and area. The cluster top takes it in place of release 1.1 with new
timing and power views and nothing else changed. This note gives the
levers that we take, the cause that each one fixes, what we expected from
each and what it costs in timing and in the clock budgets. The figures of
release 1.1 come from run R20, the figures of the layouts from run R21.

Where the power goes
--------------------

Release 1.1 takes 105.8 mW on the workload at 1.0 GHz (typical corner).
The limits add 35.0 mW for the macros whatever they do, so 70.8 mW can
move:

=====================================  =======
Part                                   mW
=====================================  =======
SRAM and register file clock pins      30.2
Flops, clock pins included             20.1
Clock buffers and gates                8.3
Logic, repair and port buffers         10.4
Hold buffers                           0.4
Leakage (1.29 of it in the macros)     1.3
=====================================  =======

Two causes stand out. Every SRAM is clocked in every cycle of its region,
and its Liberty charges 1.345 pJ for each clock edge, while a bank macro
is accessed in about one cycle in five and the parking queue's register
files were not used by the workload at all. And the regional gates are
open in 92 to 100% of the workload's cycles, so below them every register
is clocked every cycle, although half of those clockings come with the
register's own enable low.

Levers taken
------------

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates the macro's clock by the macro's enable through
the clock gate wrapper, and the register file wrapper gates its read and
write clocks by the read and write enables. The macro models do nothing
in a cycle with the enable low, so the function is unchanged. This is an
RTL change, the patch ``eco/macro_clock_gates.patch``, applied after the
release 1.1 patch.

* Expected saving: the 30.2 mW of macro clock pins times the share of
  cycles without an access, about 0.8 for the bank macros (19.6 mW) and
  about 1.0 for the register files (10.6 mW) on this workload, so about
  26 mW. Run R21 measured 25.5 mW.
* Cells: 12 gates.
* Clock budget: the gate stands in the macro's clock path where release
  1.1 had a macro clock buffer. The flow holds the gate's clock pin back
  from the tree builder, hangs it two levels above the nearest register
  leaf and places it beside the macro's clock pin, as it did the buffer,
  and the region balance then brings the macro's clock in line with the
  registers. The gates take the regional gates' cell (ICGx4, LVT), since
  the wrapper's ICGx1 took over 100 ps to drive the 25 fF clock pin.
* Timing: each enable is a gate enable, timed at both corners with no
  exception like the regional gates' enables. The SRAM read and write
  paths are timed again at both corners.
* Test: the gates' test enables follow ``scan_en``, so they are open in
  shift like every other gate.

Register group clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis puts a clock gate (ICGx5, LVT) in place of the hold
multiplexers of each register group that shares an enable, in groups of
4 to 8 bits. Most of the gated bits are the flow table's entries, the
FIFO words, the forwarding buffer entries and the completion queue, whose
enables are high in under 5% of the workload's cycles (run R20).

* Expected saving: about half of the 20.1 mW of flop power is clocked
  with the enable low, and the gated groups are most of that share. Run
  R21 measured 8.9 mW with these gates alone.
* Cells: the enable multiplexers go, about 10,000 logic cells.
* Clock slew: a gate drives its group's flops without a tree, and
  placement spreads a group by its data, so the flow moves each gate to
  the middle of its flops before the tree is built. With groups of at
  most 8 bits no register clock pin is over the kit's 60 ps at TT. A
  tree below each gate was tried and added 60 to 80 ps of insertion.
* Clock budget: the gates are sinks of their region's tree, and the
  flow's region balance walks through them to the registers. The
  insertion delay limit of 350 ps leaves 24 ps over release 1.1's 326.1
  ps. The tree builder reaches the gates at about release 1.1's flop
  latency and holds the region's other flops back to the flops behind
  them, so the gate's whole delay adds to the crossbar region. A small
  gate is therefore the fast one: ICGx5 gave 332.8 ps in run R21, where
  the double-height ICGx8DC gave 349.2 ps and 9 uW of leakage.
* Timing: synthesis leaves a multiplexer where an enable is late. Every
  gate enable is timed at both corners with no exception, and the clock
  check now reads every gate's enable, not only the regional ones.
* Test: the layout flow joins each gate's test enable, which synthesis
  ties low, to ``scan_en`` when it swaps in the scan flops.
* Gated share: a flop behind a register group gate counts as behind its
  regional gate, and the trunk report's walk goes through the gate. A
  gate on the ungated branch does not count.
* Proof: the equivalence check reads each library gate as the enable
  that it stands for.

Hold repair with delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R20 found that the hold buffers are not at the SRAM inputs, as the
floorplan notes assumed, but at the lane save data inputs (3,507 of
4,998). The minimum input delay of 0 ps is a locked limit, and the
``lane_data`` registers sit late in the crossbar tree, so each bit needs
35 to 61 ps at FF, which repair builds from three or four BUFx2. The
kit's delay cells give it in one cell (HB4xp67 adds 43.5 ps at FF for
0.102 um2, where a BUFx2 adds 12 to 15 ps for 0.073 um2). The platform
bars them with its weak cells, so the flow inserts them itself after the
clock tree and before repair, at each register input that an input port
reaches short of hold, and keeps them from repair.

* Expected saving: about 2,000 cells and 200 um2, and a little switching
  power on the lane data paths.
* Timing: the lane inputs keep over 250 ps of setup at SS after the
  delay cells.

SRAM clocks and their hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the SRAM inputs the hold need is the macros' own 50 ps hold time, which
their typical-only Liberty applies unchanged at FF, against a path of one
or two cells after the launching flop. In release 1.1 this took 233 hold
buffers, and the macro clocks arrived up to 14 ps after the mean of their
launching flops. With the SRAM gates hung like the macro buffers, the
flow aims each macro clock 15 ps ahead of the registers. Estimated on
release 1.1's paths, that covers the macros' hold at FF with the repair's
5 ps margin while the bank write data keeps over 30 ps of setup at SS and
the read paths keep over 170 ps of hold.

=====================================  =============  =============
SRAM path (release 1.1, R20)           SS             FF
=====================================  =============  =============
Input setup, worst (bank write data)   +49.3 ps       -
Input hold with its buffers            -              +17.3 ps
Input hold without them (estimate)     +31.4 ps       -3.6 ps
Read data setup, banks                 +519.7 ps      -
Read data hold                         +181.6 ps      +177.7 ps
=====================================  =============  =============

Threshold voltage and size recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard cell leakage is 0.022 mW at the typical corner and 0.246 mW at
SS and 100 C. Moving every LVT cell with 50 ps of slack to RVT would save
at most 0.010 mW at the typical corner, so threshold recovery is worth
nothing for power. It decides the leakage goal, though: the register
group gates are LVT for their delay and add 4 to 9 uW, and leakage may
not exceed release 1.1's. The flow moves LVT logic cells with over 60 ps
of setup slack at global route to RVT, in place, and gives any path that
falls under 30 ps its cells back. In run R21 this moved about 1,500 to
3,600 cells and brought the leakage to 1.3103 mW. The layout tool's own
recovery at global route, with a 20 ps margin, changed no cell, and we
make no size recovery, since the area goal is met without it.

Levers not taken
----------------

* Narrower enables at the lane ports. The ``restore_data`` and
  ``second_data`` registers (2,048 bits) load whenever the head is not
  held, in every cycle of the workload, and the save crossbar's
  ``lane_data`` (1,024 bits) loads every cycle. Loading them only with a
  new beat would save about 4 mW of the 4.7 mW they take, but changes the
  lane interface's registers, which the lane protocol tests would have to
  follow. The goal is met without it.
* The regional gates' enables are high in 92 to 100% of the workload's
  cycles. Narrowing them buys little under sustained load.

Targets of release 1.2
----------------------

Every target of release 1.1 holds for release 1.2 and is measured on its
own database. Release 1.2 adds these:

==================================  ======================  ================
Figure                              Release 1.2 target      Release 1.1 (R20)
==================================  ======================  ================
Power on the workload (typical)     at most 78.0 mW         105.8 mW
Standard cell area                  at most 11,832 um2      11,831.9 um2
Leakage (typical)                   at most 1.3113 mW       1.3113 mW
Routed standard cells               at most 72,000          77,101
Pins, pin order, outline            as release 1.1          -
==================================  ======================  ================

The power target is 10% above the 71.2 mW that the first layout with both
gate levers gave (run R21), which leaves room for the later runs' hold
and recovery changes. Leakage is 98% in the ten macros, whose Liberty
gives 128.9 uW each at every corner, so the leakage target holds only if
the standard cells do not grow.
