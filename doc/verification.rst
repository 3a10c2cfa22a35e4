Laxfield-CTX verification
=========================

The testbench ``laxfield_ctx_tb`` drives ``laxfield_ctx`` (instance
``dut``, default parameters) only through its ports and checks it against
a reference model written from the interface specification before the RTL
existed. It models the NoC on one side and the eight match lanes on the
other, and a scoreboard compares every transfer with the model. Nothing in
the bench looks inside the block.

Testbench
---------

The bench has three files:

* ``tb/ctx_ref_pkg.sv`` holds the field packing, a seeded random number
  generator and the reference model class ``ctx_ref_model``.
* ``tb/laxfield_ctx_tb.sv`` holds the clocks, the resets, the lane models,
  the NoC model and the checks that need port timing.
* ``tb/ctx_tb_tests.svh`` holds the runs, one task each.

Every transfer is decided at the falling edge before the rising edge that
makes it. The block's outputs are stable then, and the bench drives its
own inputs for the coming edge, so it behaves the same on RTL, on a
zero-delay netlist and in both simulators. Outputs are judged only once a
reset has reached them (three edges of their own clock after assertion),
because a netlist starts from random state. The bench draws all stimulus
from its own generator, so a seed gives the same run in every simulator.

The clocks are clk_core at ``+period_ns`` (1.0 ns), clk_noc at 1.25 times
that and clk_scan at ten times that, with ``test_mode`` and ``scan_en``
held low. clk_noc starts at a phase drawn from the seed. At power-up both
resets are held for 20 clk_core cycles with both clocks running, and
``rst_noc_n`` is released first.

Lane models
~~~~~~~~~~~

Each lane drives ``lane_restore_ready`` from a pattern set by the run:
always high, high with a given probability, or held low. A restore is
kept for a random time between a lower and an upper bound, or until the
run releases it. The lane then saves it with the tag of the restore,
random state bits (119:56) and the counters unchanged. A lane offers one
save at a time and holds valid and data until the block takes it. Lanes
are reset with ``rst_core_n`` and drop everything they hold.

NoC model
~~~~~~~~~

The NoC model offers one descriptor per clk_noc cycle whenever its
generator has one, so at full rate it is limited only by
``noc_desc_ready``. The generator picks a lane with fewer open packets
than the run's limit (four unless a run breaks the rule), a free tag on
that lane and a flow from the run's flow set, or from all 2,048 slots.
Lengths, cookies, first flags and the ignored bits are random. Runs can
mix in register writes and reads, kind 3 words, and directed words that go
out ahead of generated ones. A tag is closed when its packet completion
is taken, or by the reset completion. ``noc_cpl_ready`` follows a pattern
set by the run. It is high during a NoC reset unless the run holds it low,
in which case it stays low through the reset.

Reference model
---------------

The model keeps what the specification makes visible at the ports:

* the newest saved context of each of the 2,048 flows, zero after every
  core reset,
* the open packets, indexed by lane and tag, with their descriptor fields,
  state (waiting, at the lane, saved), injected error and times,
* for each flow, its unsaved packets in descriptor order,
* the expected unknown-save completions and the register reads in flight,
* the registers, and for each counter that clears on a write a log of the
  events that it counts.

A restore must belong to an open packet that is waiting, and that packet
must be the oldest unsaved packet of its flow. Its context must equal the
counter update of the flow's newest saved context, or of zero when the
first flag is set: packet count plus one modulo 2^24, byte count plus the
length modulo 2^32, state bits unchanged. After a double-bit injection the
restore carries bits 1:0 inverted under the update. A save of a packet at
its lane becomes the flow's newest context and makes a packet completion
due, with the status of that packet's own restore. A save that matches no
packet at a lane makes an unknown save completion due and changes nothing
else.

Error injection goes to the next packet that certainly reads a bank. That
is a descriptor whose flow has no open packet and no save in the last 200
cycles, without the first flag. A descriptor whose flow is open parks and
does not take it. The runs never leave the target in doubt, and the model
fails the run if they do. A read of ``ECC_INJECT`` that follows the
injected packet in the stream may still see the old value until that
packet's restore has appeared, since the specification does not order the
clear against later reads.

