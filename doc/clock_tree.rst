Laxfield-CTX clock tree
=======================

clk_core enters at the middle of the south edge, passes its test clock
select and a root buffer in the first row of the core, and runs north as
one wide M5 wire in the strap-free corridor between banks 1 and 2. The
trunk ends in a tap buffer just north of the banks, on the core's centre
line. The tap buffer drives the five regional clock gates and one branch
buffer for the ungated flops, all within a few microns of it. The tree
builder then grows one tree from each of these six nets, and each tree is
delayed at its root until its mean latency matches the latest region.

The flow finds every cell of this structure by query and builds it in two
hooks of the clock tree stage, ``flow/clock_trunk.tcl`` before the tree
builder and ``flow/clock_tree.tcl`` after it.

Trunk and tap
-------------

==================  =============================  ==========================================
Element             Cell                           Place
==================  =============================  ==========================================
Test clock select   ``u_core_clock_select``        beside the clock pins, 3 um west of the
                    (AO22x2, LVT)                  centre line, first row
Root buffer         BUFx16f, LVT                   first row, under the tap
Trunk               0.12 um wide M5, 0.072 um      84 um north along the centre line
                    spacing
Tap buffer          BUFx12f, LVT                   centre line, first row north of the banks
Regional gates      ICGx4 (banks), ICGx8DC         one row, 2 um apart, about the tap
                    (crossbar), LVT
Ungated branch      BUFx12f, LVT                   at the tap
==================  =============================  ==========================================

The select is found as the driver of the gates' clock net, and must read
the clk_core port. The placer is free to put it anywhere, and on one netlist
it stood 27 um north of the pins, which cost 15 ps of insertion delay. The
flow therefore places it next to the pins.

The trunk carries its own routing rule (``clock_trunk``). At five times the
minimum width, its 84 um add about 20 ps at SS. The rule
also sets twice the minimum spacing on M7. Every block M7 track lies next
to a reserved one, so such a wire fits on none, and the detailed router
cannot take the trunk up to M7. Without that, it did once, although the
global route had kept the trunk on M5.

The tap buffer exists for the router's sake. The router holds only clock
nets that reach no register clock pin to the clock layers (M5 and M6). A
trunk ending directly on the gates' clock pins counts as a leaf net and was
routed on M7.

Regions
-------

======================  ==============  ==========  ==========  ==========  =============
Region                  Gate            Sinks       Before      After       Delay buffers
======================  ==============  ==========  ==========  ==========  =============
Bank 0                  g_bank_gate[0]  668 + 2     279.0 ps    313.7 ps    2
Bank 1                  g_bank_gate[1]  668 + 2     274.0 ps    309.0 ps    2
Bank 2                  g_bank_gate[2]  668 + 2     261.7 ps    314.3 ps    3
Bank 3                  g_bank_gate[3]  668 + 2     285.3 ps    302.7 ps    1
Crossbar and ports      u_xbar_gate     10,861 + 4  307.6 ps    307.6 ps    0
Ungated flops           branch buffer   141         237.7 ps    315.2 ps    4
======================  ==============  ==========  ==========  ==========  =============

Sinks are flops plus macro clock pins. The latencies are the mean late
arrival at SS, from the port, of a sample of 40 sinks with placement
parasitics, before and after the delay buffers. The crossbar region spans the whole die north
of the banks and sets the latency. Its gate therefore gets the strongest
gate cell, which took 10 ps off it.

The ungated flops are the five enable flops, the reset synchronizers, the
FIFO pointer logic, the ingress output register, the save-seen flags, the
lane_save_ready flops and the init flag. They are ordinary sinks of their
own branch and are balanced like a region, so the hop from an enable flop
to its gate loses the whole regional latency. Each enable flop and the one
or two cells between it and its gate's ENA pin are placed one row above
the gate.

The tree builder is called with ``-clk_nets`` on the six nets and the clk_noc
root. It builds a tree below each and leaves the trunk alone, but it does
not balance the trees against each other. Balancing is done afterwards.
Each early region gets BUFx4f delay buffers between its root and its tree,
one at a time, until its mean latency is within half a buffer of the
crossbar region's.

Macro clock pins
----------------

The SRAM clock pins are taken off their gated nets before the tree is built
and joined to the tree afterwards. Left on, they would be clocked from a
macro tree of their own, well before the flops. Each macro gets a BUFx12f
of its own 2 um from its clock pin, driven from one level above the leaf
buffer of the nearest flop of its region. A 25 fF macro pin on a shared
leaf net would delay that leaf's flops instead. The macro buffer starts
early and takes delay buffers at its input until it matches the region.

clk_noc and clk_scan
--------------------

clk_noc passes its own select (``u_noc_clock_select``, also LVT) beside
the clock pins, and the tree builder grows its tree from the select output
to the ingress and egress logic at the west. It is then delayed to the
clk_core latency (6 delay buffers, 204.9 to 307.8 ps). In functional mode the two clocks are
asynchronous and the match does not matter. In shift mode, clk_scan reaches
both trees through the two selects and shares only the port buffer, so the
paths between the domains need the trees in step for hold.

