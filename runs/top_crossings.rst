Top crossings and the south clock
=================================

The first routed 6:1 strip (run record "Top north band fences", variant Y)
missed setup by 363.3 ps, hold by 150.5 ps at FF and the port skew by
83 ps, and left 116 routing rule findings. These runs take its three causes
in turn, each judged at global route, from the RTL of dc8b0ef with the
lane views of the signed-off lane. Timing before the routed rows is on
placement or global-route parasitics with the macro's typical-only view, so
those figures are estimates. Variants Z and Z2 ran with 8 and 6 threads,
the probes with 4, and each variant in a folder of its own.

North band clearance
--------------------

Of the 116 findings, 88 were M5 spacing at y = 143.05 um along the whole
strip. The lanes end at 142.92 um and the north band's lowest row started
at 143.10 um, so the band's M5 straps ended 0.11 um above the lanes'
broadcast pins, beside the wires that drop into them. The south band had
the same fault towards its top rail and keeps 0.3 um of clearance. The
north band now keeps 0.3 um too, which puts its lowest row at 143.37 um and
makes the strip 1010.448 x 168.48 um (6.00:1, 170,240 um2, within the
171,200 um2 goal).

The crossing to the south clock groups
--------------------------------------

The worst path at global route of variant Y ran from a prediction row in the
south band to the output register above it::

  clk_tree_leaf_4/Y (BUFx12_ASAP7_75t_L)   fanout 3  58.9 fF   765.6
  wire24244/A (BUFx12f_ASAP7_75t_SL)       slew 422.8 ps  +140.9  906.5
  ...
  u_prediction.u_rows.g_entry[1].value[115]/CLK                1321.7

The leaf above lane 4 drove its lane, the north group and the crossing to
the south root under the gap east of lane 4, so the south groups were
clocked about 150 ps after the north ones. The capture clock of the write
port's registers came just as late, which gave the hold misses there, and
the same lateness took the south registers out of the port skew window.

The tree stage now gives the crossing to each south group a buffer of its
own at the leaves' level, fed from the quarter buffer above the gap where
the south root stands, so the crossing no longer loads a leaf.

================================ ================ =================
clock arrival at the tree stage  variant Y, SS/FF variant Z2, SS/FF
================================ ================ =================
lanes, mean                      1103.5 / 610.7   1030.6 / 573.0
prediction, min to max           1091.7 - 1126.7  1009.9 - 1030.4
return, min to max               1085.6 - 1112.2  1018.2 - 1029.1
write buffer, mean               1105.5 / 634.4   1026.0 / 588.2
================================ ================ =================

The prediction crossings
------------------------

With the tree mended, the worst setup path at global route (variant Z2,
-334.8 ps) was a prediction crossing::

  u_prediction.u_rows.g_entry[1].value[113]/QN                 1186.6
  place13496/Y (BUFx3_ASAP7_75t_L)        82.6 fF              1242.9
  wire25285/Y (BUFx4f_ASAP7_75t_L)        +864.2               2107.1

On placement parasitics the top met setup (+0.8 ps), so the repair had
sized the crossing's driver for a straight wire of about 150 um, and global
route then sent it round the other buses through the gap east of lane 4 on
M3 and M5. Counting the nets that pass the lanes' middle height, the
router of variant Y put 387 crossings in the centre gap, 156 in the gap
east of lane 4 and 262 on M7 over lanes 3 and 4.

Four ways were tried on the same databases, and two were kept:

================================================ ========= ======== ========
global route                                     setup SS  hold FF  overflow
================================================ ========= ======== ========
variant Y as routed (scripts of 5516594)         -515.1    -119.5   136
variant Z, north clearance                       -364.9    -110.3   158
variant Z2, and the crossing buffer              -334.8    -79.4    165
Y, centre gaps' M2 to M6 cut by 80%              -449.4    -139.9   108
Y, repair on global route, full route again      -383.4    -142.8   733
Y, repair inside an incremental route            stopped
Z2, 10% of nets routed first by criticality      -334.8    -79.4    165
Z3, router weighs resistance                     -148.0    -23.2    158
Z3, repair on global route, full route again     -72.9     -29.1
================================================ ========= ======== ========

