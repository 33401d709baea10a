Shell tester specification
==========================

The shell tester is the shell-test partition of a mobile GPU's ray-tracing
unit. It takes pairs of a ray and a base triangle and returns, for every
subtriangle of the base triangle, a conservative 8-bit interval of the ray
segment over which the ray may lie between that subtriangle's minimum and
maximum height planes. The block is one hard macro on ASAP7 at 680 ps
(1.47 GHz), built in two levels. ``shell_tile`` holds the arithmetic and is
hardened once and placed eight times. The top level ``shell_tester`` holds the
eleven SRAM macros, the input stage, the pair scheduler, the broadcast spine,
the rotation crossbar, the result edge, the event counters and the control
ring.

This document fixes every bit that a testbench or a reference model needs.
The port and register tables are in the interface description
(``doc/interface.rst``). The reference model (``model/shell_model.py``)
follows this document bit for bit.

Parameters
----------

======  =========  ======================================================
Name    Value      Meaning
======  =========  ======================================================
L       8          lanes per tile; legal values 2, 4 and 8
G       64/L       beats per pair (8 at L = 8)
P       8/L        cycles per rotation period (1 at L = 8)
======  =========  ======================================================

The value of L is set from the first synthesis count (see
``runs/``) and is 8.

Sizing
------

L sets the number of lanes in every tile. The frame engine, the segment and
reciprocal stages and the tile's input registers serve the whole pair and
stay the same at every L, so only the lanes scale. Each lane costs about
1,870 synthesized cells, and the rest of the tile is about 18,650 cells.

The figures below come from synthesis at SS and 680 ps with the project's
synthesis script and settings, once at L = 8 and once at L = 2 with nothing
else changed. The top is counted with the tiles as black boxes, and its
eleven SRAMs (15,277 um2) are left out of the area because they do not
change with L.

======================================  =========  =========  ========
Figure                                  L = 8      L = 2      Change
======================================  =========  =========  ========
tile cells                              33,616     22,394     -33.4%
tile flops                              4,574      3,176      -30.6%
tile cell area (um2)                    4,539.8    3,051.5    -32.8%
top cells                               22,827     20,812     -8.8%
top cell area (um2)                     3,701.5    3,350.0    -9.5%
eight tiles and the top, cells          291,755    199,964    -31.5%
eight tiles and the top, area (um2)     40,019.7   27,762.2   -30.6%
======================================  =========  =========  ========

The specification's requirements (Function, Sizing) expect L = 2 to take
about 40% off the total. Synthesis gives 31.5% fewer cells and 30.6% less
cell area, because the fixed part of each tile is more than half of it at
L = 8. With the SRAMs counted, the area falls by 22.2%.

In placed cells the routed design of release 1.0 (L = 8) holds 366,075
(38,656 in each tile and 56,827 in the top). Scaled by the same ratio of
placed to synthesized cells at each level (1.15 in the tile, 2.49 in the
top), L = 2 gives an estimate of about 258,000 placed cells, 29.6% fewer.
This figure is an estimate, since L = 2 was not placed.

Note that the top instantiates its tiles without passing L to them, so a
build at L = 2 must set the parameter on ``shell_tile`` as well as on
``shell_tester``.

Data formats
------------

All integers are two's complement where signed. Bit 0 is the least
significant bit of every field.

Ray record
^^^^^^^^^^

A ray record is 192 bits, written through the ray port into one of 64 slots
of the ray buffer.

=========  =========  =========================================
Bits       Field      Format
=========  =========  =========================================
23:0       ox         origin x, signed integer, world units
47:24      oy         origin y, signed
71:48      oz         origin z, signed
95:72      dx         direction x, signed, world units per unit t
119:96     dy         direction y, signed
143:120    dz         direction z, signed
167:144    t0         segment start, unsigned, Q8.16
191:168    t1         segment end, unsigned, Q8.16
=========  =========  =========================================

