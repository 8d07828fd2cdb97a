Azulejo-IBC release 1.0
=======================

Release 1.0 holds both levels of the engine, the hardened lane ``ibc_lane``
and the top ``ibc_search``, in two revisions: the base revision for the
first test chip, and the ECO revision for the second, which adds the lane's
flip rate and the top's current-CTU rejection. The figures below come from
the scripts of commit accc92a and from the runs named beside them. Every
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

``make signoff`` has not been run through from a clean checkout. Its lane
items ran from a clean clone at d69a365. The top's base layout was routed
in variant folders by the same stage scripts, adopted into the build folder
and finished there by ``make search-final``. The top's ECO stage, the
sign-off runs, the scan shift and the hand-off views then ran from make in
that build folder.

Base revision
-------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane``                 SIGNOFF PASS: setup +19.5 ps, hold +5.1 ps at    whole ``signoff run``, run record
                             FF, utilization 46.1%, 63.4 mW                   "Lane to GDS, second pass"
``ibc_search``               SIGNOFF FAIL: setup -56.4 ps at SS, outputs      whole ``signoff run`` of the layout
                             -44.2 ps, hold -25.3 ps at FF, slew on 463       after the timing ECO, run record "Top
                             pins, 115 routing findings, 1 LVS short, 2 DRC   crossings and the south clock"
                             markers; bench, coverage, mutants, equivalence,
                             port skew (39.0 ps) and IR pass
============================ ================================================ ======================================

The top's own checks on the same layout: scan shift through its eight
chains passes, ``make top-floorplan`` (6.00:1, 170,240 um2), ``make
vt-mix`` and ``make ir-sum`` (1.499% and 1.578%) pass, ``make flat-timing``
misses (setup -82.9 ps, hold -55.0 ps at FF) and ``make port-clock``
misses at lanes 6 and 7.

ECO revision
------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane`` (flip rate)     SIGNOFF PASS: 324 of 75,376 instances added or   whole ``signoff run``, run record
                             moved (0.43%), final cost stage +91.9 ps,        "Lane flip-rate ECO"
                             setup +25.3 ps, hold +5.7 ps at FF
``ibc_search`` (CTU check)   SIGNOFF FAIL: 157 of 179,446 instances added     whole ``signoff run``, run record "Top
                             (0.09%), equivalence and frozen items pass,      current-CTU ECO on the 6:1 top"
                             setup -99.8 ps, hold -37.0 ps at SS and -43.6 ps
                             at FF, port skew 55.2 ps, 106 routing findings,
                             3 LVS shorts
============================ ================================================ ======================================

Each ECO revision was built by its own scripted stage on the routed base
database, with macros, pins, the power grid and the clock tree cells held,
and its new registers joined to existing clock leaves and scan chains. The
top's stage routes the whole top again after its repair, so its route is
not incremental in the strict sense.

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
- The timing ECO and the functional ECO of the top route the whole top
  again, which loses part of the timing repair.
- The ECO stage does not repair hold on the data pins of the patch's
  registers, which leaves the new ``exclude_current`` register 37 ps short
  of hold at SS.
- The SPEF of every corner comes from the kit's one set of extraction
  rules, and the macro has only a typical view.
- The sign-off feed points in ``signoff/ibc_search.bumps.toml`` were written
  for the first 6:1 outline and stand up to 0.25 um south of the bumps of
  the current layout.
- CI takes about 21 to 25 minutes, above the 20 aimed at.
