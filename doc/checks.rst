Laxfield-CTX project checks
===========================

The sign-off command judges timing, the electrical limits, the layout
rules and the testbench. A few targets of the statement of work lie
outside it: the scan chains, the state of the handshake outputs after a
reset, the clock tree's own limits, the Vt mix and the reservation of M7.
We check these with short scripts of our own on the routed database in
``build/layout``. Each prints one PASS or FAIL line per figure and exits
non-zero on a miss. A check that cannot run, or that ends without a
verdict, fails.

=====================  ==================================  ======================================================
Target                 Limit                               Script
=====================  ==================================  ======================================================
Scan shift             every chain shifts a pattern        ``scripts/scan_chains.py``,
                       exactly its length                  ``tests/scan/scan_shift_tb.sv``
Reset                  no unknown handshake output         ``tests/reset/reset_tb.sv``
Clock tree             insertion 350 ps, skew 80 ps        ``scripts/check_clocks.tcl``
Regional gates         outputs within 30 ps                ``scripts/check_clocks.tcl``
Gated flops            at least 85% of clk_core flops      ``scripts/check_clocks.tcl``
Gate enables           met at SS and FF, no exception      ``scripts/check_clocks.tcl``
Vt mix                 SLVT at most 35% of cells           ``scripts/check_cells.tcl``
Utilization            53% at the floorplan                ``scripts/check_cells.tcl``
M7 reservation         every third track free              ``flow/route_check.tcl``
=====================  ==================================  ======================================================

``make checks`` runs all five checks and ``make checks-cases`` runs each on
a spoiled copy of its input, where it must fail. Both are defined in
``scripts/checks.mk``, take the simulator's commands from the tool include
in ``tools/``, and write to ``build/checks``.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the routed netlist from
``scan_in[i]`` to ``scan_out[i]``, through any buffers and inverters that
the repair put between two flops. It fails when a chain branches or breaks,
when a scan flop is on no chain, and when a chain length differs from the
stitch report in the placement log. It hands the lengths and the polarity
of each chain to the testbench.

The testbench runs the routed netlist in shift mode (``test_mode`` and
``scan_en`` high) with clk_scan at 100 MHz and clk_core and clk_noc held
low. The bench drives all 16 scan inputs with 64 shifts of the usual
``0011`` flush pattern and then with random bits, for the longest chain
plus 128 shifts. A chain passes when every bit that leaves ``scan_out[i]`` is the
bit sent ``length - 1`` shifts earlier, inverted when the chain has an odd
number of inversions. The ASAP7 scan flop has only QN, so every chain of
the current netlist inverts. An off-by-one length fails about half of the
compared bits.

The kit's cell models have no delay once their timing blocks are dropped,
and flops behind clock trees of different depth then race. The model
builder ``scripts/cell_models.py`` therefore gives every flop output a
clock-to-Q delay of 10 ps, and writes each model once for every Vt flavor
that a netlist can use. The SRAMs run on the project's own models.

Four-state reset
----------------

The testbench samples the handshake outputs (``lane_restore_valid``,
``lane_save_ready``, ``noc_desc_ready`` and ``noc_cpl_valid``) at every
falling edge of their own clock. Sampling starts 8 edges after the reset
is asserted, which covers the two-flop synchronizer, and ends 200 clk_core
cycles after the traffic below. Any X or Z fails. The run also fails when
``noc_desc_ready`` does not rise within 800 clk_noc cycles of the release
or when no reset completion is sent. That keeps a block that stays in reset
from passing.

After the reset, the bench sends 16 first packets to all eight lanes and
all four banks, so that every regional gate opens at least once, with
every ``lane_restore_ready`` high.

The bench is run four times:

* RTL from power-up: all state X, both resets asserted with the clocks
  running, the NoC reset released 8 clk_noc cycles after the core reset.
* RTL from a random start: the simulator starts the whole block, SRAM
  words included, from random two-state values, and only the core reset is
  asserted. The block's own assertions are off in this run, because they
  fire on the random state before the reset.
* Routed netlist from power-up, as the first run.
* Routed netlist after a scan load: 975 shifts of random data fill every
  chain, the block returns to functional mode, and only the core reset is
  asserted. The SRAMs stay X, and the flops of closed regions hold random
  values, as after a tester's pattern. This is the failing case of DR-5 in
  the design review.

Clock tree and trunk report
---------------------------

``scripts/check_clocks.tcl`` reads the routed DEF, the Liberty of all
three Vt flavors at one corner with the macros' typical views, the
functional constraints and the final extraction, with propagated clocks.
Each corner runs in a session of its own, SS first, because with both
corners loaded the FF arrivals read 3 to 10 ps early (design review
P6-14). The FF session reads the figures that the SS session saved, and
both must pass. The check reuses the flow's own arrival procedures
(``flow/clock_figures.tcl``), so its figures are the late arrivals at SS
and the early ones at FF, as in the flow's reports. The FF session writes
the trunk report of both corners to ``build/checks/trunk_report.txt``.

* Sinks are every register and macro clock pin of clk_core, the clock
  gates aside. Insertion delay is the latest arrival and skew the spread of
  arrivals, at each corner.
* A regional gate is an integrated clock gate whose output carries clk_core.
  There must be exactly five, and the spread of their output arrivals is
  checked at each corner.
* A flop is behind a gate when the walk up its clock net through buffers
  and inverters reaches a gate output first.
* Each gate's ENA pin is timed for setup and hold at both corners. It must
  have a timed path, a positive slack, and a capture edge one period later
  for setup and at the same edge for hold. A false path or a multicycle
  path on an enable fails the check.

Vt mix and utilization
----------------------

