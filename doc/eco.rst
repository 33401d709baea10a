Functional ECOs
===============

A released layout is never rebuilt for a functional change. The change is
made as an ECO on the released top's routed database, which ``make signoff``
still builds from the release's own RTL, constraints and scripts. The ECO
adds the few gates that the change needs, removes the gates that it leaves
without a load, and routes only the nets that it touches. Everything else
keeps its cell, place and wire, so that the integrator takes again only the
views of the top.

Release 1.1 is release 1.0 with ECO 1, which resets the ring's default level
to 2 in place of 3 (``eco/eco1``). Release 2.0 makes the same ECO in metal
alone on the second base of the top, which carries spare cells (see
Metal-only ECOs below).

Release 4.1 is release 4.0 with ECO 2, which mends the two clock-domain
handshakes of the top on release 4.0's fourth base (``eco/eco2``). The configuration crossing becomes a two-phase
handshake whose core side no core reset clears, and a ring reset holds the
snapshot handshake's acknowledge high, so that neither side takes a request
that stood through the other side's reset as a new one (the interface
description's Configuration crossing gives the figures). ECO 2 is made on
ECO 1's sources, as the fourth base is, so its patched copy takes ECO 1's
patches first. Its cones copy 341 gates, far more than the spare modules
hold, so it places new cells on the fourth base::

    make eco ECO=eco2 VARIANT=rev4

The ECO's synthesis then takes the fourth base's own settings (the grade's
period and constraints) and its own synthesis record, and the final report
and views take the tile's fourth base. Its sign-off configuration,
``signoff/shell_tester_rev4_eco2.toml``, keeps the fourth base's placement
and clock tree and excepts the 163 gates that the ECO removes. That list is
generated from the patch list by ``scripts/frozen_except.py``, and ``make
eco-except ECO=eco2 VARIANT=rev4`` fails when the two differ.

Making an ECO
-------------

An ECO lives in ``eco/NAME``. Its RTL and testbench changes are patches of
``rtl/`` and ``tb/`` (``patch -p1`` from the project's root, as ``git diff``
writes them), applied in name order. An ECO made on the sources of an
earlier one names it in ``flow/eco.mk`` (``ECO_BEFORE_eco2 = eco1``), and
that ECO's patches are applied first. The model and the test inputs can be
patched in the same way. Never edit ``rtl/`` or ``tb/`` for an ECO.

