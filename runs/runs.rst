Runs
====

Each row is one run of a level that decided something. Slack is the worst
at SS (setup) and FF (hold) after the stage reached, in ps; overflow is the
global router's tracks over capacity; DRC is the detailed router's count;
area is the standard-cell area in um2. The record of each run is the file
named in the first column.

========================  ============  ===========  ======  ======  ======  ========  ====  ======
Record                    Level         Stage        WNS     TNS     Hold    Overflow  DRC   Area
========================  ============  ===========  ======  ======  ======  ========  ====  ======
01-first-synthesis        both          synthesis    met     0                               4,474
02-tile-first-route       shell_tile    routed       -130.5  -300.8  -1.7    0         0     5,099
03-top-first-place        shell_tester  clock tree   -4.2            +9.4                    4,907
03-top-first-place        shell_tester  clock tree   +13.5                                   (RTL fixed)
05-tile-closure           shell_tile    routed       +18.8   0       +8.9    0         0     5,204
04-top-route, run 1       shell_tester  global rt.                           54,444
04-top-route, run 6       shell_tester  routed       +29.9   0       +6.6    382       0     7,053
06-top-static-drop        shell_tester  routed       +41.6   0       +9.2    481       0
07-first-whole-signoff    shell_tile    routed       +14.2   0       +6.1    0         0     5,203
07-first-whole-signoff    shell_tester  routed       +35.1   0       +7.7    454       0     7,090
07-first-whole-signoff    shell_tester  routed       +15.6   0       +4.8    405       0     7,362
08-view-period-and-drc    shell_tile    routed       +16.5   0       +9.1    0         0
09-outline-and-overflow   shell_tester  routed       +38.0   0       +8.3    526       0
09-outline-and-overflow   shell_tester  global rt.                           1,028
10-release-signoff        shell_tile    routed       +6.3    0       +6.3    0         0     5,245
10-release-signoff        shell_tester  routed       +39.0   0       +8.7    521       0     7,469
11-eco1                   shell_tile    DRC seed 2                                     0
11-eco1                   shell_tile    DRC seed 3                                     0
11-eco1                   eco1          ECO routed   +38.0   0       +8.3              0     7,469
11-eco1                   eco1          sign-off     +39.0   0       +8.7              0     7,469
11-eco1                   eco1          DRC seed 2                                     0
11-eco1                   eco1          DRC seed 3                                     0
12-release-1.1            shell_tile    routed       +6.3    0       +6.3    0         0     5,245
12-release-1.1            shell_tester  routed       +39.0   0       +8.7    521       0     7,469
12-release-1.1            eco1          ECO routed   +39.0   0       +8.7              0     7,469
13-second-base            rev2, first   routed       +63.7   0       +9.3    495       0
13-second-base            rev2, first   sign-off     +62.3   0       +8.9                    7,059
13-second-base            shell_tester  global rt.                           654 to
                          attempts 1-7                                       2,967
13-second-base            rev2          routed       +28.8   0       +5.6    541       0
13-second-base            rev2          sign-off     +38.7   0       +4.6                    7,258
14-eco1-metal             rev2_eco1     ECO routed   +28.8   0       +5.6              0     7,258
14-eco1-metal             rev2_eco1     sign-off     +38.7   0       +4.6                    7,258
15-supply-stacks          shell_tester  routed       +39.9   0       +7.9    1,202     0
                          grid 1
15-supply-stacks          shell_tester  routed       +55.6   0       +8.5    314       0
                          grid 2
15-supply-stacks          shell_tester  routed       +16.7   0       +8.7    1,444     0
                          grid 3
17-eco-mode-tests         rev2_request  ECO routed   +28.8   0       +5.6              0     7,258
                          _drop
18-spare-reach            rev2, band    ECO routed   +28.8   0       +5.6              0     7,258
                          trial
19-release-2.0            shell_tile    sign-off     +6.3    0       +6.3                    5,245
19-release-2.0            shell_tester  sign-off     +39.0   0       +8.7                    7,469
19-release-2.0            eco1          sign-off     +39.0   0       +8.7                    7,469
19-release-2.0            rev2          sign-off     +38.7   0       +4.6    541             7,258
19-release-2.0            rev2_eco1     ECO routed   +29.5   0       +5.6              7     7,258
                          attempt 1
