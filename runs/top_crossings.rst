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
