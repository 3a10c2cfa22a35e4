R6: first routed level
======================

The whole layout, from synthesis to GDS, was built with ``make layout`` at
commit 0841055 on 8 cores in about ten minutes: the M5 clock trunk and the
five regional gates at the tap, a tree per region balanced against the
others, both corners repaired, global and detailed routing on M1 to M7 with
the reserved M7 tracks blocked, fill and a GDS.

Two earlier attempts decided what is now in the flow. In the first, the pin
placer had put clk_scan on M7, so the clock's port wire used a layer that no
clock may use; the clock and reset pins are now placed on M5 tracks by hand.
In the second, the sign-off command could not read the routed netlist:

::

   ERROR: Cannot add cell `\clk_macro_0' because a signal with the same
   name was already created

The clock macro buffers and the scan enable buffers had the names of their
own output nets. They now take names of their own.

=====================================  ============  ============  ============
Figure                                 Limit         SS            FF
=====================================  ============  ============  ============
clk_core setup WNS                     0             +13.8 ps      -
clk_noc setup WNS                      0             +156.6 ps     -
clk_core / clk_noc hold WNS            0             -             +10.2 / +13.0 ps
clk_core insertion delay (latest pin)  350 ps        326.0 ps      171.2 ps
clk_core skew, 13,684 pins             80 ps         37.5 ps       26.3 ps
Spread of the five gate outputs        30 ps         2.9 ps        1.7 ps
=====================================  ============  ============  ============

These are the flow's own figures, after extraction, with one parasitics file
for both corners. The global router left 139 gcell edges over the adjusted
capacity and none over the full track count, so detailed routing started,
and it ended with no violation. The routed check found every one of the
1,372 reserved M7 tracks blocked and free of block wiring, and the trunk on
M5 (83.2 um) with no clock wire on M7.

The die is 263.412 x 166.320 um (43,810 um2). It holds 77,097 standard
cells besides 117,229 tap, fill and decap cells and the ten macros. Of the
standard cells 9,699 are LVT and 67,398 RVT, and none is SLVT. Against the planned 50,000 cells the block
is 54% over; 5,405 of the cells are hold buffers, most at the SRAM inputs.
