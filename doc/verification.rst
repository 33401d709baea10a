Verification
============

The shell tester is verified by one self-checking testbench,
``tb/shell_tester_tb.sv``, written from the specification and the interface
description. It drives every port of ``shell_tester`` and checks every beat,
every ready and every ring field on the cycle where the specification fixes
them. The expected intervals come from the bench arithmetic
(``tb/shell_ref_pkg.sv``), a SystemVerilog copy of the reference model,
which the ``golden`` run first compares with all 400 golden vectors that the
model writes into ``tests/cases/``.

What every run checks
---------------------

============================  ==============================================
Item                          Check
============================  ==============================================
intervals                     every lane of every beat against the bench
                              arithmetic at the build's L, with the settings
                              that the pair took at acceptance
tag and group                 the pair's tag, and a group from bank
                              (t + p + i / P) mod 8 for beat i of a pair
                              accepted at the end of rotation period p
beats and latency             G beats on G consecutive cycles, the first 27
                              and the last 26 + G edges after acceptance
pair_ready                    high exactly in the first cycle of a rotation
                              period when no write holds pairs off, with
                              period 0 beginning where the internal reset ends
ray_ready, fill_ready         low in reset and in a height fill's hold, high
                              otherwise
counters and settings         read back through the control ring
============================  ==============================================

Runs
----

The sign-off configuration runs the eleven tests of ``design.json`` at
L = 8. ``make bench-lanes`` runs the same eleven on the RTL at L = 8, 4 and 2,
with the design and the bench built with ``SHELL_LANES`` set. A run passes
only when its last line is ``BENCH PASS``. Add ``+seed=N`` to a run to draw
other stimulus.

============  ================================================================
Test          Content
============  ================================================================
workload      every tile taking a pair every G cycles, with the rate checked
              and a window marked for power
idle          no pairs, clock running
partial       pairs on half the cycles, frames at level 2
levels        every default level, with junk in the banks of absent groups
ordering      writes and pairs meeting on one slot, triangle, bank or edge
core_reset    core resets in traffic, with writes waiting through them
ring_reset    ring resets in traffic, with ring commands held during reset
ring          shift path, capture, update and counters in traffic
special       disabled lanes, rejects, reversed and grazing rays, limit values
golden        the 400 golden vectors through the design
arithmetic    random frames of every magnitude through all eight tiles, exact
              rates and powers, and steep rays at every exponent from 16 to 25
============  ================================================================

At L below 8, a golden case whose lane enables repeat every L lanes is
compared with the vectors' results, and the others (about a quarter) with the
bench arithmetic at that L.

Clock gate checks
-----------------

The bench can also check that the clock gates behind the pipeline valids stay
closed in every cycle in which the stage behind them has nothing to load.
These checks read gate enables inside the design. The sign-off bench must not
reach inside the design, and sign-off runs the same bench on flattened
netlists and mutants, where these names do not exist. The checks are
therefore built only when you define ``SHELL_GATE_CHECKS``, and only on the
RTL. ``make bench-lanes``, which CI runs, defines it (``BENCH_DEFINES``) and
runs all eleven tests with the checks at L = 8, 4 and 2.

A gate may be open only in the cycles below, and a run fails when its enable
is high in any other cycle. A is the edge at which a pair was accepted, i is
a beat (0 to G - 1), and Y is the edge at which a height fill's hold ends, as
the interface description gives it.

======================  ===============================  ==============================================
Gate                    Cycle that begins at edge        Condition
======================  ===============================  ==============================================
tile root gate          A + 4 to A + 25 + G              a pair on the tile, from its dispatch valid
                                                         until its output valid has cleared
lane stage k (1 to 4)   A + 20 + k + i                   a pair on the tile whose beat i holds the
                                                         lane's subtriangle, and for k above 1, the
                                                         lane's stage 1 enable k - 1 cycles earlier
spine column c          A + 3                            a pair on tile c or c + 4
height bank k address   A + 16 + i                       beat i of a pair read from bank k, in a group
                                                         that holds a present subtriangle
height bank k address   Y - 1                            a height fill of bank k
======================  ===============================  ==============================================

A gate is not checked while its test input is high, which in these runs
happens only while its domain's reset is asserted. Pairs in flight leave the
check when the reset reaches their domain. A pair taken in the first edges of
a core reset may open the gates of any tile until then, and a height fill
that meets a core reset may open its bank's gate in any cycle up to Y - 1.
While a setting change is under way, a pair counts with the wider of the two
levels that it may take. At L below 8 the order of a bank's P beats is free,
so a lane counts as present when it is present in the bank's first beat, and
the absent lanes of level 1 are checked at L = 8 only.

