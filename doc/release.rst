Azulejo-IBC release 1.0
=======================

Release 1.0 holds both levels of the engine, the hardened lane ``ibc_lane``
and the top ``ibc_search``, in two revisions: the base revision for the
first test chip, and the ECO revision for the second, which adds the lane's
flip rate and the top's current-CTU rejection. The lane's figures come from
the scripts of commit accc92a and the top's, in both revisions, from those
of commit 679b377, each from the runs named beside them. Every timing, power and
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
centre-gap misses and misses setup on its own new register's crossing.

``make signoff`` has not been run through from a clean checkout. A clean
clone built the lane, the lane's ECO revision and the top through its first
timing ECO round with the project's make targets, with the build folder's
results, and was stopped to free the machine. The top's layouts were built
by ``make search-final`` and ``make search-eco`` in a build folder, from
stages of their own scripts, and the sign-off runs, the project's checks and
the hand-off views ran from make in that folder.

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
``ibc_search`` (CTU check)   SIGNOFF OPEN: 184 of 181,072 instances           whole ``signoff run`` on the base of
                             added (0.10%), equivalence, frozen items, port   the scripts of 679b377, run record
                             skew and DRC pass, setup -38.9 ps at SS on the   "Routing margin, crossing drivers
                             new CTRL bit's crossing, hold -4.6 ps at SS on   and delay cells at the top"
                             three register-file reads, slew on 316 pins,
                             11 routing findings, 1 LVS short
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
  along the north band to lane 7's tap register, and the ECO revision by
  38.9 ps on its new CTRL bit's crossing to the candidate unit.
- The top's ECO stages route globally only the nets that they change, but
  the detailed router takes every net again from its guide.
- The top's ECO stage repairs hold only on the registers that its patch
  changes, and three register-file reads that pass on the base miss hold by
  4.6 ps at SS on the ECO revision.
- The SPEF of every corner comes from the kit's one set of extraction
  rules, and the macro has only a typical view.
- The sign-off feed points in ``signoff/ibc_search.bumps.toml`` were written
  for the first 6:1 outline and stand up to 0.25 um south of the bumps of
  the current layout.
- The parsing of the lane's insertion delay is written twice, in the tree
  stage and in the timing ECO.