Those paths end at the synchronizers' first stages. The functional
constraints drop their hold check, so the repair never sees them. Each first
stage gets two BUFx2 on its D input (48 in all). With the trees in step
and these buffers, shift-mode hold went from -51 ps to +3.0 ps at FF.

There is no tree for clk_scan of its own. Its port drives one input buffer
and the two selects.

Routing rules
-------------

* Clock nets above the register leaves are routed on M5 and M6.
* The trunk has the ``clock_trunk`` rule above.
* Every other clock net without a rule of the tree builder gets
  ``clock_leaf``, which only sets twice the minimum M7 spacing, so that no
  clock wire uses M7. The tree builder's own rule already doubles the
  spacing on its upper levels.
* Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``) until
  global routing.

Results
-------

The figures below come from the development run of these stages, on the
netlist of commit 13b8831 (FWD_DEPTH 4), before the clock pins were moved to
M5, at the final stage with parasitics extracted from the routed layout.
Run R6 of the runs table, with the pins on M5, gave 326.0 ps of insertion
and 37.5 ps of skew at SS (171.2 ps and 26.3 ps at FF) and a gate output
spread of 2.9 ps. Latency is the late arrival at SS and the early one at FF,
derates included, over all 13,684 register and macro clock pins of
clk_core. Skew is the spread of those arrivals at each corner.

==============================================  ==========  ===========  ===========
Figure                                          Target      SS           FF
==============================================  ==========  ===========  ===========
clk_core insertion delay (latest pin)           350 ps      321.6 ps     164.4 ps
clk_core mean latency                                       300.8 ps     150.7 ps
clk_core skew                                   80 ps       42.8 ps      26.4 ps
Spread of the five gate output arrivals         30 ps       0.6 ps       1.0 ps
Earliest gate output arrival                                121.6 ps     58.0 ps
Latest gate output arrival                                  122.2 ps     59.0 ps
clk_noc earliest pin                                        290.8 ps     149.1 ps
clk_noc latest pin                                          298.4 ps     154.8 ps
Worst gate enable setup slack                   met         313.8 ps
Worst gate enable hold slack                    met                      157.6 ps
==============================================  ==========  ===========  ===========

Of the 13,672 clk_core flops, 141 are ungated, so 99.0% sit behind a
regional gate (the target is 85%). The trunk's wire is 83.2 um of M5, with
1.3 um of M4 where it reaches the buffers' pins.

The global route estimate reads later than the extraction (337 ps latest
pin and 42.7 ps of skew at SS), and the clock tree stage earlier (322 ps,
26.0 ps).

The timer's own clock skew report names the pair of the crossbar enable
flop and its gate's clock pin (248 ps at SS). That is the clock gating
check, and the skew there is the regional latency that the architecture
gives up on purpose. The gate enables meet it with the margins above.

Release 1.2
-----------

Release 1.2 keeps the trunk, the five regional gates and the region
balance, and adds two kinds of gate below the regional ones: a gate in
front of each SRAM and register-file clock, opened by the macro's enable,
and 1,017 gates that synthesis puts in front of register groups with a
common enable (ICGx5, 4 to 8 bits each, 7,509 bits in all). The flow
moves each group gate to the middle of its flops before the tree is
built, hangs each SRAM gate one level higher in its region's tree than a
macro buffer would hang, and aims the bank regions 20 ps under the target
that the crossbar region sets, since most group gates sit there. Every
gate's test enable is joined to ``scan_en``.

The figures below are the project's clock check on the release 1.2
database (layout lp11 of run R24), each corner in a session of its own:

==============================================  ==========  ===========  ===========
Figure                                          Target      SS           FF
==============================================  ==========  ===========  ===========
clk_core insertion delay (latest pin)           350 ps      333.7 ps     171.2 ps
clk_core skew                                   80 ps       57.7 ps      35.2 ps
Spread of the five gate output arrivals         30 ps       22.3 ps      7.4 ps
Worst gate enable setup slack, 1,034 gates      met         51.9 ps
Worst gate enable hold slack, 1,034 gates       met                      81.4 ps
==============================================  ==========  ===========  ===========

In layout lp10 of run R21 the group gates added 32 to 47 ps to the
crossbar region and the SRAM gates 53 to 55 ps to the macro clocks. In
lp11 insertion is 7.6 ps over release 1.1 and skew 20.2 ps over it. The
regional gate spread grows from 2.9 to 22.3 ps at SS, with bank gate 3
arriving 19 ps after the other four. The gated share stays at 99.0%. Shift-mode timing of release
1.2 is the sign-off's, because a session with ``scan_en`` held at 1 by
case stops clk_scan at every gate (design review P6-13).

Open points
-----------

* Shift-mode timing is not part of the flow. It was run once on the final
  database with the shift constraints alone (hold +3.0 ps at FF). The
  sign-off run R7 timed both modes at every corner, with shift-mode setup
  at +540.5 ps at SS and hold in both modes at +9.8 ps at FF.
* The final stage reads one parasitics file for both corners.
