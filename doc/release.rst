Azulejo-IBC release 1.0
=======================

Release 1.0 holds both levels of the engine, the hardened lane ``ibc_lane``
and the top ``ibc_search``, in two revisions: the base revision for the
first test chip, and the ECO revision for the second, which adds the lane's
flip rate and the top's current-CTU rejection. The lane's figures come from
the scripts of commit accc92a, and both revisions of the top from those of
commit a0d786a, each from the runs named beside them. Every timing, power
and IR figure rests on the macro's typical-only Liberty view and is an
estimate.

The top's RTL changed after this release, for design review R24 (the
sequencer's schedule, a result buffer of 16 entries, a prediction buffer of
six rows and ``STATUS.busy``) and R25 (the busy term after the last
prediction row), and the ECO revision's constraints now time the lanes'
cost bits 0 and 21 (integration notes, "ECO revision"). The figures below
are of the top's RTL of dc8b0ef. The top of the current RTL (465059e) is
laid out as variant N, with both revisions and their hand-off views built
by one ``make signoff`` run, and is not signed off (run record "Clock
offsets in the last timing ECO round, and threshold swaps (variant N)").
Its base meets setup, hold and port skew in its whole ``signoff run`` and
misses the slew limit on 10 pins of crossings between the bands. Its ECO revision meets
setup, hold and port skew too, and misses the slew limit on 27 pins.
No release holds it yet.

Status
------

The lane is signed off in both revisions. The top is not signed off in
either revision, and its misses stand in ``signoff/pending``. On the base,
setup, hold, routing and LVS pass, and only the slew limit is missed, on 68
pins of the prediction crossings above lanes 3 and 4. ``make flat-timing``
misses setup by 29.1 ps on three paths from ``scan_in`` into lane 4's first
scan flops in the functional mode. The top's ECO revision, built on this
base, passes setup and hold, and misses the slew limit on 77 pins of the
same crossings and one routing rule.

``make signoff`` ran every item from a clean clone at the scripts of
2197a98 in four phases, about six hours of run time, with the build
folder's databases byte for byte and its sign-off figures (run record
"Parasitics in the top's ECO stage, and the whole sign-off in phases"). The
scripts of a0d786a change the top's timing ECO rounds and its ECO stage,
and the figures below come from the build folder, where ``make
search-final``, ``make search-eco``, the sign-off runs, the project's checks
and the hand-off views ran from make. A clean run of those scripts is still
to be made.

Base revision
-------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane``                 SIGNOFF PASS: setup +19.5 ps, hold +5.1 ps at    whole ``signoff run``, run record
                             FF, utilization 46.1%, 63.4 mW                   "Lane to GDS, second pass"
``ibc_search``               SIGNOFF OPEN: setup +4.1 ps at SS, hold +6.7     whole ``signoff run`` of the layout
                             ps at SS and +3.9 ps at FF, slew on 68 pins;     of the scripts of a0d786a, run
                             routing, LVS, bench, coverage, mutants,          record "Crossings off M3 in the
                             equivalence, outputs, port skew, IR and DRC      lane gaps, and margins for the last
                             (347 windows) pass                               route"
============================ ================================================ ======================================

The top's own checks on the same layout: ``make top-floorplan`` (6.00:1,
170,240 um2), ``make vt-mix`` (6.4% SLVT), ``make port-clock``, ``make
scan-shift-top`` and ``make ir-sum`` (1.500% and 1.577%) pass, and ``make
flat-timing`` misses the scan input paths above (-29.1 ps at SS).

ECO revision
------------

============================ ================================================ ======================================
level                        result                                           run
============================ ================================================ ======================================
``ibc_lane`` (flip rate)     SIGNOFF PASS: 324 of 75,376 instances added or   whole ``signoff run``, run record
                             moved (0.43%), final cost stage +91.9 ps,        "Lane flip-rate ECO"
                             setup +25.3 ps, hold +5.7 ps at FF
``ibc_search`` (CTU check)   SIGNOFF OPEN: 259 of 181,103 instances added or  whole ``signoff run`` on the base of
                             moved (0.14%), equivalence, frozen items, port   the scripts of a0d786a, run record
                             skew and DRC pass, setup +2.3 ps at SS, hold     "Crossings off M3 in the lane gaps,
                             +2.8 ps at SS, LVS passes, slew on 77 pins, one  and margins for the last route"
                             routing finding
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

- The prediction crossings above lanes 3 and 4 miss the slew limit on 68
  pins of the base. Their global routes run along the bands for up to
  70 um before they take M7, since some 400 crossings share the 160 um
  above the two lanes. Spreading them over more lanes is the next step.
  Keep-outs of M3 and M5 in the gaps, a taller south band and gaps closed
  below M7 were tried and dropped (run record "Top crossings and the south
  clock"), BUFx12f crossing drivers and 85% of the tracks for global route
  reduced the misses (run record "Routing margin, crossing drivers and
  delay cells at the top"), and M3 closed in the gaps for rerouted nets
  took them from 306 to 68 (run record "Crossings off M3 in the lane gaps,
  and margins for the last route").
- ``make flat-timing`` reads the scan input paths into lane 4 about 30 ps
  worse than the lane's timing view, against the functional mode's nominal
  100 ps budget on ``scan_in``.
- The route stage's own global route after the tree still overflows by 70
  at the centre, although the timing ECO's incremental routes have none.
- The top's ECO stages route globally only the nets that they change, but
  the detailed router takes every net again from its guide, so a path can
  move by about 20 ps after a round. The last rounds repair setup with that
  margin.
- The SPEF of every corner comes from the kit's one set of extraction
  rules, and the macro has only a typical view.
- The sign-off feed points in ``signoff/ibc_search.bumps.toml`` were written
  for the first 6:1 outline and stand up to 0.25 um south of the bumps of
  the current layout.
- The parsing of the lane's insertion delay is written twice, in the tree
  stage and in the timing ECO, and the reroute picks one cell of each net
  to route again in two loops of the same shape. Both are to be merged when
  the top's route scripts next change, since any change to them reruns the
  timing ECO rounds.