The ray is P(t) = O + t * D, where t is the integer field value divided by
2^16. A record with t1 < t0 is a reversed segment, and its pairs are
rejected.

Frame header
^^^^^^^^^^^^

The frame header of base triangle ``b`` is 256 bits. Header bank 0 holds
bits 127:0 and header bank 1 holds bits 255:128, both at address ``b``.

=========  =========  ==================================================
Bits       Field      Format
=========  =========  ==================================================
23:0       fx         frame origin x, signed, world units
47:24      fy         frame origin y, signed
71:48      fz         frame origin z, signed
87:72      B[0][0]    basis row u, column x, signed 16-bit
103:88     B[0][1]    row u, column y
119:104    B[0][2]    row u, column z
135:120    B[1][0]    row v, column x
151:136    B[1][1]    row v, column y
167:152    B[1][2]    row v, column z
183:168    B[2][0]    row h, column x
199:184    B[2][1]    row h, column y
215:200    B[2][2]    row h, column z
220:216    shift      unsigned; the applied shift is s = 16 + shift
222:221    level      subdivision level code; 0 takes the default level
255:223    reserved   ignored; write zero
=========  =========  ==================================================

Row u and row v give barycentric coordinates in units of 1/256 of the base
triangle, so that the triangle is u >= 0, v >= 0 and u + v <= 256. Row h
gives the height in height quanta, the unit of the 8-bit heights below.

Height word
^^^^^^^^^^^

Height bank k, address b, holds subtriangle group k of base triangle b: the
eight subtriangles 8k to 8k + 7. Slot j (0 to 7) occupies bits 16j + 15 to
16j. Its low byte is the minimum height ``hmin`` and its high byte the
maximum height ``hmax``, both unsigned height quanta.

Subdivision level
^^^^^^^^^^^^^^^^^

=======  =============  ===========================================
Level    Subtriangles   Present
=======  =============  ===========================================
3        64             groups 0 to 7, every slot
2        16             groups 0 and 1, every slot
1        4              group 0, slots 0 to 3
=======  =============  ===========================================

Level code 0 in a header takes the default level from the control ring, and
a default level of 0 is taken as 3. The level and the lane enables are taken
into the pair when it is accepted, so a new setting applies from a pair
boundary and never changes a pair in flight.

Arithmetic
----------

The arithmetic is defined on unbounded integers. The hardware uses finite
widths that give exactly the same results. ``fl(x, e)`` is floor(x / 2^e)
and ``cl(x, e)`` is ceil(x / 2^e) for e >= 0. ``bitlen(x)`` is the number
of bits of a positive integer x (bitlen(1) = 1).

Frame mapping
^^^^^^^^^^^^^

For each row r in (u, v, h), with E = O - F:

* A_r = B[r][0] * E_x + B[r][1] * E_y + B[r][2] * E_z
* C_r = B[r][0] * d_x + B[r][1] * d_y + B[r][2] * d_z

The shift is applied once to each quantity. Lower bounds round toward minus
infinity and upper bounds toward plus infinity:

* a_lo = fl(A_r, s), a_hi = cl(A_r, s)
* c_lo = fl(C_r, s), c_hi = cl(C_r, s)

No other step rounds the frame mapping. Each coordinate at a segment end is
formed exactly from these bounds, in units of 2^-16 of a frame unit, for
t in (t0, t1):

* X_lo(t) = 2^16 * a_lo + t * c_lo
* X_hi(t) = 2^16 * a_hi + t * c_hi

This gives U0, V0, H0 at t0 and U1, V1, H1 at t1, each as a (lo, hi) pair.
Because t >= 0, the true coordinate of the ray at t lies in
[X_lo(t), X_hi(t)].

Reject
^^^^^^

A pair is rejected when its segment is reversed (t1 < t0), or when both ends
lie outside the same edge of the base triangle, judged on the conservative
bound:

* U0_hi < 0 and U1_hi < 0, or
* V0_hi < 0 and V1_hi < 0, or
* U0_lo + V0_lo > 2^24 and U1_lo + V1_lo > 2^24.

Every beat of a rejected pair carries the empty code in every lane. The
reject takes precedence over a disabled lane. The case, the reciprocal and
the lane terms below are not used for a rejected pair, and a reversed
segment can leave them undefined (its rate bounds cross), so the hardware
must give the empty codes whatever they hold.

Height rate
^^^^^^^^^^^

The height change over the segment is an interval:

* Dlo = H1_lo - H0_lo
* Dhi = H1_hi - H0_hi

The segment is divided into 256 steps, step k in [0, 256] being
t = t0 + k (t1 - t0) / 256. Over the segment the true height at step k lies
between H0_lo + k Dlo / 256 and H0_hi + k Dhi / 256.

The pair takes one of three cases:

==========  ==========================================================
Case        Condition
==========  ==========================================================
rising      Dlo >= 2^16
falling     Dhi <= -2^16
level       any other; a level or grazing ray, or a rate below one
            height quantum over the segment
==========  ==========================================================

The level case includes every rate interval that contains zero, such as
bounds of 0 and 1. No reciprocal is used for it.

Reciprocal
^^^^^^^^^^

For a rising or falling pair, the larger and smaller magnitudes are
Dbig = max(abs(Dlo), abs(Dhi)) and Dsmall = min(abs(Dlo), abs(Dhi)), both at least 2^16.

* eb = bitlen(Dbig) - 12 and es = bitlen(Dsmall) - 12, each at least 5
* mup = cl(Dbig, eb), in [2^11, 2^12]
* mdn = fl(Dsmall, es), in [2^11, 2^12)
* rlo = floor(2^24 / mup), in [2^12, 2^13]
* rhi = ceil(2^24 / mdn), in (2^12, 2^13]

rlo is the lower value of the reciprocal (mantissa rlo, exponent eb) and rhi
the upper value (mantissa rhi, exponent es).

Lane
^^^^

Each lane takes one subtriangle's hmin and hmax. Write Pmin = 2^16 hmin and
Pmax = 2^16 hmax. The entry bound uses eb and rlo, the exit bound es and
rhi.

==========  ======================================  ======================================
Case        Entry numerator Ne                      Exit numerator Nx
==========  ======================================  ======================================
rising      fl(Pmin, eb) - cl(H0_hi, eb)            cl(Pmax, es) - fl(H0_lo, es)
falling     fl(H0_lo, eb) - cl(Pmax, eb)            cl(H0_hi, es) - fl(Pmin, es)
==========  ======================================  ======================================

Each numerator is split into a term of the lane's height and a term of the
pair, and each term is rounded on its own, in the direction shown. The pair
terms (cl(H0_hi, eb) and fl(H0_lo, es) when rising, fl(H0_lo, eb) and
cl(H0_hi, es) when falling) can be clamped to [-8193, 532480] without
changing any result, because every lane term lies in [0, 2^19]. The bounds on
steps, in units of 2^-16 step, are then:

* Ke = 0 if Ne <= 0, else Ne * rlo if Ne < 2^13, else 2^26 (beyond the end)
* Kx = 2^24 if Nx >= 2^13, else min(Nx * rhi, 2^24) if Nx >= 0

The interval is empty when Nx < 0 or Ke > Kx. Otherwise its codes are:

* lower = min(255, fl(Ke, 16))
* upper = min(255, fl(Kx, 16))

For a level pair, with Hlo = min(H0_lo, H1_lo) and Hhi = max(H0_hi, H1_hi),
a lane gives the whole segment [0, 255] when Pmin <= Hhi and Pmax >= Hlo,
and the empty code otherwise. Equivalently hmin <= fl(Hhi, 16) and
hmax >= cl(Hlo, 16), and these two bounds can be clamped to [-1, 256].

Interval codes
^^^^^^^^^^^^^^

