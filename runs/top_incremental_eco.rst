Incremental routing in the top's ECO stages
===========================================

Both of the top's ECO stages used to remove every signal wire after their
edits and route the whole top again, globally and in detail (run records
"Top crossings and the south clock" and "Top current-CTU ECO on the 6:1
top"). The new global route put new guides on every net, moved the
crossings beside the centre gap, and doubled the router's markers there:
46 after the route stage, 95 after the timing ECO. These runs replace that
with an incremental global route of the changed nets. Timing before
sign-off rests on the macro's typical-only view and is an estimate.

Method
------

``flow/ibc_search/reroute.tcl`` records the routed top before the edits
(cell places and masters, and each net's pins). After the repair or patch,
every cell that was added, moved or resized, and one cell on each net whose
pins changed, loses the wires of all its nets. The global router starts in
incremental mode with every other wire in place, which it counts as used
tracks, and routes only those nets again. Every other net keeps its guide
from the route stage. The wires are then removed, and the detailed router
routes the whole top from the guides.

Three things had to be found on the way:

* The incremental router takes a net again only when its pins stand
  elsewhere than when it started. Started after the edits, it rerouted no
  net at all, and started before them, the repair's own parasitic updates
  asked it for routes that did not exist yet (GRT-0703). The changed cells
  are therefore set 10 um aside while the router starts and put back before
  it routes.
* With the congestion at the centre gap, the incremental route ran three
  rounds of more than 5 minutes each and did not finish them in 25
  minutes. It now has ``-allow_congestion`` and three rounds, as the route
  stage has twenty.
* With the untouched nets' wires kept, the top ECO's detailed route
  stopped on a pin without an access point (DRT-1231,
  ``u_broadcast.g_tap[2].tap_data[214]`` SE). With the nets of cells
  abutting the changed ones taken as well, it stopped in its second pass
  on another pin, 3 um from any changed cell
  (``u_candidate.record_vector[1][103]`` SI), after ripping up nets beside
  its markers. The detailed router now starts from the guides alone.

Timing ECO in two rounds
------------------------

The first round on the route stage's extraction repaired setup to +0.5 ps
on its estimates, but the nets that it rerouted go round the congestion,
and one crossing from the south band (``wire28008`` to ``wire25468``,
110 fF, 583 ps) took -163.7 ps of setup at SS on the extraction. The
timing ECO therefore runs twice in ``make search-final`` (``9_eco`` and
``9_eco_2``), each round on the extraction of the round before
(``8_extract`` and ``9_extract``).

``make search-final`` ran both rounds with 8 threads on the route stage's
database of the build folder (the same stages and keys as the clean clone
below). The figures are the flow's own, on its extraction with one rule
set for both corners:

================================ ============ ============ ============ ============
figure                           route stage  whole route  round 1      round 2
                                              (before)
================================ ============ ============ ============ ============
setup SS                         -130.9 ps    -64.9 ps     -118.3 ps    -26.6 ps
setup TNS SS                     -11.40 ns    -3.82 ns     -4.31 ns     -0.06 ns
hold SS / FF                     -6.1 / -29.6 -2.9 / -38.6 -3.4 / -20.8 -9.9 / -22.4
cells added / moved / resized                 754/137/282  754/137/282  87/12/186
nets routed globally             all          all          1,995        668
global route overflow            158          456          24           0
router markers                   46           95           31           30
================================ ============ ============ ============ ============

The repair is the same in the whole route and in round 1; only the route
differs. Each detailed route took about 28 minutes with 8 threads, and each
round about 40. The 30 markers of round 2 lie where the route stage left
its own, at lane 4's west edge (x = 510 to 520 um, y = 20 to 40 and about
100 um), on nets whose guides the stage keeps.

Sign-off of the base
--------------------

``signoff run signoff/ibc_search.toml -j 5 --record`` ran with every check
on the final layout and took 60 minutes. It ran from a second checkout of
the repository, beside which the locked limits are not found, so its
``lock`` item reads not applicable. ``--only lock`` from the main checkout
then passed for both revisions. The verdict was SIGNOFF FAIL:

================================ ===================== =====================
figure                           whole route (before)  two rounds
================================ ===================== =====================
setup SS, endpoints missing      -56.4 ps, 260         -25.1 ps, 8
outputs (SS)                     -44.2 ps              pass
hold (SS / TT / FF)              +0.3 / -8.9 / -25.3   -13.7 / -16.1 / -21.5
endpoints missing hold at FF     65                    155
port skew (``clocks``)           39.0 ps, pass         pass
slew over 320 ps (SS)            463 pins              393 pins
capacitance                      1 pin over            pass
routing rule findings            115                   38
LVS shorts                       1                     2
DRC markers (347 windows)        2                     0
================================ ===================== =====================

Bench, coverage, mutants, gate-level simulation, equivalence, crossings,
clocks, power (537.1 mW) and IR pass. The ``drc`` group failed only on its
pending row, under which nothing failed any more, and the row was removed.
All 38 routing findings and both LVS shorts lie at lane 4's west edge, on
six crossing nets (``net13287``, ``net13638``, ``net13745``, ``net16346``,
``net27709``, ``net27997``) that run on M6 into the lane's outline, on guides that the
route stage's global route gave them. The worst setup path is the
``pred_ready`` input into ``u_sequencer.prediction_returned``. The worst
hold paths are ``orig_valid`` into ``u_broadcast.centre_address[1]`` at SS
and TT, and at FF the write port's ``recon_data[130]`` into
``staged_data[130]``, whose register is clocked 99 ps after the register
that the port budget counts from.

The project's checks on the same layout: ``make top-floorplan``, ``make
vt-mix`` (top SLVT 6.7%) and ``make ir-sum`` (VDD 1.499%, VSS 1.577%)
pass. ``make flat-timing`` gives setup -50.1 ps (SS), hold -67.9 ps (SS)
and -62.8 ps (FF) in the functional mode, and -6.4 ps (SS) and -14.1 ps
(FF) in scan shift, with no failing path inside a lane; its worst hold
paths are the same input ports. ``make port-clock`` passes lanes 0 to 5,
with the return registers 59.1 and 62.7 ps after lanes 6 and 7 at SS and
the lanes' clock pins spread over 61.2 ps (45.8 ps before). The spread
moved with the two rounds of repair and routing; which of the clock wires
or cells moved it was not read. ``make scan-shift-top`` shifted through
the eight chains (4,596 to 4,755 flops) for 14,289 shifts each with no
mismatch.

Functional ECO
--------------

``make search-eco ECO_SEARCH_THREADS=10`` ran the functional ECO on the
new base. The patch is the same (152 cells, 13 removed, the 48 record flags
rectified), and the stage added 162 of 179,536 instances (0.09%), none
moved or resized. Its global route took 174 changed cells and 322 nets
again. The stage's comparison with the base finds no change of lane
places, pin shapes, clock tree cells or supply shapes. Its flow timing on
the final extraction:

================================ ================ ================
figure                           first ECO        this run
================================ ================ ================
setup SS                         -99.8 ps         -33.5 ps
hold SS / FF                     -37.1 / -68.7    -31.8 / -26.7
global route overflow            481              0
router markers                   93               31
================================ ================ ================

``signoff run signoff/ibc_search_eco.toml -j 6 --record`` ran with every
check on the final layout and took 63 minutes, from the same second
checkout as the base's run. The verdict was SIGNOFF FAIL:

================================ ===================== =====================
figure                           first ECO             this run
================================ ===================== =====================
setup SS, endpoints missing      -99.8 ps, 509         -33.5 ps, 57
hold (SS / TT / FF)              -37.0 / -34.3 / -43.6 -31.5 / -27.8 / -26.3
port skew (``clocks``)           55.2 ps               pass
slew over 320 ps (SS)            468 pins              401 pins
routing rule findings            106                   39
LVS shorts                       3                     2
DRC markers (347 windows)        2                     0
nets routed otherwise than base  33,165                24,616
================================ ===================== =====================

Bench, coverage, mutants, gate-level simulation, equivalence with the
patched RTL, the ``[frozen]`` items, crossings, power (537.8 mW) and IR
pass. The ``drc`` and ``clocks`` groups failed only on their pending rows,
under which nothing failed any more, and both rows were removed. The
routing findings and the shorts lie on the base's six crossing nets at
lane 4's west edge and on one more (``net28010``). The worst setup path
runs from the map's ``marked`` registers into ``record_slot_valid[0][0]``
through the ECO's AND2. The worst hold paths run from ``s_axi_awaddr[3]``
and ``s_axi_wdata[1]`` into ``s_axi_rdata[1]``, a register whose next
state the patch changes and whose data pin the hold repair does not take.
The electrical group also finds four AXI4-Lite inputs (``s_axi_awaddr[2]``,
``s_axi_awaddr[3]``, ``s_axi_wdata[1]``, ``s_axi_wstrb[0]``) that reach
patch logic with no buffer, since the patch connects its port leaves to the
port nets. The first ECO's whole run failed that item too, and its pending
row left it out.

The stage's hold repair now also takes the data pins of new registers with
at least 100 ps of setup slack at SS, which are the four new registers
(``exclude_current``, ``word_exclude``, ``block_exclude``,
``reject_current``). It still leaves the 48 record flags, whose setup is
tight.

Second ECO run
--------------

The stage was then changed at the two misses of its own (b56113c). A port
leaf of the patch now takes the output of the port's first buffer, as the
base's logic does, and the hold repair takes the data pins of every
register that the patch adds or changes where it has 100 ps of setup slack
at SS. That adds ``s_axi_rdata[1]``, ``[8]`` and ``[9]`` and still leaves
out the record flags. ``make search-eco ECO_SEARCH_THREADS=10`` added 163
of 179,536 instances (0.09%), and the router left 30 markers. Its whole
``signoff run`` (-j 6, from the second checkout) gave SIGNOFF OPEN, not
signed off:

================================ ===================== =====================
figure                           first run above       second run
================================ ===================== =====================
setup SS, endpoints missing      -33.5 ps, 57          -33.2 ps, 61
hold (SS / TT / FF)              -31.5 / -27.8 / -26.3 -15.2 / -17.8 / -21.5
inputs without a buffer          4                     0
slew over 320 ps (SS)            401 pins              406 pins
routing rule findings            39                    38
LVS shorts                       2                     2
================================ ===================== =====================

Its misses are now the base's alone: the worst setup path is ``pred_ready``
into ``u_sequencer.prediction_returned`` and the worst hold path
``orig_valid`` into ``u_broadcast.centre_address[1]``, as on the base, and
the routing findings and shorts lie on the base's crossing nets at lane 4's
west edge. Bench, coverage, mutants, gate-level simulation, equivalence
with the patched RTL, the ``[frozen]`` items, crossings, clocks, power and
IR pass. The DRC deck found no marker on the 347 windows that it drew, and the verdict reads SIGNOFF OPEN, since every miss stands in a pending row. ``make scan-shift-search-eco`` shifted through the eight chains of this
layout (4,597 to 4,788 flops) for 14,388 shifts each with no mismatch.

Clean build
-----------

A clean clone of the repository built the lane, its ECO revision and the
top through detailed routing with the project's make targets, and matched
the build folder's layouts (the same stage figures, the top's databases of
the same size up to global route, and 46 router markers). It showed that
the top's route stages took keys that held the placed top's content before
placement had run, so every later make would have built the clock tree and
both routes again. ``search-cts``, ``search-route``, ``search-eco-timing``
and ``search-final`` now build the placed top first and the route stages in
a second make. With that, the clone's stamps took the build folder's names.
The clone's top was then stopped in its first timing ECO round to free the
machine for the runs above, so ``make signoff`` has still not run through
from a clean checkout.

Not done
--------

* The detailed router still takes every net again from its guide, so the
  stages are incremental in global routing only.
* The 30 markers lie on guides that the route stage's global route gave six
  crossing nets. Rerouting those nets in an ECO round with the lane edge's
  global-route cells closed on M4 to M6 was not tried.
