Top north band fences
=====================

Global route of the 6:1 strip after the tree overflowed by 8,704 (run record
"Top strip at 6:1"), and the congestion map put it at the north band's
centre and over lanes 3 and 4, where nets that found no horizontal track in
the band ran over the lanes. These runs find what crossed the band there and
move it. Every variant ran floorplan to global route in a folder of its own
with 4 threads, from the RTL of dc8b0ef. Timing is on placement or
global-route parasitics with the macro's typical-only view, so every figure
is an estimate.

Cause
-----

Counting the nets whose pins lie on both sides of a vertical cut through
the north band (crossings to the south band counted at their south pins'
positions) gave, on the tree of "Top strip at 6:1":

================================ ======= ======= =======
nets across the north band at    505 um  520 um  540 um
================================ ======= ======= =======
all                              842     925     854
broadcast trunk                  308     310     311
candidate map and validity check 401     468     258
write hold register              19      39      157
================================ ======= ======= =======

The candidate unit's map (512 registers) and the validity check behind it
stood at the centre, pulled there by the write address from the south pins,
and made about half the nets across the band's busiest cut, next to the
broadcast register, the write hold register, the prediction output and the
compare.

Fix
---

The floorplan now fences the units that meet a wide bus over that bus's
pins, and the pins are placed by bus:

=================== ===================================== ====================
fence               registers and logic                   place
=================== ===================================== ====================
candidate unit      1,030 registers, 6,320 cells, 848 um2 over lanes 2 and 3,
                                                          upper 46 rows
broadcast           572 registers, 1,527 cells, 279 um2   64 um west of the
                                                          centre, under
                                                          ``orig_*``
prediction output   525 registers, 1,726 cells, 305 um2   70 um east of the
                                                          centre, under
                                                          ``pred_*``
=================== ===================================== ====================

``recon_*`` sit on the south edge under the broadcast fence, and
``cand_*`` and ``res_*`` on the north edge west of ``orig_*``. A fence holds
its registers, the logic of their fan-in that drives nothing else, and the
logic fed only from them. Fences serve global placement only and are
removed before repair, as the south band's always was.

Variants
--------

======= =========================================== ================================================
variant change                                      result
======= =========================================== ================================================
M       candidate unit fenced                       the compare moved to the centre (1,853 nets
                                                    across 505 um at placement), stopped
N       pins by bus, no fences                      setup -342.8 ps after the tree, overflow
                                                    661,022
P       M, N, broadcast, prediction and compare     setup -1,388.1 ps after the tree: the compare
        (east of the centre) fenced                 stood 250 um from the candidate unit and the
                                                    sequencer, stopped
Q       P with the compare west, under the          setup TNS -2,895 ns at placement: the sequencer
        candidate unit                              was placed at x = 956 um, stopped
S       Q with the sequencer fenced                 placement stopped in ``repair_timing`` after
                                                    ``[CRITICAL RSZ-2008] buffering pin
                                                    wire5115/Y: wire step options empty``, twice
R       candidate unit, broadcast and prediction    setup -0.1 ps at placement, 424 to 466 nets
        output fenced, pins by bus                  across the centre; see below
T       R with ``res_*`` east of ``pred_*``         setup -547.3 ps after the tree, stopped
U       R with repeaters every 70 um on the clock   overflow 1,658 after the tree, leaves spread
        tree's arms                                 77 ps at SS on global-route parasitics against
                                                    110 ps, 100 ps more insertion delay
W       R with the prediction rows north            setup -344.5 ps at placement: the compare
                                                    was pushed east of the prediction fence
X       R with the return's crossing registers in   floorplan check passes (R left 52 of them in
        the prediction fence                        the south band), setup +1.1 ps at placement,
                                                    -20.3 ps after the tree, overflow 118
Y       X with the south clock roots of columns 3   overflow 136 after the tree, setup -515.1 ps,
        and 4 under the next gap outwards           hold -119.5 ps at FF at global route
======= =========================================== ================================================

Variant Y is the floorplan and tree of this record.

================================ =========== =========== =========== ===========
figure                           dc8b0ef     R           X           Y
                                 (no fence)
================================ =========== =========== =========== ===========
nets across the centre (520 um)  925         466
setup after the tree (SS)        -99.3 ps    -91.3 ps    -20.3 ps    -19.7 ps
hold after the tree (SS)         -29.2 ps    -55.9 ps    -50.9 ps    -49.6 ps
hold after the tree (FF)         -24.0 ps    -44.3 ps    -44.7 ps    -44.0 ps
overflow after the tree          8,704       1,422       118         136
setup at global route (SS)       -842.2 ps   -576.7 ps   -689.6 ps   -515.1 ps
hold at global route (FF)        -253.5 ps   -153.9 ps   -276.6 ps   -119.5 ps
================================ =========== =========== =========== ===========

Return crossing and south clock
-------------------------------

In R the placer left 52 of the return's crossing registers
(``u_return.return_cost``), which the RTL places at the north end of the cost
fields' crossing, in the south band, so the crossing fell inside the path to
the compare, and the floorplan check failed on them. In the prediction fence
(variant X) they pull the compare to about 600 um, and global route after the
tree overflowed by 118. Its worst paths then ran from the south band, whose
column 4 root took its clock 330 ps after the leaf above lane 4
(``clknet_tree_leaf_4`` carried 75.6 fF of wire, for 139 um of straight
crossing), because global route took it round the crossing buses. The south
roots of columns 3 and 4 now stand under the gaps west of lane 3 and east of
lane 4 (variant Y), where no bus crosses, and hold at global route came to
-119.5 ps at FF against -276.6 ps.

