Design review findings
======================

The plan was reviewed twice before design work, each time by reading it
against the requirements and working concrete cases through it. Nothing was
simulated for those two reviews. Each finding below is a case that fails on
the plan as it then stood, with the fix that the specification now carries
and the test or run that covers it. R2 findings come from the second
reading, and F3 findings from a review of the landed RTL, testbench and
flow.

E1 findings come from a review of the planned release 1.1 change (a
pending core reset in the flush handshake) before its patch was written.
The cases were worked by hand against the RTL and run in a small
simulation model of the NoC ports, both FIFOs and the reset synchronizers,
with crossing delays up to the 1,000 ps bound. That model is not part of
the project. F5 findings come from a review of release 1.0.

P6 findings come from a review of the release 1.2 plan (the power and
area plan) with the first gated layouts beside it. The review timed the
routed block in sessions of its own at TT, SS and FF and walked the
netlist. P6-11 to P6-15 come from a second review of the plan, on the
release 1.2 database that ``make lp-layout`` builds, which worked through
every gate in shift, every gate enable at both corners, insertion, skew,
the regional gate arrivals, the gated share, the scan chains and shift
hold, the SRAM paths at both corners and the gated equivalence proof, one
corner a session. It found no fault in these beyond the rows below: all
1,034 gate test enables reach ``scan_en`` with an even count of
inversions, all 1,034 enables are timed single-cycle at SS and FF (worst
+73.0 ps setup, +72.1 ps hold), insertion is 332.8 ps at SS, skew 61.8 and
33.1 ps at SS and FF, the regional gate spread 25.9 and 9.3 ps, the gated
share 99.0%, the SRAM input setup +79.3 ps at SS and hold +16.3 ps at FF.
F6 findings come from a review of release 1.1's DRC coverage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The crossbar region's gate is closed when a lane offers a save. A
       gated lane_save_ready would accept it and the save register would
       get no clock, so the flow stays at the lane for good.
     - serious
     - lane_save_ready comes from ungated flops that are low whenever the
       region's enable flop is low. An ungated save-seen flag opens the
       region.
     - testbench run ``idle_save``
   * - DR-2
     - An enable set from occupancy opens its gate one edge too late for a
       request to an idle bank.
     - serious
     - Bank enables come from the descriptor in the ingress FIFO output
       register, two edges before the bank's first register.
     - testbench run ``latency`` (each bank from idle)
   * - DR-3
     - Enable flops on the ungated tap arrive 130 to 170 ps before the
       gated flops and break the 80 ps skew bound.
     - serious
     - Enable flops and every ungated flop are ordinary sinks balanced with
       the gated flops.
     - skew and insertion script (first routed run)
   * - DR-4
     - One lane holding lane_restore_ready low fills its port queue and
       blocks a bank pipeline, then every lane.
     - serious
     - Lane credits equal to the port queue entries. A read or forward
       starts only against a credit, and a packet without one waits in its
       table entry.
     - testbench run ``lane_stall``, pipeline model
   * - DR-5
     - A core reset never reaches flops behind a closed gate.
     - serious
     - Enable flops reset to 1, so every gate is open in reset. The init
       flag is ungated.
     - four-state reset simulation (first routed run)
   * - DR-6
     - A reset of one domain loses open packets silently, and a save from a
       lane that was not reset can match no entry.
     - serious
     - A NoC reset alone loses nothing. A core reset ends with a reset
       completion that closes every earlier tag. A save that matches no
       open packet is dropped, counted and answered.
     - testbench runs ``core_reset``, ``noc_reset`` and ``registers`` (unknown saves)
   * - DR-7
     - An asynchronous core reset reaches the NoC ports inside a NoC
       handshake.
     - serious
     - The core reset enters the NoC domain through a synchronizer and
       drops noc_desc_ready before the FIFOs' NoC side is cleared.
     - testbench run ``core_reset`` (random phases against clk_noc)
   * - DR-8
     - The clock trunk cannot run on M7 or north on M6.
     - moderate
     - The trunk runs north on M5 in a strap-free corridor, M6 for jogs
       only, no clock on M7.
     - floorplan check, trunk report (first routed run)
   * - DR-9
     - A completion's check-bit status has no path from the restore to the
       save.
     - moderate
     - Two status bits per table entry, written from the bank's restore
       through the entry index that travels with the request.
     - testbench run ``ecc``
   * - DR-10
     - The lane output budget, the cell total and the same-flow burst claim
       were wrong.
     - moderate
     - Budgets of 590 and 570 ps, one cell total with hold buffers and
       tree, and a stated stall rule for the forwarding buffer.
     - first synthesis count, testbench run ``burst``
   * - R2-1
     - A bank restore (six cycles to the port) and a forward started three
       cycles later (three cycles) reach one lane in the same cycle, and the
       crossbar keeps only one.
     - serious
     - The lane port queue takes one bank restore and one forward in the
       same cycle. The pipeline model has two credits per lane.
     - testbench run ``collisions``, pipeline model
   * - R2-2
     - A read that waited for a credit is sent to a bank whose clock has
       stopped, and is lost.
     - serious
     - A bank's enable stays set while any waiting table entry will read
       that bank.
     - testbench run ``lane_stall``
   * - R2-3
     - A successor waiting for a credit is forwarded from a buffer entry that
       write-back has freed and another save has reused.
     - serious
     - When write-back frees a flow's newest buffered version, a waiting
       successor's source becomes the bank.
     - testbench run ``collisions``, pipeline model
   * - R2-4
     - The reset completion closes the tag of a descriptor that entered the
       ingress FIFO during init and is still processed, so the tag can be
       reused while it is open.
     - serious
     - noc_desc_ready stays low from the core reset until the reset
       completion has been taken.
     - testbench run ``core_reset``
   * - R2-5
     - An asynchronous NoC reset assertion close to a clk_noc edge can
       accept a descriptor that is not written, or advance only some pointer
       bits.
     - serious
     - Both resets are synchronized in assertion as well as release, and
       the handshake outputs fall on a clock edge.
     - testbench run ``noc_reset``
   * - R2-6
     - If parked packets count as open, the 256-entry parking queue can
       never fill; if they do not, tags of parked packets need not be
       unique and a save can match two entries.
     - moderate
     - Tags are unique per lane from acceptance to completion, parked
       packets included. The four-open-packet rule stays as the condition
       that isolates a stopped lane, and the block is correct without it.
     - testbench run ``resources`` (breaks the rule to fill the queue)
   * - F3-1
     - Restores were held to 14 cycles from acceptance at the NoC port, so a
       restore 9 cycles after the ingress FIFO behind a fast crossing
       passed, against the bound of 8 cycles after the FIFO.
     - serious
     - A monitor at the ingress FIFO output register holds each restore to
       8 cycles and each forward to 6 cycles after the lane's save, where
       there is no contention. Measured 7 and 5.
     - every testbench run; bounds lowered to 6 and 4 fail the latency run
   * - F3-2
     - Four of 30 mutants survived run R7.
     - moderate
     - New checks: stored-word errors on every bit, a save-spacing sweep,
       a test-mode run on clk_scan, and the clock gates in shift. Two
       survivors are shown unable to change a port.
     - sign-off mutants step, 28 of 30
   * - F3-3
     - The models' hazard sequence 3 (a descriptor in the cycle its flow's
       buffered version is written back, buffer full) had no directed case.
     - moderate
     - Directed sweep over that cycle, with a coverage counter.
     - testbench run ``collisions``
   * - F3-4
     - Layout stages reran on newer file dates, so a new checkout redid
       every stage although nothing had changed.
     - minor
     - Each stage depends on a digest of its inputs' content.
     - run R8 (unchanged stages are not redone)
   * - F3-5
     - ``make bench`` ran only an open simulator.
     - minor
     - The bench runs in the team's simulator through the tool include and
       in Verilator, and fails if either fails.
     - ``make bench``
   * - F3-6
     - The plan called 50,000 cells a budget and the pending list called
       the locked ``cells`` setting a misstatement.
     - minor
     - The plan gives 50,000 as an estimate, the measured count by unit and
       the reason. The ``cells`` setting is a ceiling on synthesis.
     - ``make syn-units``, runs R1 and R6
   * - F3-7
     - The README picture showed mostly wiring.
     - minor
     - An overview of macros, placed cells and the clock trunk.
     - ``make layout`` (overview picture)
   * - E1-1
     - The planned change also forced the acknowledge low with the
       synchronized NoC reset. A NoC reset that rises while the
       acknowledge is high cuts it to one clk_noc cycle, each side stops
       holding its FIFOs before the other side's cleared Gray pointer has
       crossed, and the core reads flushed descriptors while the NoC side
       loads an old reset completion that is not marked stale (179 of 1,500
       model runs with crossing delays).
     - serious
     - The acknowledge stays as in release 1.0, with no reset. A core reset
       raises the request itself, and a reset seen during the acknowledge
       is kept in ``flush_pending``.
     - testbench run ``noc_reset`` (a NoC reset from n0 to n1 + 6 after a
       core reset)
   * - E1-2
     - With the request rising only while the acknowledge is known to be
       low, a four-state power-up with a short ``rst_core_n`` left the
       request and every NoC handshake output unknown for good, and a
       ``rst_noc_n`` asserted 3 to 4 ns after ``rst_core_n`` no longer
       cleared the completion stage.
     - serious
     - As E1-1, so the core reset resolves the handshake alone. The
       interface specification now states that ``rst_core_n`` is held for
       at least 10 clk_core cycles at power-up.
     - four-state reset check on the ECO database (``make eco-checks``)
   * - E1-3
     - The ``core_reset`` sweep required a second request that falls
       between two clk_noc edges, which release 1.1 removes by
       construction.
     - moderate
     - The sweep counts core resets that no clk_noc edge answers
       (``reset_flush_missed``, 0 required) and requires second resets that
       meet the acknowledge.
     - testbench run ``core_reset``, and the release 1.0 RTL as a bad input
   * - E1-4
     - Under the planned change the power-up flush reached the completion
       stage 3 clk_noc edges later, leaving under one cycle of margin in the
       8-cycle power-up rule.
     - moderate
     - As E1-1. Power-up keeps the release 1.0 edges.
     - four-state reset check on the ECO database
   * - E1-5
     - ``core_flush`` dropped for the cycle between the acknowledge's fall
       and the pending request's rise.
     - minor
     - ``core_flush`` includes ``flush_pending``.
     - core flush probe in ``core_reset``
   * - E1-6
     - The crossing entries and the NoC note still described the release
       1.0 handshake.
     - minor
     - Both describe the circuit as built, with the one short request that
       a core reset can raise during the acknowledge.
     - crossings check of the ECO configuration
   * - E1-7
     - Under the planned change a long NoC reset that overlaps a core reset
       kept the core side in flush, so the lanes stalled after about 5
       saves instead of about 20.
     - minor
     - As E1-1. The core side is released as in release 1.0.
     - testbench run ``noc_reset``
   * - E1-8
     - Found by reasoning on the circuit as built: when the NoC side
       samples the short request of a reset that came during the
       acknowledge, the acknowledge can rise again for it and end the
       pending request after a cycle or two.
     - minor
     - None needed. The NoC side has then flushed after that reset, from
       the short request, and the handshake ends idle.
     - ``reset_flush_missed`` in ``core_reset``
   * - E1-9
     - Found while testing release 1.1: a NoC reset whose synchronized
       reset meets only the last clk_noc edge of a core reset's flush drops
       the completion on offer but leaves it marked stale, so the next
       reset completion is taken as stale and ``noc_desc_ready`` stays low
       until another core reset. Release 1.0 has the same fault.
     - serious
     - A head that a NoC reset drops during the flush is not marked stale.
       A second review of the fix found no fault in it, and found that the
       interface text on NoC resets during the flush held only for internal
       signals, which it now states in port terms.
     - testbench run ``noc_reset`` (NoC resets from n0 to n1 + 6), and the
       release 1.0 line as a bad input
   * - F5-1
     - The runs table's area column mixed synthesized cell area, placed
       design area and die area.
     - minor
     - Each quantity has its own column and unit.
     - runs table
   * - F5-2
     - No run record showed the paths behind the sign-off's setup and hold
       slack.
     - minor
     - The release record lists the three worst setup and hold paths of
       release 1.0 and of release 1.1, with what would be tried next.
     - run R16, section Worst paths; run R18 finds the same slacks
   * - F5-3
     - The Makefile opened with a header comment, unlike the team's other
       files.
     - minor
     - Removed.
     - Makefile
   * - F5-4
     - The README's clean DRC, LVS, routing and equivalence row and the
       release record left out what the sign-off command notes about its
       own coverage (DRC on a fifth of the windows, LVS without devices,
       sampled write-data points, functional mode only, one RC rule set).
     - moderate
     - The README and the release record state each note and what covers
       it. Further DRC seeds were run and their windows counted.
     - README, What the sign-off leaves out; DRC seed runs in runs R17
       and R19
   * - P6-1
     - The register group gates of the first gated layout drove their
       flops directly over long wires: 1,978 register clock pins were
       over the kit's 60 ps slew at TT, up to 122.1 ps, where the
       sign-off's clock check allows 60 ps.
     - major
     - Groups of at most 8 bits, and each gate moved to the middle of its
       flops before the tree is built. A tree below each gate was tried
       and cost 60 to 80 ps of insertion.
     - run R21 (lp10b: 41.6 ps at most); sign-off clocks check on the
       release 1.2 database
   * - P6-2
     - The project's equivalence proof of the gated netlist ended with no
       answer: the checker found no partner for the inferred gates.
     - major
     - The proof is made in three steps that each pair the registers by
       name: the patched RTL against its synthesis without inferred gates,
       that netlist against the gated synthesis with each inferred gate
       read as the enable that it stands for, and the gated synthesis
       against the routed netlist with every gate compared as a cell.
     - make lp-equiv; tools/README.rst gives the netlists with one gate's
       enable tied high or inverted that each step failed on
   * - P6-3
     - The plan counted 24 ps of insertion for the gates, but a gate's
       delay alone is 23 to 81 ps at SS, and the first layouts reached
       340 ps against the 350 ps limit, with the lane save registers
       latest.
     - moderate
     - The gate cell and group size were chosen for insertion too (ICGx5:
       332.8 ps in lp10b), and the plan states that the gate's delay adds
       to the whole crossbar region.
     - run R21; make lp-checks, insertion_slow
   * - P6-4
     - The power figures of the plan rested on layouts that were since
       rebuilt, and no run record held them.
     - moderate
     - Run R21 records every layout with its figures, and the release 1.2
       power figure comes from the sign-off run on the final database.
     - runs R21 and R22
   * - P6-5
     - Freeing the delay cells in the stage hooks had no effect: the stage
       bars them again after its hook.
     - minor
     - The flow inserts the delay cells itself after the clock tree and
       before repair.
     - run R21; flow/input_hold.tcl
   * - P6-6
     - The clock check timed only the five regional gates' enables, while
       the plan promises every gate enable at both corners.
     - moderate
     - The check times every gate's enable. Bad inputs: a two-cycle path to
       one inferred gate's enable and to one SRAM gate's enable.
     - make lp-checks-cases
   * - P6-7
     - The macro clock hookup could walk from a flop behind an inferred
       gate up to that gate and hang an SRAM gate below it, so that the
       macro would be gated by an unrelated enable.
     - minor
     - A macro is hung only above a buffer leaf whose parent is a buffer
       or the regional gate.
     - flow/clock_tree.tcl; the equivalence proof
   * - P6-8
     - The register files' write clock pins are not among the clock check's
       sinks, since the timer's register list leaves them out. Their
       arrivals lie inside the flops' range today.
     - minor
     - Not fixed in this release; the pins' arrivals are read in the
       review and lie inside the range.
     - open item in the README
   * - P6-9
     - The first release 1.2 layouts placed their pins anew: 2,157 of the
       2,251 signal pins moved, so the block could not replace release 1.1
       at the cluster top.
     - critical
     - Every signal pin is drawn from the release 1.1 routed DEF, and a
       pin that comes out elsewhere stops the flow. The view check
       compares the LEF with release 1.1's.
     - flow/pins_frozen.tcl; make views-check; the sign-off frozen check
   * - P6-10
     - The project's scan chain trace passed only through buffers, delay
       cells and inverters named INV. In the lp layout, repair put two
       CKINVDCx16 cells on the scan input of one flop of chain 4, and the
       trace stopped there, 328 flops short.
     - moderate
     - Clock inverters pass through the trace and count as inversions.
       The shift simulation then runs all 16 chains of the lp netlist.
     - make lp-checks (check-scan, check-reset)
   * - P6-11
     - The SRAM clocks are not ahead of their banks' flops. At FF, 7 of the
       8 bank macro clocks arrive 4.5 to 7.0 ps after their bank region's
       mean, and at SS 19 to 22 ps after. The flow aims the macros at the
       crossbar target less 15 ps, and the bank regions at that target
       less 20 ps, so the macros aim 5 ps behind their banks. 121 hold
       buffers remain in the SRAM input cones (233 in release 1.1).
     - moderate
     - Not fixed in release 1.2, whose SRAM input hold is met (+16.3 ps at
       FF). The next layout aims each macro at its own region's mean less
       the advance, read after the region's delay buffers.
     - open item in the README; run R21
   * - P6-12
     - Three of the five bad inputs of the gated equivalence proof never
       reached the checker. The routed netlist escapes the inferred gate's
       name, which the script looked for plain, and the inverted copy
       declared its new wire after the use, which the checker refused.
     - moderate
     - The script looks for the name both plain and escaped and declares
       the wire ahead of the spoiled instance. Every case must end in
       exit 1.
     - make lp-equiv-cases
   * - P6-13
     - With the shift constraints as written, a timing session of the
       project reaches only 378 of the 15,999 clock pins, because the
       gates stop clk_scan while ``scan_en`` is held at 1 by case. The clock
       tree note gave such a session's hold as the project's shift figure.
     - minor
     - The release 1.2 shift figures are the sign-off's, which times every
       register in shift, and the clock tree note says so.
     - the sign-off's slack check, shift mode
   * - P6-14
     - The project's clock check timed both corners in one session, and
       its FF figures read 3 to 10 ps early (latest pin 157.5 ps against
       167.2 ps with FF alone).
     - minor
     - The check times each corner in a session of its own.
     - make lp-checks, make eco-checks
   * - P6-15
     - Figures in the notes were not those of the release 1.2 database:
       the count of inferred gates, the plan's delay cell saving (about
       2,000 cells, measured 1,079) and the regional gate spread.
     - minor
     - The notes take their figures from run R21 and run R23.
     - runs R21 and R23
   * - F6-1
     - Run R19 left six DRC windows drawn only by seeds that were not run
       (23, 210, 178, 176, 163 and 153).
     - minor
     - The six seeds were run on the release 1.1 GDS. All passed, and the
       windows checked are 435 of 459.
     - run R22; make drc-seeds
   * - F6-2
     - The README gave the unchecked DRC share in windows only, not what
       wiring the 24 windows that no draw reaches hold.
     - minor
     - The README states the wiring over the macros there by layer and
       net kind, and its share of the die's wiring.
     - run R22; make drc-wiring
