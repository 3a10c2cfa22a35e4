Laxfield-CTX verification
=========================

The testbench ``laxfield_ctx_tb`` drives ``laxfield_ctx`` (instance
``dut``, default parameters) only through its ports and checks it against
a reference model written from the interface specification before the RTL
existed. It models the NoC on one side and the eight match lanes on the
other, and a scoreboard compares every transfer with the model. The bench
itself looks at nothing inside the block. A file of probes, which only the
bench script binds in, adds the few checks that need the inside (see
Probes).

Testbench
---------

The bench has three files, and the probes a fourth:

* ``tb/ctx_ref_pkg.sv`` holds the field packing, a seeded random number
  generator, the reference model class ``ctx_ref_model`` and the variables
  through which the bench and the probes meet.
* ``tb/laxfield_ctx_tb.sv`` holds the clocks, the resets, the lane models,
  the NoC model and the checks that need port timing.
* ``tb/ctx_tb_tests.svh`` holds the runs, one task each.
* ``tb/ctx_bench_probes.sv`` holds the probes and the ``bind`` that places
  them in the bench.

Every transfer is decided at the falling edge before the rising edge that
makes it. The block's outputs are stable then, and the bench drives its
own inputs for the coming edge, so it behaves the same on RTL, on a
zero-delay netlist and in both simulators. Outputs are judged only once a
reset has reached them (three edges of their own clock after assertion),
because a netlist starts from random state. The bench draws all stimulus
from its own generator, with one draw per statement, because simulators
order the arguments of one call differently. A seed then gives the same
run in both simulators, apart from the runs with resets at random phases
(see Results).

The clocks are clk_core at ``+period_ns`` (1.0 ns), clk_noc at 1.25 times
that and clk_scan at ten times that. ``test_mode`` and ``scan_en`` are low
except in the test clock part of the ``idle_save`` run. clk_noc starts at a
phase drawn from the seed. At power-up both resets are held for 20 clk_core
cycles with both clocks running, and ``rst_noc_n`` is released first.

In the test clock part the bench raises ``test_mode`` while clk_core,
clk_noc and clk_scan are all low, so that no domain sees a short pulse. The
lane and NoC models then decide at the falling edges of clk_scan (the NoC
model 1 ps after the lanes, so that the order of their draws is fixed),
and every port of both domains runs at 100 MHz. The bench lowers
``test_mode`` the same way.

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
restore carries bits 1:0 inverted under the update, and after a double
error in a stored word the two bits where they fall in the data. A save of
a packet at its lane becomes the flow's newest context and makes a packet
completion due, with the status of that packet's own restore. A save that
matches no packet at a lane makes an unknown save completion due and
changes nothing else.

Error injection goes to the next packet that certainly reads a bank. That
is a descriptor whose flow has no open packet and no save in the last 200
cycles, without the first flag. A descriptor whose flow is open parks and
does not take it. The runs never leave the target in doubt, and the model
fails the run if they do. A read of ``ECC_INJECT`` that follows the
injected packet in the stream may still see the old value until that
packet's restore has appeared, since the specification does not order the
clear against later reads.

An error put into a stored word through the probes goes to the flow's next
packet, which must find the flow idle, with its last save written back at
least 40 cycles before. A single error is reported as corrected and
delivered corrected, a double error as uncorrectable and delivered as
read, as the code table of the note Laxfield-CTX banks gives them for every
position.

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

Latency bounds
--------------

The interface specification bounds a restore from a bank at 8 clk_core
cycles after its descriptor leaves the ingress FIFO, and a forward at 6
cycles after the predecessor's save is accepted, both without contention.
A restore is timed at the first edge at which ``lane_restore_valid`` shows
it. The FIFO monitor (see Probes) gives two more edges per descriptor:
edge 0, at which it enters the ingress FIFO's output register and so leaves
the FIFO, and the edge at which the table takes it.

A packet whose descriptor the table took by edge s+2, where s is the edge
at which its predecessor's save was accepted, met the save in the table:
it was parked, or it arrived in the save's lookup cycle. It is a forward,
and the bound of 6 counts from s. Every other restore counts from edge 0
against the bound of 8. A restore from a bank was seen at 7 cycles and a
forward at 5, as the core note's pipeline gives them.

The bench holds a transfer to its bound only when the ports and the FIFO
output show no contention. A restore meets contention when

* its descriptor stayed in the output register after edge 1, so the table
  or the parking queue was full,
* at edge 0 another packet of its lane had not yet been taken by the lane,
  or another restore appeared at that lane's port between edge 0 and this
  one (no credit, waiting entries, a woken head, or the lane not ready),