A count that clears on a write is known only within a window, because a
write, a read and the counted event each take effect some cycles after
their port transfer. The model checks each read against two bounds:

* the upper bound counts every event that may have happened after the last
  write and before the read's completion,
* the lower bound counts the events that certainly came after the write
  was processed (known once a later read has returned) and before the read
  was accepted.

On a quiet block the two bounds meet and the check is exact.
``SAVE_STALLS`` must read zero, as the specification makes a save never
wait for the buffer.

After a core reset is asserted the model clears its state. Until the reset
completion arrives it accepts only completions that were due before the
reset, and descriptors accepted in that window are lost. When a second
core reset comes before the first one's completion was taken, the model
accepts one more reset completion. That one closes whatever was accepted
between the two, because the NoC side may reopen the stream on the first
before it sees the second reset.

When ``rst_noc_n`` is asserted with the core reset and held as the power-up
rule asks, the completion stage is cleared as well. The model then expects
the reset completion before any other, with nothing left over from before
the reset.

Checks
------

================================  ==============================================================
Check                             Rule
================================  ==============================================================
Restore                           lane, tag and context as above, once per packet, in flow order
Packet completion                 every field equal to the expected word, bits 36:16 zero
Unknown save completion           lane and tag of the save, all other bits zero
Register read completion          address and data, in stream order, other bits zero
Reset completion                  the first completion after every core reset, all other bits
                                  zero
Nothing lost                      at the end every descriptor restored and completed, every
                                  read and unknown save answered, and a run without progress
                                  for 3,000 cycles stopped with a list of the open packets
Restore latency                   valid at the lane at most 14 clk_core cycles after acceptance
                                  at ``noc_desc_ready``, or 6 after the predecessor's save if
                                  that is later (``latency`` run)
Save from idle                    taken within 4 cycles of being offered (``idle_save`` run)
Stream rules                      a restore or completion offered and not taken stays with the
                                  same data until taken, except across a reset of its own domain
Core reset                        lane outputs low from the third edge of the reset until 256
                                  cycles after release, and ``noc_desc_ready`` low within 12
                                  clk_noc cycles and until the reset completion has been taken
Short core reset                  reset completion within 1,000 cycles of a core reset one or
                                  two clk_core edges long (``core_reset`` run)
NoC reset                         ``noc_desc_ready`` and ``noc_cpl_valid`` low from the third
                                  clk_noc edge of the reset until its release
Waiting starts                    lanes 0 to k always ready (k is 4 or 7): between two restores
                                  of waiting packets of one lane, at most k such restores of
                                  other lanes that still have waiting packets (``resources``
                                  run)
Write-back                        OCCUPANCY read behind a save, during a burst of descriptors of
                                  other macros, shows the version written back: no buffer entry
                                  and two table entries fewer than the table holds
                                  (``resources`` run)
Unknown values                    no X on a handshake output or ``scan_out`` once reset has acted,
                                  none on data while its valid is high
OCCUPANCY                         fields within 44 table entries, 12 buffer entries and 256
                                  parked, other bits zero, zero on a block idle for 200 cycles
================================  ==============================================================

The 14-cycle bound is the specification's bound from ``noc_desc_ready``,
which includes the crossing into clk_core. The 8-cycle bound from the
ingress FIFO's output is not visible at the ports. The 12-cycle bound on
``noc_desc_ready`` after a core reset is the bench's own allowance for the
two synchronizers.

The last two rules come from the note Laxfield-CTX core, section Per-cycle
order, which is the part of the specification below the ports. Waiting
entries start through a round robin over lanes, at most one per cycle, so
with k+1 lanes a lane starts at most every (k+1)th cycle. A bank restore
started in cycle n is valid at the port from edge n+7, is taken at the
next edge and returns its credit in time for cycle n+9. With two credits
per lane and k of at least 4, every lane still has a credit when its turn
comes. The lanes keep their restores during the check, because a save
would bring a write-back that may hold a read back for a cycle. The order
must then be a strict round robin. A buffered version is written back in
the first cycle in which no read can start on its macro. The OCCUPANCY
read enters the stream after the save was accepted and reaches the
register decoder at least six cycles later, while the write-back is
registered three edges after the save.

Runs
----