19-release-2.0            rev2_eco1     ECO routed   +28.8   0       +5.6              0     7,258
                          tries 2, 3
19-release-2.0            rev2_eco1     sign-off     +38.7   0       +4.6                    7,258
19-release-2.0            rev2_eco1     DRC seed 2                                     0
19-release-2.0            rev2_eco1     DRC seed 3                                     0
20-power-breakdown        shell_tile    power split                                          5,245
20-power-breakdown        rev2_eco1     power split                                          7,258
21-eco-findings           ECO tests,    ECO routed   +480.6  0       +36.5             0
                          three gates
22-power-recovery         tile rev3     power run    +14.3   0       +8.2
                          run 1
22-power-recovery         top rev3      power run    +27.7   0       +8.8
                          run 1
22-power-recovery         top rev3      power run    +11.8   0       +4.0    1,082
                          run 3c
22-power-recovery         top rev3      power run    -52.7           +5.6    358
                          run 3d
22-power-recovery         tile rev3     sign-off     +11.6   0       +7.8    0         0     5,179
22-power-recovery         top rev3      sign-off     +21.8   0       +13.4   383       0     6,790
23-release-3.0            tile rev3     sign-off     +11.6   0       +7.8    0         0     5,179
23-release-3.0            top rev3      sign-off     +21.8   0       +13.4   383       0     6,790
24-grade-budget           tile rev3     625 ps       -43.4   -16289                          5,179
24-grade-budget           top rev3      625 ps       -32.9   -3240                           6,790
25-grade-attempts         tile rev4_a1  sign-off     -21.5           -3.7    0               5,214
25-grade-attempts         tile rev4_a2  sign-off     -8.7            -3.0    0               5,257
25-grade-attempts         top spend     routed                               1,046
26-grade-signoff          tile rev4     sign-off     +1.2    0       +0.3    0         0     5,149
26-grade-signoff          top rev4      sign-off     +18.5   0       +12.2   346       0     6,746
27-flat-timing            flat rev4     before       -15.2           +9.9
27-flat-timing            flat rev4     after        +6.6            +9.9
27-flat-timing            tile repick   slack        +1.7            +0.1
27-flat-timing            top rev4      sign-off     +16.1   0       +9.9    346       0     6,756
27-flat-timing            tile rev4     release      +1.2    0       +0.3    0         0     5,149
27-flat-timing            top rev4      release      +16.1   0       +9.9    346       0     6,756
28-crossing-handshakes    tile rev4     sign-off     +1.2    0       +0.3    0         0     5,149
28-crossing-handshakes    top eco2      ECO routed   +3.1            +10.2             0
28-crossing-handshakes    top eco2      sign-off     +16.1   0       +9.9              0     6,768
28-crossing-handshakes    flat eco2     own          +6.6            +9.9
31-older-sets-at-4.0      shell_tile    sign-off     +6.3    0       +6.3              0     5,245
31-older-sets-at-4.0      shell_tester  sign-off     +39.0   0       +8.7              0     7,469
31-older-sets-at-4.0      eco1          sign-off     +39.0   0       +8.7              0     7,469
32-release-4.1            tile rev4     release      +1.2    0       +0.3    0         0     5,149
32-release-4.1            top eco2      release      +16.1   0       +9.9              0     6,768
32-release-4.1            flat eco2     own          +6.6            +9.9
========================  ============  ===========  ======  ======  ======  ========  ====  ======

The tile's first routed figure of -82.4 ps came from a report without
extracted wires; the row gives the wired figure, -130.5 ps. Rows 05 and
04 (run 6) and the three rows of record 07 are the sign-off command's
slack. In record 07 the whole top run was on the layout before the scan
port budgets changed, and its last row comes from the checks run again on
the final layout. The row of record 08 is the flow's final report of the
tile that repairs setup once without clock reconvergence credit. The first row of record 09 is the flow's final report at a target density of 0.40, the second the
global route with a smaller M6 and M7 reserve. The rows of record 10 are the sign-off command's slack from
``make signoff`` on a clean checkout, and the flow's overflow. The sign-off figures are in runs/signoff.csv
with excerpts in runs/signoff/.