The repair inside an incremental route was stopped after 15 minutes in its
first pass. Cutting the gaps' capacity moved about 175 more crossings onto M7 over the
lanes but left the worst paths where they were. The critical-nets option of
the router changed nothing. With ``-resistance_aware`` the router puts long
nets on the low-resistance upper layers, and the crossings no longer take
the resistive detour. A second repair on the parasitics of that route, run
in a session of its own, followed by a second global route, took setup to
-72.9 ps. Inside the session of the first route, every net that the repair
changed went back to the router, and the repair did not finish its first
pass.

The global route stage therefore routes with ``-resistance_aware``.

Second global route
-------------------

Variant Z5 ran the new stage on the global route of Z3:

============================ ========= ======== ======== =================
stage                        setup SS  hold SS  hold FF  overflow
============================ ========= ======== ======== =================
Z3, global route             -148.0    -3.1     -23.2    158
Z5, repair and second route  -72.9     -4.5     -29.1    1,020
============================ ========= ======== ======== =================

The repair on the global route's parasitics put 864 buffers on 450 nets,
resized 97 cells and added 64 buffers for setup. The second route reached
its timing with the crossings on M7, but it overflowed by 1,020, all of it
within 50 um of the centre gap: 423 of the 571 congested cells over the
west edge of lane 4 and 110 in the south band beside it. There the router
ran crossings sideways over lane 4 on M6, where the lane leaves no track.
For example ``net27808``, from a buffer at (529.4, 13.9) to one at
(547.4, 146.5), climbs M7 over lane 4 to 53 um, crosses west on M6 to the
gap, and goes on north in the gap on M5 and M3.

Both databases were routed in detail with the route stage, Z5 with 10
threads and Z3 with 5:

=========================== ====== ====== ====== ====== ====== ====== =======
router markers by iteration 0      1      3      10     19     24     at end
=========================== ====== ====== ====== ====== ====== ====== =======
Y (run before)              20,182 3,684  294    165    153    114    114
Z5, after a second route    23,270 5,424  1,007  657    308
Z3                          20,812 3,968  341    99     48     46     46
=========================== ====== ====== ====== ====== ====== ====== =======

Z5 was stopped after its 20th iteration at 308 markers, since its
overflow at the centre gap left the router no room. The second global
route stage was taken out again, and Z3 is the routed base. Its timing on
the flow's own extraction (``finish.tcl``, one rule set for both corners):

=========================== ================ ================
routed top                  Y                Z3
=========================== ================ ================
setup SS, functional        -363.3 ps        -130.9 ps
hold SS / FF                -130.3 / -182.7  -6.1 / -29.6
router markers              114              46
=========================== ================ ================

Sign-off of the routed base
---------------------------

The routed Z3 top was extracted by ``finish.tcl`` (the chain's
``8_extract`` stage), streamed to GDS, and judged with ``signoff run
signoff/ibc_search.toml --only layout,timing,lvs,equiv,structure,crossings
-D layout=FOLDER`` ahead of the timing ECO below. The bench was not part of
the run, DRC was not run, and power and IR came from the same run.

================================ =============== ===============
figure                           Y               Z3
================================ =============== ===============
setup (SS, functional)           -363.3 ps       -130.9 ps
outputs (SS)                     -55.9 ps        -58.2 ps
hold (SS / FF)                   -126.6 / -150.5 -3.4 / -25.1
port skew on ``clk`` (SS)        127.6 ps        32.0 ps
slew over 320 ps (SS)            668 pins        661 pins
IR drop (top, worst rail)        1.161%          1.161%
LVS shorts                       1               2
routing rule findings            116             54
================================ =============== ===============

The port skew now passes, and with it the ``clocks`` group. The worst
setup path is the core reset's register at the centre to the tap register
of lane 7 at the east end (``u_core_reset.rst_n`` to
``u_broadcast.g_tap[7].tap_setup_valid``), and 462 endpoints miss. The
worst hold paths at FF go from the register file's lambda into the
candidate unit, and from ``orig_valid`` into the sequencer. The slew
misses are still on crossings between the bands (worst ``wire25065/A``,
1.221 ns).

