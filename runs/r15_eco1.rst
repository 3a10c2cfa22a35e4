R15: ECO 1 built and checked in parts
=====================================

Release 1.0 left one weakness in the flush handshake. A second core reset
that started while the first reset's acknowledge was still seen on the
core side raised the request only while ``rst_core`` was high, so a
request of one clk_core cycle could fall between two clk_noc edges and
the NoC side did not flush for it. The ``core_reset`` sweep found 2 such
requests in 45. No port showed it, because the init engine's 256 cycles
outlast the window, but the crossing's correctness rested on that length.

The planned circuit was reviewed before the patch was written (E1-1 to
E1-8 in the design review). The review rejected the plan's reset on the
acknowledge, which in a model with crossing delays let both FIFOs be read
with stale pointers after a NoC reset during the handshake, and the patch
takes its preferred circuit instead:

::

   flush_request_next = rst_core | (!acknowledge_core & (flush_request | flush_pending))
   flush_pending_next = acknowledge_core & (flush_pending | rst_core)
   core_flush         = flush_request | acknowledge_core | flush_pending

The new bench then found a fault that release 1.0 shares (E1-9). A NoC
reset that meets only the last clk_noc edge of the flush drops the
completion on offer but leaves it marked stale, and the stream stays
closed. The patch also clears ``head_stale`` in that case.

The ECO stage
-------------

``make eco-layout`` reads the v1.0 routed database and writes the flow
variant eco1 in about a minute on 8 threads. Two runs from a clean build
gave identical databases, netlists, parasitics and reports. The change
script finds every register, pin and net by query:

=============================================  ====================  ==================
Cell                                           Master                Place (um)
=============================================  ====================  ==================
``u_noc_ports.flush_pending$_DFF_P_``          SDFHx1_ASAP7_75t_R    199.584, 97.200
``eco1_flush_request_held``                    NAND2x1_ASAP7_75t_R   200.880, 98.010
``eco1_flush_request_next``                    AO21x1_ASAP7_75t_R    200.664, 97.470
``eco1_flush_pending_next``                    AOI21x1_ASAP7_75t_R   200.178, 97.470
``eco1_flush_hold_acknowledge``                AND2x2_ASAP7_75t_R    201.420, 98.010
``eco1_head_stale_kept``                       OAI21x1_ASAP7_75t_R   212.112, 132.030
``eco1_head_stale_next``                       AND2x2_ASAP7_75t_R    212.544, 132.030
=============================================  ====================  ==================

The three gates of the old request next state (``_083429_`` to
``_083431_``) were swept, and six fill and decap cells made room; the
gaps left were filled again with six fill cells. Every other cell was
locked through legalization, and no cell moved. The new register takes
``flush_request``'s clock leaf and scan enable and goes just ahead of it
on chain 11, which now holds 976 flops. The router rerouted 14 existing
nets (13 that gained or lost a pin, and one neighbour) and 7 new ones,
with no violation and no antenna violation.

The stage's own timing of the new register pins, on extracted wires:

===================================  ==========  =========
Pin                                  Setup, SS   Hold, FF
===================================  ==========  =========
``flush_request`` D                  +397.9 ps   +52.1 ps
``flush_request`` SI                 +824.2 ps   +29.7 ps
``flush_pending`` D                  +550.0 ps   +42.0 ps
``flush_pending`` SI                 +790.1 ps   +22.7 ps
``head_stale`` D                     +179.2 ps   +56.1 ps
===================================  ==========  =========

Checks
------

All on the working tree of commit f63f9e3, in ``build/`` of the
development checkout:

=================================================  =====================================================
Check                                              Result
=================================================  =====================================================
Equivalence, eco1 netlist against the patched      EQUIVALENT (scan_en held at 0, the ten macros
RTL (``make eco-equiv``)                           compared at their pins)
The same against the release 1.0 RTL               INCONCLUSIVE, exit 2: 11,279 points differ, so the
                                                   proof fails as it must
Sign-off lock, design, bench, coverage, mutants    all pass; lines 100%, branches 99.6%, mutants 28 of
(``make eco-function``)                            30 and 20 of 20
Sign-off frozen                                    7 of 7 items; cells_added 7, cells_removed 3,
                                                   cells_resized 0, cells_moved 0, nets_rerouted 24
Sign-off size, placement, structure, grid,         all pass
macros, crossings, equiv, lvs
Scan chains and shift simulation                   16 chains, 14,905 of 14,905 scan flops, the stitch
                                                   report equal to the netlist, 16 of 16 shifted
Four-state reset, RTL and netlist                  6 of 6 starts, the staggered power-up included
Clock tree and trunk                               insertion 326.1 ps, skew 37.5 and 26.6 ps, gate
                                                   spread 2.9 and 2.3 ps, gated share 99.0%, all as in
                                                   release 1.0
Vt mix, utilization, M7 reservation                pass
Hand-off views against the eco1 block              13 of 13 views, largest difference 0.81 ps
Patched bench with probes (``make eco-bench``)     12 runs in each simulator, 12 bad inputs fail,
                                                   ``reset_flush_missed`` 0
=================================================  =====================================================

The sign-off command counts the removed gates and the new cells only, not
fill. Its ``nets_rerouted`` of 24 is the 14 rerouted and 7 new nets of the
ECO report and the 3 nets that went with the old gates.

The sign-off's routing, gatesim, rtl and goals checks were started in the
same run, which the machine's memory limit stopped (the process was killed
while a whole sign-off run from a new checkout shared the machine). They
were not repeated here, and the whole run of R16 covers them.