* at edge 0 another packet of any lane stood between the table and its
  lane, neither parked, nor at its lane, nor saved, since a waiting start
  may take the read slot,
* a save was accepted in the 16 cycles up to edge 0, so the forwarding
  buffer may be full and give its write-back priority on the macro (12
  entries at most, three saves in flight and the registered full flag).

A forward meets contention when, at edge s, another packet of its lane had
not been taken by the lane or another packet of any lane stood between the
table and its lane, or when another restore appeared at its lane's port
between s and the forward. A descriptor whose flow is owned parks, and
is then timed as a forward.

These conditions are what the ports and the FIFO output show of the
specification's conditions: table, parking queue and buffer not full, a
credit free, no waiting entries on the lane, no waiting start and a lane
that takes its restores. They exclude more than the specification does,
so some uncontended transfers go unchecked, and none is checked that the
specification leaves free. A transfer without contention above its bound
fails the run, in every run. Each run prints ``FIGURE restore_latency_max``
and ``FIGURE forward_latency_max`` (whole cycles) when it held at least one
transfer of the kind to its bound, and a ``BENCH`` line with the number
held and the number with contention. The ``latency`` run fails unless it
held at least 16 bank restores and 8 forwards to the bounds. The plusargs
``+restore_bound=N`` and ``+forward_bound=N`` lower the bounds, for the bad
input only. The sign-off command reads every line ``FIGURE NAME VALUE`` as
the figure ``bench_NAME`` and ignores other words, so the new lines stand
as they are.

Without the probes, in the runs that the sign-off command makes, edge 0 is
not known. Only forwards are then held to their bound, told apart by an
acceptance at ``noc_desc_ready`` at least 14 cycles before the
predecessor's save, and the ``latency`` run keeps the port bound of 14
cycles from acceptance (``FIGURE restore_accept_latency_max``).

Probes
------

``tb/ctx_bench_probes.sv`` binds the module ``ctx_bench_probes`` into the
bench. Only ``tb/run_all.sh`` compiles it, and only for RTL. The runs that
the sign-off command makes use the design's bench files alone, which may
not reach inside the block and must also run on netlists. The bench and
the probes exchange data through variables in ``ctx_ref_pkg``, so the bench
builds either way. With ``+probes`` a run fails when the probes are
missing.

==========================  ============================================================
Probe                       What it does
==========================  ============================================================
FIFO monitor                reports, from the ports of ``u_ingress_fifo`` at each
                            clk_core edge, every word that enters the output register
                            and every word that the table takes
Clock gate check            at each of the five regional gates, an edge must pass
                            exactly when the enable or ``scan_en`` was high before it
Stored word errors          inverts bits of a word in the array of a
                            ``fakeram_256x128`` model, on request of the bench
Write-back cover            counts the cycles in which a descriptor takes over the
                            buffer entry that the full buffer writes back in that cycle
Flush request monitor       counts the core flush requests that last one clk_core
                            cycle, and those that fall before a clk_noc edge samples
                            them
==========================  ============================================================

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
Restore latency                   valid at the lane at most 8 clk_core cycles after the
                                  descriptor left the ingress FIFO, or 6 after the
                                  predecessor's save for a forward, without contention (all
                                  runs, see Latency bounds)
Restore latency at the port       valid at the lane at most 14 clk_core cycles after acceptance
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
Close core resets                 a one-edge core reset whose request rises 1 to 9 cycles after
                                  the previous one's fell gives exactly one reset completion
                                  within 1,000 cycles, ``noc_desc_ready`` is high in the
                                  clk_noc cycle after it is taken, and packets and a register
                                  read then pass as in the model (``core_reset`` run)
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
Test clock                        with ``test_mode`` high, every output changes only within
                                  0.2 ns after a rising edge of clk_scan, and registers,
                                  packets and an unknown save pass as in function
                                  (``idle_save`` run)
Write-back in every bank          a save offered 0 to 12 cycles after the save of a flow in
                                  bank b waits the same number of cycles for every b
                                  (``idle_save`` run)
Clock gates (probes)              each regional gate passes an edge exactly when its enable
                                  or ``scan_en`` was high, and passes every edge in the 20
                                  shift cycles of the ``idle_save`` run
Stored errors (probes)            every single error and a double error for every even
                                  syndrome in each bank, reported and delivered as the code
                                  table gives (``ecc`` run)
================================  ==============================================================

