R16: both releases signed off from a new checkout
=================================================

The repository at commit f63f9e3 was cloned into an empty folder beside
the locked copy of the limits and built as the README says, with an empty
home folder:

::

   make signoff ECO_SIGNOFF_FLAGS=--record

The one command built the release 1.0 level, ran the ECO stage and the
synthesis of the patched RTL, wrote and checked the release 1.1 hand-off
views, ran the sign-off command on both configurations side by side on 4
cores each, then the project's own checks on both databases and the trunk
report. It exited 0 after 3 h 34 min. The two sign-off runs took 3 h 7 min
side by side, most of it in their four audit sessions, with the DRC runs
of R17 beside them.

::

   signoff run signoff/laxfield_ctx.toml -j 4 --out build/signoff/laxfield_ctx
   SIGNOFF PASS laxfield_ctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/laxfield_ctx_eco1.toml -j 4 --record --out build/signoff/laxfield_ctx-eco1
   PASS  frozen       7 of 7 items passed, 474 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS laxfield_ctx-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.0 run compared its figures with ``runs/signoff.csv`` (record,
26 of 26 items). The ECO run wrote its 24 figures there, under the name
``laxfield_ctx-eco1``. Its record check is therefore not applicable in this
run, and the release run, which compares them, has not been made.

The ECO
-------

The frozen figures of the ECO configuration against the release 1.0 DEF,
with the goals that the configuration sets:

==================  ======  =====  =============================================
Figure              Value   Goal   Content
==================  ======  =====  =============================================
cells_added         7       8      flush_pending and six gates
cells_removed       3       3      the gates of the old request next state
cells_resized       0       -
cells_moved         0       0
nets_rerouted       24      26     7 new, 3 removed, 13 with pins changed, and
                                   one neighbour that the router moved
==================  ======  =====  =============================================

Ports, pins, pin order, outline, placement (but the three removed gates)
and clock tree (but the new register) are unchanged. The cells and their
places are listed in run R15, whose ECO stage this run repeated.

Setup and hold by mode and corner, worst over all path groups, from the
two runs:

=====  ======  ==================  ==================  ==================  ==================
Mode   Corner  Setup, 1.0          Setup, 1.1          Hold, 1.0           Hold, 1.1
=====  ======  ==================  ==================  ==================  ==================
func   SS      +20.2 ps            +20.2 ps            +34.6 ps            +34.6 ps
func   TT      +201.5 ps           +203.6 ps           +21.0 ps            +21.0 ps
func   FF      +294.1 ps           +294.1 ps           +9.8 ps             +9.8 ps
shift  SS      +540.5 ps           +544.1 ps           +31.3 ps            +34.6 ps
shift  TT      +668.5 ps           +670.8 ps           +21.0 ps            +21.0 ps
shift  FF      +740.6 ps           +740.3 ps           +9.8 ps             +9.8 ps
=====  ======  ==================  ==================  ==================  ==================

Other figures of the ECO run equal release 1.0's or differ in the last
digit: port registers 12.9 ps from the mean arrival (limit 30), clock
slew 34.0 ps at TT (limit 60), IR drop 1.91% on VDD and 1.75% on VSS
(estimates), power 105.8 mW (estimate), 0 router violations, 80,196 nets
with none open, 3,096 crossings with an entry, mutants 28 of 30 and 20 of
20, die 43,811 um2, 64,470 timed endpoints (64,466 in release 1.0).

The crossing entries of the ECO configuration differ from release 1.0's in
one reason. The flush request's entry now says that a core reset which
comes while the acknowledge is still seen can give a request of one cycle
that the NoC side may miss, and that ``flush_pending``, a clk_core
register that does not cross, raises the request again once the
acknowledge has fallen. Both entries find one crossing each, as before.

Worst paths
-----------

The three worst setup paths at func SS and hold paths at FF are the same
in both releases, since the ECO lies far from them:

