Top current-CTU ECO on the 6:1 top
==================================

The top patch of the ECO revision (``eco/top_exclude_current.patch``,
interface specification, "ECO revision", "Current-CTU rejection") was built
into the routed 6:1 base top, the layout after its timing ECO (run record
"Top crossings and the south clock"), with ``make search-eco
ECO_SEARCH_THREADS=10``. The stage is described in the run record "Top ECO,
development run". The ECO lane's views of the run record "Lane flip-rate
ECO" stand in for the lanes. Every timing figure rests on the macro's
typical-only view and is an estimate.

The patch changes the next state of the 48 ``record_slot_valid`` flags of
the candidate unit, which now take 000 when ``reject_current`` is set, and
bits 1, 8 and 9 of ``s_axi_rdata``, and adds four registers
(``exclude_current``, ``word_exclude``, ``block_exclude`` and
``reject_current``).

First run
---------

``eco_patch.py`` copied 649 cells of the ECO synthesis into the routed top
and removed 572. The synthesis of the patched RTL had folded the rejection
into the validity check against the map, so the copied cones reached back
to 757 leaves, most of them map registers, and added about 26.6 mm of
wire (half-perimeter) inside the candidate unit. Global route of the
patched top then overflowed by 16,714, mostly over x = 300 to 350 um in the
north band and on M6 over lane 2 beside it, and detailed routing stood at
5,635 markers after its tenth iteration and was stopped.

Two changes to the RTL patch were tried to make the synthesis keep the
base's terms, and both were dropped. A ``keep`` on ``orientation_valid``
made the patch 1,123 cells, since the base netlist holds no net equal to
it, and its repair stopped with RSZ-3006. The flags' next state written out
as a kept net made the synthesis infer the flags as flops with a
synchronous clear, which renamed them, and gave 1,481 cells. The RTL patch
stays as it was.

Rewrite of the flags
--------------------

A flag's next state changes only in the cycle when its own slot is checked
and the rejection is set, so ``flow/ibc_search/eco_rectify.py`` rewrites the
patch: each flag keeps its base D net as a leaf and gains an AND2 with the
inverse of ``reject_current & checked & (checked_block == b) &
(checked_index == slot)``. The decode takes the base's ``checked``,
``checked_block`` and ``checked_index`` registers. The other seven targets
keep their part of the copied cones (46 cells). The rewrite adds 102 cells,
148 in all. The flags' bit order follows the synthesis, which packs slot 0
into the top field of each block's 24 bits. The equivalence check below
covers the rewrite.

================================ ================ ================
figure                           first run        with the rewrite
================================ ================ ================
patch cells / removed            653 / 572        152 / 13
instances added or moved         661 (0.37%)      157 (0.09%)
global route overflow            16,714           481
setup SS / hold FF at global      -525.8 / -328.9  -79.2 / -34.8
route (patch registers)
router markers                   stopped          93
================================ ================ ================

The base's timing ECO route had overflowed by 456 and left 95 markers, so
the ECO adds no congestion of its own. The stage's own final timing, on
the flow's extraction, is -99.8 ps of setup at SS and -37.1 / -68.7 ps of
hold at SS / FF, against -64.9 and -2.9 / -38.6 ps on the base. The stage
routes the whole top again after the repair, so those paths changed with
the route, not with the patch, and the patch registers themselves stood at
-79.2 ps of setup at global route.

Checks of the stage
-------------------

The stage's comparison with the base finds no change of lane places, pin
shapes, clock tree cells or supply shapes (142,679 objects, 965 clock tree
cells), and its count gives 157 of 179,446 instances added, none moved or
resized, and 13 removed. The four new registers join the clock leaves and
scan chains of ``enable``, ``word_lambda[0]``, ``block_geometry[10]`` and
``checked_index[0]``.

Sign-off
--------

``signoff run signoff/ibc_search_eco.toml -j 8 --record``, with every check,
ran on the final layout and took about 50 minutes. The verdict was SIGNOFF FAIL,
and its misses were then entered in ``signoff/pending``:

=============================== =================== ===================
figure                          base (whole run)    ECO (whole run)
=============================== =================== ===================
setup (SS, functional)          -56.4 ps            -99.8 ps
outputs (SS)                    -44.2 ps            -60.3 ps
hold (SS / TT / FF)             +0.3 / -8.9 / -25.3 -37.0 / -34.3 / -43.6
port skew on ``clk`` (SS)       39.0 ps             55.2 ps
slew over 320 ps (SS)           463 pins            468 pins
routing rule findings           115                 106
LVS shorts                      1                   3
DRC markers (347 windows)       2                   2
=============================== =================== ===================

Bench (16 runs), coverage, mutants, gate-level simulation, equivalence of
the ECO netlist with the patched RTL, the ``[frozen]`` items (pins, pin
order, outline, ports), crossings and IR pass. The worst setup path runs
from the map's check registers into ``record_slot_valid[0][5]`` through the
new AND2, the worst hold at SS is ``s_axi_wdata[1]`` into the new register
``exclude_current``, whose data pin the stage leaves to hold repair on
purpose (see the development run), and the port skew moved with the second
route of the write port's clock wiring in the south band. The routing
findings, LVS shorts and DRC markers lie beside the centre gap and at the
gap east of lane 4, as on the base.

``levels`` failed because the ECO lane's GDS had no sign-off run of its own
in this build folder, and the lanes' power was therefore left out of the
power figure (30.2 mW). The ECO lane's whole run was repeated on its layout
afterwards (see below).

The ECO lane's whole ``signoff run`` on its unchanged layout then gave
SIGNOFF PASS (30 checks). With it, ``--only levels,power,ir`` on the ECO
top passes all three, with 537.6 mW in all (the base top: 537.1 mW), and
``--only levels,power --record`` wrote that power figure in place of the
first one.

``make scan-shift-search-eco`` shifted through the eight chains of the ECO
top (4,597 to 4,788 flops each, with the ECO lanes' chains) for 14,388
shifts each with no mismatch, so the four new registers are in their
chains. ``make handoff-ibc_search_eco`` wrote the ECO revision's views,
with the ECO lane's views before them.

Not done: the hold miss of ``exclude_current`` needs a hold buffer on a
data pin of the patch, which the stage would have to route again, and the
congestion and port skew share the base's open rows.