Each run is chosen by ``+test=NAME`` and takes ``+seed=N`` (default 1).
Every run starts with both resets and waits for the reset completion. It
ends by draining all traffic, waiting 220 quiet cycles and reading
OCCUPANCY. A watchdog in clk_core cycles ends a run that hangs. A run
passes when its last line is ``BENCH PASS``. Every failed check prints a
``BENCH FAIL`` line with the run, the time and what was expected and seen.

===============  =================================================================  ============
Run              Covers                                                             Findings
===============  =================================================================  ============
``workload``     full descriptor rate, four open packets per lane, flows over all
                 2,048 slots and lanes always ready with 1 to 6 cycles of hold,
                 with 10,000 restores measured after 500 of warm-up
``latency``      one descriptor to each bank after 30 to 60 idle cycles (fresh      DR-2
                 flows, then flows with a saved context), and eight forwards to a
                 parked packet after 30 to 60 idle cycles, with the latency check
                 on
``idle_save``    one save after 3 to 40 quiet cycles, a save offered from 3 cycles  DR-1
                 before to 10 cycles after a descriptor wakes the block, and a
                 second save 0 to 6 cycles after a first one
``burst``        48 packets of one flow, the flow among reads of its own macro,     DR-10
                 and eight flows of one macro, each reporting SAVE_STALLS and the
                 longest wait of a save
``lane_stall``   lane 3 holding ready low for 10,000 cycles at full load, then      DR-4, R2-2
                 four rounds in which reads waiting for lane 3's credits start
                 after their banks have gone idle
``ecc``          single and double injection in each bank with the counters, two    DR-9
                 injected packets open among six clean ones and saved in reverse
                 order, an injection that passes over a parked descriptor, and
                 injected packets whose context goes on to a parked successor or
                 to a descriptor that takes the buffered version
``registers``    every register and unlisted addresses on a quiet block, writes     DR-6
                 to read-only and clear-on-write registers, kind 3 words and
                 unknown saves, then configuration packets (20% of words) and
                 unknown saves among packets
``core_reset``   eight core resets in busy traffic at random phases against         DR-6, DR-7,
                 clk_noc (half within 30 ps of an edge), with and without a         R2-4
                 descriptor offered or a completion held, an unknown save offered
                 in the first cycle after release, a tag open before the reset
                 reused first after it and the reset completion held back, then
                 a second reset during init and one while the first reset's
                 completion is held, then ten resets of one or two clk_core
                 edges on an idle block with every regional gate closed, at each
                 of the five phases of clk_core against clk_noc
``noc_reset``    eight NoC resets in busy traffic at random phases, with a          DR-6, R2-5
                 descriptor held across the reset and a freed tag reused first
                 after it, then six rounds with a completion held on offer
                 through a NoC reset alone (offered again) or through both
                 resets as at power-up (dropped)
``resources``    table full (every lane stops, 16 packets per lane allowed),        R2-6
                 parking queue full (300 descriptors behind eight held owners),
                 forwarding buffer driven full by saves and reads of one macro,
                 one lane's credits exhausted with six packets restored oldest
                 first, every table entry owned in order with two successors
                 parked on all but two entries and woken onto lanes without
                 credits, a save during the burst of parks with OCCUPANCY read
                 behind it, and the waiting packets of lanes 0 to 4 and 0 to 7
                 started together
``collisions``   a bank restore and a forward reaching one lane together (21        R2-1, R2-3
                 offsets), a successor without a credit while its context is
                 written back and the entry reused (13 delays), a descriptor and
                 the save of its flow over 31 offsets, parked successors woken
                 during head refills, eight saves in one cycle
``random``       random lane patterns and holds, 40 flows, random rates and
                 completion back-pressure, configuration packets, unknown saves
                 and a NoC reset (``+seed=7``)
===============  =================================================================  ============

In ``lane_stall`` the NoC model sends no descriptor for a flow that has a
packet open on lane 3. Such a descriptor parks behind the stopped lane and
keeps one of its own lane's four open packets, and with flows spread over
all slots this took the other lanes from 0.80 to 0.50 restores per cycle
within 10,000 cycles. That is the cluster rule at work, not the block, so
the run compares the other lanes' rate before and during the stop and
fails if it drops by more than 5%.

