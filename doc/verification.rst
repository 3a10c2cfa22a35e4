Laxfield-CTX verification
=========================

The testbench ``laxfield_ctx_tb`` drives ``laxfield_ctx`` (instance
``dut``, default parameters) only through its ports and checks it against
a reference model written from the interface specification. It models the
NoC on one side and the eight match lanes on the other, and a scoreboard
compares every transfer with the model. Nothing in the bench looks inside
the block.

Testbench
---------

The bench has three parts:

* ``tb/ctx_ref_pkg.sv`` holds the field packing, a seeded random number
  generator and the reference model class ``ctx_ref_model``.
* ``tb/laxfield_ctx_tb.sv`` holds the clocks, the resets, the lane models,
  the NoC model and the checks that need port timing.
* ``tb/ctx_tb_tests.svh`` holds the runs, one task each.

Every transfer is decided at the falling edge before the rising edge that
makes it. At that point the block's outputs are stable, and the bench
drives its own inputs for the coming edge, so the bench behaves the same
on RTL, on a netlist with zero-delay cells and in both simulators.
Outputs are judged only once a reset has reached them (three edges of
their own clock after assertion), because a netlist starts from random
state.

The clocks are clk_core at ``+period_ns`` (1.0 ns), clk_noc at 1.25 times
that, and clk_scan at ten times that with ``test_mode`` and ``scan_en``
held low. clk_noc starts at a phase drawn from the seed.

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
that lane and a flow from the run's flow set, or from all 2,048 flows.
Lengths, cookies, first flags and the ignored bits are random. Runs can
mix in register writes and reads, kind 3 words, and directed words that go
out ahead of generated ones. A tag is closed when its packet completion
is taken, or by the reset completion. ``noc_cpl_ready`` follows a pattern
set by the run.

Reference model
---------------

The model keeps what the specification makes visible at the ports:

* the newest saved context of each of the 2,048 flows, zero after every
  core reset,
* the open packets, indexed by lane and tag, with their descriptor fields,
  state (waiting, at the lane, saved), injected error and times,
* for each flow, its open packets in descriptor order,
* the expected unknown-save completions and register reads in flight,
* the registers, and for each clear-on-read-and-write counter a log of
  the events that it may count.

A restore must belong to an open packet that is waiting, and that packet
must be the oldest unsaved packet of its flow. Its context must equal the
counter update of the flow's newest saved context, or of zero when the
first flag is set: packet count plus one modulo 2^24, byte count plus the
length modulo 2^32, state bits unchanged. A restore after a double-bit
injection carries bits 1:0 inverted under the update. A save of a packet
at its lane becomes the flow's newest context and makes a packet
completion due. A save that matches no packet at a lane makes an unknown
save completion due.

Error injection goes to the next packet that certainly reads a bank: a
descriptor whose flow has no open packet and no save for the last 200
cycles, and without the first flag. A descriptor whose flow is open parks
and does not take it. The runs never leave the target in doubt, and the
model fails the run if they do.

Counters that clear on a write can only be known within a window, since
a write, a read and the counted event each take effect some cycles after
their port transfer. The model therefore checks a read against a lower
and an upper bound. The upper bound counts every event that may have
happened after the last write and before the read's completion. The lower
bound counts events that certainly came after the write was processed
(known once a later read has returned) and before the read was accepted.
With a quiet block the two bounds meet and the check is exact.
SAVE_STALLS has no lower bound: the bench counts, as possible stall
cycles, every cycle in which a lane offered a save with ready low, or in
which every ready was low while a saved packet had not yet completed.

After a core reset is asserted the model clears its state. Until the
reset completion arrives it accepts any completion that was due before the
reset, and nothing else. Descriptors accepted in that window are lost.

Checks
------

================================  ==============================================================
Check                             Rule
================================  ==============================================================
Restore                           lane, tag and context as above, once per packet, in flow order
Packet completion                 every field equal to the expected word, bits 36:16 zero
Unknown save completion           lane and tag of the save, all other bits zero
Register read completion          address and data, in stream order, other bits zero
Reset completion                  the first completion after every core reset, no other
Nothing lost                      at the end every descriptor restored and completed, every
                                  read and unknown save answered
Restore latency                   in runs that enable it, valid at the lane at most 14 clk_core
                                  cycles after acceptance at ``noc_desc_ready``, or 6 after the
                                  predecessor's save if that is later
Save acceptance from idle         within 4 cycles of being offered, in ``idle_save``
Stream rules                      a restore or completion offered and not taken stays with the
                                  same data until taken (not across a reset of its own domain)