All 54 rule findings and both LVS shorts lie at the west edge of lane 4
(x = 511.0 to 513.5 um), at y = 20.9 and 107.3 um: crossing nets run on M6
into the lane's outline, where its M6 supply straps are, and on M4 and M5
against its edge. The M6 keep-out beside each lane covers only the 0.4 um
outside its edge. Global route had put its overflow there too, on M6 over
lane 4 where the lane leaves no track.

``make port-clock`` on this layout: lanes 0 to 5 pass at both corners;
the return registers stand 53.2 and 56.6 ps after lanes 6 and 7 at SS
(window 44.45 ps), whose clock pins are the earliest, and the lanes' clock
pins spread over 48.1 ps at SS and 33.7 ps at FF (72.5 and 58.3 ps on Y).
``make flat-timing``: setup -136.4 ps (SS), hold -45.8 ps (SS) and
-57.5 ps (FF) in the functional mode, -6.3 and -25.1 ps in scan shift,
with no failing path inside a lane.

Timing ECO on the routed top
----------------------------

The new stage ``9_eco`` (``eco_timing.tcl``, between ``8_extract`` and
``6_final`` in ``make search-final``) repairs the routed top on the
parasitics that ``8_extract`` extracted, and routes it again. The nets that
the repair changes are estimated from their pins, and every other net keeps
its extracted values. Cells that the repair leaves alone are locked through
legalisation.

The first attempt left the old wires in place during the new global route,
which counted them as used tracks: 2,168 congested cells against 127 at the
route stage, and 32,998 markers after the router's first iteration. It was
stopped, and the stage now removes every signal wire before its global
route. The run with 10 threads:

================================ =============== ===============
figure                           before the ECO  after the ECO
================================ =============== ===============
flow setup (SS)                  -130.9 ps       -64.9 ps
flow hold (SS / FF)              -6.1 / -29.6    -2.9 / -38.6
global route overflow            158             456
router markers                   46              95
================================ =============== ===============

After the repair and before the route, setup stood at +0.4 ps and hold at
-1.0 ps (SS) and -29.6 ps (FF). The repair added 754 cells, moved 137 and
resized 282 of 39,868.

``signoff run signoff/ibc_search.toml --only
layout,timing,lvs,equiv,structure,crossings --record`` on the final layout
(bench, DRC and the rest not run):

================================ =============== ===============
figure                           Z3, no ECO      Z3 with the ECO
================================ =============== ===============
setup (SS, functional)           -130.9 ps       -56.4 ps
outputs (SS)                     -58.2 ps        -44.2 ps
hold (SS / FF)                   -3.4 / -25.1    +0.3 / -25.3
endpoints missing setup / hold   462 / 110       260 / 65
port skew on ``clk`` (SS)        32.0 ps         39.0 ps
slew over 320 ps (SS)            661 pins        463 pins
LVS shorts                       2               1
routing rule findings            54              115
================================ =============== ===============

The repair met setup on the extracted parasitics, but the second route
went its own way: global route counted 456 of overflow around the same
centre gap, and a part of the repaired timing was lost. The worst setup
path now runs inside the compare (``u_compare.carry[15]`` to
``u_compare.vector_index[2]``), and the worst hold at FF is the write
port's input ``recon_data[130]`` into ``staged_data[130]``, whose hold
repair would take setup on the same path below zero. Every routing finding
again lies at the west edge of lane 4, between x = 511.0 and 519 um, where
crossing nets run on M6 inside the lane's outline against its supply
straps and on M4 and M5 against its edge.

Not done: the router does not keep the wires of unchanged nets here (the
top is routed again whole), so this stage is not an incremental ECO in the
strict sense.

Project checks on the layout after the ECO: ``make port-clock`` passes lanes
0 to 5, with the return registers 51.7 and 53.2 ps after lanes 6 and 7 at
SS and the lanes' clock pins spread over 45.8 ps at SS and 36.8 ps at FF.
``make flat-timing`` gives setup -82.9 ps (SS), hold -25.5 ps (SS) and
-55.0 ps (FF) in the functional mode and -27.7 ps (FF) in scan shift, with
no failing path inside a lane. Flat timing reads the write port's and the
return's paths 20 to 30 ps worse at FF than the top's own run, since it
times the lanes' clock trees and ports from their netlists. ``make
top-floorplan``, ``make vt-mix`` (top SLVT 6.5%) and ``make ir-sum``
(VDD 1.499%, VSS 1.578%) pass. ``make scan-shift-top`` passed on the
layouts before and after the ECO (8 chains, 14,289 shifts each, no
mismatch).