Running
-------

``tb/run_all.sh`` builds the bench in Verilator (``--binary --timing``)
from the design's file list in ``design.json``, the memory models and
``tb/bench.f``. It runs every run from the repository root with
``+period_ns=1`` and prints a line per run with its verdict and time, the
figures and the total time. Builds and logs go to ``build/tb/``.
Verilator cannot use the kit's clock gate model, whose function rests on
its specify block, so the script writes a behavioural stand-in for
``ICGx1_ASAP7_75t_R`` into ``build/tb/``. The cells of the test clock
select come from the kit's own models. The bench also runs in the
four-state simulator (see ``tools/``).

Results
-------

All twelve runs pass on the current RTL (``FWD_DEPTH`` 4) in Verilator and
in the four-state simulator. In Verilator they take 2.6 s together (the
build about 1.5 minutes on three cores), in the four-state simulator
9.4 s.

===============  ======  ========  =========  ============================================
Run              Result  Time (s)  Cycles     Figures and notes
===============  ======  ========  =========  ============================================
``workload``     pass    0.37      13,688     1.25 clk_core cycles per restore and per save
``latency``      pass    0.06      2,315      restore 11.11 cycles after acceptance at most,
                                              forward 5.00 cycles after the save
``idle_save``    pass    0.04      2,530      a save from idle taken within 3 cycles
``burst``        pass    0.09      3,366      SAVE_STALLS 0 in all three bursts, longest
                                              save wait 5 cycles
``lane_stall``   pass    0.39      14,022     other lanes at 1.42 cycles per restore
                                              before and 1.25 during the stop
``ecc``          pass    0.11      6,647      23 injected restores
``registers``    pass    0.13      5,731      24 unknown saves, 277 register reads
``core_reset``   pass    0.30      14,746     23 core resets, power-up included, give 22
                                              reset completions
``noc_reset``    pass    0.41      10,265     power-up and three resets of both domains
                                              give four reset completions
``resources``    pass    0.10      4,308      table full with 53 packets open, parking
                                              queue full with 281, buffer at 3 entries,
                                              36 table entries, OCCUPANCY 0x00110022
                                              during the burst of parks
``collisions``   pass    0.11      5,716
``random``       pass    0.15      7,437
===============  ======  ========  =========  ============================================

The workload window runs from 923 ns to 13,424 ns (``FIGURE
window_start_ns`` and ``window_end_ns``), for the activity used in power
analysis. Seeds 1 to 12 of every run also pass in Verilator. The runs with
resets at random phases (``core_reset``, ``noc_reset`` and ``random``)
take a different number of cycles in the two simulators, probably because
a reset pin released with no delay after a clock edge races that edge.

We checked that the checks fail by building copies of the RTL with one
fault each and running all twelve runs on them:

=========================================================  =====================================
Fault                                                      Runs that failed
=========================================================  =====================================
packet count incremented by 2                              all twelve
first flag ignored in the counter update                   workload and seven others
corrected and uncorrectable bits swapped in completions    ecc
lane port drops a forward that arrives with a bank         collisions and seven others
restore
descriptor that hits a buffered version is parked          collisions and eight others
noc_desc_ready not held until the reset completion         all twelve
SCRATCH writes ignored                                     registers, core_reset, noc_reset,
                                                           random
unknown saves answered as packet completions               registers, core_reset, random
bank enable without the ingress term (DR-2)                all twelve
lane_save_ready not gated by the region enable (DR-1)      idle_save and ten others
bank enable without the waiting-entry term (R2-2)          lane_stall and six others
waiting successor keeps its freed buffer source (R2-3)     collisions and eight others
status not cleared when a parked successor wakes (DR-9)    ecc
status not cleared when a descriptor takes the buffer      ecc
=========================================================  =====================================

The last two faults passed every run until the ``ecc`` run gained its
injected-predecessor cases. One more fault was not caught: dropping the
ingress FIFO's not-empty term from the crossbar region's enable. No run
failed, and we found no port behaviour that it changes.

Mutation check
~~~~~~~~~~~~~~