=========  ===================================================  ===================================
Slack      Path                                                 Stages that dominate
=========  ===================================================  ===================================
+20.2 ps   ``g_bank[1].u_bank.checked_data[0]`` to              seven full-adder carry cells,
           ``g_bank[1].u_bank.rs_ctx[23]``, setup               334 ps of a 909 ps data path, then
                                                                an OR chain of 209 ps
+21.2 ps   the same start to ``rs_ctx[26]``                     the same
+21.8 ps   the same start to ``rs_ctx[25]``                     the same
+9.8 ps    ``u_egress_fifo.storage[14][52]`` to                 the scan-in of the next register
           ``storage[14][50]``, hold at SI                      of the chain, 39 ps clock to output
+9.9 ps    ``u_core.g_lane[0].u_port.second_data[2]`` to        the same, 37 ps
           ``second_data[85]``, hold at SI
+9.9 ps    ``u_core.g_lane[1].u_port.second_data[68]`` to       the same, 37 ps
           ``g_lane[0]...second_data[22]``, hold at SI
=========  ===================================================  ===================================

The setup paths run through the packet counter adder of the counter
update in bank 1, from the corrected word to the restore context. The
next step there would be to synthesize that adder without the stock adder
map, so that it becomes a prefix adder rather than a ripple of full
adders. The hold paths are scan links, where one register's output drives
the next one's scan input directly in all modes. The next step there would
be a larger hold margin for the stitched scan nets, or a delay buffer on
the shortest links, so that the func and shift hold figure rises above
the flow's 5 ps margin.

Sign-off coverage
-----------------

Both runs noted what they left out, and the README gives what covers
each:

* DRC ran on 92 of the die's 459 windows of 10 um. The 49,751 markers
  (49,755 in the ECO run) in the 14 rules that stock blocks break too are
  not judged.
* LVS traces the metal and vias to the cells' pins and extracts no device.
  The SRAMs are black boxes with their LEF pins.
* The rtl check rests 552 of 47,374 compare points, the SRAMs' write-data
  pins, on 20,000 random cycles.
* Equivalence compares functional mode only.
* Crossings did not search the shift mode, and judge structure only.
* One set of RC rules serves the slow and the fast corner.
* The SRAM paths, power and IR drop are estimates. Static IR takes ideal
  supplies at the M9 pins, and power leaves out glitches.
* Nets with a non-default rule are held to the LEF's spacing.

Project checks
--------------

``make checks`` on the release 1.0 database and ``make eco-checks`` on the
ECO database passed every item, 258 PASS lines in the log and no FAIL:

=========================================  ==============================  ==============================
Check                                      Release 1.0                     Release 1.1
=========================================  ==============================  ==============================
Scan chains, shift simulation              16 chains, 14,904 flops, 16     16 chains, 14,905 flops (chain
                                           shifted                         11 976 long), 16 shifted
Four-state reset, RTL and netlist          6 of 6 starts                   6 of 6 starts
Clock tree (insertion, skew SS and FF)     326.1 ps, 37.5 and 26.6 ps      326.1 ps, 37.5 and 26.6 ps
Vt mix and utilization                     0 SLVT of 77,097 cells, 53.5%   0 SLVT of 77,101 cells, 53.5%
M7 reservation                             1,372 tracks blocked, 0 used    1,372 tracks blocked, 0 used
Equivalence with the patched RTL           -                               EQUIVALENT
Patched bench with probes                  -                               12 and 12 runs, 12 bad inputs
                                                                           fail, ``reset_flush_missed`` 0
=========================================  ==============================  ==============================

The release 1.1 views passed their check (13 of 13 views, largest
difference 0.81 ps), and the trunk report of the ECO database gives the
gate arrivals 124.9 to 127.8 ps at SS and 56.5 to 58.8 ps at FF, 99.0% of
the clk_core flops gated and the trunk on M5 (83.2 um).

Not run
-------

``make release`` on a new checkout of the release commit has not been
run, so release 1.1 is signed off but not released, and it is not tagged.
Release 1.0 (8af7e67, tag v1.0) stays the released version.
