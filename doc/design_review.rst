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