The 14-cycle bound is the specification's bound from ``noc_desc_ready``,
which includes the crossing into clk_core. The 12-cycle bound on
``noc_desc_ready`` after a core reset is the bench's own allowance for the
two synchronizers.

The rules on waiting starts and write-back come from the note Laxfield-CTX
core, section Per-cycle order, which is the part of the specification
below the ports. Waiting entries start through a round robin over lanes,
at most one per cycle, so with k+1 lanes a lane starts at most every
(k+1)th cycle. A bank restore started in cycle n is valid at the port from
edge n+7, is taken at the next edge and returns its credit in time for
cycle n+9. With two credits per lane and k of at least 4, every lane still
has a credit when its turn comes. The lanes keep their restores during the
check, because a save would bring a write-back that may hold a read back
for a cycle. The order must then be a strict round robin. A buffered
version is written back in the first cycle in which no read can start on
its macro. The OCCUPANCY read enters the stream after the save was
accepted and reaches the register decoder at least six cycles later, while
the write-back is registered three edges after the save.

The four banks have the same enable terms in the core note, so the time for
which a bank's write-back keeps the crossbar region clocked cannot depend
on the bank. A second save offered in that time is granted while the region
runs, and one offered later waits a cycle more for the region's clock. The
check compares the waits of the four banks offset by offset, which needs no
cycle count from the note. The test clock check allows 0.2 ns after the
edge so that it also holds on a netlist whose cells have some delay. The
rising edges of clk_core lie 0.5 ns from those of clk_scan, so a change on
a clk_core edge still fails.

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
                 parked packet after 30 to 60 idle cycles, with the port latency
                 check on and at least 16 restores and 8 forwards held to the
                 bounds after the FIFO and after the save
``idle_save``    one save after 3 to 40 quiet cycles, a save offered from 3 cycles  DR-1
                 before to 10 cycles after a descriptor wakes the block, a
                 second save 0 to 6 cycles after a first one, a second save 0 to
                 12 cycles after the save of a flow in each bank, then
                 registers, 16 packets and an unknown save with the block on
                 clk_scan (``test_mode`` high), and with the probes 20 shift
                 cycles
``burst``        48 packets of one flow, the flow among reads of its own macro,     DR-10
                 and eight flows of one macro, each reporting SAVE_STALLS and the
                 longest wait of a save
``lane_stall``   lane 3 holding ready low for 10,000 cycles at full load, then      DR-4, R2-2
                 four rounds in which reads waiting for lane 3's credits start
                 after their banks have gone idle
``ecc``          single and double injection in each bank with the counters, two    DR-9
                 injected packets open among six clean ones and saved in reverse
                 order, an injection that passes over a parked descriptor,
                 injected packets whose context goes on to a parked successor or
                 to a descriptor that takes the buffered version, and with the
                 probes 255 stored errors in each bank (all 128 single errors
                 and a double error for each of the 127 even syndromes)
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
                 of the five phases of clk_core against clk_noc, then 45 pairs
                 of one-edge resets swept over the flush window (see below)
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
``collisions``   a bank restore and a forward reaching one lane together (21        R2-1, R2-3,
                 offsets), a successor without a credit while its context is        hazard 3
                 written back and the entry reused (13 delays), a descriptor and
                 the save of its flow over 31 offsets, parked successors woken
                 during head refills, a descriptor in the cycle its flow's version
                 is written back from a full buffer (4 offsets, 8 phases), eight
                 saves in one cycle
``random``       random lane patterns and holds, 40 flows, random rates and
                 completion back-pressure, configuration packets, unknown saves
                 and a NoC reset (``+seed=7``)
===============  =================================================================  ============

Hazard 3 is the third hazard sequence of the protocol models (see the
note Laxfield-CTX protocol models, section Hazard sequences). At the
default depth of four, four saves on successive edges, the first of flow A,
fill the buffer, so A's entry is written back with priority in the cycle
after its lookup. A descriptor of A on a free lane sweeps that cycle, and
its restore must carry A's saved context with the counter update, from the
buffer or from the bank. The write-back cover of the probes must count at
least one hit in the run.

In ``lane_stall`` the NoC model sends no descriptor for a flow that has a
packet open on lane 3. Such a descriptor parks behind the stopped lane and
keeps one of its own lane's four open packets, and with flows spread over
all slots this took the other lanes from 0.80 to 0.50 restores per cycle
within 10,000 cycles. That is the cluster rule at work, not the block, so
the run compares the other lanes' rate before and during the stop and
fails if it drops by more than 5%.

