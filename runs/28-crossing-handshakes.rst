ECO 2: the crossing handshakes
==============================

Two faults of the top had one cause. Each side of the configuration
handshake (ring to core) and of the snapshot handshake (core to ring)
cleared its half on its own reset, and then took the other side's request,
which had stood through that reset, as a new one. After a core reset, pairs
ran for about 80 cycles with settings that the ring had already replaced,
because the core captured the data of a transfer that the ring had started
before or during the reset. After a ring reset, the first captures read the
counters as they stood when the ring reset began, because the ring copied
the snapshot behind a request that the core had held through the reset.
Both are in the RTL of releases 1.0 to 4.0. ECO 2 (``eco/eco2``) mends them
on release 4.0's routed top.

Fix
---

The configuration crossing is now a two-phase handshake. The ring toggles
its request level for each transfer and starts the next one once the
core's acknowledge level has followed. The core's synchronizer and
acknowledge are no longer reset, so a core reset never cuts the handshake
and a level that stood through it is never taken as new, and the core
takes the data on every change of the synchronized level. After its reset
the core raises its request and releases ``pair_ready`` on the first
transfer that it takes after the internal reset has ended. Such a transfer
started at most three clk cycles before the end of the reset, and a
transfer that starts at the edge that samples ``ring_update`` loads the
stages' setting fields in place of the holding registers, so it carries
every update sampled up to the end of the reset. The ring also starts a
transfer straight from the core's synchronized request, one edge sooner
than through its pending flag.

A four-phase handshake with the same reset rule was worked through first
and dropped. With a transfer already under way when a short core reset
ends, the core must let it finish and wait for a new one, two full round
trips of two synchronizers each, about eight ``ring_clk`` cycles against
the five that the interface description states.

A ring reset now holds the ring's snapshot acknowledge high and keeps the
ring's request synchronizer running. The core drops a request that it
raised before the reset, offers no new snapshot while the acknowledge is
high, and offers one at once after the reset ends, so that the first copy
lands at the fourth or fifth ``ring_clk`` edge after the ring's internal
reset ends. The core's side of the snapshot handshake is unchanged: its
64-cycle wait after a core reset covers the ring's acknowledge falling.

Tests
-----

The bench patch adds one run, ``crossings``, of three parts (the
verification plan, section Functional ECOs), written from the
specification apart from the RTL. With ``scripts/bench_lanes.py`` on
release 4.0's RTL (ECO 1's sources) and on ECO 2's::

    BENCH FAIL core_reset_config: channel 0 group 4 of tag 0223 (accepted at edge 14636) differs from the model
    BENCH FAIL ring_reset_snapshot: capture at ring edge 4 after the ring's internal reset read accepted pairs 3420, ...
        expected zero (the counts 46.9 ring cycles before the capture)

===================  ======================  ======================
Run                  Release 4.0's RTL       ECO 2's RTL
                     (L = 8, 4, 2)           (L = 8, 4, 2)
===================  ======================  ======================
crossings            fails at every L        passes at every L
core_reset_config    fails at every L        passes at every L
ring_reset_snapshot  fails at every L        passes at every L
ring_reset_update    passes at every L       passes at every L
the eleven others    pass                    pass
===================  ======================  ======================

The parts' rows at L = 4 and 2 on release 4.0's RTL come from the parts
run alone while the bench was written; the combined run stops at its first
failure, in ``ring_reset_snapshot``. Every try of the failing ways fails,
and captures 4 to 9 read counts 47 to 53 ring cycles old.

Worst cases measured on ECO 2's RTL, in clk cycles, against the figures of
the interface description:

==========================================================  ======  =====  =====  =====
Figure                                                      Bound   L = 8  L = 4  L = 2
==========================================================  ======  =====  =====  =====
``pair_ready`` after the core's internal reset ends         79.5    47     48     48
First pair on an update after its edge, nothing under way   19.7    17.7   18.6   20.7
The same, with a transfer under way                         49.1    31.5   32.8   35.3
First pair on the reset values after the ring's reset ends  93.2    17.7   18.6   20.4
First capture that reads counts (ring edge)                 5       5      5      5
Oldest snapshot read (ring cycles)                          16      8.91   8.89   8.91
==========================================================  ======  =====  =====  =====

At L = 4 and 2 a pair is accepted only every 2 or 4 cycles, so those rows
bound the figure from above: 20.7 at L = 2 means that no pair came between
16.7 and 20.7. The bound of an update with nothing under way holds with
2 clk cycles to spare at L = 8. An update sampled shortly after a core
reset was taken from 2.9 clk cycles after its edge: it met the transfer
that the ring starts on the core's request as it lingers in the ring's
synchronizer, and travelled with it, as the mend intends.

