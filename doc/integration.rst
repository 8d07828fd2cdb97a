Azulejo-IBC integration
=======================

``ibc_search`` is delivered to chip integration as one hard block, a strip
that lies between mode decision to the north and reconstruction to the
south. It contains eight copies of the hardened lane ``ibc_lane`` in one row,
a band of logic along each long edge, and its own power mesh up to M9, which
is fed from bumps over the whole block. The lanes are internal to the block
and are not connected by the integrator. Ports, registers and reset
behaviour are specified in the Azulejo-IBC interface document, and the
floorplan is derived in the Azulejo-IBC design plan (section Floorplan).

Unless a table names another run, figures come from variant N, the layout
of the current RTL (465059e) by the scripts of 13eb775 (run record "Clock
offsets in the last timing ECO round, and threshold swaps (variant N)"),
from its whole ``signoff run`` and from the hand-off views that ``make
handoff`` wrote from its final database, all in one ``make signoff`` run.
Variant N is not signed off (Estimates, below). Every
timing, power and IR figure is an estimate, for the reason given under
Estimates below.

Outline
-------

The block is placed unrotated, with its north edge facing mode decision.
The lanes stand in one row between the two bands, all in orientation R0,
with narrow gaps that hold no standard-cell rows. Every figure that follows
from the outline is kept in the table below, so only this table has to be
updated with the next layout. All values are in um, with the origin at the
block's lower-left corner.

========================================= ========================================
figure                                    routed 6:1 top after its timing ECO
========================================= ========================================
die                                       1010.448 x 168.48 (aspect 6.00:1)
south band                                51 rows of 0.27, y 0.27 to 14.04
north band                                92 rows of 0.27, y 143.37 to 168.21
lane outline                              115.83 x 128.52
lane origins (x, at y 14.4)               1.296, 128.736, 256.176, 383.616,
                                          511.056, 638.496, 765.936, 893.376
gaps between lanes                        11.61
north pins (M5)                           x 426.40 to 589.21, 585 pins
south pins (M5)                           x 439.74 to 504.35, 269 pins
west pins (M4), AXI, clocks and resets    y 143.39 to 167.68, 110 pins
west pins (M4), scan                      y 12.44 to 13.98, 17 pins
bump rows                                 8, centred 21.06 apart from y 10.53
bumps in a row                            25, at x 16 + 40k (VDD) and 36 + 40k
                                          (VSS), k = 0 to 24
bumps and feed points of each rail        100 and 750
========================================= ========================================

The die and the pin extents are read from the final database, and the bump
positions from the power grid stage's feed points of the same layout.

Pins
----

The pins are placed by the top's floorplan stage, each data bus over the
logic that uses it. On the north edge the candidates lie west of the
original rows, which end at the middle of the edge, the predictions lie east
of the middle, and the results east of the predictions. The reconstruction pins lie on the south
edge just west of the middle. Each group of west pins stands beside the band
whose logic uses it. Pins on the west edge are on M4, and pins on the north
and south edges on M5.

====== ===== =============================================================
edge   layer ports
====== ===== =============================================================
north  M5    ``cand_*``, ``orig_*``, ``pred_*``, ``res_*``
south  M5    ``recon_*``
west   M4    ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
             beside the north band
west   M4    ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, at the top of
             the south band
east         none
====== ===== =============================================================

Candidates, original rows, results and prediction therefore connect at the
north edge, and reconstruction writes at the south edge. Register access,
the two clocks, the two resets and the scan ports enter from the west.

Each port is timed against a budget in the block's constraints, counted
from the mean clock arrival at the block's registers. The budget is the time
left to the neighbour, after the clock edge for an input and before the next
edge for an output. The neighbours must meet these budgets with a
``BUFx2_ASAP7_75t_R`` driving each input and at most 5 fF on each output,
and must hold every signal for at least the clock edge itself (a minimum
delay of 0).

=============================================== ======= ========== ===========
ports                                           clock   input (ps) output (ps)
=============================================== ======= ========== ===========
``cand_valid``, ``cand_data``                   clk     420
``orig_valid``, ``orig_data``                   clk     400
``recon_*`` inputs                              clk     445
``res_ready``, ``pred_ready``                   clk     420
``cand_ready``, ``orig_ready``, ``recon_ready`` clk                355
``res_*`` and ``pred_*`` outputs                clk                355
``s_axi_*``                                     axi_clk 890        890
``scan_in``, ``scan_out`` in ``scan_shift``     clk     2000       2000
``scan_in``, ``scan_out`` in ``func``           clk     100        100
=============================================== ======= ========== ===========

Clocks
------

``clk`` runs at 1.125 GHz (889 ps). ``axi_clk`` is ``clk`` divided by two
outside the block, and its rising edges must arrive at the block's west
pins aligned with rising edges of ``clk``. The crossings between the
register file and the core are timed as synchronous paths, and inside the
block the ``axi_clk`` tree is balanced to the ``clk`` tree at the crossing
registers. A phase error between the two clocks at the pins therefore comes
straight off the margin of those paths. In mode ``scan_shift`` both clocks
run at 10 ns.

The insertion delays below are the clock-tree arcs of the hand-off timing
models, for a rising edge and without the sign-off derates. In the top's
model they run from the clock pin to the earliest and the latest sink that
the model keeps. The top's model ends at each lane's clock pin and does not
add the lane's own tree, which the lane's row gives.

======== ========= ================= ================= =================
level    clock     slow (ps)         typical (ps)      fast (ps)
======== ========= ================= ================= =================
top      clk       635.7 to 974.2    505.5 to 757.5    428.6 to 632.2
top      axi_clk   968.1 to 992.6    716.5 to 733.9    565.7 to 579.0
lane     clk       204.6 to 252.4    153.9 to 191.1    124.5 to 156.1
======== ========= ================= ================= =================

Which sinks end the top's ranges was not traced. The 48
``record_slot_valid`` registers of the candidate unit are clocked about 22
ps later than their neighbours at SS (Azulejo-IBC design plan, section
Clocks, resets and test). The whole ``signoff run`` gives port skew at ``clk`` of 36.6 ps at
SS, 25.1 ps at TT and 22.6 ps at FF, within the window of 44.45 ps. ``make
port-clock`` finds every lane's tap and return registers within the window
at FF, and at SS all but lane 0's return registers, which are clocked 47.4
ps ahead of the lane's own, with the lanes' clock pins 701.0 to 745.1 ps
after the ``clk`` pin.

Resets
------

Both resets are active low and asynchronous at their ports, and each is
synchronised inside the block by two registers on the clock of its domain.
The minimum low times are those of the Azulejo-IBC interface document,
section Resets, which also gives the edges at which each reset acts.

============== ============================
reset          minimum low time
============== ============================
``rst_n``      8 ``clk`` cycles
``axi_rst_n``  4 ``axi_clk`` cycles
============== ============================

``axi_rst_n`` also forces the AXI4-Lite ready and valid outputs low without
waiting for a clock edge, since the chip's AXI master is taken to share that
reset (Azulejo-IBC design plan, section Clocks, resets and test). The
constraints bound each reset's path from its pin to one cycle of its clock
(889 ps and 1778 ps) and check no hold on it.

Scan
----

The block has eight scan chains, all shifted by ``scan_en`` on rising edges
of ``clk`` and ``axi_clk``. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Each lane has four chains of its own, and the top joins
them so that chains 0 to 3 pass lanes 0 to 3 and chains 4 to 7 pass lanes 4
to 7, with the top's own flip-flops spread over all eight. ASAP7's scan
flip-flop has only an inverted output, so some chains invert the shifted
data.

========= ================= ================= ================ ============
chain     top's flip-flops  lanes' flip-flops length           inverting
========= ================= ================= ================ ============
0 to 3    895 each          4 x 965           4,755 each       yes
4, 6      924 each          4 x 965           4,784 each       no
5, 7      925 each          4 x 965           4,785 each       yes
========= ================= ================= ================ ============

The lengths and inversions were traced by the scan shift check on the final
database that the hand-off views were written from, and its simulation
passed on it (8 chains, 14,379 shifts each, 0 mismatches, ``make
scan-shift-top``). In functional mode ``scan_en`` must be held low.

A change of ``scan_en`` is slow to spread through the block. Its net is
buffered along the strip with at most 24 loads on each buffer, and it
reaches the far lanes nanoseconds after the port. No mode times a change of
``scan_en``, since each holds it constant, so sign-off does not judge this
path. The hand-off models give ``scan_en`` a setup time to ``clk`` of 5.5 ns
at slow, 4.0 ns at typical and 3.1 ns at
fast, and the tester must leave at least that much between a change of
``scan_en`` and the next rising edge of ``clk``.

Power
-----

The block has one supply pair, VDD and VSS, and is fed at bumps on its M9
straps. The mesh covers the whole strip and reaches every lane through the
lanes' M6 supply pins, which are joined to the M7 straps above them.

======= ================================================================
layer   supply wiring
======= ================================================================
M1, M2  rails along the rows of both bands
M5, M6  straps in the bands at a 5.4 um pitch for each rail
M7      0.544 um straps at a 5.4 um pitch for each rail, over the lanes too
M8      1.6 um straps, horizontal, at an 8 um pitch for each rail, the two
        rails 4 um apart
M9      1.6 um straps, vertical, at an 8 um pitch for each rail, the two
        rails 4 um apart
======= ================================================================

Bumps with 16 um pads stand in eight rows, which alternate between VDD and
VSS with the bottom row on VDD. Along a row the bumps of one rail are 40 um
apart, and the VSS rows are shifted by half that pitch. Each pad lies over
two M9 straps of its own rail and feeds each of them at four points 4 um
apart, or three in the outer rows, where the pad overhangs the straps' ends.
The positions and counts are in the outline table, and sign-off reads the
feed points from the top's configuration. The configuration's points were
generated for the first 6:1 outline, one row (0.27 um) lower, and lie up to
0.25 um south of those of the current layout. The IR figures below were
computed from them.

The static IR-drop limit is 3% of the supply on each rail, shared as 0.5%
inside a lane and 2.5% from the bumps to the lanes' pins and the top's
cells, since the drops of the two levels add (Azulejo-IBC design plan,
section Power). The figures below are the levels' own ``signoff run``
results, added by ``make ir-sum``. The top's drop is taken at the block's
power of 538.5 mW, which counts each lane at its own run's 63.4 mW.

====== ============= ============= ============ =========
rail   lane (0.5%)   top (2.5%)    sum (3%)     result
====== ============= ============= ============ =========
VDD    0.423%        1.077%        1.500%       met
VSS    0.417%        1.162%        1.578%       met
====== ============= ============= ============ =========

The lane figures come from run record "Lane to GDS, second pass", and the
top figures from the whole ``signoff run`` of variant N (``make ir-sum``). The top's worst drop of each rail lies
at mid-height of a lane, at lane 3 for VDD and at lane 0 for VSS.

The block's abstract shows its supply pins only where the mesh meets the
die's edges (M1, M2, M6 and M8). The M9 straps, where the bumps land, are
part of the abstract's obstruction, so the bump connection must be made to
the positions above rather than to LEF pins.

Routing layers
--------------

============== ============= ============================================
level          signal layers supply
============== ============= ============================================
``ibc_lane``   M1 to M6      rails on M1 and M2, straps on M5 and M6, pins
                             on M6
``ibc_search`` M1 to M7      M7 straps, and M8 and M9 for supply only
============== ============= ============================================

The lane's signal pins are on M5 at its north and south edges and on M4 for
its scan ports at its west and east edges. The block's abstract obstructs
every layer from M1 to M9 over its whole outline, so no chip wiring crosses
it.

Views
-----

``make handoff`` writes the views of every level and revision whose routed
database exists, into a folder of its own under ``build/handoff``.
``make handoff-ibc_lane`` and ``make handoff-ibc_search`` do so for the base
revision, and ``make handoff-ibc_lane_eco`` and ``make handoff-ibc_search_eco``
for the ECO revision, whose databases are read from ``build/ibc_lane_eco``
and ``build/ibc_search_eco``. The database folder of a revision is set by
``HANDOFF_DB_<revision>``. A top's models are written with the models of its
own lane revision, so ``handoff-ibc_search_eco`` first writes those of
``ibc_lane_eco``. Each revision reads the checkout's constraints of its
level unless ``HANDOFF_SDC_<revision>`` names others, which an ECO that
changes a constraint must set.

A folder is written again only when the content of one of its inputs
changes: the final database and GDS, the constraints, the lane's models for
a top, and the hand-off scripts. The target fails when the database, the GDS
or any view is missing or empty, when a tool fails or prints an error or an
unexpected warning, and when a check below fails. ``make handoff-bad`` shows
each of those checks rejecting a bad input.

======================================================= =========================================
file (``LEVEL`` is ``ibc_lane`` or ``ibc_search``)      contents
======================================================= =========================================
``LEVEL.gds``                                           the final stage's GDS, copied
``LEVEL.lef``                                           abstract from ``write_abstract_lef``,
                                                        with the die's outline, every port, and
                                                        the occupied layers as obstructions
``LEVEL.v``                                             gate-level netlist without taps, fill
                                                        and decaps
``LEVEL_supply.v``                                      gate-level netlist of every cell, with
                                                        supply pins
``LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``     timing model at each corner
``LEVEL_slow.spef``, ``_fast.spef``, ``_typical.spef``  parasitics at each corner
``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``            constraints of each mode
``views.sha256``                                        checksum of each view
``source.txt``                                          the database read, its checksum and the
                                                        commit
======================================================= =========================================

The GDS must have exactly one top cell, the level, and its drawn extent
must equal the abstract's outline. The abstract must hold every port of the
database. The 64 ``fakeram7_128x64`` macros are empty cells in the GDS,
since the platform ships no layout for them. The lanes' own GDS is merged
into the top's.

Each timing model is written by ``write_timing_model`` in an OpenROAD
session of its own with that corner's Liberty alone, because a session with
several corners gives the fast model the slow clock-to-output. The
constraints are read without their driving cells, which the model would
otherwise count into every arc from an input. On the current top a
``BUFx2`` driving ``clk`` adds about 60 ps to its slow insertion delay.
``scan_en`` is left free, so that one model serves both modes. The constraints are read
before the parasitics, because a load set after the parasitics are read is
counted twice. Read the other way round, the lane's clock-to-output arcs
came out about 35 ps longer at the slow corner. The lane's hand-off models
are identical to those of ``make lane-views``, from which the top was built.
The models' ``area`` is the area of the cells and macros inside, not the
outline, which the abstract gives.

The parasitics are extracted from the final database by OpenROAD's
``extract_parasitics`` with the platform's extraction rules, the only set
that ASAP7 ships. The three corners are therefore extracted with the same
rules, and their SPEF files are identical except for the date line, which
the target checks. Rules for a slow (maximum RC) and a fast (minimum RC)
interconnect corner are missing, so wire resistance and capacitance do not
vary between the corners, and only the cells' Liberty does.

The constraints of each mode are written by ``write_sdc`` after the
level's constraints have been read as sign-off reads them, with the mode
set, the clock tree built and the routed parasitics of all three corners
loaded. They therefore hold the mode's case analysis (``scan_en`` at 0 in
``func`` and at 1 in ``scan_shift``, which the target checks), the
derates, the exceptions, the driving cells and the loads. Each port budget
counts from a register nearest the mean clock arrival at all three
corners, where sign-off picks that register for each corner on its own.
Each file is read back in ``sta`` with the plain netlist, and the target
fails on any warning, a name that matches nothing included. Because every
budget names a register's clock pin inside the block as its reference, these
constraints can be read only with the netlist. A chip-level analysis that
uses the timing model must state the port budgets in its own constraints.