Vertical keep-outs in the gaps
------------------------------

The lane's abstract already blocks M1 to M6 over its whole outline, so a
keep-out inside the lanes' edges would add nothing. The findings come from
the guides. ``net13325``, for example, runs from a buffer at (520.3, 13.8)
to one at (520.4, 145.8), straight above it, but its guide goes west in
the south band to x = 509 um, north on M5 through the centre gap, and back
east in the north band. Global route of Z3 drew dozens of lane 4's
crossings that way, although M7 over the lanes was 6.4% used, and its
overflow lay in the south band and the gap between x = 510 and 515 um.

A variant blocked M3 and M5 in every gap over the lanes' middle (13 um left
open at each end for the lanes' scan pins), so that the crossings had M7
alone in the gaps as over the lanes. It ran the global route stage on the
tree of Z3 with 4 threads:

============================ ========= ======== ======== ======== ========
global route                 setup SS  hold FF  overflow M7 usage M6 / M4
============================ ========= ======== ======== ======== ========
Z3                           -148.0    -23.2    158      6.4%     34 / 81
M3 and M5 blocked in gaps    -150.2    -57.2    611      12.1%    239 / 195
============================ ========= ======== ======== ======== ========

The crossings moved onto M7, but the horizontal overflow grew in the south
band under lane 4 (x = 560 to 600 um) and over lane 3, where the router
turned wires sideways on layers that the lane blocks, and in the open ends
of the centre gap. The keep-outs were not kept. The overflow follows the
horizontal tracks of the south band at the centre, where the return
registers, the prediction rows and the write port's registers stand within
about 40 um of the gap in a band of 13.77 um, and that demand has to be
spread before a route there can be clean.

More rows in the south band
---------------------------

The south band holds 51 rows (13.77 um) and the north band 92, and the
north band's own overflow at global route of Z3 was small. A variant moved
six rows from the north band to the south (57 and 86 rows, 15.39 and
23.22 um, the strip unchanged), which adds about 12% to the south band's
horizontal tracks. The compare, which no fence holds, then lost its place
beside the prediction output and was spread from x = 654 to 973 um (589 to
626 before), and timing after placement fell from +13.1 ps to -2,157.5 ps
on the ideal clock. A second variant added a fence for the compare over
x = 575 to 695 um, where it had stood. The compare kept its place, but the
path from the return's cost registers into the compare's result entries
still ran through long repeater chains, and placement ended at -714.2 ps.
Neither reached global route with timing worth judging, and both were
stopped. A taller south band needs the north band's fences and the place
of the sequencer and the compare derived again for 86 rows.

Whole sign-off run of the base
------------------------------

``signoff run signoff/ibc_search.toml -j 4``, with every check, ran on the
layout after the timing ECO at 0759576 and took 68 minutes, most of it in
DRC. The verdict was SIGNOFF FAIL. Bench, coverage, mutants, gate-level
simulation, equivalence, crossings, clocks, constraints, power and IR pass.
The open items are routing, LVS, slack and electrical, with the figures
given above (hold also misses at TT by 8.9 ps on the same write port
inputs). Three checks failed outside the pending list:

============ ==============================================================
check        finding
============ ==============================================================
drc          2 markers of M4.AUX.3 (M4 may not bend) at (513.25, 12.70)
             and (513.35, 12.70) um, on the return net that shorts VSS at
             lane 4's south-west corner, on 347 of the 1,734 windows
levels       the lane's sign-off report predated the top's RTL of dc8b0ef
record       ``synth_cells`` 24,394 against 23,418 in ``runs/signoff.csv``
============ ==============================================================

The lane's whole run was repeated on its unchanged layout (SIGNOFF PASS,
29 checks), after which ``levels`` passes, and the top's cell count was
recorded again from ``--only size,levels --record``. The DRC markers stand
in ``signoff/pending`` with the routing findings they come from. Of the 115
routing findings, 112 lie at lane 4's west edge and 3 at lane 3's east
edge, all beside the centre gap.