The last part of ``core_reset`` sweeps the known weakness of a second core
reset (see the note NoC side and top level, section Resets). Each pair
starts on a block with a packet held at its lane and a completion held on
offer. The first reset is one clk_core edge long. The bench takes n1 as the
clk_noc edge at which ``noc_desc_ready`` is first low, and the first
request as falling at the third clk_core edge after n1, the later of the
two edges that the note allows. The second reset is one edge long as well,
so its synchronized reset lasts one cycle, and its request rises 1 to 9
clk_core cycles after the first request fell. A descriptor is offered from
n1 on, and the held completion is released 2 to 40 cycles after the second
reset. The first reset comes at each of the five phases of clk_core
against clk_noc. The first request then falls at one of four phases
against clk_noc, and the nine offsets move the second request across all
five, in steps of 0.25 ns. After the reset completion, three packets (two
of one flow) and a read of SCRATCH must pass as the model gives them. The
probes count the second requests that last one cycle and those that no
clk_noc edge sampled, and with the probes bound the run fails if none fell
between two clk_noc edges.

Running
-------

``make bench`` runs the bench in the simulator and in Verilator, which the
sign-off command uses, and fails if either fails. ``tb/run_all.sh`` takes
the runs and the design files from ``design.json`` and runs each from the
repository root with ``+probes`` and ``+period_ns`` set to the first clock's
period. It prints a line per run with its verdict and time, the figures,
and a closing line with the counts passed and failed. Builds and logs go
to ``build/tb/simulator/`` and ``build/tb/verilator/``.

* ``tb/run_all.sh simulator`` runs the command in ``BENCH_SIM``, which
  ``make bench`` takes from the tool include (see ``tools/``). It compiles
  and runs every run in one call, in four states, with the kit's models of
  the clock gate and the test clock select.
* ``tb/run_all.sh verilator`` builds the bench once (``--binary
  --timing``). Verilator cannot use the kit's clock gate model, whose
  function rests on its specify block, so the script writes a behavioural
  stand-in for ``ICGx1_ASAP7_75t_R`` into the build folder. The cells of the
  test clock select come from the kit's own models.

In the simulator the script then runs the bad inputs of ``tests/cases``
(see Checks seen to fail), each of which must fail its run with its own
message. A case with a patch runs on a patched copy of the RTL in the
build folder, which needs a new compile, so the cases run in the simulator
only.

Results
-------

All twelve runs pass on the current RTL (``FWD_DEPTH`` 4) in both
simulators with the probes, and the six bad inputs fail as they must
(``make bench``). In the simulator the runs take 13.0 s together, each with
its compile. In Verilator they take 3.3 s after a build of about two
minutes on three cores. Without the probes, as the sign-off command builds
the bench, all twelve pass in Verilator (its bench check, 17 of 17 items).

===============  ======  ===========  =========  ============================================
Run              Result  Time (s)     Cycles     Figures and notes
===============  ======  ===========  =========  ============================================
``workload``     pass    2.17, 0.61   13,688     1.25 clk_core cycles per restore and per save
``latency``      pass    0.56, 0.05   2,315      16 restores 7 cycles after the FIFO, 8
                                                 forwards 5 cycles after the save, restore
                                                 11.11 cycles after acceptance at most
``idle_save``    pass    0.66, 0.13   8,750      a save from idle taken within 3 cycles,
                                                 waits after a write-back equal in all banks,
                                                 16 packets on clk_scan, 100 gate edges
                                                 checked in shift
``burst``        pass    0.64, 0.07   3,366      SAVE_STALLS 0 in all three bursts, longest
                                                 save wait 5 cycles, 102 forwards held to the
                                                 bound
``lane_stall``   pass    1.51, 0.33   14,022     other lanes at 1.42 cycles per restore
                                                 before and 1.25 during the stop
``ecc``          pass    0.76, 0.11   9,221      23 injected restores, 1,020 restores of
                                                 stored errors
``registers``    pass    0.94, 0.16   5,731      24 unknown saves, 277 register reads
``core_reset``   pass    1.36, 0.56   32,273,    113 core resets, power-up included, give
                                      32,143     67 reset completions, and all 45 pairs in
                                                 the flush window pass (below)
``noc_reset``    pass    1.46, 0.44   9,535,     power-up and three resets of both domains
                                      10,265     give four reset completions
``resources``    pass    0.68, 0.16   4,308      table full with 53 packets open, parking
                                                 queue full with 281, buffer at 3 entries,
                                                 36 table entries, OCCUPANCY 0x00110022
                                                 during the burst of parks
