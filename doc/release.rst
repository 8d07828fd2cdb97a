Azulejo-IBC release 1.0
=======================

Release 1.0 holds both levels of the engine, the hardened lane ``ibc_lane``
and the top ``ibc_search``, in two revisions: the base revision for the
first test chip, and the ECO revision for the second, which adds the lane's
flip rate and the top's current-CTU rejection. The lane's figures come from
the scripts of commit accc92a and the top's from those of commits 81e45f9
(base) and b56113c (ECO revision),
each from the runs named beside them. Every
timing, power and IR figure rests on the macro's typical-only Liberty view
and is an estimate.

Status
------

The lane is signed off in both revisions. The top is not signed off in
either revision, and its misses stand in ``signoff/pending``. Both top
revisions share one cause: global route overflows in the south band beside
the centre gap, so crossings between the bands are routed into lane 4's
edge, and the same crossings carry the slew misses. Timing, port skew and
the top's share of the routing are listed with their figures below.

``make signoff`` has not been run through from a clean checkout. A clean
clone built the lane, the lane's ECO revision and the top through detailed
routing with the project's make targets, with the build folder's results,
and was stopped in the top's timing ECO to free the machine. The top's
layouts of both revisions were built by ``make search-final`` and ``make
search-eco`` in the build folder, from the route stage's database there,
and the sign-off runs, the project's checks and the hand-off views ran from
make in that folder.

Base revision
-------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane``                 SIGNOFF PASS: setup +19.5 ps, hold +5.1 ps at    whole ``signoff run``, run record
                             FF, utilization 46.1%, 63.4 mW                   "Lane to GDS, second pass"
``ibc_search``               SIGNOFF FAIL: setup -25.1 ps at SS, hold         whole ``signoff run`` of the layout
                             -13.7 ps at SS and -21.5 ps at FF, slew on 393   after the two rounds of timing ECO,
                             pins, 38 routing findings, 2 LVS shorts; bench,  run record "Incremental routing in
                             coverage, mutants, equivalence, outputs, port    the top's ECO stages"
                             skew, IR and DRC (347 windows) pass
============================ ================================================ ======================================

The top's own checks on the same layout: ``make top-floorplan`` (6.00:1,
170,240 um2), ``make vt-mix`` and ``make ir-sum`` (1.499% and 1.577%)
pass, ``make flat-timing`` misses (setup -50.1 ps, hold -67.9 ps at SS) and
``make port-clock`` misses at lanes 6 and 7. Scan shift through the eight
chains passes (14,289 shifts each, no mismatch).

ECO revision
------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane`` (flip rate)     SIGNOFF PASS: 324 of 75,376 instances added or   whole ``signoff run``, run record
                             moved (0.43%), final cost stage +91.9 ps,        "Lane flip-rate ECO"
                             setup +25.3 ps, hold +5.7 ps at FF
``ibc_search`` (CTU check)   SIGNOFF OPEN: 163 of 179,536 instances added     whole ``signoff run`` of the second
                             (0.09%), equivalence, frozen items, port skew    ECO run, run record "Incremental
                             and DRC pass, setup -33.2 ps, hold -15.2 ps at   routing in the top's ECO stages"
                             SS and -21.5 ps at FF on the base's paths, 38 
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
  record "Top crossings and the south clock").
- The top's ECO stages route globally only the nets that they change, but
  the detailed router takes every net again from its guide.
- The top's ECO stage does not repair hold on the record flags, whose
  setup is tight; on this layout they meet it.
- The SPEF of every corner comes from the kit's one set of extraction
  rules, and the macro has only a typical view.
- The sign-off feed points in ``signoff/ibc_search.bumps.toml`` were written
  for the first 6:1 outline and stand up to 0.25 um south of the bumps of
  the current layout.
- CI takes about 21 to 25 minutes, above the 20 aimed at.
