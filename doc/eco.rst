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
to 2 in place of 3 (``eco/eco1``).

Making an ECO
-------------

An ECO lives in ``eco/NAME``. Its RTL and testbench changes are patches of
``rtl/`` and ``tb/`` (``patch -p1`` from the project's root, as ``git diff``
writes them), applied in name order. The model and the test inputs can be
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

The comparison is not a proof. A difference that no random pattern shows
would leave an endpoint unchanged, and the sign-off command's equivalence
check of the ECO's netlist against the patched RTL's netlist then fails.

Limits
------

The comparison stops with an error where the change adds or removes a
register, a macro or a port, changes an output port's cone, or needs a
constant, which the layout has no tie cell for. Such a change needs a new
layout of the top, or a script of its own.

The released top has no spare cells, so every ECO places new cells and is
an all-layer change. The router may also move a few wires of neighbouring
nets while it routes the touched ones. The sign-off configuration's
``[frozen]`` table keeps ports, pins, pin order, outline, placement and the
clock tree, and lists the removed gates under ``except``.

Checks
------

``make signoff`` builds and signs off the tile and the released top, then
runs ``make eco``, signs off ``signoff/shell_tester_eco1.toml`` and runs the
own checks on the ECO'd top (``make eco-checks``), with release 1.0's tile.
CI applies the patches and runs the patched testbench at every L, and the
sign-off command's lock, design and bench checks of the ECO's
configuration.