``collisions``   pass    0.68, 0.21   8,491      5 descriptors met their flow's write-back
                                                 from a full buffer
``random``       pass    1.39, 0.15   7,507,
                                      7,437
===============  ======  ===========  =========  ============================================

Times are in the simulator and then in Verilator, and so are cycle counts
where the two differ. Over all runs, 363 restores were held to the bound
after the FIFO and 274 forwards (275 in Verilator) to the bound after the
save, and every one of them was at 7 and 5 cycles. Both simulators print
``FIGURE restore_latency_max 7`` and ``FIGURE forward_latency_max 5`` in
every run that held a transfer of the kind.

The flush window sweep of ``core_reset`` passes at every offset in both
simulators, with the same outcome per offset. The fall phase is the time
from the last clk_noc edge to the clk_core edge at which the first request
fell. The first resets at phases 0 and 1 give the same fall phase, so four
rows cover the five phases:

==========  ==================  ===============  ========================================
Fall phase  One-cycle requests  Unsampled        Result
==========  ==================  ===============  ========================================
1.112 ns    offsets 1 to 3      none             pass at offsets 1 to 9, phases 0 and 1
0.862 ns    offsets 1 to 3      offset 3         pass at offsets 1 to 9
0.362 ns    offsets 1 to 4      offset 1         pass at offsets 1 to 9
0.112 ns    offsets 1 to 4      none             pass at offsets 1 to 9
==========  ==================  ===============  ========================================

Of the 45 second requests, 17 lasted one cycle and 2 fell between two
clk_noc edges, so the NoC side did not flush for those resets. From offset
4 or 5 on, the acknowledge has fallen on the core side, and the request
lasts 5 or 6 cycles as in a single reset. The ports show no effect of the
missed flush. The NoC side has nothing to flush at that time, because the
descriptor stream has been closed since n1 and the core side is in the
first reset's init, which queues no completion. Each pair gave one reset
completion, the held completion was taken before it, the stream reopened
in the next clk_noc cycle and the descriptor offered since n1 was accepted
then, and the packets after it were restored from the zero context. Seeds
2, 3, 5, 13, 48 and 96 of ``core_reset`` in Verilator, which move clk_noc
against clk_core, also gave 17 one-cycle requests and 2 unsampled ones,
and passed.

The workload window runs from 923 ns to 13,424 ns (``FIGURE
window_start_ns`` and ``window_end_ns``), for the activity used in power
analysis. Seeds 1 to 12 of every run also pass in both simulators with the
probes (144 runs in each), every one within the bounds at 7 and 5 cycles,
and each seed of ``collisions`` met the full buffer's write-back 4 to 9
times in each simulator. The runs with resets at random phases
(``core_reset``, ``noc_reset`` and ``random``) take a different number of
cycles in the two simulators, probably because a reset pin released with
no delay after a clock edge races that edge. All other runs match line for
line.

We also ran ``idle_save`` without the probes in the simulator on the
synthesized netlist from X and on the routed netlist from a random
two-state start, and ``latency``, ``ecc`` and ``collisions`` on the
synthesized netlist. All passed, the test clock part included. The sign-off
command's netlist runs were not made.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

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

The checks added for the latency bounds, the test clock, the write-back
in every bank, the clock gates and the stored errors each have a bad input
in ``tests/cases``, which ``make bench`` runs in the simulator:

=======================================  =============================  ===============  ===============================
Case                                     Bad input                      Run              First failure
=======================================  =============================  ===============  ===============================
``bench_bounds_lowered.args``            bounds lowered to 6 and 4      ``latency``      a restore 7 cycles after the
                                                                                         FIFO, bound 6
``bench_bank1_write_term.patch``         bank 1 enable with its         ``idle_save``    a save 4 cycles after a save of
                                         write-back term inverted                        bank 1 waited 1 cycle, after
                                                                                         one of bank 0 2
``bench_noc_scan_clock_inverted.patch``  clk_scan inverted at the NoC   ``idle_save``    an output changed 5 ns after a
                                         clock select                                    rising edge of clk_scan
``bench_decoder_column.patch``           bank 2 corrector with bit 1    ``ecc``          a restore with data bit 76
                                         of the column of data bit 76                    left uncorrected
                                         inverted
``bench_gate_scan_en_tied.patch``        ``scan_en`` at 1 on bank 2's   ``idle_save``    bank 2's gate passed an edge
                                         gate                                            with its enable and
                                                                                         ``scan_en`` low
``bench_gate_scan_en_dropped.patch``     ``scan_en`` at 0 on bank 2's   ``idle_save``    bank 2's gate held an edge
                                         gate                                            with ``scan_en`` high