ECO revision
------------

The ECO revision is placed and connected exactly as the base revision. Its
outline, pins, ports, power grid, bumps and clock tree cells are those of
the base layout, which the ECO stage holds and the ``[frozen]`` items of its
sign-off configuration check. Its only functional difference at the ports
is CTRL bit 1 and the identification revision (interface specification,
"ECO revision"). Its lanes are the ECO lane, whose views replace the base
lane's inside the top's views. ``make handoff-ibc_search_eco`` writes its
views into ``build/handoff/ibc_search_eco`` with the same files as above.

The top's ECO stage routes globally only the nets that its patch and
repair change, and the detailed router then takes every net again from its
guide, so the ECO revision's timing differs a little from the base's. Its
whole ``signoff run`` on variant N gives setup +2.9 ps at SS, hold +5.8 ps
at FF and port skew at ``clk`` of 42.3 ps at SS, and 27 pins over the slew
limit at SS. The scan ports, clocks and resets are unchanged.

The ECO lane drives every bit of both cost fields, since a flipped
orientation's odd flip rate sets bit 0 and a saturated cost sets bit 21. The
ECO revision's constraints are therefore the top's constraints followed by
``constraints/ibc_search_eco.sdc``, which removes their case analysis on
those bits, and its hand-off constraints of each mode time the cost fields'
return paths from every lane.

Estimates
---------

The SRAM macro ``fakeram7_128x64`` has a typical Liberty view only, which is
used at every corner with a 10% derate on its cells. Every timing figure in
this document and in the views (the timing models, the insertion delays,
the clock arrivals that the constraints count from) and every power and IR
figure rests on that view, and is an estimate. The power adds 3 mW for
each macro, its power at the full read rate.

The views also describe a layout that does not yet meet every target. In
its whole ``signoff run`` variant N meets setup, hold and port skew and
misses the slew limit on 10 pins of crossings between the bands. Routing,
LVS and the DRC deck on the 347 windows that it drew pass. The project's
flat timing across the hierarchy misses setup by 7.6 ps at SS on paths
from ``scan_in`` into lane 4 and from lane 0's prediction output, and hold
by 3.2 ps at FF on write port inputs, and its lane port clock check misses
lane 0's return registers by 3.0 ps at SS. The models carry those delays
as they are.
