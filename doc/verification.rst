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
L = 8. ``make bench-lanes`` runs the same eleven on the RTL at L = 4 and 2,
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
==========  ==============  ==============

Each survivor below was applied to a copy of the RTL, to every instance of
its module, and survived all eleven runs. None of them changes an output
port in any cycle, so no test at the ports can catch it.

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
=====  =====================================  =========================================

The top's draw also held the lane's round-up of a height divided by 2^eb
with eb above 16 (``shell_lane.sv:36``), which no run reached. The arithmetic
run now takes steep rays whose reciprocals are both 2^13, with the start
height at every residue mod 8, so that one unit of rounding in a lane term
shows in the codes, and catches it.