An interval is a pair of 8-bit codes. Lower code n stands for step n
(position n/256 of the segment) and upper code n for step n + 1 (position
(n + 1)/256). So [0, 255] is the whole segment, and an upper bound at
exactly step 256 has upper code 255. A bound at an integer step k is coded k
both as a lower and as an upper bound. Because the bounds are rounded
outward, a lane can return a code one step wider than the exact crossing.
The empty code is lower 255, upper 0. Every other code has lower <= upper,
and every code other than the empty code, the whole segment of a disabled
lane included, counts as a non-empty interval.

The first row that applies gives a lane's interval:

============================  ===================================
Lane state                    Interval
============================  ===================================
pair rejected                 empty
subtriangle absent (level)    empty
lane disabled                 [0, 255]
hmin > hmax                   empty
otherwise                     as computed above
============================  ===================================

Conservative bound
^^^^^^^^^^^^^^^^^^

For every ray with t0 <= t1, every frame and every slab, every step k in
[0, 256] at which the exact
(unrounded) height of the ray lies within [hmin, hmax] and the exact (u, v)
lies inside the base triangle is covered by the interval, in the meaning of
the codes above. The reference model's own tests hold the model to this
property against exact rational arithmetic, on random rays and on grazing
and level rays.

Throughput and occupancy
------------------------

Each tile takes one pair every G cycles, so at L = 8 the block accepts one
pair per cycle and delivers 64 intervals per cycle. A pair goes to the
lowest-numbered free tile, so idle tiles stay idle at partial load. A tile is
free G cycles after it took its last pair.

The height banks are read in rotation. A rotation period is P cycles. In
rotation period p, counted from the end of reset, tile t reads bank
(t + p) mod 8, so the eight tiles read eight different banks. A pair is
accepted only in the first cycle of a rotation period (every cycle at
L = 8), so its beats cover whole groups. The group order of a pair depends on
the cycle at which it was accepted. You must use ``res_group`` to place a
beat and must not assume an order.

Every pair sends all G beats, on G consecutive cycles, whatever its level.
Beat b of a pair covers subtriangles b L to b L + L - 1, and its
``res_group`` value is b. A group that holds no present subtriangle is not
read from its bank, and its lanes carry the empty code.

Latency
-------

Cycle 0 is the rising edge at which ``pair_valid`` and ``pair_ready`` are
both high. The output registers of the result port are loaded with the
pair's first beat at edge 27 and with its last beat at edge 26 + G (34 at
L = 8), and each beat stays on the port for one cycle. The latency is
therefore 26 + G cycles for every pair, at every level, against the limit of
32 + G.

=======================================================  ======  ========
Step                                                     Cycles  Edge
=======================================================  ======  ========
port register (acceptance)                               0       0
scheduler: tile select, SRAM addresses                   1       1
ray buffer and header read, SRAM output register         2       3
spine register                                           1       4
tile input register                                      1       5
frame engine: 8 steps on three multipliers               10      15
segment ends, reject, height rate                        2       17
reciprocal and per-pair lane terms                       4       21
lane: numerators, products, bounds, codes                4       25
tile output register                                     1       26
east-edge output register (first beat)                   1       27
=======================================================  ======  ========

Beat i (0 to G - 1) of a pair follows the first by i cycles. Its heights are
read with the SRAM address register loaded at edge 17 + i, the bank output
register at 19 + i, the crossbar output register at 20 + i and the tile's
height input register at 21 + i.

The six cycles between 26 + G and the limit are kept for physical design.

Tile interface timing
^^^^^^^^^^^^^^^^^^^^^

Relative to the edge D at which a tile samples the dispatch bus (edge 5
above, with ``dsp_valid`` sampled one edge earlier), the tile samples the heights of beat i at edge D + 16 + i and loads its
output register with beat i at edge D + 21 + i. Each tile port is registered
inside the tile, and the top registers each signal that it sends to a tile.

Writes and ordering
-------------------

