Parasitics in the top's ECO stage, and the whole sign-off in phases
===================================================================

The top's ECO revision on the base of the route stage with 85% of its
tracks (run record "Routing margin, crossing drivers and delay cells at the
top") missed setup by 38.9 ps at SS on the new CTRL bit's crossing, from
``u_registers.exclude_current`` on ``axi_clk`` at the west end into
``u_candidate.word_exclude`` on ``clk`` at the candidate unit, and hold by
4.6 ps at SS on three register-file reads. This run reads both misses back
to the ECO stage, changes how that stage times the patch, and records the
first ``make signoff`` that runs its items side by side. Timing rests on the
macro's typical-only view and is an estimate.

Hold buffers on the new crossing
--------------------------------

The failing path of the sign-off report carries 24 ``BUFx2`` hold buffers
(``hold30691`` to ``hold30716``) between the two registers, 0.65 ns at SS.
The base's matching crossing, ``u_registers.lambda[0]`` into
``u_candidate.word_lambda[0]`` on the same clock leaves, has +261 ps of
setup at SS and needs no such chain. The ECO stage had put them in itself:
after placing the patch it set ``estimate_parasitics -placement`` for every
net, the clock nets included, and its own log then read::

    base, fast, setup wns 178.7 tns 0.0, hold wns 4.8 tns 0.0
    patched, fast, setup wns 80.6 tns 0.0, hold wns -177.0 tns -35677.2
    eco: patch registers patched, setup slow -32.8 ps, hold fast -94.6 ps

A hold miss of 177 ps over the whole top, whose extracted hold passed, came
from the clock leaves on estimated wires, not from the patch. The hold
repair saw -94.6 ps into the patch registers and inserted 27 buffers.

The stage now times as the route stage's timing ECO does: the placement
estimate is set first, and the base's SPEF is read after it, so every net
of the base keeps its extracted parasitics and only the patch's own nets
and the nets that the repair changes are estimated. The SPEF still names
the 14 gates that the patch removes and the scan inputs that it moves, and
the reader's warnings about them (STA-1648, 1650 and 1651) are held back
while it reads. With it the log reads::

    patched, fast, setup wns 178.7 tns 0.0, hold wns -78.6 tns -172.2
    eco: patch registers patched, setup slow -18.3 ps, hold fast -78.6 ps

The hold repair then stopped with ``RSZ-3009`` at
``u_registers.s_axi_rdata[1]``, a base register whose data pin the patch
rewires. The repair buffers a data pin only when the pin's register may
change, and every base cell was dont-touch for it. The base registers that
take the patch's nets are now left free. They are scan flops, which the
repair may not swap, so they keep their cell.

Result
------

``make search-eco`` on the same base database (8 threads) added 168 of
181,072 instances (0.09%, 184 before), none moved, 14 removed, with the
lanes, pins, clock tree cells and supply shapes unchanged. The hold repair
put 2 buffers into the register-file reads, and none into the new
crossing. Its detailed route left 12 markers (11 before). The whole
``signoff run signoff/ibc_search_eco.toml --record`` gave::

    SIGNOFF FAIL ibc_search_eco (not signed off): 26 passed; failed: record;
    open: routing, lvs, slack, electrical; not applicable: antenna, rebuilt,
    faults

The record check failed because the setup figure had moved from the one in
``runs/signoff.csv`` (-14.8 ps against -38.9 ps), and
``signoff run signoff/ibc_search_eco.toml --only slack --record`` renewed
the slack figures. Every other miss is a pending row, so the verdict of a
whole run on the recorded figures is SIGNOFF OPEN.

========================== ====================== ======================
figure (whole signoff run) before                 after
========================== ====================== ======================
setup at SS, ``func``      -38.9 ps, 95 endpoints -14.8 ps, 85 endpoints
hold at SS                 -4.6 ps, 3 endpoints   -4.3 ps, 5 endpoints
hold at FF                 passes                 passes
slew over 320 ps at SS     316 pins               314 pins
routing rule findings      11                     12
LVS shorts                 1                      2
instances added or moved   184 (0.10%)            168 (0.09%)
========================== ====================== ======================

The new crossing now has no hold buffer, and the worst setup path is a
record flag that the patch rewrites, ``u_candidate.u_map.check_pairs[20]``
into ``u_candidate.record_slot_valid[1][4]``, which the stage's repair left
at -6.3 ps on its estimate. The hold misses are counter reads into
``s_axi_rdata``, worst ``u_registers.g_counter[0].value[26]`` into
``u_registers.s_axi_rdata[26]``, a base path with +1.5 ps of hold at SS. The
new register on an ``axi_clk`` leaf loads that tree, and every register on
it is clocked 6.1 ps later at SS than in the base (1.0406 ns against
1.0345 ns at ``s_axi_rdata[26]``), which is more than the path's margin.
The stage's own timing cannot see this, since it reads the base's SPEF for
the clock nets. A repair round on the ECO's own extracted parasitics after
its route, as the route stage has, is the next step for both misses.

The routing findings and the shorts lie at the centre gap, as on the base.
Eleven are the base's, and the new short joins ``net16874`` to
``return_or_139_3_net`` on M2 at (513.45, 13.92) um, in the south band's
top row beside lane 4's south-west corner, where the base has its own
shorts. The stage keeps the base's guides for every net that it does not
change, and the detailed router takes every net again from its guide.
``make scan-shift-search-eco`` passes: 8 chains of 4,597 to 4,788 flops,
14,388 shifts each, no mismatch.

A repair round on the ECO's extracted parasitics
------------------------------------------------

To judge that next step, the route stage's timing ECO without its lane
clock buffers, which the frozen clock tree forbids, was run by hand on the
ECO's final database and SPEF (6 threads), followed by the final stage's
extraction. It was not run from make and is not part of the stage. It added
15 cells, moved 2 and resized 12, and its detailed route left 10 markers::

    extracted, slow, setup wns -14.8 tns -257.2, hold wns -4.3 tns -9.8
    repaired, slow, setup wns 5.4 tns 0.0, hold wns 5.5 tns 0.0
    final, slow, setup wns -18.6 tns -243.5, hold wns 5.2 tns 0.0
    final, fast, setup wns 167.6 tns 0.0, hold wns 4.6 tns 0.0

Hold then passes at both corners on its own extraction, which matched the
sign-off figures to 0.1 ps on the stage's own database. Setup came back
worse after the route, again on the record flags, all from one register
(``u_candidate.u_map.check_pairs[20]`` into ``record_slot_valid``), since
the detailed router took every net again from its guide and the repair's
estimate for the rerouted nets was 24 ps short. Such a round therefore
needs more setup margin on those flags, or the flags' shared input split,
before it joins the ECO stage.

Whole sign-off in phases
------------------------

``make signoff`` ran its 25 items one after another. With the top's route
stages from the tree (about four hours), its two whole ``signoff run``
passes of the top (about an hour each) and three scan shift simulations,
that came to about ten hours, more than a working session of this machine,
so it had never run through. Its items now run in four phases, and inside a
phase in groups side by side that build nothing another group of the phase
reads:

===== ==================================================================
phase groups
===== ==================================================================
1     lane views
2     the top's route stages | the lane's sign-off, scan shift,
      utilization, four-state run, ECO lane with its sign-off and scan
      shift, the ECO top's bench and its synthesis
3     the top's sign-off and IR sum | scan shift, flat timing, port clocks,
      floorplan, SLVT share and the bad inputs | the top's ECO stage and
      its bad inputs
4     the ECO top's sign-off | its scan shift | hand-off views
===== ==================================================================

Two makes of one phase can check the top's input sums at once. Each now
writes its sum to a file of its own before comparing it. The first version
named that file by the shell's process id on two recipe lines, which run in
two shells, so the sum step stopped at once (``mv: cannot stat
'build/ibc_search/stamps/synth.sum.3616'``) and the top's route stages
failed in the first second. The recipe now does both in one shell.

The clean clone (``make signoff JOBS=5``) was started again at b74dccb.
Its phase 2 rebuilt the top from the tree: the global route database and
the routed database before the timing ECO are byte for byte those of the
build folder, and the route left the same 31 markers. The lane's group
passed every item (the lane's sign-off 830 s, the ECO lane's 2,089 s beside
the top's route). The clone was moved to the commit of this record before
its phase 3, since that commit changes only the top's ECO stage, the
recorded figures, the pending rows and documents, so every stage built
before keeps its key. Phases 1 to 3 took 4 h 43 min (15:56 to 20:39)::

    pass search-final (12558 s)
    pass signoff-ibc_lane (830 s)
    pass signoff-ibc_lane_eco (2089 s)
    FAIL signoff-ibc_search (3382 s), see build/signoff-logs/signoff-ibc_search.log
    pass ir-sum (0 s)
    pass scan-shift-top (3491 s)
    FAIL flat-timing (473 s), see build/signoff-logs/flat-timing.log
    pass port-clock (42 s)
    pass top-floorplan (14 s)
    pass vt-mix (3 s)
    pass checks-bad (367 s)
    pass eco-search-stage (3181 s)

The top's database after both timing ECO rounds and the ECO revision's
routed database are byte for byte those of the build folder, and the whole
``signoff run`` of the top repeats the build folder's verdict and figures
(SIGNOFF OPEN, setup -22.8 ps, hold +1.5 ps, 306 slew pins, 4 shorts, 537.4
mW), so ``signoff-ibc_search`` fails as a make item only because a level
passes only on SIGNOFF PASS. ``make flat-timing`` misses the same setup
path. In phase 4, which started at 20:39, the hand-off views of every
level and revision were written (``pass handoff (919 s)``). The ECO top's
sign-off and scan shift had not ended at 21:31, and they stopped with the
session that ran them. Both were started again in the same clone at
eb89ea1, a commit of records only, with the phase's own command
(``scripts/ci.sh signoff-ibc_search_eco -- scan-shift-search-eco --
handoff``, ``JOBS=5``), and every stage before them kept its key::

    FAIL signoff-ibc_search_eco (4264 s), see build/signoff-logs/signoff-ibc_search_eco.log
    pass scan-shift-search-eco (3679 s)
    pass handoff (4 s)

The ECO top's whole ``signoff run`` repeats the build folder's verdict and
figures (SIGNOFF OPEN, setup -14.8 ps, 12 routing findings, 2 shorts, record
passed), and its scan shift passes. Every item of ``make signoff`` has so
run from the clean clone, and the three that fail (``signoff-ibc_search``,
``flat-timing`` and ``signoff-ibc_search_eco``) fail on the misses of
``signoff/pending``. Counting phase 4 as run again, the whole took about
5 h 55 min of run time.