No run of release 1.0 opens a gate outside these cycles at L = 8, 4 or 2.
Each window above was also shifted one cycle earlier and one cycle later in a
copy of the bench (for the root gate, each end in turn), and every such copy
failed on release 1.0, so no window is wider than the design needs.

Known misses
------------

No run fails at L = 8, 4 or 2. A run that fails through a fault of the RTL
is listed in ``BENCH_KNOWN_MISSES`` (``flow/bench.mk``) with its reason. It
still runs, and is printed as a known miss.

Mutants
-------

The sign-off mutants check gives these results:

==========  ==============  ==============
Level       All modules     Control logic
==========  ==============  ==============
tile        27 of 30        17 of 20
top         28 of 30        19 of 20
top, ECO 2  27 of 30        18 of 20
==========  ==============  ==============

Each survivor below was applied to a copy of the RTL, to every instance of
its module, and survived all eleven runs (ECO 2's survivor all twelve of
its bench). None of them changes an output port in any cycle, so no test at
the ports can catch it.

=====  =====================================  =========================================
Level  Survivor                               Reason
=====  =====================================  =========================================
tile   ``shell_segment.sv:110``, bit 15 of    The smaller rate magnitude is at least
       the smaller rate magnitude stuck at 0  2^16 for every rising or falling pair that
       in its bit length                      is not rejected, so bit 15 is never its
                                              top bit there. Level pairs take exponent
                                              16 whatever the length.
tile   ``shell_segment.sv:127``, level pairs  The exponent of a level pair feeds only
       take the rate's exponent               the reciprocal and the lane bounds, which
                                              the level case replaces.
tile   ``shell_lane.sv``, ``valid_1``,        Each holds a lane stage's clock gate
       ``valid_2`` or ``valid_3`` stuck at 1  open. The stages move every cycle that a
       (lanes 2, 7 and 4)                     beat is in them, so the extra loads only
                                              cost power.
tile   ``shell_frame_engine.sv:116``,         Holds the tile's root gate open, which
       ``busy`` stuck at 1                    costs power only.
top    ``broadcast.sv:59``, column 0's gate   The spine loads every cycle. The tile
       enable stuck at 1                      samples it one edge after it was loaded
                                              with the pair, so the value is the same.
top    ``shell_reciprocal.sv:90``, last       Differs only where the last partial
       reciprocal step tested against 3d - 1  remainder is 3d - 1, which needs d to
                                              divide 2^24 + 1 (97 x 257 x 673). No
                                              mantissa from 2048 to 4096 does, and a
                                              check of all 2049 gives the same
                                              reciprocals.
top    ``height_schedule.sv:89``, a tile's    The tile's present banks are read on
       read window never ends                 after its pair, while it is idle. The tile
                                              takes heights only on its own beats, and
                                              a fill wins over a read of its bank, so
                                              only power changes.
ECO 2  ``control_ring.sv:130``, the core's    The ring starts a transfer straight from
       request left out of the pending flag   the core's synchronized request, which the
                                              core holds until a transfer has landed,
                                              so the flag's copy of it only adds a
                                              transfer of the same settings after the
                                              request falls. Without it an update can
                                              only land sooner. It survived all twelve
                                              runs at L = 8, 4 and 2 with the clock
                                              gate checks built.
=====  =====================================  =========================================

The clock gate checks catch the four survivors that hold a gate open. Each
was applied to a copy of the RTL and failed all eleven runs at L = 8, 4 and
2 with the checks built:

=================================  ==========================================================
Survivor                           First failure in the idle run at L = 8
=================================  ==========================================================
``valid_1`` stuck at 1             tile 0 lane 0 stage 2 gate open with no beat for the stage
``valid_2`` stuck at 1             tile 0 lane 0 stage 3 gate open with no beat for the stage
``valid_3`` stuck at 1             tile 0 lane 0 stage 4 gate open with no beat for the stage
``busy`` stuck at 1                tile 0 root gate open with no pair in the tile
column 0's gate enable stuck at 1  spine column 0 gate open with no pair for tile 0 or 4
a tile's read window never ends    height bank 0 address gate open with no read or fill due
=================================  ==========================================================

A lane that is activated for an absent subtriangle of level 1, which also
changes only power, fails six runs at L = 8 (``levels``, ``core_reset``,
``ring_reset``, ``ring``, ``special`` and ``golden``). The sign-off count
above stays as it is, because its mutant runs build the bench without these
checks.

