Crossings off M3 in the lane gaps, and margins for the last route
=================================================================

The routed top of the route stage with 85% of its tracks (run record
"Routing margin, crossing drivers and delay cells at the top") missed setup
by 22.8 ps at SS after its second timing ECO round, whose own estimate had
left +5.1 ps, and 306 pins over the slew limit, nearly all of them on
crossings between the bands. Its ECO revision missed setup by 14.8 ps on the
record flags and hold by 4.3 ps on register-file reads. This run reads the
three misses back to their causes and changes the timing ECO rounds, the
reroute that they share with the ECO stage, and the ECO stage's repair.
Timing rests on the macro's typical-only view and is an estimate.

What the last route moves
-------------------------

The worst setup path runs from the core reset register
``u_core_reset.rst_n`` into the setup-valid bit of lane 7's tap register.
The same path was read on the second round's input and on the final
database, both on their own extraction at SS:

=============================== ============ ============
part of the path                before round after route
=============================== ============ ============
launch clock at the register    1018.7 ps    1012.7 ps
data, clock pin to data pin     751.9 ps     765.2 ps
capture clock at the register   1780.1 ps    1768.7 ps
slack                           -3.2 ps      -22.8 ps
=============================== ============ ============

The round repaired the path to above its 5 ps margin by sizing one reset
buffer. After its route the capture clock came 11.4 ps earlier, because the
trunk net from ``clk_trunk_4`` to ``clk_tree_centre`` was routed again with
20.5 fF against 24.8 fF, and the data came 13.3 ps later on rerouted reset
wires. The reroute hands the detailed router the guides of every net, the
clock nets included, so any path can move by about 20 ps after a round. The
first round keeps its 5 ps margin, and the second, the last before the
final layout, now repairs setup with 20 ps (``SEARCH_ECO_SETUP_MARGIN_2``).
On the second round's input of the run before, 352 endpoints were below
20 ps.

Crossings down the centre gap
-----------------------------

Of the top's 900 crossings between the bands, 884 run from the south band
to the north band between x = 440 and 600 um, above lanes 3 and 4. Global
route sent 391 of them down the 11.6 um gap between those lanes on M3 and
M5 instead of M7 over the lanes. M3 has 0.036 ohm/um, three times M7's
0.0125. A crossing such as ``net13386`` had 185.7 um of M3 for a straight
distance of 135 um, and the worst of them reached 1.06 ns of slew behind a
``BUFx12f``. Earlier attempts closed the gaps or
kept M3 and M5 out of them for the whole global route, which moved the
crossings' via stacks into the south band and overflowed it by 534 to 611.