Ray writes and fills take priority over pairs. A pair sees every write that
was accepted before it, and a pair accepted in the same cycle as a write
comes before that write. The interface description gives the outcome of every
meeting of requests on one slot, triangle, bank or cycle.

Clocks and resets
-----------------

=========  =========  =========  ==========================================
Clock      func       shift      Domain
=========  =========  =========  ==========================================
clk        680 ps     5 ns       everything but the control ring
ring_clk   10 ns      5 ns       control ring, asynchronous to clk
=========  =========  =========  ==========================================

The 1.6 GHz grade runs ``clk`` at 625 ps in func mode. Traffic, the control
ring and their crossing figures are specified with the func clocks. With
the shift clocks only scan test is specified.

Each domain has its own active-low reset input (``rst_n``, ``ring_rst_n``)
taken through a three-stage synchronizer. Every control register
(valids, counters, state) resets synchronously. Datapath registers have no
reset, because a valid that the reset clears qualifies each of them. The ready registers are cleared from the second synchronizer
stage, the internal reset comes from the third stage and is stretched by
four cycles to cover the reset tree, and no ready rises before the stretched
reset has ended. So no port accepts a transfer while the logic behind it is
in reset, even when the first stage resolves late.

A core reset alone:

* clears every pair in flight, so no beat of an earlier pair leaves after
  the reset, and clears the event counters;
* keeps the contents of every memory;
* keeps ``pair_ready`` low until the configuration has been transferred
  again from the ring's holding registers. The core asks for the transfer
  with a request level that it holds until a transfer has landed, and every
  pair accepted after the reset uses the settings that the holding
  registers held when the internal reset ended, or those of a later update.
  The core's side of the crossing keeps running through its reset, so
  neither the length of the reset nor any earlier transfer matters.

A ring reset alone:

* sets the holding registers to their reset values (every lane enabled,
  default level 2) and clears the ring's shift stages (release 1.0 resets
  the default level to 3);
* then transfers the holding registers to the core, which applies them from
  the next pair that it accepts. Pairs in flight keep their settings;
* keeps the snapshot handshake acknowledged until it ends, so that the first
  capture that reads counts after it reads a new snapshot.

Clock gating
^^^^^^^^^^^^

Every pipeline register that has a valid is behind a clock gate, and each
tile has a root gate that closes when the tile holds no pair. Every gate is
forced open while its domain's reset is asserted, so that gated registers see
the reset. A valid bit is never behind the gate that it controls, and a
tile's root gate closes only after the tile's output valid has cleared.
The enable of every gate comes from a register of its own domain, never
straight from an input port, because a gate's clock arrives well before the
registers' mean arrival, from which the port budgets count. The ring's shift
stages and holding registers move on ``ring_shift``, ``ring_capture`` and
``ring_update``, which no register can foresee, so they hold their data on an
enable instead of a gate.

Control ring
------------

The control ring is a chain of shift stages on ``ring_clk``, in the manner of
a test data register. With ``ring_shift`` high it moves one bit per cycle
from ``ring_in`` toward ``ring_out``. A ``ring_capture`` pulse loads the
counter snapshots and the current settings into the stages, and a
``ring_update`` pulse copies the setting fields of the stages into the
holding registers. The field map, the counters and the crossing scheme are
in the interface description.

Modes
-----

The two modes are ``func`` and ``shift``. In ``func`` mode ``scan_en`` is
held low. In ``shift`` mode the tester drives both clocks at 200 MHz and
switches ``scan_en`` high for the shift cycles and low for each capture
cycle, so ``scan_en`` is timed there as an input at the tester clock. The
layout flow builds its tree by slew, capacitance and fanout alone. Full scan
uses mux-D scan flops. Each tile has two chains, wired straight through the top on
``scan_in`` and ``scan_out`` bits 2t and 2t + 1 for tile t. Bits 16 to 18 are
the top's three core chains and bit 19 the ring chain.