What is left
------------

On Y, the worst setup paths at global route (-515.1 ps) run from the
prediction rows to the prediction output registers. Their launch clock is
still 245 ps late, 175 ps of it on the crossing from the leaf above lane 4,
and their data crossing is routed round the buses: ``net13462``, 132 um
straight from the south band to the north band at 554.6 um, has guides on
M2 to M6 only, through the south band to the gap east of lane 4 and back,
and gives 827 ps at SS. Global route does not put these crossings on M7 over
the lane.

Routed top
----------

Variant Y was routed (``route.tcl``, 8 threads, 74 minutes) and finished by
``make search-final``. The router's markers fell from 20,182 after the first
pass to 3,684, 294 and 115 after the last, against 23,405, 5,982 and 541
(stopped) on R. Its picture is ``runs/top_route.png``.

================================ ===========
figure                           Y
================================ ===========
router markers                   114
setup (SS), final stage          -363.3 ps
hold (SS / FF), final stage      -130.3 ps / -182.7 ps
cell area with the lanes         124,953 um2 (74%)
================================ ===========

The final stage's timing is the flow's own, on its extracted parasitics with
one set of rules for both corners. Of the 114 markers, 87 are M5 spacing
between a broadcast net and VDD at y = 143.03 um, 0.11 um above the lanes'
north edge, spread along the whole strip: the north band's M5 straps end
there, on the band's bottom rail, and the wires down to the lanes' pins pass
their ends. The north band's bottom row stands 0.18 um above the lanes, the
rounding of the lanes' top edge up to the row grid, against the 0.3 um
clearance that the south band keeps for its straps. The other 27 are one crossing net
(``net16530``) routed down the centre gap and against lane 3's east edge at
y = 123.5 um.

Global route of variant R
-------------------------

Of R's 1,422, 427 stand in the south band between 480 and 520 um, where the
return registers, the prediction rows and their read multiplexer, the ends
of both return chains and the write port's registers meet, and 858 are over
lanes 3 and 4 between 480 and 560 um, on the wires that cross between the
bands (capacity 0 for a horizontal step there). The worst setup paths at
global route run from the return registers' cost fields to the compare's
result queue, which the placer put east of the prediction fence, with a
crossing of 52 fF, and their launch clock is 145 ps late.

The tree, balanced on placement parasitics, is not balanced on global-route
parasitics: the leaves above the lanes spread over 110 ps at SS (768 to
877 ps), where the arms through the crowded west half of the band took
detours. Repeaters on the arms (variant U) narrowed that to 77 ps only.

Sign-off of the routed top
--------------------------

``signoff run signoff/ibc_search.toml --only
layout,timing,lvs,equiv,structure,crossings,goals`` on the routed top, then
``--only power,ir`` with the bump points regenerated by ``pdn.tcl`` for the
6:1 outline (the committed list still held the 5.46:1 outline's, and the
first IR run stopped on a point that lay on no VSS wire). The bench was not
part of the run, so ``goals`` failed for want of its cycle figures. DRC
was not run.

================================ =============== ===============
figure                           77687a2         Y
                                 (5.46:1)        (6:1)
================================ =============== ===============
setup (SS, functional)           -296.7 ps       -363.3 ps
outputs (SS)                     -325.4 ps       -55.9 ps
hold (SS / FF)                   -201.7 / -218.1 -126.6 / -150.5
port skew on ``clk`` (SS)        292.1 ps        127.6 ps
slew over 320 ps (SS)            293 pins        668 pins
IR drop VDD / VSS                1.094 / 17.215% 1.076 / 1.161%
LVS shorts                       1               1
routing rule findings            4               116
================================ =============== ===============

Placement, structure, crossings, grid, equiv, macros, parasitics, corners,
power, exceptions, constrained and sdc passed. The worst setup path is a
scan hop from a prediction row in the south band to the register file at
the west end. The hold misses start at the return register and end in the
prediction rows, and the slew misses sit on the prediction crossings that
global route sent round the other buses. ``make port-clock`` puts the
return registers 100 to 153 ps after the lanes at SS (98 to 206 ps on
77687a2), ``make flat-timing`` gives the same setup and -177.2 ps hold at
FF with no failing path inside a lane, ``make ir-sum`` passes (VDD 1.499%,
VSS 1.578%), ``make top-floorplan`` and ``make vt-mix`` pass (SLVT 5.9%).
``make scan-shift-top`` was not run on this layout.

Next
----

Three causes remain, each for the floorplan or the tree rather than for
repair. The north band's bottom row needs the same clearance above the
lanes as the south band keeps below them, so that its M5 straps end clear
of the wires into the lanes' pins. The crossings need M7 over the lanes in
global route, where they now detour through the gaps, which brings both the
slew misses and the shorts against the lanes' edges. And the tree needs
balancing on routed parasitics, since it drifts by up to 150 ps between
placement and route at the south band's centre.
