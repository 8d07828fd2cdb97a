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
======= =========================================== ================================================

Variant R is the floorplan of this record.

================================ =========== ===========
figure                           dc8b0ef     R
                                 (no fence)
================================ =========== ===========
nets across the centre (520 um)  925         466
setup after the tree (SS)        -99.3 ps    -91.3 ps
hold after the tree (SS / FF)    -29.2 ps /  -55.9 ps /
                                 -24.0 ps    -44.3 ps
overflow after the tree          8,704       1,422
setup at global route (SS)       -842.2 ps   -576.7 ps
hold at global route (FF)        -253.5 ps   -153.9 ps
================================ =========== ===========

What is left
------------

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
