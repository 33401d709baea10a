Tests of the metal-only ECO, and a three-gate cone on the second base
======================================================================

The metal-only mode of the ECO flow (record 14) had only been run on ECO 1,
a cone of one gate. ``make eco-tests`` now runs its refusals and its hold
and setup handling on small inputs, in CI as the step ``ci-eco-tests``. Its
first run found that the comparison gave every gate of a chain the same
name, which in a metal-only change wires spare outputs together without any
stop. After the fix, a cone of three gates was made in metal on the second
base as a trial.

Tests
-----

``tests/eco/test_eco_diff.py`` runs ``flow/eco/eco_diff.py`` on a
hand-written start netlist and DEF (``tests/cases/eco/diff``). The start
holds nine registers, three gates, a spare module of eight gates near the
west registers (``spare_control_N`` on ``spare_control_tie_N_low``), a
module of three gates 280 um east (``spare_result_N``), and a MAJ gate
outside the spare pattern (``reserve_0``). ``tests/eco/test_eco_apply.py``
lays out a second hand-written netlist (``tests/cases/eco/apply``: six
registers, two gates and one spare module placed and fixed after the grid)
through the flow's stages, compares a changed netlist with the routed
layout, and runs ``flow/eco/eco_apply.tcl`` on it as flow variants. Both
read the kit's Liberty (SS, LVT and SLVT) and cell LEF from
``$FLOW_HOME`` when they run.

=================  =============================================  ==========================================
Test               Changed netlist                                Expected result
=================  =============================================  ==========================================
type               MAJx2 in front of ``state_4``                  refused: ``the spare set cannot take gate
                                                                  type MAJx2_ASAP7_75t_L (west_and)``
type, twin         AO21x1 in front of ``state_4``                 ``spare_control_7`` taken, no cell added
constant           AO21x1 with ``A2`` at ``1'b1``                 refused: ``a copied gate takes a constant
                                                                  input``
constant, twin     OR2x2 of the same function                     ``spare_control_6`` taken
reach              XOR2x1 in front of ``state_5``, whose only     refused: ``no fitting free spare lies
                   fitting spare is in the east module            within 100 um``
reach, twin        XOR2x1 in front of ``state_8``, beside that    ``spare_result_2`` taken
                   module
chain              AND2x2 into OR2x2 in front of ``state_4``      two spares, every spare pin wired once and
                                                                  no net driven by two spare outputs
apply at margins   OR2x2 in place of AND2x2 before ``state_4``,   script passes, no spare buffer, no cell
                   margins 0 ps (setup) and 10 ps (hold)          added
hold               hold margin 5 ps above the moved endpoint's    spare buffers only, endpoint hold at or
                   hold slack at the flow's margins               above the margin, no cell added
setup              setup margin 10 ps above its setup slack       script stops with ``eco: the moved
                                                                  endpoints miss the setup margin``
=================  =============================================  ==========================================

A refusal passes only on exit code 1 with the expected message on the last
line. Exit 0, another message or a traceback fails it, and so does a good
twin that is refused or maps onto another spare. The apply tests fail on
a missing log line, an error line other than the expected one, or a crash
of the layout tool. The hold and setup margins are taken from the slack
that the run at the flow's margins reports, so that they follow the layout
tool rather than a fixed figure.

A run on an empty build folder (``make eco-tests THREADS=4 CPUS=8-11``, at
commit 898fb77) took 43 s::

    eco-tests: 7 comparison tests passed
    eco-tests: pass change at the flow's margins, moved endpoint setup 562.5 ps, hold 41.7 ps
    eco-tests: pass hold miss with a 47 ps margin mended by 1 spare buffer (spare_control_2), hold 55.3 ps, no cell added
    eco-tests: pass setup miss with a 573 ps margin stops the script: ... miss the setup margin by 10.5 ps ...
    eco-tests: every test passed

Each test was then run with its refusal lifted, and failed:

============================================================  ==============================================
Command                                                       Result
============================================================  ==============================================
``make eco-tests-diff ECO_TEST_SPARES='*'`` (the reserve      type fails: the comparison took the change
MAJ counts as a spare)                                        (MAJ mapped onto ``reserve_0``)
``make eco-tests-diff ECO_TEST_REACH=1000``                   reach fails: the comparison took the change
``make eco-tests-diff ECO_TEST_REACH=1``                      the three twins and the chain fail: refused,
                                                              nearest spare at 22.8 to 26.6 um
``make eco-tests-diff ECO_TEST_DIFF_SCRIPT=...`` with a copy  constant fails: ``no net of the start carries
of the comparison whose constant refusal is removed           <1> of the new netlist``
the comparison before commit 823bc57                          chain fails: ``the patch list drives net
                                                              test_net_0 from 2 spare outputs``
``make eco-tests-apply ECO_TEST_HOLD_RAISE=-20``              hold fails: no spare buffer with a 22 ps
                                                              margin
``make eco-tests-apply ECO_TEST_SETUP_RAISE=-20``             setup fails: the script went on with a 543 ps
                                                              margin
``make eco-tests-apply ECO_TEST_APPLY_SCRIPT=`` a missing     the run at the flow's margins fails, exit 2
file
============================================================  ==============================================

The constant refusal has no option, so its copy without the refusal was
written to the build folder only.

Copied gates of a chain shared one name
---------------------------------------