The rows of record 11 are ECO 1 on the routed top (eco1, sign-off name
shell_tester_eco1). Its first row is the ECO script's own report after the
incremental route, the second the sign-off command's slack. The ECO routes
only its touched nets and reports no overflow of its own: the global route
is release 1.0's. Each DRC row is one further draw of the deck's windows
(``signoff run --only drc --seed N``), whose DRC figure is the count of
judged markers: 36 of the tile's 81 windows, or 308 of the top's 1,536, in
each draw.

The rows of record 12 are the sign-off command's slack from ``make signoff``
with the release bars on a clean checkout of release 1.1, and the flow's
overflow of release 1.0's top, which the ECO keeps.

The rows of record 13 are the second base (variant ``rev2``): its first
layout with nine spare modules and its final layout with eleven, each the
flow's final report, then sign-off runs of every check but DRC, coverage and
mutants. The attempts on the spine band were judged at the last global route
of release 1.0's layout after each change, and the row gives the range of
their figures. The rows of record 14 are ECO 1 in metal on the second base
(``rev2_eco1``): the ECO script's own report, then the sign-off run without
DRC, coverage and mutants.

The rows of record 15 are release 1.0's layout with shorter supply stacks
in the crossing column, each the flow's final report. Grid 2's figure comes
from its new placement: the same grid on release 1.0's placement left 1,651
tracks.

The row of record 17 is a trial cone of three gates made in metal on the
second base (variant ``rev2_request_drop``), from the ECO script's own
report. Its cells, and so its area, are the second base's.

The rows of record 19 are the clean release run of commit 677d970, and the
ECO script's own figures of the three attempts on the rerouted nets;
attempt 1 did not close its route. The DRC rows
give judged markers.

The row of record 18 is a trial ECO in metal through the spine band on the
second base (``rev2_band_trial``), from the ECO script's own report. It is a
test, not a release, and its sign-off run covered the frozen and goal checks
alone.

The rows of record 20 split the power of release 2.0's tile and hand-off top
by cell class, threshold and unit, from the sign-off command's power check
alone on their layouts. They carry no timing figures, and their area is that
of the layouts in record 19.

The row of record 21 is the cone of three gates that ``make eco-tests``
makes in metal on its small test layout, from the ECO script's own report.
That layout is no level of the design and has no area of its own.

The rows of record 24 time release 3.0's routed levels at 625 ps with the
grade's constraints, layouts unchanged. The rows of record 25 are the tile's
attempts 1 and 2 (the sign-off command's slack check; area from the flow
less 33 um2, as sign-off counts it) and the top with the third base's power
settings (`rev4_spend`) on a trial tile (the flow's global route). The rows of record 26
are whole sign-off runs on the working tree, not a clean checkout.

The rows of record 27 are the project's flat timing check of the whole
hierarchy at 625 ps before and after the top's output repair (setup at SS
in functional mode, hold at FF), on sign-off's parasitics; the sign-off
command's slack check of the trial tile ``rev4_repick``; the top's record
runs on the working tree; and the release run of 4.0 from a clean checkout
of 82e5d61.

The rows of record 28 are the tile's fourth base rebuilt in a build folder
that started empty and signed off again, ECO 2 on the fourth base of the top (the
ECO script's own timer after its incremental route, then the sign-off
command's whole run on commit 94b1400) and the project's flat timing of the
ECO'd hierarchy. ECO 2 routes only the nets it touches, so it has no global
route of its own. Record 29 ran no layout: it is the flow check on
hand-written reports. Record 30 is two CI runs from clean clones, whose
layouts of the fourth bases and of ECO 2 are those of record 28 byte for
byte.

The rows of record 31 are release 1.0's and release 1.1's sign-off runs at
release 4.0's commit 82e5d61, from a clean clone; their global routes were
not read.

The rows of record 32 are the release run of 4.1 from a clean clone of
a13ebae: the sign-off command's slack of the tile's fourth base and of the
top after ECO 2, and the project's flat timing of that hierarchy. ECO 2
keeps release 4.0's global route (346 tracks, record 27).