The sign-off command's mutation check left eleven survivors in a draw
made at ``FWD_DEPTH`` 8, before the test clock select was built from kit
cells. That draw caught 25 of 30 faults over all modules and 14 of 20 in
control logic. We added the short core resets, the completion held through
both resets, the fully parked table, the write-back during a burst and the
round-robin order for them. Each survivor was then run again on that
draw's mutated netlist in Verilator, with all twelve runs:

=========================================================  =========================================
Fault                                                      Result
=========================================================  =========================================
crossbar gate enable without the core reset term           ``core_reset``: no reset completion after
                                                           a one-edge reset
core-side flush ends with the request, while the           ``core_reset``: a stale ingress word is
acknowledge is still high                                  read after a short reset, seen as a read
                                                           completion with no read
completion stage not cleared by both resets                ``noc_reset``: the held completion comes
                                                           before the reset completion
start arbiter ignores lane 4 when it is the only lane      ``resources``: 8 restores of other lanes
after the last pick                                        between two of lane 4 (4 allowed)
every descriptor, not only one of the head's macro,        ``resources``: OCCUPANCY reads 39 entries
holds back write-back                                      and 1 buffered, 38 and 0 expected
table entry 39 always seen as parked                       ``resources``: the parked successors are
                                                           lost (no progress)
table entry 39 woken into the wrong state                  ``resources``: no progress
table entry 19 seen with an empty rest list                ``resources``: no progress
bank 2 corrector with one bit of the column of data bit     passes every run
76 inverted
bank 1 enable with its write-back term inverted            passes every run
``scan_en`` stuck at 1 at bank 2's gate                    passes every run
=========================================================  =========================================

The last three cannot be seen at the ports:

* ``ECC_INJECT`` can flip only data bits 0 and 1, so the only syndromes a
  bank read can show are zero, the column of bit 0 and the sum of the
  columns of bits 0 and 1. Neither the true column of bit 76 nor the
  faulty one is among them.
* The inverted term keeps bank 1's gate open except in the cycle after a
  write-back request to bank 1. With no other bank 1 term in that cycle,
  the gate skips one edge and the write reaches the SRAM one cycle later.
  Every read that could reach bank 1 at the skipped edge has its own
  enable term and keeps the gate open, so no read comes between.
* ``scan_en`` at a gate's test pin only keeps the gate open, which changes
  power and nothing else.

The resource cases fill the table whatever its size. At ``FWD_DEPTH`` 4 we
checked them on copies of the RTL with entry 35 always parked and entry 19
without a rest list, and both fail ``resources``.

A new draw on the current RTL, with these cases, catches 26 of 30 faults
over all modules (26 needed) and 20 of 20 in control logic (14 needed),
with one more control fault proved equivalent. Its four survivors are the
three above and an inverted ``clk_scan`` at the NoC clock select, which
only acts with ``test_mode`` high.

Not covered
-----------

* The 8-cycle restore bound from the ingress FIFO output is not visible at
  the ports. Only the 14-cycle bound from ``noc_desc_ready`` is checked.
* A full forwarding buffer cannot be seen at the ports. OCCUPANCY read up
  to 3 of the 4 entries in ``resources``, and SAVE_STALLS stayed zero as
  specified.
* Counter saturation at 65,535 is not reached.
* ``ECC_INJECT`` values 3 and bits 31:2 are not written, and no injection
  meets a first flag. The specification does not say whether value 3 is
  cleared by use, or whether a first packet reads its bank.
* ``scan_out`` is checked for unknown values only. Scan shift has its own
  simulation.
* Only the default ``FWD_DEPTH`` is run, because the bench overrides no
  parameter.
* The regional clock gates are not visible. DR-1 and DR-2 are covered by
  function and latency at the ports. A gate that closes for one edge in
  the middle of an isolated write-back only delays the write.
* Single errors at data bits other than bit 0 cannot be made at the ports,
  so the correction of those bits is not checked here.
* ``test_mode`` is held low, so the test clock selects are checked only in
  functional mode.
* The protocol models' counterexamples have no directed tests yet.
* Netlist runs are left to the sign-off command. The four-state simulator
  was also run from a random register state for ``latency`` and
  ``core_reset``, where the bench passed and RTL assertions fired at the
  first clock edge, before the reset had acted.