``scripts/check_cells.tcl`` counts the cells of the routed DEF by Vt flavor,
with fill, tap and decap cells left out. Utilization is counted as the flow
counts it, cells and macros over the core. The target of 53% applies at
the floorplan, so the check reads the floorplan DEF of the same run and
holds it to 53% with the floorplan check's tolerance of 2 points. It also
checks that the routed core is the floorplan's. The routed utilization,
with the taps, the clock tree and the repair buffers, has no target and is
only reported.

M7 reservation
--------------

The flow's route check (``flow/route_check.tcl``) serves unchanged. It
checks that every reserved track (x = 0.016 + 0.192 k um) is blocked, that
no signal or clock shape touches one, that nothing is routed above M7, that
no clock net has M7 wire, and that the trunk runs on M5.

Results
-------

The figures come from the routed database in ``build/layout`` built from
commit 0841055, with the final extraction. The macros have typical-only
views, so the arrivals at their clock pins, which set the insertion delay
at both corners, are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - clk_core insertion delay
     - 350 ps
     - 326.1 ps
     - 164.7 ps
   * - clk_core skew
     - 80 ps
     - 37.5 ps
     - 26.6 ps
   * - Spread of the five gate outputs
     - 30 ps
     - 2.9 ps
     - 2.3 ps
   * - Gate outputs, earliest to latest
     -
     - 124.9 to 127.8 ps
     - 56.5 to 58.8 ps
   * - Worst gate enable setup slack
     - met
     - 353.5 ps
     - 636.0 ps
   * - Worst gate enable hold slack
     - met
     - 290.9 ps
     - 148.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
   * - clk_core flops behind a regional gate
     - 85%
     - 99.0% (13,533 of 13,674)
   * - SLVT cells
     - 35%
     - 0.0% (0 of 77,097)
   * - Utilization at the floorplan
     - 53% +-2
     - 53.5%
   * - Utilization of the routed design
     -
     - 56.8%
   * - Reserved M7 tracks blocked
     - all
     - 1,372 of 1,372
   * - Shapes on reserved M7 tracks
     - none
     - 0 of 30,063 M7 shapes

Every figure with a limit passes. The sinks are 13,674 flops and 10 macro
clock pins, and the latest at both corners is the clock pin of the second
macro of bank 1. Every enable path is captured one period later for setup
and at the same edge for hold. The routed design has 67,398 RVT and 9,699
LVT cells, and the trunk runs on 83.2 um of M5.

======================================  =================================================
Run                                     Result
======================================  =================================================
Chains traced                           14 chains of 975 flops (clk_core) and 2 of 627
                                        (clk_noc), all 14,904 scan flops, as stitched
Shift flush                             all 16 pass, inverted, 129 bits compared on the
                                        clk_core chains and 477 on the clk_noc chains
Reset, RTL from power-up                pass, reset completion sent, 16 restores
Reset, RTL from a random start          pass, 16 restores
Reset, netlist from power-up            pass, 16 restores
Reset, netlist after a scan load        pass, 16 restores
======================================  =================================================

Bad inputs
----------

Each case in ``tests/cases`` spoils one input, and ``make checks-cases``
passes only when the check fails on it. The lines below are the first
FAIL line of each run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Spoiled input
     - First FAIL line
   * - ``scan_chain_crossed.py``
     - one flop of chain 8 shifts from ``scan_in[3]``
     - trace: ``scan_chain_3: 2 successors after 0 flops``,
       shift: ``scan_shift_8: 65 of 129 bits wrong, first at shift 975``
   * - ``reset_output_without_reset.py``
     - the ``lane_save_ready[0]`` flop toggles from its own output and has
       no reset
     - ``reset_powerup_known: 2435 unknown samples``
   * - ``clocks_flop_on_clock_port.tcl``
     - one lane port flop clocked straight from the clk_core pin
     - ``skew_slow: 2.7 to 326.1 ps, skew 323.4 ps``
   * - ``clocks_crossbar_gate_bypassed.tcl``
     - the crossbar region's tree hung on its gate's clock input
     - ``gated_share: 2672 of 13674 clk_core flops behind a regional gate,
       19.5%``
   * - ``clocks_enable_multicycle.sdc``
     - a two-cycle setup path to the crossbar gate's enable
     - ``enable_timing: 2 problems, first u_xbar_gate.u_icg/ENA max path at
       slow is captured at 2000.00 ps``
   * - ``cells_slvt_swap.tcl``
     - two cells in five swapped to SLVT
     - ``vt_slvt: SLVT 30840 of 77097 cells, 40.0%``
   * - ``reservation_wire_on_track.tcl``
     - a 10 um M7 wire on the tenth reserved track
     - ``reserved_free: 1 on reserved tracks``

What the checks leave out
-------------------------

* The scan run covers shift only, in zero delay. Capture, shift timing and
  the scan enable tree's timing are left to the shift-mode constraints and
  the sign-off command. The chain trace follows buffers and inverters and
  no other cell.
* The random start of the RTL makes every bit known, so that run shows only
  that the core reset reaches every control flop from any state. Unknown
  values from the SRAMs are covered by the netlist run after a scan load.
  Each random run uses one seed (11 for the RTL). The simulator marks its
  random start as a trial feature.
* The reset runs have no saves and no register accesses after the reset,
  and check no function, which the top-level testbench covers.
* One extraction serves both corners, as in the flow's final stage. The
  clock check times rising edges only, and clk_noc has no limit of its own
  in the targets, so it is not checked.
* The planned cell count is not a check here. The routed design holds
  77,097 cells, fill, tap and decap aside, against the 50,000 of the plan.
