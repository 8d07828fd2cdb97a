Routing margin, crossing drivers and delay cells at the top
============================================================

The whole sign-off run of the top at 2c56a4d (run record "Incremental
routing in the top's ECO stages") left four groups of misses: 38 routing
findings and 2 LVS shorts at lane 4's west edge, 393 pins over the slew
limit, hold misses on input ports at every corner with one setup miss on
``pred_ready``, and the lane clock pins of ``make port-clock``. This run
reads each of them back to its cause on that layout, and changes the route
stage, the tree stage's hold repair and the timing ECO. Timing before
sign-off rests on the macro's typical-only view and is an estimate.

Routing into lane 4
-------------------

The route stage's global route ended with an overflow of 158, all of it in
the south band between x = 497 and 520 um and in lane 4's south-west corner
above it, where the congestion report has horizontal usage on gcells of no
capacity::

    violation type: Horizontal congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (512.4300, 22.2300) - (513.0000, 22.8000) on Layer -

The router put the overflow into the lane. Fourteen nets of the routed
database had guides on M2 to M6 more than 1.2 um inside a lane's outline,
among them the six nets of the sign-off findings (for example ``net16346``,
a prediction crossing, with an M4 guide from x = 505.0 to 515.3 um at
y = 20 um). The detailed router can only meet such a guide by crossing the
lane's obstruction, and its 46 markers, like sign-off's M6 shorts, stand on
those guides.

The south band's horizontal demand was measured from the guides in each
column of gcells. Away from the centre the band carries its return trunk,
about 305 wires. At x = 498 to 520 um it carries about 500, against some 530
tracks that global route counts in the band's 24 rows of gcells after
taking 25% off M2 to M6. The load there is the return trunk, the
prediction rows' internal wiring, and about 400 crossings between the
bands that global route took down the centre gap on M3 and M5, where the
gap offers far more vertical tracks than M7 over a lane, and that fan out
along both bands at its ends.

The routed base's database was routed globally again from scratch with
the alternatives below. "Inside a lane" counts nets with a guide on M2 to
M6 more than 1.2 um inside a lane.

============================================================= ======== =============
global route of the base's database                           overflow inside a lane
============================================================= ======== =============
as built, M2 to M6 at 75% of their tracks                     154      10 nets
gaps closed on M2 to M6                                       101      0
gaps closed on M2, M4 and M6, M3 and M5 kept 0.6 um off lanes 95       1
gaps closed on M2, M4 and M6, M3 and M5 at 20% in the gaps    141      1
M2 to M6 at 85%                                               42       1
M2 to M6 at 85%, gaps closed on M2, M4 and M6                 42       0
M2 at 75%, M3 to M6 at 85%                                    123      12
============================================================= ======== =============

A gap closed on M4 cannot be used: the lanes' scan chains run from one lane
to the next across the gaps on M4, and with it closed their links overflow
beside the lanes. Closing the gaps in the floorplan and placing again
confirmed the cost: global route after placement overflowed by 534 at the
south band's centre, against 28 for the base's placement, since every
crossing then has to reach M7 inside the band. The run record "Top
crossings and the south clock" found the same with keep-outs of M3 and M5
in the gaps (611).

The detailed router had closed the bands everywhere outside the spill, so
the 25% taken off M2 to M6 was more margin than it needed. The route stage
now gives global route 85% of those tracks (``groute_repair.tcl``, and the
same in the timing ECO's and the functional ECO's incremental routes).
M2 has to be among them: with M2 at 75% the overflow came back.

Slew on the crossings
---------------------

At the route stage's extraction 666 pins were over the 320 ps limit, on
487 nets, and 486 of these nets were crossings between the bands. The top
has 900 crossings, and repair on the placement estimate had driven 870 of
them with a BUFx2 or a BUFx3. Repair in the timing ECO did not help: it put
a buffer at the middle of a crossing, over a lane, and legalisation moved
it back into a band. The crossings were also long, because of the detours
above. For the 487 nets the guides measured a median of 229 um and a 90th
percentile of 389 um, for a straight crossing of about 135 um. With 85% of
the tracks, 197 um and 297 um.

A crossing is now driven by the strongest buffer of its flavour, BUFx12f,
which the route stage sets before its repair (899 drivers changed).

Hold on input ports
-------------------

Port budgets count from the mean clock arrival at the registers, at about
1 ns of latency at SS and 650 ps at FF. The 5% derates on both sides of
that latency leave an input path about 100 ps of window at each corner. The
worst hold miss, ``recon_data[130]`` into
``u_sequencer.u_write_buffer.staged_data[130]``, was -22.4 ps at FF with
+54 ps of setup at SS, and already held two HB4xp67 delay cells of the
regular threshold::

     0.605   13.885   33.839  650.298 ^ hold25568/Y (HB4xp67_ASAP7_75t_R)   FF
     0.644   32.689  103.517 1626.248 v hold25568/Y (HB4xp67_ASAP7_75t_R)   SS

The repair could add no delay cell there: the 22 ps it needed at FF cost
more than the 54 ps left at SS. In both rounds of the timing ECO the hold
repair inserted no buffer at all and ended with the misses. The kit's delay
cells and buffers differ in how much they slow down from FF to SS (cell
rise at 10 ps slew and the smallest load of the table):

============== ========= ========= ===== ========= ========= =====
cell           SS RVT    FF RVT    ratio SS SLVT   FF SLVT   ratio
============== ========= ========= ===== ========= ========= =====
HB1xp67        28.30 ps  14.80 ps  1.91  18.44 ps  10.91 ps  1.69
HB4xp67        74.78 ps  37.83 ps  1.98  46.38 ps  28.17 ps  1.65
BUFx2          31.63 ps  16.68 ps  1.90  20.83 ps  12.48 ps  1.67
============== ========= ========= ===== ========= ========= =====

The same hold fix at FF costs about a sixth less setup at SS with the
super-low-threshold delay cells. Every hold repair of the top (tree stage,
route stage, timing ECO and the functional ECO) now takes those only. On
the base's tree, the route stage's hold repair then went from -26.6 to
-5.7 ps with 3 delay cells, where it had ended at -25.3 ps with none.

The setup miss on ``pred_ready`` had the same cause: the hold repair had put
an HB4xp67 of the regular threshold at the start of a 10 fF wire to
``u_sequencer.prediction_returned``, where it took 209 ps at SS. With the
nine delay cells of the failing setup paths taken to the super-low
threshold, the worst setup of the functional mode went from -26.6 to
-8.3 ps on the same parasitics.

Lane clock pins
---------------

The tree stage balances each lane against its tap and return registers on
estimated clock wires. As routed, lanes 6 and 7 were clocked about 40 ps
earlier at SS than the other lanes, so their return registers stood 59.1
and 62.7 ps after them, outside the 44.45 ps window. The timing ECO now
measures each lane on the extracted clock and puts in front of its clock
pin the number of buffers (BUFx4, about 22 ps at SS and 11 ps at FF) that
brings it nearest, at both corners, to the middle of its tap and return
registers. On the route stage's extraction of 2c56a4d this gave lanes 0, 4
and 7 one buffer each and lane 6 two. The same stage also routes again every net
whose guides run more than 1.2 um into a lane.

Flow run
--------

``make search-final`` rebuilt the top from its placement, which is unchanged,
with the route stages at 8 threads. The figures are the flow's own, on its
extraction with one rule set for both corners (setup at SS, hold the worse
of SS and FF):

================================= ========== ========== ========= ======== =======
stage                             setup (ps) TNS (ns)   hold (ps) overflow markers
================================= ========== ========== ========= ======== =======
tree, 2c56a4d                     -23.1      -0.04      -16.9
tree                              -23.1      -0.29      +5.5
global route, 2c56a4d             -148.0     -15.79     -23.2     158
global route                      -70.6      -4.91      -28.1     70
route stage, extracted, 2c56a4d   -130.9     -11.40     -29.6              46
route stage, extracted            -76.1      -8.47      -15.2              31
first timing ECO round            -19.8      -0.12      +1.1      0        9
second timing ECO round, 2c56a4d  -26.6      \-         \-        0        30
second timing ECO round           -22.8      -0.03      +1.5      0        12
================================= ========== ========== ========= ======== =======

The tree's hold repair put in 571 super-low-threshold delay cells and met
hold at both corners (the tree of 2c56a4d ended at -16.9 ps at FF). The
route stage changed 899 crossing drivers, and its hold repair met its
margin with 152 delay cells. At the route stage's extraction, 370 pins were
over the slew limit (666 at 2c56a4d), and after the first timing ECO round
301. The first round's repair met setup and hold on its estimates; it
added 270 cells, moved 9 and resized 131 of 42,973, found 4 nets with
guides inside a lane and routed them again with the 1,321 nets of the
changed cells. Its detailed route left 9 markers, all at the centre gap:
an M6 short of ``net13558`` with lane 3's supply at its east edge
(y = 53.4 um), spacing and shorts on M2 and M3 at lane 4's south-west
corner (x = 511.0, y = 14.4 um), and spacing to the lanes' edges on M3 and
M4.

The timing ECO measured every lane within 18.6 ps of the middle of its tap
and return registers on the route stage's extraction, so no lane took a
clock buffer.

The slew misses that remain are crossings from the prediction rows at
x = 550 to 565 um that global route still took through the centre gap, on
M2 and M3: ``net13386`` (``place13387``, BUFx12f, to ``wire25394``) has
185.7 um of M3 and 109.8 um of M2 and no M7, for a crossing of 135 um, and
1.065 ns of slew at its load.

The second round added 24 cells, moved 3 and resized 11, found no net
inside a lane, and left 12 markers, again all at the centre gap.

Sign-off
--------

The whole ``signoff run signoff/ibc_search.toml --record`` of the final
layout (scripts of 679b377, 7 jobs, 43 minutes) gave::

    SIGNOFF OPEN ibc_search (not signed off): 25 passed; open: routing, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================ =================================== ===================================
item                             2c56a4d                             679b377
================================ =================================== ===================================
setup at SS (func)               -25.1 ps, 8 endpoints               -22.8 ps, 26 endpoints
hold at SS / TT / FF             -13.7 / -16.1 / -21.5 ps            +1.5 / +9.7 / +4.8 ps
port skew                        passes                              25.8 ps, passes
slew over 320 ps at SS           393 pins                            306 pins
routing rule findings            38                                  12
LVS shorts                       2                                   4
DRC deck, 347 windows            no marker                           no marker
IR drop, top                     1.076% (VDD), 1.160% (VSS)          1.076% (VDD), 1.161% (VSS)
power                            537.1 mW                            537.4 mW
``make port-clock``              misses lanes 6 and 7                passes
``make flat-timing``             setup -50.1 ps, hold -67.9 ps       setup -22.8 ps, hold passes
``make scan-shift-top``          8 chains, 14,289 shifts, passes     8 chains, 14,289 shifts, passes
================================ =================================== ===================================

Every hold check now passes, so the super-low-threshold delay cells gave
the port paths the window that the regular ones could not. The remaining
setup miss is the synchronous core reset, gated into the broadcast's
setup-valid bit at the centre and carried along the north band to lane 7's
tap register in one cycle::

    u_core_reset.rst_n$_DFF_P_/QN      1.0791
    _26042_/Y (NOR2x1_ASAP7_75t_R)     1.2706
    ... eight repeaters along the band
    u_broadcast.g_tap[7].tap_setup_valid$_DFF_P_/D   1.7779   -22.8 ps

The routing findings and LVS shorts lie at the centre gap, where global
route still overflows: ``net13558`` turns on M4 to M6 into lane 3's east
edge at y = 58.8 um and touches its supply, and four nets short on M2 and
M3 in the south band's top row at lane 4's south-west corner. The slew
misses are the crossings that global route still takes down the gap on M2
and M3. Those three misses are listed in ``signoff/pending`` with these
figures; a third attempt at the centre gap's congestion is the next work
there.

ECO revision on the new base
----------------------------

``make search-eco ECO_SEARCH_THREADS=8`` applied the current-CTU patch to
the new base's routed database: 184 of 181,072 instances added (0.10%),
none moved, 14 removed, with the lanes, pins, clock tree cells and supply
shapes unchanged. The stage's repair left the patch registers at -23.0 ps
of setup on its estimate, and its detailed route 11 markers. Its whole
``signoff run signoff/ibc_search_eco.toml --record`` gave::

    SIGNOFF OPEN ibc_search_eco (not signed off): 26 passed; open: routing, lvs,
    slack, electrical; not applicable: antenna, rebuilt, faults, record

Equivalence to the patched RTL, the frozen items, bench, coverage, port skew
and the DRC deck pass. Setup misses by 38.9 ps at SS on 95 endpoints, worst
the new CTRL bit's register ``u_registers.exclude_current`` on ``axi_clk``
into ``u_candidate.word_exclude`` on ``clk``, a crossing from the register
file at the west end to the candidate unit over lanes 2 and 3. Hold misses
by 4.6 ps at SS on three register-file counter reads into ``s_axi_rdata``,
which the stage does not repair since its hold repair takes only the
registers that the patch changes. Slew (316 pins), the routing findings (11)
and the LVS short (``VDD`` to ``net13558``) are the base's, at the centre
gap. ``make scan-shift-search-eco`` passes: 8 chains of 4,597 to 4,788
flops, 14,388 shifts each, no mismatch.