=======================================  =============================  ===============  ===============================

The measured bounds are 7 and 5, so bounds of 7 and 5 would still pass. The
case lowers each one cycle below the measured value. The first four patches
are the mutants of the sign-off draw below, written into the RTL, and the
last one is the opposite fault on the same pin.

The checks of the flush window sweep were seen to fail on three patched
copies of the RTL, each with ``core_reset`` in the simulator and the
probes. In that run the first fault fails the new check alone. These
patches are not among the bad inputs of ``tests/cases``, so ``make bench``
does not repeat them.

=============================================  ===============================================
Fault                                          First failure in ``core_reset``
=============================================  ===============================================
``noc_desc_ready`` held one clk_noc cycle      ``noc_desc_ready`` low in the clk_noc cycle
longer after the reset completion              after the reset completion was taken, at every
                                               pair
one reset completion queued for each core      a restore after the pair matches no open
reset, also during the init                    packet, and 2 reset completions, one expected,
                                               at every pair
flush request held for at least two clk_core   no second request fell between two clk_noc
cycles, so clk_noc always samples it           edges (the pairs themselves pass)
=============================================  ===============================================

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

The resource cases fill the table whatever its size. At ``FWD_DEPTH`` 4 we
checked them on copies of the RTL with entry 35 always parked and entry 19
without a rest list, and both fail ``resources``.

The last three passed every run. The draw on the frozen RTL, at
``FWD_DEPTH`` 4, holds them again, with a fourth on the test clock select
now built from kit cells: 26 of 30 caught over all modules, and 20 of 20 in
control logic with one more proved equivalent. After the changes above we
ran ``signoff run signoff/laxfield_ctx.toml --only
lock,design,bench,coverage,mutants -j 4`` again. It caught 28 of 30 and 20
of 20, all five checks passed, and the figures read
``bench_restore_accept_latency_max=11.11`` and
``bench_forward_latency_max=5``.

=====  ============================================  ============================================
No.    Mutant                                        Result now
=====  ============================================  ============================================
3      bank 2 corrector with bit 1 of the column     survives, equivalent at the ports (below),
       of data bit 76 inverted                       fails the stored errors of the probes
22     bank 1 enable with its write-back term        caught by ``idle_save`` (write-back in every
       inverted                                      bank)
24     clk_scan inverted at the NoC clock select     caught by ``idle_save`` (test clock)
25     ``scan_en`` stuck at 1 at bank 2's gate       survives, equivalent at the ports (below),
                                                     fails the clock gate check of the probes
=====  ============================================  ============================================

Mutant 22 keeps bank 1's gate open except in the cycle after a write-back
request to bank 1. With no other bank 1 term in that cycle the gate holds
one edge, the write reaches the SRAM a cycle later, and the bank stays busy
a cycle longer. No read can meet the late write, because every read that
could reach bank 1 at the held edge has its own enable term. The longer
busy term keeps the crossbar region clocked for one more cycle, though, so
a save offered in that cycle is granted at once and taken an edge earlier
than after a write-back to any other bank. Mutant 24 runs the NoC domain
from the falling edge of clk_scan in test mode.

The other two change no port under any input, which we show from the RTL:

* Mutant 3 changes only ``flip[76]`` of bank 2's decoder, and only for the
  syndromes 0x7C (the column of data bit 76) and 0x7E (the faulty column).
  Every word that a bank writes is a codeword: the zero word while the init
  engine runs, which the code maps to itself, and the encoder's output
  otherwise. The init engine writes every word of both macros before any
  descriptor is taken, and the SRAM model returns each word as it was
  written, so ``read_code`` is a codeword at every read. The decoder sees it
  with ``read_flip`` applied, which is 00, 01 or 11 (bit 0 for
  ``ECC_INJECT`` 1 or 2, bit 1 for 2). The syndrome is therefore 0, 0x07 or
  0x0C, and ``flip[76]`` is the same in both designs in every cycle.
