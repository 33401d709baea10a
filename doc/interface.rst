Shell tester interface
======================

The shell tester has four request ports on its west edge and one result
port on its east edge, all on ``clk``, and a control ring and the scan ports
on its north edge. Every top port is registered inside the block, and no
path runs from an input port to an output port. The arithmetic behind the
results is in the specification (``doc/specification.rst``).

Every valid/ready port transfers on a rising edge at which both valid and
ready are high. Until then, valid may fall and the request may change. The result port has a valid only, because the sort buffer
downstream always accepts.

Speed grades
------------

The delivered release is 4.1, the 1.6 GHz grade, which runs clk at 625 ps at
SS, 0.63 V, 100 C; the 1.47 GHz grade (release 3.0) runs it at 680 ps.
Ports, pins, latency in cycles (34) and the port budgets of the request and
result ports in ps are the same in both: latency is 21.3 ns at 625 ps and
23.1 ns at 680 ps. Full-load power in each release run is 339.50 mW for
release 4.1 and 312.07 mW for release 3.0, 212.2 pJ a pair in both. The scan
ports' functional budget is 5% of the period in each grade. This
description gives release 4.1's behaviour; the integration notes give the
release that builds each grade, and what earlier releases do otherwise.

Top ports
---------

=================  =====  =========  =====  ===========================================
Port               Dir    Width      Edge   Meaning
=================  =====  =========  =====  ===========================================
clk                in     1          north  core clock, 680 ps (625 ps in the 1.6 GHz grade)
rst_n              in     1          north  core reset, active low, asynchronous to clk
ring_clk           in     1          north  ring clock, 10 ns, asynchronous to clk
ring_rst_n         in     1          north  ring reset, active low
ray_valid          in     1          west   ray write request
ray_ready          out    1          west   ray write accepted when high with ray_valid
ray_slot           in     6          west   ray buffer slot
ray_data           in     192        west   ray record
pair_valid         in     1          west   pair request
pair_ready         out    1          west   pair accepted when high with pair_valid
pair_slot          in     6          west   ray buffer slot of the pair's ray
pair_base          in     8          west   base triangle index
pair_tag           in     16         west   tag returned with every beat
fill_valid         in     1          west   frame fill request
fill_ready         out    1          west   fill accepted when high with fill_valid
fill_addr          in     12         west   bank (11:8) and base triangle (7:0)
fill_data          in     128        west   word written
res_valid          out    8          east   bit t: channel t carries a beat
res_tag            out    16 x 8     east   bits 16t + 15 to 16t: tag of channel t
res_group          out    3 x 8      east   bits 3t + 2 to 3t: beat index of channel t
res_lower          out    64 x 8     east   bits 64t + 8j + 7 to 64t + 8j: lower code, lane j
res_upper          out    64 x 8     east   bits 64t + 8j + 7 to 64t + 8j: upper code, lane j
ring_in            in     1          north  ring serial input
ring_shift         in     1          north  shift the ring one stage
ring_capture       in     1          north  load snapshots and settings into the ring
ring_update        in     1          north  copy the ring's settings to the holding registers
ring_out           out    1          north  ring serial output
scan_en            in     1          north  scan shift enable
scan_in            in     20         north  scan chain inputs
scan_out           out    20         north  scan chain outputs
=================  =====  =========  =====  ===========================================

The widths of the result port are given at L = 8. In general ``res_group``
has log2(64/L) bits a channel and ``res_lower`` and ``res_upper`` 8L bits a
channel. Channel t carries the beats of tile t. Lane j of a beat with index b
carries subtriangle b L + j.

Ready behaviour
^^^^^^^^^^^^^^^

Each ready is a register. Its value in the cycle that begins at edge n
already takes account of the transfers accepted at edge n.

==========  ============================================================
Port        Ready is high when
==========  ============================================================
ray_ready   the core is out of reset
fill_ready  the core is out of reset and no height fill is waiting
pair_ready  the core is out of reset, the configuration has arrived from
            the ring, no write holds pairs off and the cycle is the first
            of a rotation period
==========  ============================================================

A tile is busy for G cycles after it takes a pair, and at most one pair is
accepted in a rotation period of P cycles, where G = 8 P. A tile is
therefore always free when a period begins, and ``pair_ready`` never waits
for one. At L = 8 every cycle begins a rotation period.

Hold ``rst_n`` low across at least two rising ``clk`` edges and
``ring_rst_n`` across at least two rising ``ring_clk`` edges.

Every ready is low from the third ``clk`` edge after ``rst_n`` falls, or the
fourth if the first synchronizer stage resolves late. Writes accepted at or
before that edge are still written. Pairs accepted before it are dropped with every
other pair in flight. ``res_valid`` is low from the fifth edge after
``rst_n`` falls (the sixth if the first stage resolves late) until new pairs
reach the port.

