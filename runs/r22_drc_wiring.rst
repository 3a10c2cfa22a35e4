R22: the last drawn DRC windows, and the wiring of the windows no draw reaches
==============================================================================

Run R19 left six DRC windows that only seeds 23, 210, 178, 176, 163 and
153 draw, and 24 windows that no screened draw reaches. This run checks
the six and states what the 24 hold. Both are on the release 1.1 GDS
(the ECO database) as make builds it.

The six seeds
-------------

Each seed ran the sign-off command's DRC check alone, in a folder of its
own, three at a time on 3 cores each (``make drc-seeds`` with the seeds
added to ``DRC_SEEDS``):

::

   signoff run signoff/laxfield_ctx_eco1.toml --only drc --seed 23 -j 3 --out build/signoff/drc/seed23

All six passed, each with the note that the markers of the rules that
stock blocks also break are counted and not judged (47,910 to 50,785
markers in 11 to 13 such rules). ``scripts/drc_windows.py`` places each
run's windows on the die's grid. Each of the six added the one window
that it alone draws, so with R17's eleven draws (by their screened
windows, as in R19) and the 54 runs on disk, 435 of the 459 windows
(94.8%) have been checked. The 24 left are the windows that no draw of
the 241 screened reaches.

Wiring in the 24 windows
------------------------

``scripts/drc_wiring.py`` reads the routed DEF with its LEFs and counts,
in each window, the signal wire by layer (each segment in the window its
centre line falls in), the signal vias, the nets, the supply metal and
what lies under it. Its die totals agree with the router's: 768,705 um
of signal wire against the ECO log's 768,704 um, every layer within 1 um,
and all 887,181 vias layer by layer. It fails on a DEF without a NETS
section, on one with no routed signal wire, and on an empty list of
checked windows (``--self-test`` runs its own cases).

=======================  ==================  ===============
Figure                   24 windows          Die
=======================  ==================  ===============
Signal wire              4,775 um (0.62%)    768,705 um
on M2, M3, M4            0.47, 0.13, 0.34%
on M5, M6, M7            0.37, 1.94, 0.42%
Signal wire over macros  2,512 um (6.7%)     37,598 um
Signal vias              445 (0.05%)         887,181
Nets with wire there     413 (0.52%)         79,401
Supply metal             1,416 um2 (4.6%)    30,495 um2
Supply vias              3,292 (3.3%)        99,219
=======================  ==================  ===============

No logic cell lies in any of the 24. The six filler windows hold filler
and supply only, and five of them no signal wire at all. Three windows
over the SRAMs hold no signal wire either. Most of the wire is in the two
windows at the south edge below banks 0 and 2 (1,256 and 1,184 um), on
M2, M4 and M6 in the 2.16 um strip between the die edge and the macros,
and about 80% of the rest runs on M6 over the macros. By the registers,
macros and ports that each net reaches, the 279 nets over the macros are
180 bank nets (write data into the SRAM pins, checked data to the
crossbar, write-back from the forwarding buffer), 18 lane restore bits
from bank 3, 64 NoC descriptor and ingress FIFO nets, 13 scan nets and 4
clock nets. Every net with wire in these windows also has wire in checked
windows.

::

   python3 scripts/drc_wiring.py --def build/layout/results/asap7/laxfield_ctx/eco1/6_final.def \
     --lef ... --draws build/signoff/drc_draw/seed*.json --checked ... --out build/analysis/drc_wiring

``make drc-wiring`` runs it from the draws of ``make drc-draws`` and the
windows that ``make drc-seeds`` checked.

Not done
--------

The deck's halo around each window is not counted, the net kinds are
sorted by a rule of the script, and the six filler and three empty macro
windows were not given a DRC run of their own, since the check draws its
windows itself. The release 1.2 GDS has no DRC run yet.