The top's draw also held the lane's round-up of a height divided by 2^eb
with eb above 16 (``shell_lane.sv:36``), which no run reached. The arithmetic
run now takes steep rays whose reciprocals are both 2^13, with the start
height at every residue mod 8, so that one unit of rounding in a lane term
shows in the codes, and catches it.

Functional ECOs
---------------

ECO 1 changes the reset value of the ring's default level from 3 to 2. Its
bench patch (``eco/eco1/02-bench-default-level.patch``) sets the bench's
``RING_RESET_LEVEL`` to 2 and adds the checks below. ``make eco-sources``
applies it with the RTL patch to the copy in ``build/eco1/src``, which
``designs/shell_tester_eco1.json`` names. The patched bench passes all eleven
runs at L = 8, 4 and 2 on the patched RTL, and fails eight of the eleven at
L = 8 on the RTL of release 1.0.

============  ================================================================
Test          Check added by the patch
============  ================================================================
levels        Both resets together, with a pair of level code 0 waiting. It
              must be accepted in the first cycle of ``pair_ready`` and be
              answered at level 2 in every beat. Its ray and frame give other
              intervals at level 3. The rounds then take default levels 2, 1,
              3 and 0.
ring_reset    Pairs of level code 0 for about 1,000 cycles across each ring
              reset. Every pair takes either the written default or level 2 in
              all of its beats. No pair accepted before the ring's internal
              reset can end (7.5 ring periods after ``ring_rst_n`` rises) takes
              level 2, every pair accepted later than five ring and five core
              cycles after the latest end of that reset takes level 2, and no
              pair takes the written default after one has taken level 2. A
              capture after each ring reset must read 2, and the second round
              writes a default of 0, which must still be taken as 3.
============  ================================================================

ECO 2 mends the two clock-domain handshakes of the top (the interface
description's Configuration crossing). Its bench patch
(``eco/eco2/02-bench-crossing-handshakes.patch``, applied after ECO 1's)
adds the run ``crossings``, whose three parts also run alone as
``core_reset_config``, ``ring_reset_update`` and ``ring_reset_snapshot``.
The sign-off command allows twelve runs, so ECO 2's design description
lists the parts as one run. The bench keeps a list of every content that
the holding registers take, each with the time from which a pair may use it
and the time from which a pair must use it or a later one. Every pair is
compared bit for bit with the reference model under each content that it
may take, pairs never go back to older settings in acceptance order, and
each part draws only slots and triangles whose results tell its four
settings apart on every tile, so every pair shows which settings it took. A
try fails when no pair came after its settings had to land.

===================  ==========================================================
Part                 Drives and checks
===================  ==========================================================
ring_reset_snapshot  A ring reset of 40 cycles in traffic, then a capture at
                     each ``ring_clk`` edge from the second to the seventeenth
                     after the ring's internal reset ends, and one outside
                     resets. Edges 1 to 4 must read zero, edge 5 zero or a
                     snapshot, and from edge 6 on the counts must equal the
                     bench's own counts at one instant at most 16
                     ``ring_clk`` cycles before the capture.
core_reset_config    Core resets that meet crossings of the settings, in
                     traffic with ``pair_valid`` high: (a) two updates while
                     ``rst_n`` is low, swept over their spacings and the
                     release; (b) ``rst_n`` falling 0 to 6 ring cycles after
                     the last reset's settings landed; (c) ``rst_n`` falling
                     1 to 1.5 ring cycles after an update's edge; (d)
                     ``rst_n`` falling 0 to 1.5 ring cycles after the ring's
                     internal reset ended; (e) an update soon after the
                     internal reset ends. Every pair after the reset must use
                     the holding registers' content at the end of the
                     internal reset or a later update, and ``pair_ready``
                     must rise within five ``ring_clk`` and five ``clk``
                     cycles.
ring_reset_update    28 ring resets falling from 2.5 ring cycles before to
                     10.5 after an update's edge, held 1 to 12 ring cycles.
                     Each pair takes the settings before the update or the
                     update's, in that order, until the reset values land,
                     and every pair later than five ``ring_clk`` and five
                     ``clk`` cycles after the ring's internal reset ends takes
                     the reset values.
===================  ==========================================================

On release 4.0's RTL (ECO 1's sources) ``ring_reset_snapshot`` and
``core_reset_config`` fail at L = 8, 4 and 2, and ``ring_reset_update``
passes: it adds the ring reset that races an update, which no run drove
before, and catches neither fault. On ECO 2's RTL all twelve runs pass at
L = 8, 4 and 2 (run record 28). The part ``core_reset_config`` counts an
update as meeting a transfer under way when it comes within 10 ring cycles
of the last transfer's start, a threshold of the bench's own. No run made
a ring reset lose an update, which the checks allow.