Those 391 nets were routed again on the old routed base with the gap closed
to them and every other net on its guides (782 nets routed, since the
drivers' other nets went with them), and their guides were summed by layer:

======================= ===== ====== ===== ====== ===== ====== ========
gap closed on           M2    M3     M4    M5     M6    M7     overflow
======================= ===== ====== ===== ====== ===== ====== ========
nothing (as routed)     4,529 33,121 6,186 25,178 2,951 930
M2 to M5                                                69,755 103
M3 only                 14    14     974   15,784 3,759 36,804 0
======================= ===== ====== ===== ====== ===== ====== ========

With M2 to M5 closed the nets took M7 but the bands overflowed by 103 on
M2, M4 and M6. With M3 alone closed they took M7 over the lanes and M5 in
the gap, with no overflow and a fifth less wire (57.3 mm against 72.9 mm).
The reroute of the timing ECO rounds and of the ECO stage
(``route_changed_nets``) now also routes again every signal net that runs
more than 20 um along a lane gap below M7, and closes M3 in every gap for
the nets that it routes.

The ECO stage's repair
----------------------

The ECO stage held every base cell dont-touch for its repair. The record
flags' worst path runs from ``u_candidate.u_map.check_pairs[20]`` through 14
base gates into the patch's last gate, so only that gate could change, and
the repair left it at -6.3 ps. The electrical repair still sees only the
patch, since the base's crossings miss the slew limit where repair cannot
place a buffer. The setup repair now runs with every cell free at a 20 ps
margin, as the route stage's last round does, and changes only paths below
it.

The ECO revision's hold misses were counter reads into ``s_axi_rdata``,
+1.5 ps on the base at SS, where the routed revision's ``axi_clk`` tree
arrived 6.1 ps later. The stage's hold repair saw only the patch's own
endpoints. It now also takes every register data pin below its 10 ps hold
margin after the patch that has at least 100 ps of setup slack at SS.

The first version listed those pins while it searched setup paths for each,
and OpenROAD stopped with a segmentation fault in
``sta::Properties::getProperty(sta::PathEnd*)``, since each search frees
the paths of the one before. It lists the endpoints first. A version that
freed the base gates of the failing setup paths by clearing dont-touch on
them stopped with ``ODB-0370`` (a load of a freed net was still dont-touch)
and ``ODB-0372`` (a resized gate is taken off the supply nets, which were
dont-touch too). Supply nets are now never marked.

Results
-------

``make search-final`` rebuilt the top from its first timing ECO round, at
8 threads, in 1 h 7 min. The first round's repair is that of the run
before (270 cells added, 131 resized). Its reroute took 450 nets that ran
along a gap, and its incremental global route had no overflow::

    reroute: 450 nets ran along a gap below M7
    reroute: 1087 cells and 2213 nets routed again
    eco: 11 router markers
    extracted, slow, setup wns -14.5 tns -99.6, hold wns 0.6 tns 0.0
    repaired, slow, setup wns 20.1 tns 0.0, hold wns 5.5 tns 0.0
    reroute: 138 nets ran along a gap below M7
    eco: 0 router markers
    final, slow, setup wns 10.4 tns 0.0, hold wns 6.7 tns 0.0
    final, fast, setup wns 180.2 tns 0.0, hold wns 3.9 tns 0.0

The whole ``signoff run signoff/ibc_search.toml`` of the new layout:

=============================== =========================== ===========================
figure (whole signoff run)      before                      after
=============================== =========================== ===========================
setup at SS, ``func``           -22.8 ps, 26 endpoints      +4.1 ps
hold at SS / TT / FF            +1.5 / +9.7 / +4.8 ps       +6.7 / +10.6 / +3.9 ps
slew over 320 ps at SS          306 pins, worst 1.065 ns    68 pins, worst 0.727 ns
routing rule findings           12                          0
LVS shorts                      4                           0
DRC deck on its windows         no marker                   no marker
port skew                       25.8 ps                     26.5 ps
IR drop, top (VDD / VSS)        1.076% / 1.161%             1.076% / 1.161%
wire length                     1.0335 m                    1.0083 m
power                           537.4 mW                    537.3 mW
=============================== =========================== ===========================

The worst setup path is now an input, ``recon_data[76]`` into the write
buffer's staged data. Only the slew check stays open. The 68 pins are
prediction crossings above lanes 3 and 4, each a ``BUFx12f`` in the south
band driving a ``BUFx4f`` straight above it in the north band, so no
repeater stands out of its column. Their global routes run along the bands
for up to 70 um (to x = 399 um and to x = 627 um) before they take M7.
Some 400 crossings share the 160 um above the two lanes, and global route
counts about half of M7's tracks over a lane, so the likely next step is to
spread those crossings over more lanes, with their drivers and receivers.
The run failed only on pending rows that nothing fails under any more
(``ibc_search:slack``, ``lvs`` and ``routing``), which are removed, and on
its record of the moved setup slack and wire length, which
``signoff run signoff/ibc_search.toml --only
slack,routing,lvs,electrical,parasitics --record`` renewed.

``make search-eco`` on the new base (8 threads, 39 min) took the same
patch (152 cells, 14 removed). Its setup repair found 82 endpoints below
20 ps, with the record flags among them, and resized 63 cells and added 7
buffers, base gates included. The hold repair took 76 register data pins
below its margin besides the patch's own and added 91 delay cells. The
reroute took 131 nets along a gap, which the base's last round had put on
M5 there::

    eco: patch registers patched, setup slow -20.3 ps, hold fast -78.9 ps
    eco: 255 added, 4 moved, 60 resized, 15 removed; added or moved 259 of 181103 instances (0.14%), 259 of 43036 logic instances (0.60%)
    route: 1 router markers
    final, slow, setup wns 2.3 tns 0.0, hold wns 2.8 tns 0.0
    final, fast, setup wns 179.8 tns 0.0, hold wns 6.8 tns 0.0
    eco count: 255 added, 4 moved, 60 resized, 15 removed; added or moved 259 of 181103 instances (0.14%), limit 2%

The stage's own line ``repaired`` after the placement reads the patch
registers at -20.4 ps in the trial on the old base and +6.0 ps here, well
below what the repair reached. It reads the base's SPEF after the estimate,
and that SPEF still holds the full wire of every base net that the repair
split with a buffer, under the same name. Sign-off times the routed
revision on its own extraction:

=============================== =========================== ===========================
figure (whole signoff run)      before                      after
=============================== =========================== ===========================
setup at SS, ``func``           -14.8 ps, 85 endpoints      +2.3 ps
hold at SS / TT / FF            -4.3 / +11.7 / +5.0 ps      +2.8 / +16.6 / +7.4 ps
slew over 320 ps at SS          314 pins                    77 pins, worst 0.705 ns
routing rule findings           12                          1
LVS shorts                      2                           0
instances added or moved        168 (0.09%)                 259 (0.14%)
port skew                       25.4 ps                     26.4 ps
power                           538.1 mW                    538.0 mW
=============================== =========================== ===========================

The worst setup path is again a record flag,
``u_candidate.u_map.check_pairs[19]`` into
``u_candidate.record_slot_valid[0][4]``, and the worst hold a counter read
into ``s_axi_rdata[31]``. The one routing finding is ``net13644``, a
crossing from ``place13645`` in the south band to ``wire25136`` above it,
on M5 too close to lane 4's south edge at (543.52, 14.36) um, where the
stage's detailed route left its one marker. Equivalence to the patched RTL,
the frozen items, bench, coverage, mutants, IR and the DRC deck pass, and
``make scan-shift-search-eco`` passes (8 chains of 4,597 to 4,788 flops,
14,388 shifts each, no mismatch). The
run failed only on the pending rows ``ibc_search_eco:slack`` and ``lvs``,
which are removed, and on its record of the moved wire length, which
``signoff run signoff/ibc_search_eco.toml --only
slack,routing,lvs,electrical,parasitics --record`` renewed.

What was not checked
--------------------

- ``make flat-timing`` misses setup by 29.1 ps at SS in the functional
  mode on three paths from ``scan_in[5]`` to ``scan_in[7]`` into the first
  scan flops of lane 4, through about 500 um of repeaters from the west
  pins and the lane's two ``HB4xp67`` hold cells (306 ps), against the
  functional mode's nominal 100 ps budget on ``scan_in``. The lane's view
  gives that pin a scalar setup constraint, and the top's sign-off passes
  it. The same paths were at -22.8 and -18.9 ps in the run before, beside
  the reset path that the pending row named. No path inside a lane fails.
- The gap reroute was judged on incremental global routes of the old
  routed base only. A whole global route with M3 closed in the gaps from
  the start was not run.
- The cause given for the 68 remaining slew pins rests on the final
  layout's guides and the track pitch. At the lanes' mid-height, M7 guides
  cross 23 to 33 nets in each 5.4 um strap pitch between x = 464 and
  572 um, 52 to 67 over the centre gap, and 6 to 11 elsewhere over lanes 3
  and 4. A strap pitch holds about 74 M7 tracks besides its strap, of which
  global route counts about half over a lane. The global router's own
  capacity per gcell was not read.
- A net is taken as running along a gap by its guides on M2 to M6, M5
  included, so nets that a reroute has put on M5 in a gap are taken again by
  every later reroute (138 in the second round, 131 in the ECO stage). The
  result is the same route class, at the cost of a larger reroute.
- The ECO stage's own timing after placement is not a measure of its
  result, as said above. Its hold repair takes only pins with 100 ps of
  setup slack or more.
- ``make signoff`` was not run from a clean checkout with these scripts.
  The build folder rebuilt the top from its first timing ECO round, and
  every stage before it kept its key.
