Azulejo-IBC release 1.0
=======================

Release 1.0 holds both levels of the engine, the hardened lane ``ibc_lane``
and the top ``ibc_search``, in two revisions: the base revision for the
first test chip, and the ECO revision for the second, which adds the lane's
flip rate and the top's current-CTU rejection. The lane's figures come from
the scripts of commit accc92a, the top's base from those of commit 679b377,
and the top's ECO revision from the ECO stage of the commit that added run
record "Parasitics in the top's ECO stage, and the whole sign-off in
phases", each from the runs named beside them. Every timing, power and
IR figure rests on the macro's typical-only Liberty view and is an
estimate.

Status
------

The lane is signed off in both revisions. The top is not signed off in
either revision, and its misses stand in ``signoff/pending``. On the base
every hold check passes; it misses setup by 22.8 ps at SS on the core
reset's path to lane 7's tap register, and at the centre gap global route
still overflows, so crossings between the bands take the gap on M2 and M3
(306 pins over the slew limit) and 12 routing findings with 4 LVS shorts
remain there. The top's ECO revision, built on this base, carries the same
centre-gap misses with one more short, misses setup by 14.8 ps on a record
flag that its patch rewrites, and misses hold by 4.3 ps on counter reads
whose ``axi_clk`` registers its new register's load clocks later.

``make signoff`` has not been run through from a clean checkout. It now
runs its items in four phases with groups side by side, about six hours
from the lane's views. From a clean clone its first three phases ran in
4 h 43 min: the top's route stages, the lane's and the top's sign-off, the
project's checks and the top's ECO stage, with the build folder's
databases byte for byte and the same sign-off figures. Its last phase, the
ECO top's sign-off and scan shift and the hand-off views, had not ended at
this release's last landing (run record "Parasitics in the top's ECO stage,
and the whole sign-off in phases"). The figures below come from the build
folder, where ``make search-final``, ``make search-eco``, the sign-off runs,
the project's checks and the hand-off views ran from make.

Base revision
-------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane``                 SIGNOFF PASS: setup +19.5 ps, hold +5.1 ps at    whole ``signoff run``, run record
                             FF, utilization 46.1%, 63.4 mW                   "Lane to GDS, second pass"
``ibc_search``               SIGNOFF OPEN: setup -22.8 ps at SS (26           whole ``signoff run`` of the layout
                             endpoints), hold +1.5 ps at SS and +4.8 ps at    of the scripts of 679b377, run
                             FF, slew on 306 pins, 12 routing findings, 4     record "Routing margin, crossing
                             LVS shorts; bench, coverage, mutants,            drivers and delay cells at the
                             equivalence, outputs, port skew, IR and DRC      top"
                             (347 windows) pass
============================ ================================================ ======================================

The top's own checks on the same layout: ``make top-floorplan`` (6.00:1,
170,240 um2), ``make vt-mix`` (6.1% SLVT), ``make port-clock`` and ``make
ir-sum`` (1.500% and 1.577%) pass, and ``make flat-timing`` misses only the
setup path above (-22.8 ps at SS).

ECO revision
------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane`` (flip rate)     SIGNOFF PASS: 324 of 75,376 instances added or   whole ``signoff run``, run record
                             moved (0.43%), final cost stage +91.9 ps,        "Lane flip-rate ECO"
                             setup +25.3 ps, hold +5.7 ps at FF
``ibc_search`` (CTU check)   SIGNOFF OPEN on the recorded figures: 168 of     whole ``signoff run`` on the base of
                             181,072 instances added (0.09%), equivalence,    the scripts of 679b377, run record
                             frozen items, port skew and DRC pass, setup      "Parasitics in the top's ECO stage,
                             -14.8 ps at SS on a record flag, hold -4.3 ps    and the whole sign-off in phases"
                             at SS on counter reads, slew on 314 pins, 12
                             routing findings, 2 LVS shorts
============================ ================================================ ======================================

Each ECO revision was built by its own scripted stage on the routed base
database, with macros, pins, the power grid and the clock tree cells held,
and its new registers joined to existing clock leaves and scan chains. The
top's stage routes globally only the nets that it changes, and the detailed
router takes every net again from its guide.

Hand-off views
--------------

``make handoff`` writes the GDS, abstract, netlists, timing models and SPEF
at the slow, fast and typical corners, and the constraints of each mode, of
every level and revision whose routed database exists, each into
``build/handoff/REVISION``. All four were written from the databases named
above. The integration notes describe how the block is placed and
connected, and the interface specification covers both revisions.

Known weaknesses
----------------

- The top's congestion beside the centre gap is not solved. Keep-outs of M3
  and M5 in the gaps and a taller south band were tried and dropped (run
  record "Top crossings and the south clock"), and so was closing the gaps
  below M7, which blocks the lanes' scan links; 85% of the tracks for global
  route and BUFx12f crossing drivers reduced the misses there (run record
  "Routing margin, crossing drivers and delay cells at the top").
- The base misses setup by 22.8 ps on the synchronous core reset's path
  along the north band to lane 7's tap register. The reset synchronizer's
  output register is clocked on a leaf of the north band's second group,
  133 ps after the tap register at SS, and its path carries a gate at the
  centre and eight buffers along the band.
- The ECO revision misses setup by 14.8 ps on record flags that its patch
  rewrites, and hold by 4.3 ps on counter reads, since its new register on
  an ``axi_clk`` leaf clocks that tree 6.1 ps later. The ECO stage times on
  the base's parasitics and has no repair round on its own extracted
  parasitics.
- The top's ECO stages route globally only the nets that they change, but
  the detailed router takes every net again from its guide.
- The SPEF of every corner comes from the kit's one set of extraction
  rules, and the macro has only a typical view.
- The sign-off feed points in ``signoff/ibc_search.bumps.toml`` were written
  for the first 6:1 outline and stand up to 0.25 um south of the bumps of
  the current layout.
- The parsing of the lane's insertion delay is written twice, in the tree
  stage and in the timing ECO.