Not exercised: no run made a ring reset lose an update (the checks allow
it), and the bench's threshold for an update meeting a transfer under way
(10 ring cycles after the last transfer's start) is its own. Metastability
is not simulated.

The ECO
-------

``make eco ECO=eco2 VARIANT=rev4`` on the fourth base of the top. The
netlist comparison found 144 changed endpoints: the two clock gates of the
configuration handshake, 69 registers on each side of it, and the snapshot
handshake's acknowledge and two synchronizer stages in the ring. Their new
cones copy 341 gates and leave 163 gates without a load. The spares could
not take it (the comparison names 66 AO331 and 135 inverters among its
needs), so the ECO places new cells. The script's timer read -44.3 ps at
the moved endpoints on placement estimates; its repair sized 145 of the new
gates and added 7 buffers. The 643 touched nets routed with 0 violations,
no start cell moved, and the flow's timer ended at +3.1 ps setup and
+10.2 ps hold.

The sign-off configuration ``shell_tester_rev4_eco2`` takes the locked
limits of the fourth base's top after its second functional ECO, the
grade's period and power goal, and a frozen table that keeps release 4.0's
placement and clock tree and excepts the 163 removed gates. Its crossing
entries name the core's request synchronizer and the ring's snapshot
request synchronizer without a reset.

Sign-off
--------

``signoff run signoff/shell_tester_rev4_eco2.toml -j 8 --record``, on
commit 94b1400 in a build folder that had started empty, gave
SIGNOFF PASS with 30 checks (antenna, rebuilt and faults not applicable,
and the first record of the configuration written to
``runs/signoff.csv``). Excerpt: ``runs/signoff/shell_tester_rev4_eco2.txt``.
Its crossings check passed all 13 items with the mended entries, frozen
kept ports, pins, pin order, outline, placement and clock tree with the 163
removed gates excepted, and the goals read 348 cells added (at most 360),
163 removed, 0 moved and 836 nets rerouted (at most 900). Mutants: 27 of 30
caught and 18 of 20 in control logic. The one new survivor leaves the
core's request out of the ring's pending flag, which only adds a transfer
of the same settings; it survived all twelve runs at L = 8, 4 and 2 and is
listed in the verification plan. An earlier whole run of the same layout,
before the bench patch, passed every check but record, which had no row
yet.

``make eco-checks ECO=eco2 VARIANT=rev4`` then passed every own check:
scan shift through all twenty chains, the reset states, the figures (port
registers within 21.9 ps of the mean at SS, 97.95% of flops gated), the
power ratios (idle 5.64%, partial load 35.43%) and flat timing of the
hierarchy at 625 ps (+6.64 ps setup at SS, +9.94 ps hold at FF). Its first
call failed flat timing at -33.17 ps: called without ``LEVEL``, the target
expanded its variables in the tile's level settings and timed the ECO'd
top with release 1.0's tile. It now calls itself in the top's level
(``flow/eco.mk``), which takes the tile that the base places, and the same
check of release 4.0's top alone gave +6.64 ps as in record 27.

=====================================  ==============  ==============
Figure (sign-off unless named)         Release 4.0     With ECO 2
=====================================  ==============  ==============
Setup slack at SS, 625 ps              +16.102 ps      +16.102 ps
Hold slack at FF                       +9.934 ps       +9.934 ps
Full-load power at TT                  339.493 mW      339.495 mW
Standard-cell area                     6,755.5 um2     6,768.5 um2
Synthesized cells                      23,026          22,959
Static drop, VDD                       1.57%           1.57%
Flat timing, setup SS / hold FF (own)  +6.64 / +9.94   +6.64 / +9.94
Idle and partial-load power (own)      5.64%, 35.44%   5.64%, 35.43%
=====================================  ==============  ==============

Release 4.0's column is its release run (record 27). The worst paths lie
outside the changed logic, so the slack is unchanged.

Release 4.0's layouts rebuilt
-----------------------------

The ECO starts from the fourth bases, built again from an empty build
folder at this commit. ``shell_tile_rev4``'s whole run gave SIGNOFF PASS
(29 checks) with release 4.0's figures again: +1.227 ps setup, +0.315 ps
hold, 23.595 mW. A run of the top's parasitics and clocks checks passed,
and ``make check-figures`` on both levels gave the clock insertion delays
that the integration notes now give for release 4.0 (``clk`` at SS 443.6
to 540.4 ps over the top's registers, mean 467.9 ps; 435.6 to 540.4 ps,
mean 456.2 ps, over all 44,321 registers read flat).