The internal reset ends at the eighth edge after ``rst_n`` rises (the ninth
if a stage resolves late), and ``ray_ready`` and ``fill_ready`` rise at the
next edge. The cycle that begins where the internal reset ends is the first
cycle of rotation period 0. ``pair_ready`` stays low until the configuration
transfer from the ring has landed, which takes at most five ``ring_clk``
cycles and five ``clk`` cycles after the internal reset ends. Every pair
accepted after a core reset uses the settings that the holding registers
held when the internal reset ended, or those of a later update.

At power-up, hold ``ring_rst_n`` low for at least eight ``ring_clk`` cycles
before you release ``rst_n``. The synchronizers start in an unknown state,
and the core must not take its first configuration from a ring that has not
yet been reset.

Writes and ordering
-------------------

The outcome is fixed wherever requests meet on one slot, triangle, bank or
cycle:

==============================================  ==========================================
Meeting                                         Outcome
==============================================  ==========================================
ray write to slot s, pair on slot s, same edge  the pair reads the old record
ray write accepted before a pair on its slot    the pair reads the new record
fill to a header or height bank, pair on the    the pair reads the old words
same triangle, same edge
fill accepted before a pair on its triangle     the pair reads the new words
two ray writes to one slot                      the later one holds
two fills to one address                        the later one holds
ray write and fill, same edge                   independent; both are written
fill with bank field 10 to 15                   accepted, counted as dropped, no memory
                                                changes
pair on a slot or triangle never written        the result follows whatever the memory
                                                holds; the order is free
==============================================  ==========================================

The bank field of ``fill_addr`` selects one of ten memories:

==========  ===============================================
Bank field  Memory written
==========  ===============================================
k = 0 to 7  height bank k, holding subtriangle group k
8           header bank 0, holding header bits 127:0
9           header bank 1, holding header bits 255:128
10 to 15    none, the fill is dropped
==========  ===============================================

Pairs are held off to keep this order. A ray write or a header fill accepted
at edge W is written at edge W + 3 and holds ``pair_ready`` low in the cycle
that begins at W, so that no pair is accepted at W + 1. A dropped fill holds
nothing off.

A height fill accepted at edge W is written at edge Y + 1. Y is the later of
W + 2 and A + G + 17, where A is the last edge at or before W, since the
core's internal reset last ended, at which a pair was accepted. ``pair_ready`` and ``fill_ready`` are low in the cycles that
begin at W to Y - 1 and can rise again in the cycle that begins at Y. With a
pair accepted at W itself and L = 8, the fill is written at W + 26.
A height fill that is still waiting when the internal reset begins is
written during the reset, and ``fill_ready`` rises with ``ray_ready`` when
it ends.

Every write accepted at or before the edge at which the readies fall in a
core reset is written. The memories keep their contents through either
reset.

Results
-------

A pair's beats leave on G consecutive cycles on channel t of the tile that
took it, the first 27 edges after acceptance and the last 26 + G. Each beat
carries the pair's tag and its beat index in ``res_group``. The group order
follows the rotation and depends on the acceptance cycle. Beats of different
pairs on different channels can leave in the same cycle, and the order
between channels is free.

Interval codes: lower code n stands for step n of 256, upper code n for step
n + 1, and lower 255 with upper 0 is the empty code.

Control ring
------------

The ring is a shift register of 290 stages on ``ring_clk`` (226 + 8L).
Stage 0 drives ``ring_out``. On a ``ring_clk`` edge:

=================  ===========================================================
Input high         Action
=================  ===========================================================
ring_capture       every field is loaded: counters from their snapshot,
                   settings from the holding registers as they were
                   before the edge
ring_shift         stage i takes stage i + 1, the last stage takes ring_in
ring_update        the holding registers take the setting fields of the
                   stages as they were before the edge
=================  ===========================================================

``ring_capture`` wins over ``ring_shift`` in the same cycle. ``ring_update``
can come with either and uses the stages' old values.

A ring reset takes hold at the fifth ``ring_clk`` edge after ``ring_rst_n``
falls (the sixth if a stage resolves late). Commands sampled before that
edge act as usual. From it the ring ignores its commands, and it takes them
again from the ninth edge after ``ring_rst_n`` rises (the tenth if a stage
resolves late).

Field map
^^^^^^^^^

=============================  ===========  ================================
Stages                         Reset        Field
=============================  ===========  ================================
1:0                            2 (see       default level (read and write)
                               below)
33:2                           0            accepted pairs
65:34                          0            ray writes
97:66                          0            fills to banks 0 to 9, counted
                                            when accepted
129:98                         0            fills dropped (reserved bank)
161:130                        0            cycles with pair_valid high and
                                            pair_ready low, from the cycle
                                            that begins where the internal
                                            reset ends
193:162                        0            rejected pairs
225:194                        0            non-empty intervals sent
226 + Lt + L - 1 to 226 + Lt   all ones     lane enables of tile t, bit j for
                                            lane j (read and write)
=============================  ===========  ================================

The Reset column gives the reset values of the holding registers and
counters. A ring reset clears every stage to 0.

The default level resets to 2 from release 1.1, which ECO 1 made on the
routed top. Release 1.0 resets it to 3.