=============================  ==============================================
File                           Content
=============================  ==============================================
``eco/NAME/*.patch``           the RTL, testbench and model changes
``designs/shell_tester_NAME``  the design description of the patched copy in
``.json``                      ``build/NAME/src``
``signoff/shell_tester_NAME``  its sign-off configuration, with the top's
``.toml``                      locked limits, a ``[frozen]`` table that starts
                               from the released top and goals for the
                               change's size
=============================  ==============================================

``make eco ECO=NAME`` runs these steps, each skipped while its inputs are
unchanged:

1. The released top is built, or kept, by ``make gds LEVEL=shell_tester``.
2. ``make eco-sources`` copies ``rtl``, ``tb``, ``model`` and ``tests`` to
   ``build/NAME/src`` and applies the patches there.
3. The patched RTL is synthesized with the release's synthesis script and
   settings. Its netlist is the sign-off's ``files.synth``, so that the
   equivalence check proves the ECO's netlist against the patched RTL.
4. ``flow/eco/eco_diff.py`` compares the new netlist with the released
   top's final netlist, register by register. It simulates both on the
   same 1,024 random patterns, with every register, macro output and input
   port given the same value in both, and compares every register's data
   input, every clock gate's enables, every macro input and every output
   port. Registers are matched by the RTL name in each synthesis's register
   record, because gate and net names differ. For each endpoint that
   differs it copies the new netlist's fan-in cone into the patch list,
   gate by gate, down to nets that the database already carries (the same
   signature, and never a port's own net, since every port has its buffer).
   It then lists the gates of the old cone that drive nothing. It writes
   the patch list (``build/NAME/changes.tcl``) and a report
   (``build/NAME/changes.txt``) with the spare cells that a metal-only
   version of the change would need.
5. ``flow/eco/eco_apply.tcl`` reads the released database and applies the
   list: new nets and cells, the endpoints moved to the new cones, the dead
   gates and nets removed. The new cells are legalized near their endpoint
   with every start cell locked. The moved endpoints are timed against the
   flow's margins, and repaired only if they miss one, with every other
   net and cell held by ``set_dont_touch``. The rows are filled again, the
   wires of the touched nets are cleared and routed incrementally, and the
   script stops if any start cell moved, any net is unrouted or any slack
   is negative. It writes the database as the ``NAME`` variant of the top's
   flow.
6. The flow's final report, GDS merge (with the released tile's GDS) and
   views then run on that variant, in
   ``build/flow/shell_tester/results/asap7/shell_tester/NAME``.

The steps can also be called one by one, for example ``make eco-finish
ECO=NAME ECO_BASE=rev2 LEVEL=shell_tester``, which skips building the start.
Such a call must name the top's level, because the source list that the ECO's
synthesis reads is the level's. Without it ``eco-synth`` stops.

The comparison is not a proof. A difference that no random pattern shows
would leave an endpoint unchanged, and the sign-off command's equivalence
check of the ECO's netlist against the patched RTL's netlist then fails.

Limits
------

The comparison stops with an error where the change adds or removes a
register, a macro or a port, changes an output port's cone, or needs a
constant. An all-layer ECO and a base without tie-high cells have no cell to
take a constant from. A metal-only ECO on a base with tie-high cells takes a
constant 1 from the spare's module (see Held-high inputs below). Such a change
needs a new layout of the top, or a script of its own.

The released top has no spare cells, so every ECO on it places new cells
and is an all-layer change. The router may also move a few wires of
neighbouring nets while it routes the touched ones. The sign-off configuration's
``[frozen]`` table keeps ports, pins, pin order, outline, placement and the
clock tree, and lists the removed gates under ``except``.

Metal-only ECOs
---------------

The second layout of the top (``rev2``) carries clusters of spare cells, and
an ECO on it can be made in the metal and via layers alone. Every cell,
fill included, then keeps its master and place, and the masks of the base
layers stay as they are. You choose the mode by the base that the ECO starts
from::

    make eco ECO=eco1 ECO_BASE=rev2

``ECO_BASE`` defaults to ``VARIANT``, so ``make eco ECO=eco1 VARIANT=rev2``
does the same. An ECO on any base other than ``base`` is metal-only unless
you set ``ECO_MODE=all``. It uses the same patches and the same synthesis as
the all-layer ECO and is built as the flow variant ``rev2_eco1``, with its
own folder ``build/rev2_eco1``. ``make eco ECO=eco1`` still makes release 1.1's
all-layer ECO on the released top.

The floorplan script of ``rev2`` places the spares by this convention:

=============================  ==============================================
Instance                       Content
=============================  ==============================================
``spare_<cluster>_<n>``        a spare gate: ``INVx2``, ``BUFx4``,
                               ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
                               ``OR2x2``, ``XOR2x1``, ``AO21x1``,
                               ``OA21x2``, ``AO22x1``, ``AO221x1`` or
                               ``AO33x2`` (each ``_ASAP7_75t_L``)
``spare_<cluster>_tie_<n>``    a ``TIELOx1_ASAP7_75t_L`` that drives the net
                               ``spare_<cluster>_tie_<n>_low``
``spare_<cluster>_high_<m>``   on a base with ``SPARE_TIE_HIGH=1`` only (the
                               third base, ``rev3``), a
                               ``TIEHIx1_ASAP7_75t_L`` in module ``m`` of the
                               cluster, with its output open
=============================  ==============================================

Spares and ties are fixed and carry ``dont_touch``. A module is the spare
cells of one cluster in one row, because the floorplan script places each
module in a row of its own and stops if two modules of a cluster would share
one. A spare is free while every input sits on a tie-low net of its own
module and its output has no net. A spare that an earlier change took has
its inputs on the cone's nets and its output on a net, so it is never taken
again, and the comparison then names the used spares that would have fitted.
``spare_is_free`` in the layout script checks each spare again against the
tie-low nets that the patch list gives for its module. The comparison reads
the spares from the base's final netlist (``ECO_SPARES``, by default
``spare_*``), so the patch list never names a cell by hand.

The second base (``rev2``) has no tie-high cells. ``SPARE_TIE_HIGH`` is off
unless a base's settings set it, and with it off the spare script places
every spare and tie cell of ``rev2`` exactly as released.

Mapping the cone onto spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison finds the changed cone as in an all-layer ECO and then maps
each copied gate onto a free spare, starting at the endpoint and working back
to the cone's inputs. A spare fits a gate when its Liberty function equals
the gate's under some order of the gate's inputs, with any spare input that
the gate does not need left low on its tie. Where no free spare fits, a
spare of the inverse function followed by a spare inverter is taken. Among
the spares that fit, the comparison takes the one with the smallest sum of
distances to the nearest pin of each of the gate's nets.

Every distance is measured over the pins that the net will have after the
change, by the Manhattan distance between instance places in the base's DEF:

- a net of the base keeps its driver and its loads, less every endpoint pin
  that the change moves off it. The moved register's D pin is a pin of the
  new cone's output net only, so an old next-state net that the new gate
  takes as an input is measured to its driver and other loads;
- a net gains the pins of the spares chosen so far and of the endpoints
  moved onto it;
- a module's tie-high net is measured to its tie-high cell;
- a copied net that no chosen spare drives yet is measured when the gate
  that drives it is mapped.

A net of the base with no placed pin left, or a pin without a place, stops
the comparison.
Where the spare set has no type that fits, the comparison stops and names
the gate type, for example::

    eco_diff: the spare set cannot take gate type AO33x2_ASAP7_75t_L (_35683_): none of AND2x2_ASAP7_75t_L, ...

Held-high inputs
~~~~~~~~~~~~~~~~

On a base with tie-high cells, a copied gate's constant-1 input and any spare
input that must be held high to compute the gate (an ``AO33x2`` that takes an
``AO32x1`` with one B input high, for example) are wired to the tie-high cell
of the spare's own module. The fit with the fewest high inputs is taken, and
a fit without one is always preferred. Where the tie-high cell has no net
yet, the patch list creates one. A spare in a module without a tie-high cell
never takes a held-high input, and where every fitting spare lies in such a
module, or the base has no tie-high at all, the comparison stops::

    eco_diff: a copied gate takes a constant input, which the layout has no tie for

A constant 0 input is refused in every mode.

The old gates stay in place. The moved endpoint pins leave them, so the old
cone drives nets without a load. ``changes.txt`` lists the spares used, the
gates left in place and the free buffers and inverters that remain for
timing repair.

Applying the change
~~~~~~~~~~~~~~~~~~~

``flow/eco/eco_apply.tcl`` takes the mode from the patch list. In a
metal-only change it removes no fill and places nothing. It checks that
each spare is still free, lifts ``dont_touch`` from it and its tie net,
moves the spare's inputs from the tie net to the cone's nets and connects
its output. The touched nets are the cone's nets, the moved endpoints' old
nets and the tie nets that lost a load. The wires of the nets that lost a
pin are cleared with ``odb::dbWire_destroy`` inside an incremental global
route. A net that only gains a spare's input keeps its wires, and its new pin
is connected only after the global router has closed its incremental
session. The detailed router then adds the branch to the pin and leaves the
net's old tree in place. Connected inside the session, the pin gives the net
a new global tree, and the detailed router takes off every old wire outside
the new guides and routes it again through its neighbours. If the router stops on a pin without an access point
(DRT-1231) of a net that was not touched, the script clears that net's wires
too and routes once more, because the old wires can block the pin.

The moved endpoints are timed against the flow's margins (0 ps setup and
10 ps hold). Where one misses the hold margin, the script puts the nearest
free spare buffer, or the two nearest free spare inverters, in front of that
endpoint and times it again, up to four times. A setup miss stops the
script, because a spare buffer stands in a module beside the gate and adds
delay without splitting the wire; such a change is made as an all-layer ECO.
The script never runs the flow's repair, which adds cells. The comparison
takes a spare only within 100 um of every net of the gate, measured as above
(``ECO_SPARE_REACH``), since the output slew of an x1 spare at SS reaches the
320 ps limit at about 150 um of wire, and stops where none is that near. The
script stops with an error if:

- any cell was added, removed or moved, or changed its master or placement
  status, fill included;
- a touched net has more than one driver, or a moved endpoint is reached by
  no timed path (the timer would give it an unbounded slack), checked before
  and again after a spare hold repair;
- a spare in the patch list is no longer free, or a tie-high cell in it is
  missing;
- any net is unrouted;
- any slack is negative, a moved endpoint misses the setup margin, or it
  still misses the hold margin after four spare buffers.

The log (``eco.log`` of the variant) gives the worst setup and hold slack at
each corner before and after the change, every rerouted net and every spare
used. The final report, GDS merge and views then run on the variant as for
an all-layer ECO.

The router can still move the wires of a few nets that the change did not
touch, while it clears its markers at the spares' pins. On the second base
ECO 1 reroutes its 8 touched nets and the two other tie nets of the spare's
module, 10 in all against the sign-off bound of 12 (run record 19). The
script does not hold untouched wires, because the router cannot clear the
markers at a spare's pins with every neighbour held (run record 19), so a
metal-only change here keeps every cell and fill, but not every untouched
wire.

A metal-only ECO needs a sign-off configuration of its own.
``signoff/shell_tester_rev2_eco1.toml`` starts its ``[frozen]`` table from
``rev2``'s final DEF and keeps ``placement`` and ``base_layers`` as well as
the ports, pins, pin order, outline and clock tree. The used spares are not
listed under ``except``, because no cell changes its master or place.

Checks
------

``make signoff`` builds and signs off the tile and the released top, then
runs ``make eco``, signs off ``signoff/shell_tester_eco1.toml`` and runs the
own checks on the ECO'd top (``make eco-checks``), with release 1.0's tile.
It then builds and signs off the second base and does the same for ECO 1 in
metal on it (``ECO_BASE=rev2``, ``signoff/shell_tester_rev2_eco1.toml``).
CI applies the patches and runs the patched testbench at every L, and the
sign-off command's lock, design and bench checks of the ECO's
configuration.

``make eco-tests``, which CI also runs, checks the metal-only mode on small
hand-written inputs in ``tests/cases/eco``. The comparison must refuse a
gate type that no spare takes, a copied gate with an input held high on a
start without a tie-high and in a module without one, an AO32 gate on a
start without a tie-high, a gate whose only fitting spare lies beyond the
reach, a gate beside its spare whose old next-state input comes from far
away, and a gate whose only fitting spare an earlier change took. It must
take the good twin of each and a cone of two gates. On a small layout that
the test routes through the flow's stages, the apply script must mend a hold
miss at the moved endpoint with spare buffers alone, stop after four spare
buffers where they cannot mend it, stop on a setup miss, stop when the same
patch list is applied again to the changed layout, wire a cone of three gates
with every pin once, no net with two drivers and no cell added or moved, and
wire a held-high input to the module's tie-high cell. The tests and what each
was seen to fail on are in the run records "Tests of the metal-only ECO, and
a three-gate cone on the second base" and "Reach, taken spares and tie-high
cells of the metal-only ECO".