* Mutant 25 ties the SE pin of bank 2's gate to 1. With ``scan_en`` high
  the pin is 1 anyway. With ``scan_en`` low, take an edge n+1 that the true
  gate holds, outside reset. Its enable flop was 0 at edge n, so in cycle
  n-1 no bank 2 term was true: no read or write-back request to bank 2, no
  valid stage in bank 2, no init. The table registers a read to bank 2 at
  edge n only from a descriptor in the ingress output register or a
  waiting entry of bank 2 with source 0 in cycle n-1, and a write-back only
  from a valid buffer entry of bank 2. Each is a bank 2 term of cycle n-1,
  so neither request is set in cycle n, and every valid bit of bank 2 stays
  0 across edge n+1 in the mutant as well. Both SRAMs have their enable low
  at that edge and keep their words and read data. The data registers that
  do load are read only under their stage's valid bit (the restore merge,
  the check-bit events and the status write all mask with ``rs_valid``),
  and a stage loads its data at the same edge as its valid bit, from the
  same values in both designs. By induction over the held edges, no signal
  that leaves the bank differs except unused data, so the mutant changes
  power only.

The sign-off command's proof cuts the SRAM macros out, which makes their
read data free, and it stopped undecided on both within its time limit.
The probes in ``make bench`` reach what the ports cannot: the stored errors
give every syndrome in every bank, and the clock gate check sees a gate
pass an edge with its enable low. The two patches in ``tests/cases`` show
both failing.

Release 1.1 bench
-----------------

Release 1.1 changes the bench with the RTL, in the same patch
(``eco/flush_pending.patch``), which ``make eco-bench`` applies to a copy
in ``build/eco/src`` and runs as ``make bench`` does. The sections above
describe the release 1.0 bench. The changes:

* The flush request monitor of the probes now counts the core resets that
  no clk_noc edge has seen requested by the time their reset completion is
  taken, and the resets that start while the request is low and the
  acknowledge is still high (window hits). A third probe checks that
  ``core_flush`` is high in every clk_core cycle from a core reset until
  the handshake is idle with no reset pending, modelling the pending state
  from ``rst_core`` and the acknowledge. The probes read no signal that
  release 1.0 lacks, so they build against its RTL too.
* The 45 pairs of the flush window sweep stay as they were. With the
  probes bound, ``core_reset`` prints ``FIGURE reset_flush_missed`` over
  the whole run and fails if it is above 0, and fails if no second reset
  hits the window.
* ``core_reset`` adds a second reset 2 to 21 cycles after the first (one
  edge long, and 20 edges long at every third spacing) and six bursts of
  three resets, each with a packet held at its lane, a successor parked
  behind it and a completion held on offer. Each must give exactly one
  reset completion that reopens the stream in the next cycle, and no stale
  restore or completion.
* ``noc_reset`` adds 24 core resets, each met by a NoC reset of 1, 2 or 20
  cycles whose synchronized reset rises at n0 to n0 + 7. The completion
  held on offer must be dropped up to n1 + 1 and kept at n1 + 6, only the
  reset completion may follow it, and the stream must reopen. The check
  that an offered completion is not withdrawn now leaves out the two
  clk_noc edges after a NoC reset's release, while the synchronized reset
  is still high.
* The bad input ``bench_request_two_cycles.patch`` no longer applies to
  the release 1.1 RTL, and a port of it passes, because the pending reset
  makes a longer request harmless. Four cases take its place:

================================================  ===============================  ================  ======================================
Case                                              Bad input                        Run               First failure
================================================  ===============================  ================  ======================================
``bench_eco1_flush_v1_0.patch``                   the release 1.0 NoC ports        ``core_reset``    3 core resets were left without a NoC
                                                                                                     flush
``bench_eco1_pending_no_request.patch``           the pending reset never raises   ``core_reset``    3 core resets were left without a NoC
                                                  the request                                        flush
``bench_eco1_core_flush_no_pending.patch``        ``core_flush`` without the       ``core_reset``    ``core_flush`` low with a core reset
                                                  pending reset                                      pending
``bench_eco1_head_stale_kept.patch``              the release 1.0 ``head_stale``   ``noc_reset``     descriptor stream still closed 20
                                                  line                                               clk_noc cycles after the reset
                                                                                                     completion, NoC reset of 2 cycles at
                                                                                                     n0 + 4
================================================  ===============================  ================  ======================================

In ``make eco-checks`` at commit f63f9e3 all twelve runs passed in both
simulators, in 14.5 s in the simulator and 3.5 s in Verilator, and the
twelve bad inputs failed with their messages. ``core_reset`` took 44,842
cycles (32,143 in release 1.0) and ``noc_reset`` 19,041. In the flush
window sweep 22 of the 45 second resets hit the window and
``reset_flush_missed`` was 0. On the release 1.0 RTL the same bench counts
3 missed flushes, 2 of them in the sweep (fall phases 0.862 ns at offset 3
and 0.362 ns at offset 1, as the table above gives) and 1 at a spacing of
7 cycles in the close resets, and its ``core_flush`` probe fails from
power-up, because release 1.0 drops ``core_flush`` during the second
handshake of a long reset. The sign-off command's bench, without the
probes, passed all twelve runs, with coverage of 100% of lines and 99.6% of
branches and 28 of 30 and 20 of 20 mutants caught, the same two survivors
as release 1.0.

