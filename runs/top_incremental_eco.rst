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

RESULTS-TIMING

Functional ECO
--------------

RESULTS-ECO

The stage's hold repair now also takes the data pins of new registers with
at least 100 ps of setup slack at SS, which are the four new registers
(``exclude_current``, ``word_exclude``, ``block_exclude``,
``reject_current``). It still leaves the 48 record flags, whose setup is
tight.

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
a second make.
