ECO 1 on the routed top: default level 2 after a ring reset
===========================================================

Change
------

After a ring reset, the ring's holding register of the default level takes 2
in place of 3. The RTL change is one reset value in ``control_ring.sv``
(``eco/eco1/01-rtl-default-level.patch``). Release 1.0 has no spare cells,
so the ECO places new cells and routes on every layer that the top uses.

What the script found
---------------------

``make eco`` synthesized the patched RTL with the release's script (22,848
cells) and compared it with release 1.0's final netlist by random
simulation of 1,024 patterns. The same comparison of release 1.0's own
synthesized netlist with its final netlist found no difference in 16,003
endpoints, with the 20 scan ports left out. With the patched RTL it found
one::

    Endpoints compared: 16003 (1024 random patterns), inserted ports left out: 20
    Endpoints changed: 1
      register u_control_ring.holding_default_level[0] D: cone of 4 leaves in the new netlist
    Cells added: 1
      eco1_cell_0 AO33x2_ASAP7_75t_L (copy of _35683_)
    Nets of the start reused as cone inputs: 5
    Endpoint pins moved: 1
      u_control_ring.holding_default_level[0]$_DFFE_PP_/D: _21244_ -> eco1_net_0
    Cells removed: 1
      _35643_ AO221x1_ASAP7_75t_L
    Spare cells a metal-only change would need: 1 AO33

Bit 1 keeps its reset value of 1, so only bit 0's next state changes. Its new
cone is one AO33 of the ring's internal reset, ``ring_update``, stage 0 and
the register's own output, all of which the layout already carried on
buffered nets. The old AO221 then drives nothing and is removed with its
output net.

A metal-only version of the same change would have needed one spare AO33
(or a gate of the same function) within reach of the register, near (202,
208) um in the ring's corner of the die, and would have left the AO221 in
place with its output open.

Layout
------

The new cell was placed 0.3 um from the register's row, with every start
cell locked, and the rows were filled again. The script cleared and routed
nine nets: the new gate's output, its five input nets, the register's old
input net (removed with the AO221) and the AO221's other input nets. The
router's first pass left three markers (one M2 spacing, two M6 shorts) and
its second pass none. No start cell moved. Sign-off's frozen check counts
12 rerouted nets, so the router also moved wires of three neighbouring nets.

==========================================  ==============  ==============
Figure                                      Release 1.0     After ECO 1
==========================================  ==============  ==============
setup slack at SS, func (flow report, ps)   +38.0           +38.0
hold slack at FF (flow report, ps)          +8.3            +8.3
moved endpoint, setup / hold (ps)           n/a             +4,563 / +46.5
router markers after the ECO                0               0
==========================================  ==============  ==============

The moved endpoint met the flow's margins (0 ps setup, 10 ps hold), so no
repair ran. To try that branch, the script was run once more in a scratch
variant with a hold margin of 60 ps. With every other net and cell held by
``set_dont_touch`` it inserted one hold buffer on the moved endpoint's net,
which took that endpoint to +64.9 ps. 13,623 other endpoints missed the
60 ps margin and none of them changed. No start cell moved, and the
variant's results were deleted.

What failed on the way
----------------------

- The first comparison hung the new gate on the port net ``ring_update``
  itself, because it took any start net with the leaf's value. Sign-off's
  electrical check failed (``port_buffers: ring_update``). The comparison
  now leaves port nets out of the candidates, and the gate hangs on the
  port buffer's net.
- The first frozen check failed on the removed AO221 (``placement: 1
  changes: _35643_ (removed)``). It is now listed under ``except``.
- The first layout run stopped because the ORFS utilities were not read
  before its Liberty script.

Sign-off of the ECO
-------------------

``signoff/shell_tester_eco1.toml`` was first run with every group but the
decks, on the working tree (``--record`` for its first figures). It passed
29 checks. Its frozen check against release 1.0's final DEF:

==============  ======  ================================================
Figure          Value   Goal, set from the comparison before the run
==============  ======  ================================================
cells_added     1       at most 8
cells_removed   1       at most 3
cells_resized   0       (none set)
cells_moved     0       at most 0
nets_rerouted   12      at most 20
==============  ======  ================================================

Ports, pins, pin order, outline, placement (with the AO221 excepted) and
the clock tree are unchanged. The fill around the new cell changed too (one
DECAPx10 became a DECAPx2 under the same name, and four fill cells were
added), which the frozen check does not count as placement.

Sign-off's slack of the ECO'd top is +39.0 ps setup at SS and +8.7 ps hold
at FF, the same as release 1.0's, and its power 323.3 mW. The own checks on
it (``make eco-checks``, with release 1.0's tile) passed: 20 scan chains,
reset states, flat timing in both modes at SS and FF, 97.95% of 44,972
flops gated, 17.97% SLVT cells, idle 6.52% and partial load 36.07% of full
load.

DRC draws
---------

The deck runs on a sample of windows. Two further draws (``--seed 2`` and
``--seed 3``, each with its own ``--out``) ran on the tile's final GDS and
on the ECO'd top's:

=============  =====  ==============  ===============  ======================
GDS            Draw   Windows         Judged markers   Stock markers, rules
=============  =====  ==============  ===============  ======================
shell_tile     1      36 of 81        0                11,999 in 9
shell_tile     2      36 of 81        0                11,877 in 9
shell_tile     3      36 of 81        0                12,200 in 8
eco1 top       1      308 of 1,536    0                160,205 in 15
eco1 top       2      308 of 1,536    0                156,732 in 15
eco1 top       3      308 of 1,536    0                157,505 in 15
=============  =====  ==============  ===============  ======================

Draw 1 is the sign-off run's own (11,999 stock markers for the tile in
record 12's run, 160,205 for the ECO'd top, none judged). The ECO's draw 2
read an earlier build of the ECO from the same patch list and layout
script, whose files were not compared with the release's. Draw 3 read the
same final DEF as the release run. The command reports the count of windows
in a draw but not which they are, so the overlap between draws, and the
share of the die that the three draws cover together, are not known. Each
top draw took about an hour on four cores.

The top's two layout calls
--------------------------

On release 1.0, ``make gds`` and then ``make views`` of the top each ran
its floorplan to finish in one ``make signoff``. The first cause was that
``make views`` of the tile wrote the tile's GDS view again with a new date
in its header, and the flow's variable table lists that file for every
stage. The view is now written without timestamps, and the stage hash
counts the blocks' GDS for the final stage only. With that alone, the top
still kept its stages in the working tree, but the clean release run of
commit 7b289e7 (record 12) laid it out twice again: the floorplan stage
wrote its variables for the hash before the floorplan generator wrote
``floorplan.mk``, which the top's configuration includes, so a first build
hashed the settings without the macro places and every later call with
them. The generator now runs ahead of the variables too (commit 35e90a4).
On a clean clone of that commit, ``make gds`` and ``make views`` of the tile
and then of the top ran the top's stages once, and the second call kept
every stage. Both layouts of the release run came out the same as the
working tree's (the same final DEF and netlist), so the release's figures
do not depend on it.