Release 1.2 bench
-----------------

Release 1.2 adds a third patch after the two RTL patches of the release
(``eco/inject_clear.patch``), which clears ECC_INJECT at the edge that
registers the bank read that takes it. ``make lp-bench`` applies all three
to a copy in ``build/lp/src``. With it, the ``ecc`` run ends with a sweep of
ECC_INJECT writes around a bank read start:

* Lane 5 holds ``lane_restore_ready`` low with two restores at its port.
  ECC_INJECT is written to 1, and D1, a packet of an idle flow on lane 5,
  waits in the table for a credit.
* The lane takes a restore at a clk_core edge R, which starts D1's bank
  read. A write of ECC_INJECT is accepted at ``noc_desc_ready`` at an
  offset from R, from -6 to +6 ns in steps of 0.25 ns, followed by a read
  of ECC_INJECT and D2, a packet of an idle flow on lane 6. Since five
  clk_core cycles span four clk_noc cycles, the 48 offsets meet each of the
  four clock phases at twelve offsets one cycle apart.
* Three variants run over the 48 offsets: a write of 2 with the read
  ahead of D2, a write of 2 with D2 ahead of the read, and a write of 3.

The reference model keeps the outcomes that the ports allow: the written
value goes to the first bank read that starts after the write, and a
value of 1 or 2 reads back until then and 0 afterwards, while 3 stays.
With the probes, the bench also knows the cycle in which the decoder took
the write and requires the one outcome that it gives. A write taken in
D1's read start cycle or later leaves D1 with mode 1 and the new value
for D2. The run fails if any write cycle from 2 before to 3 after D1's
read start is missed at any clock phase.

``bench_lp_inject_registered_clear.patch`` puts back the release 1.1
decoder and table, which clear the mode one edge after the read. The
sweep fails there at 12 of the 144 steps, four in each variant, each a
write taken in D1's read start cycle: D1 is corrected, D2 is restored
unchanged with neither status bit, and ECC_INJECT reads 2 (or 3) and then
0.

In ``make lp-bench`` all twelve runs pass in both simulators, in 15.9 s in
the simulator and 4.7 s in Verilator, and the thirteen bad inputs fail
with their messages. The writes met cycles -4 to 8 from D1's read start,
and ``ecc`` took 20,725 cycles (9,221 before the sweep).

Not covered
-----------

* The 8-cycle bound after the ingress FIFO needs the probes, so it is
  checked in ``make bench`` on RTL only. The sign-off command's runs check
  the 14-cycle bound from ``noc_desc_ready`` and the forward bound.
* The contention rules leave out most transfers under load, so the bounds
  are held mainly in the directed runs (363 restores and 274 forwards in
  all).
* A full forwarding buffer cannot be seen at the ports. OCCUPANCY read up
  to 3 of the 4 entries in ``resources``, and SAVE_STALLS stayed zero as
  specified. The write-back cover of the probes sees it in ``collisions``
  and ``burst``.
* Counter saturation at 65,535 is not reached.
* ``ECC_INJECT`` bits 31:2 are not written, value 3 is written only in the
  release 1.2 sweep, and no injection meets a first flag, so the status
  that a first packet's completion reports after an injected read is not
  checked.
* ``scan_out`` is checked for unknown values only. Scan shift has its own
  simulation.
* Only the default ``FWD_DEPTH`` is run, because the bench overrides no
  parameter.
* The regional clock gates are seen only by the probes. At the ports,
  DR-1 and DR-2 are covered by function and latency, and the write-back
  in every bank compares the banks with each other.
* Errors in data bits other than 0 and 1 are made only through the probes,
  so the sign-off command's runs check the correction of bit 0 alone.
* Shift (``scan_en`` high) runs only with the probes, on an idle block and
  on RTL, because on a netlist it would shift the chains. The test clock
  part of ``idle_save`` otherwise runs capture, ``test_mode`` high and
  ``scan_en`` low.
* The count of missed NoC flushes needs the probes, so the sign-off
  command's runs cannot give it, and ``make eco-bench`` measures it.
* Netlist runs are left to the sign-off command. The four-state simulator
  was also run from a random register state for ``latency`` and
  ``core_reset``, where the bench passed and RTL assertions fired at the
  first clock edge, before the reset had acted.
