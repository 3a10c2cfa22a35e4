R20: where release 1.1 spends its power and area
================================================

Release 1.1 (commit 92c2906, run R18) is measured here before any change
for release 1.2. Every figure comes from its routed ECO database as make
builds it (``build/layout/results/asap7/laxfield_ctx/eco1``), on commit
1c64931 with the analysis scripts of this run, which are listed at the
end.

Power
-----

The sign-off command's power check was run alone on the ECO configuration
(``signoff run signoff/laxfield_ctx_eco1.toml --only power``). It runs the
workload on the routed netlist at 1.0 GHz and reports at the typical
corner:

::

   PASS  power        5 of 5 items passed, 610 s
   figures: power_mw=105.76

=================  =========  ================================================
Component          mW         Note
=================  =========  ================================================
Total              105.76
Macros             66.44      35.0 stated per macro at full rate, 30.2 from
                              their Liberty clock pins, 1.29 leakage
Sequential         20.09      flops, clock pins included
Clock network      8.35       clock buffers and gates
Combinational      10.88
Leakage            1.31       1.289 of it in the ten macros
Internal           54.95
Switching          14.50
=================  =========  ================================================

The 35 mW that the limits state for the macros is added whatever the
macros do, so the 71 mW that can move are 30.2 mW of macro clock pins and
39.3 mW of standard cells. The macros' Liberty charges 1.345 pJ for each
edge at the clock pin, and the SRAMs were clocked every cycle of their
region, so each 256x128 macro took 2.45 mW and each 128x64 register file,
with two clock pins, 5.28 mW, although a bank macro is accessed in about
one cycle in five and the parking queue was not used by the workload.

Joined with the unit map below, the check's instance table (70.76 mW of
cells and macros without the stated figures) gives by unit: banks 29.3 mW
(macros included), parking queue 11.6, flow table 10.2, lane ports 8.3,
save crossbar 2.8, ingress FIFO 2.6, egress FIFO 2.0, forwarding buffer
2.0, the rest under 1 mW each. By kind: macros 31.4, flops 20.1, clock
buffers 8.3, logic 5.5, repair buffers 3.9, port buffers 0.9, hold
buffers 0.4.

Register enables
----------------

``scripts/analysis/enable_duty.py`` elaborates the release 1.1 RTL with
Yosys so that every register with an enable becomes an enabled flop, puts
a sampling flop on each enable, and runs the testbench's workload with
that netlist in place of the RTL in Verilator. The netlist run prints the
same workload line as the RTL run (10,000 restores and 10,003 saves in
12,501 cycles). Only the measured window of the workload counts (923 to
13,424 ns, 12,501 clk_core and 10,001 clk_noc cycles).

==============================  ============  ===========
Enable high in the window       Bits          Groups
==============================  ============  ===========
under 5%                        5,022         630
5 to 20%                        2,042         100
20 to 50%                       823           15
over 50%                        2,304         30
no enable                       4,762         -
==============================  ============  ===========

The crossbar region's gate was open in 100% of the window and the bank
gates in 92.1 to 92.5%, so the regional gates save almost nothing under a
sustained load. Half of all flop clockings (7,541 of 14,749 flops clocked
a cycle) come while the register's own enable is low. The largest groups
are the flow table's owner and ticket words (1,728 bits, enable 2.2%), its
queue heads (1,512 bits, 0%), the egress FIFO words (1,024 bits, 5.0%),
the ingress FIFO words (1,024 bits on clk_noc, 6.2%) and the forwarding
buffer entries (524 bits, 20%).

Two groups do not fit the pattern. The lane ports' ``restore_data`` and
``second_data`` (2,048 bits) have an enable, ``!hold_head``, that is high
in 100% of cycles, and the save crossbar's ``lane_data`` (1,024 bits) has
none and loads every cycle. Together they took 4.7 mW of flop power in
the first release 1.2 layout (run R21).

Cells
-----

``scripts/analysis/cell_census.py`` reads the routed DEF and SPEF in one
session for SS and one for TT, sorts every instance by kind and by unit,
and writes ``unit_map.tsv``. The routed standard cells are 77,101, the
README's figure.

=====================================  =======  ==========
Kind                                   Cells    Area (um2)
=====================================  =======  ==========
Flops (clk_core, clk_noc)              14,953   5,453.0
Clock gates, buffers and selects       518      131.9
Hold buffers (synchronizer ones too)   5,046    462.1
Repair buffers and remapped logic      7,839    687.7
Port and scan enable buffers, ties     2,760    231.1
Logic                                  45,985   4,866.2
Standard cells                         77,101   11,831.9
=====================================  =======  ==========

The flow table holds 29,314 of the cells, the save crossbar 6,998, the
ingress FIFO 4,818 and the parking queue 4,040.

Hold buffers
------------

The bank note budgeted five BUFx2 for each SRAM input net, and run R6
expected most hold buffers there. The routed database shows otherwise.
The census traces each cell named ``hold`` back through buffers to the
start of its path:

=========================  ======
Path starts at             Buffers
=========================  ======
port ``lane_save_data``    3,507
a flop                     1,245
port ``noc_desc_data``     113
logic                      103
port ``scan_in``           18
port ``lane_save_valid``   12
=========================  ======

Only 30 of the 4,998 reach an SRAM or register file pin. The lane save
inputs have a minimum input delay of 0 ps from the mean clock arrival (a
locked limit), and the ``lane_data`` registers at the north edge are
among the late sinks of the crossbar tree, so nearly every one of the
1,024 data bits gets a chain of three or four BUFx2.

SRAM input timing
-----------------

``scripts/analysis/sram_hold.tcl`` times the SRAM input and read paths
of release 1.1 at SS and FF, each corner in a session of its own. Its
figures are in the plan of release 1.2, section on the SRAM clocks.

Threshold voltage and leakage
-----------------------------

The standard cells are 67,402 RVT, 9,699 LVT (12.6%) and no SLVT. All 509
clock buffers are LVT, as the clock tree notes require. By worst setup
slack at SS, 8,099 of the 9,183 LVT cells off the clock network have at
least 50 ps and 2,255 at least 100 ps.

==================  =============  ==========  =============
Corner              Cells (mW)     LVT part    Macros (mW)
==================  =============  ==========  =============
SS, 0.63 V, 100 C   0.246          51.8%       1.289
TT, 0.70 V, 25 C    0.022          59.9%       1.289
==================  =============  ==========  =============

Moving every LVT cell with 50 ps of slack to RVT would save at most
0.095 mW at SS and 0.010 mW at TT (Liberty values, without timing the
swap). The macros have a typical view only, so their leakage is the same
at every corner and is an estimate.

Not measured
------------

Shift-mode power, glitch power (the power check notes that its activity
comes from a run without cell delays) and the leakage of fill, decap and
tap cells, whose masters have no Liberty view, were not measured.

Scripts
-------

``make analysis`` runs the three scripts into ``build/analysis``:
``scripts/analysis/cell_census.py`` (cells, units, Vt, slack, leakage),
``scripts/analysis/enable_duty.py`` (register enables on the workload) and
``scripts/analysis/sram_hold.tcl`` (SRAM input and read timing). The power
figures come from the sign-off command, ``make analysis-power``.