The comparison named a copied gate by the number of gates copied so far,
read before the gates below it were copied and counted only after them, so
every gate of a chain was named ``PREFIX_cell_0``. The mapping onto spares
collects each gate's pins by that name, so the pins of all the gates were
merged. In the trial's first run below, each of the three spares was wired
in turn onto every output net of the cone::

    {spare_control_4 Y {request_drop_net_0}}
    {spare_control_4 A {_08327_}}
    {spare_control_4 Y {request_drop_net_2}}
    {spare_control_4 Y {_21115_}}
    ...

The last connection of each pin stands in the database. Two spares then
drove ``request_drop_net_1``, the AO33 spare drove ``_21115_`` beside its
own driver, and the endpoint's new net had no driver. The apply script
wrote the database all the same: the moved endpoint had no timed path
(``moved endpoints, setup slack 1000000000000000019884624838656.0 ps``),
the timer cut a loop at ``spare_control_12/Y``, and no step of the script
looks at drivers or loops. A copy now takes its number from its output net,
which is counted before the gates below it (commit 823bc57). The all-layer
mode would have stopped on the second cell of the same name. With the fix,
ECO 1's patch list and report on the second base came out as before, line
for line.

Three-gate cone on the second base
----------------------------------

Three changes of the control ring were tried, each as ``eco/NAME`` with
``make eco-sources ECO=NAME`` and ``make eco-finish ECO=NAME ECO_BASE=rev2
LEVEL=shell_tester THREADS=4 CPUS=8-11`` (``LEVEL`` is needed, because the
Makefile's level is the tile by default). Only the third was kept in the
repository.

==============================================  ===========================================================
Change                                          Result
==============================================  ===========================================================
``config_pending`` is also set by               refused: ``the spare set cannot take gate type
``ring_capture``                                AO32x1_ASAP7_75t_L (_38819_)``
``holding_default_level`` takes 3 for a code    refused on AO32x1 (``_35685_``), two endpoints changed
of 0
``config_request`` drops on ``ring_update``     three spares, no cell added (``eco/request_drop``)
(``eco/request_drop``)
==============================================  ===========================================================

Synthesis puts the enable and reset of these registers into AO32 gates,
which no spare takes: an AO33 would need one input high, and the modules
have no tie-high. Both refusals were repeated after the fix, with the same
message.

The third change ran with the scripts of commit 823bc57 and the patch as
committed in 3783997. The comparison found one endpoint and mapped its cone
onto the control cluster's first module::

    Endpoints changed: 1
      register u_control_ring.config_request D: cone of 5 leaves in the new netlist
    Spare cells used: 3
      spare_control_4 NOR2x1_ASAP7_75t_L at (200.502, 210.330) um for request_drop_cell_2 (copy of _29421_ INVx1_ASAP7_75t_L)
      spare_control_11 AO221x1_ASAP7_75t_L at (203.904, 210.330) um for request_drop_cell_1 (copy of _38849_ AO21x1_ASAP7_75t_L)
      spare_control_12 AO33x2_ASAP7_75t_L at (204.498, 210.330) um for request_drop_cell_0 (copy of _38850_ AND3x1_ASAP7_75t_L)
    Cells left in place without a load: 2

The apply script's log (``eco.log`` of the variant ``rev2_request_drop``)::

    eco: 0 cells to add, 3 spares to wire, 1 endpoint pins to move, 0 cells to remove
    eco: moved endpoints, setup slack 4379.5 ps, hold slack 46.8 ps
    eco: 11 nets to route again
    eco: 0 start cells moved
    eco: 0 cells added, 0 removed, 207471 fill cells in place

=========================================  ==============  ================
Figure                                     Second base     After the cone
=========================================  ==============  ================
spares used                                                3 of 143
cells added, removed, moved                                0, 0, 0
nets routed again (script)                                 11
router violations by iteration                             1 (M2 spacing),
                                                           then 0
setup at SS, ps                            +28.8           +28.8
hold at SS, ps                             +13.6           +13.6
setup at FF, ps                            +160.6          +160.6
hold at FF, ps                             +5.6            +5.6
moved endpoint, extracted, setup / hold                    +4,419.5 /
(ps)                                                       +47.1
rerouted nets (sign-off frozen)                            11
=========================================  ==============  ================

``signoff run eco/request_drop/trial.toml --only frozen,goals --out
build/signoff/request_drop`` (configuration modelled on ECO 1's in metal)
passed the frozen check (7 of 7 items, with ``placement`` and
``base_layers`` unchanged) and the four goals of the change
(``nets_rerouted: 11 (at most 20)``). The three locked goals
(``pair_rate``, ``latency_over_beats`` and ``die_area_um2``) stopped with
an error, because their figures come from the bench and size checks, which
that run left out, so its verdict was SIGNOFF FAIL. The router moved no wire
of a net that the change did not touch. The trial is no release: its
configuration is kept out of ``make signoff`` and CI.

Run again with the script of release 2.0, which connects a kept net's new
pin only after the global route (record 19), the trial rerouted 12 nets:
its 11 touched nets and the spare module's tie net ``spare_control_tie_1_low``,
with 2 and then 0 router markers.

Not checked
-----------

- The trial's netlist was not proved equal to its RTL, its testbench was
  not run, and no GDS was built for it.
- The apply tests do not cover a repair with two spare inverters, the stop
  after four spare buffers, a spare that is no longer free, or the retry
  after a pin without an access point (DRT-1231). The cone of two gates is
  tested in the comparison only.
- The apply script does not check drivers, loops or a moved endpoint
  without a timed path, and after a hold repair it holds setup only to
  zero, not to the setup margin.
- The small layout is routed again only when one of its inputs changes; a
  change of the flow or the layout tool needs ``build/eco_tests`` removed.