The counters are 32 bits and wrap. They count in the core domain and are
cleared by a core reset. All seven are snapshot in the same core cycle. The
ring keeps a recent snapshot that is refreshed continuously, and the
snapshot that ``ring_capture`` loads was taken at most 16 ``ring_clk``
cycles before the capture. There are two exceptions. After a ring reset, a
capture at the first to fourth ``ring_clk`` edge after the ring's internal
reset ends reads zero in every counter field, one at the fifth edge reads
zero or a snapshot, and every capture from the sixth edge on reads a
snapshot at most 16 ``ring_clk`` cycles old. After a core reset the core
waits 64 ``clk`` cycles before its first new snapshot, so a capture in the
first 16 ``ring_clk`` cycles after a core reset can still show the counts
from before it. Counter fields written through the ring are ignored on
update.

Configuration crossing
^^^^^^^^^^^^^^^^^^^^^^

The holding registers (default level and lane enables) live on ``ring_clk``.
They reach the core as held data qualified by a two-phase handshake. The
ring sends a transfer by toggling its request level, and keeps the data
stable until the core's acknowledge level has followed it. The ring sends
after each ``ring_update``, after its own reset, and while the core holds
its own configuration request, which the core raises at the end of a core
reset and holds until a transfer has landed. An update that is sampled at
the edge at which a transfer starts travels with that transfer. Neither
reset cuts the handshake, so a level that stood through a reset is never
taken as a new transfer.

An update is used by every pair accepted later than one ``ring_clk`` cycle
and five ``clk`` cycles after the ``ring_clk`` edge that samples
``ring_update``. When it meets a transfer already under way (one that the
ring started at an earlier edge and whose acknowledge has not yet come
back), it is used from three ``ring_clk`` cycles and five ``clk`` cycles
after that edge. A
pair accepted earlier uses either the earlier settings or the update's, and
once a pair has used the new settings every later pair does.

After a ring reset, the reset values (default level 2 and every lane
enabled) land in the core at most five ``ring_clk`` cycles and five ``clk``
cycles after the ring's internal reset ends, at the eighth ``ring_clk`` edge
after ``ring_rst_n`` rises (the ninth if a stage resolves late). The core
applies them from the first pair that it accepts after they land. A pair
accepted before the ring's internal reset ends keeps the earlier settings,
and so does every pair in flight. An update that is still crossing when the
ring reset takes hold may land before the reset values do.

Counter snapshots cross back from the core in a four-phase handshake on
levels. A ring reset holds the ring's acknowledge high, so that the core
drops a request that it raised before the reset and offers a new snapshot
once the reset has ended.

Tile ports
----------

Each ``shell_tile`` has these ports. Every input is sampled into a register
inside the tile, and every output comes from a register.

================  =====  ========  ==============================================
Port              Dir    Width     Meaning
================  =====  ========  ==============================================
clk               in     1         core clock
rst_n             in     1         synchronous reset from the top, active low
dsp_valid         in     1         a pair is dispatched, one cycle ahead of its data
dsp_tag           in     16        the pair's tag
dsp_level         in     2         resolved level, 1 to 3
dsp_ray           in     192       ray record
dsp_frame         in     221       header bits 220:0 (origin, basis, shift)
lane_enable       in     L         lane enables, sampled with the dispatch bus
hgt_valid         in     1         the group of this beat was read, with hgt_data
hgt_group         in     3         the height bank of this beat
hgt_data          in     128       the height word of this beat
res_valid         out    1         a beat
res_group         out    log2(G)   beat index
res_lower         out    8L        lower codes, lane j at 8j + 7 to 8j
res_upper         out    8L        upper codes
res_tag           out    16        the pair's tag
res_reject        out    1         high on the first beat of a rejected pair
res_hits          out    4         non-empty intervals in this beat
scan_en           in     1         scan shift enable
scan_in           in     2         scan chain inputs
scan_out          out    2         scan chain outputs
================  =====  ========  ==============================================

The tile samples ``dsp_valid`` at edge D - 1 and the rest of the dispatch
bus (``dsp_tag``, ``dsp_level``, ``dsp_ray``, ``dsp_frame`` and
``lane_enable``) at edge D, one cycle later. The early valid lets the tile
open the clock gates of its input register from a register of its own,
because the enable of a gate must not come straight from a port. A pair is
dispatched to a tile at most once every G cycles and only at the start of a
rotation period. The heights of beat i are sampled at edge D + 16 + i, and
beat i is loaded into the tile's output register at edge D + 21 + i. At L
below 8 the same group's word is presented for P cycles. ``hgt_valid`` is
data that travels with ``hgt_data``, and the tile opens the gate of its
height register from its own pipeline. The top holds ``hgt_valid`` high on
the beats of exactly the groups that hold a present subtriangle (for all P
cycles of each at L below 8), and the tile takes it as the group's presence,
with slots 4 to 7 of group 0 absent at level 1. ``hgt_group`` is driven on
every beat, read or not.