Core reset                        lane outputs low from the third edge of the reset until 256
                                  cycles after release; ``noc_desc_ready`` low within 12 clk_noc
                                  cycles and until the reset completion has been taken
NoC reset                         ``noc_desc_ready`` and ``noc_cpl_valid`` low from the third
                                  clk_noc edge of the reset until its release
Unknown values                    no X on handshake outputs or ``scan_out`` once reset has acted,
                                  none on data while its valid is high
OCCUPANCY                         fields within 44 table entries, 12 buffer entries and 256
                                  parked, unused bits zero, zero on a block idle for 200 cycles
================================  ==============================================================

The 14-cycle bound is the specification's bound from ``noc_desc_ready``.
The 8-cycle bound from the ingress FIFO's output is not visible at the
ports, and the 14 cycles include the crossing to clk_core.

Runs
----

Each run is chosen by ``+test=NAME`` and takes ``+seed=N`` (default 1).
Every run starts with both resets, waits for the reset completion, ends by
draining all traffic, waits 220 quiet cycles and reads OCCUPANCY. A
watchdog in clk_core cycles ends a run that hangs. A run passes when it
prints ``BENCH PASS`` as its last line, and every failed check prints a
``BENCH FAIL`` line with the run, the time and what was expected and seen.

===============  =================================================================  ============
Run              Covers                                                             Findings
===============  =================================================================  ============
``workload``     full descriptor rate, four open packets per lane, flows over all   
                 2,048 slots, lanes always ready with 1 to 6 cycles of hold;
                 10,000 restores measured after 500 of warm-up
``latency``      one descriptor to each bank after 30 to 60 idle cycles (fresh      DR-2
                 flows, then flows with a saved context), and eight forwards to a
                 parked packet after 30 to 60 idle cycles, with the latency check
                 on
``idle_save``    one save after 3 to 40 quiet cycles, a save offered 3 cycles       DR-1
                 before to 10 cycles after a descriptor wakes the block, and a
                 second save 0 to 6 cycles after a first one
``burst``        48 packets of one flow; the flow among reads of its own macro;     DR-10
                 eight flows of one macro; each reports SAVE_STALLS and when
                 every lane_save_ready first fell under an offered save
``lane_stall``   lane 3 holds ready low for 10,000 cycles at full load; then four   DR-4, R2-2
                 rounds in which reads waiting for lane 3's credits start after
                 their banks have gone idle
``ecc``          single and double injection in each bank with CORRECTED and        DR-9
                 UNCORRECTABLE counts; two injected packets open with six clean
                 ones and saved in reverse order; an injection that passes over a
                 parked descriptor to the next bank read
``registers``    every register and unlisted addresses on a quiet block, RO and     DR-6
                 RC writes, kind 3 words, unknown saves; then configuration
                 packets (20% of words) and unknown saves among packets
``core_reset``   eight core resets in busy traffic, asserted at random phases       DR-6, DR-7,
                 against clk_noc (half within 30 ps of an edge), with and without   R2-4
                 a descriptor offered and a completion held; an unknown save
                 offered in the first cycle after release; a tag open before the
                 reset reused first after it; the reset completion held back
``noc_reset``    eight NoC resets in busy traffic at random phases, with a          DR-6, R2-5
                 descriptor held across the reset and a freed tag reused first
                 after it
``resources``    table full (every lane stops, 16 packets per lane allowed),        R2-6
                 parking queue full (300 descriptors behind eight held owners),
                 forwarding buffer full (saves and reads of one macro), and one
                 lane's credits exhausted with six packets restored oldest first
``collisions``   a bank restore and a forward reaching one lane together (swept     R2-1, R2-3
                 over 21 offsets), a successor without a credit while its context
                 is written back and the entry reused, a descriptor and the save
                 of its flow over 31 offsets, parked successors woken during head
                 refills, eight saves in one cycle
``random``       random lane patterns and holds, 40 flows, random rates and         
                 completion back-pressure, configuration packets, unknown saves
                 and a NoC reset (``+seed=7``)
===============  =================================================================  ============

Running
-------

``tb/run_all.sh`` builds the bench in Verilator (``--binary --timing``)
from the design's file list, the memory models and ``tb/bench.f``, runs
every run from the repository root with ``+period_ns=1``, and prints a
line per run with its verdict and time, the figures and the total time.
Builds and logs go to ``build/tb/``. Verilator cannot use the kit's clock
gate model, whose function rests on its specify block, so the script
writes a behavioural stand-in for ``ICGx1_ASAP7_75t_R`` into
``build/tb/``. The bench also runs in the four-state simulator (see
``tools/``).

Results
-------

Not covered
-----------
