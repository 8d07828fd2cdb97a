Lane clock tree and routing
===========================

The placed lane was taken to GDS with
``make lane-place-ci lane-views lane-utilisation lane-picture LANE_RTL_DIR=<snapshot>/rtl``
on a snapshot of the committed RTL (5146364, whose lane files equal those of
7a0a1d8). The clock tree, global route and
detailed route ran with 8 threads, the earlier stages with 4. Each stage is a
script of its own in the lane flow and saves a database: ``6_cts``,
``7_groute``, ``8_route`` and ``6_final``, from which the GDS, the DEF, the
netlist, the parasitics and the timing views are written.

Timing in the flow loads the slow and the fast corner together (SS and FF
Liberty, the macro's typical view in both), with the functional constraints
and scan_en freed for repair as at placement. The final figures come from
parasitics extracted with the platform's rules. Sign-off times each corner in
a session of its own, and its figures are in the sign-off section below.

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` with the clock wires estimated
on M5 (``set_wire_rc -clock -layer M5``). The eight macros' clock pins are
taken off the clock net before the build. Each then gets a buffer of its own
beside its pin, fed from the net that feeds the nearest leaf buffer of the
ungated tree. In a first run they hung on the nearest leaf net itself, up to
55 um from its driver, and were clocked 40 to 90 ps after the registers
(slow corner, 358 to 427 ps against 320 to 360 ps). With their own buffers
they arrive at 358 to 376 ps.

The tree builder's dummy loads stop it with ``CTS-0118`` when both corners
are loaded, so it runs with ``-dont_use_dummy_load``. After the tree, the SDC
is read again with ``::clock_tree_built`` set, so that the port budgets take
their reference register from the tree.

Hold is repaired with the kit's ``HB*xp67`` delay cells, which the flow's
``*xp*`` pattern had barred. In a trial with the stock ``BUFx2`` the tree stage
took 4128 buffers, mostly in series, on 939 QN to SI inputs of the chains,
396 macro inputs (50 ps of hold, 10% derate) and the rest on short data paths.
In the final run the tree stage inserted 1683 delay cells and global routing
122 more.

Results
-------

The tool's own lines, in ps, at each stage (both corners loaded):

======================= ========== ========== ========== ==========
stage                   setup slow hold slow  setup fast hold fast
======================= ========== ========== ========== ==========
tree, before repair     +4.3       -79.8      +220.4     -56.1
tree, repaired          +22.9      +22.0      +219.7     +4.4
global route            -7.5       +22.0      +218.7     +4.7
global route, repaired  +0.4       +38.9      +218.7     +19.6
final, extracted        +6.1       +36.1      +223.3     +6.7
======================= ========== ========== ========== ==========

No stage has a negative TNS after repair. Hold at the fast corner is repaired
to 20 ps at global route, because extraction read the macro inputs about
9 ps worse than the routing estimate (1.0 ps in the run before this margin).

Global route has no overflow, with 26.2% of M2, 33.4% of M3, 11.0% of M4,
8.0% of M5 and 0.03% of M6 in use::

    M2              298016         78103           26.21%             0 /  0 /  0
    M3              402116        134278           33.39%             0 /  0 /  0
    Total          1569769        272800           17.38%             0 /  0 /  0

Detailed routing ended with no marker after 13 min 20 s (8 threads), with
159,381 um of wire and 247,815 vias, and ``check_antennas`` found nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The first routed run kept six M4 spacing markers, each where a wire met a pin
at the edge of a macro that abutted the next macro of its column. The banks
now stand 2.16 um apart, and the markers are gone.

The flow's electrical report lists 42 input pins over the 320 ps slew limit
by up to 20.6 ps (``_30960_/A``, 340.6 ps) at the slow corner, which
``repair_design`` at global route did not remove.

Utilisation of the routed lane (standard cells and taps, without fill and
decaps, plus macros, over the core) is 47.0%::

    utilisation 47.0%: cells 3846.3, taps 50.4, macros 2889.2 um2 over 112.806 x 127.980 um of core
    core for 46% at 127.98 um high: 115.290 um wide (2135 sites)

That is one point over the 46% target. Cell area grew 14.6% from the placed
lane (3355.5 um2) to routing, against the 8% that the outline assumed, mostly
from hold cells. A core 115.29 um wide at the same height gives 46%, from
the same sum over the target.

``lane_route.png`` shows the routed lane drawn by ``make lane-picture`` (M2
red, M3 green, M4 blue, M5 yellow, M6 magenta). The macro columns stand at
both edges with the M5 and M6 straps over them, and the M2 and M3 routing is
densest in the centre, where the gather and the SATD tree sit.


Worst paths and the final cost add
----------------------------------

The worst setup path at the slow corner after extraction is the gather's
select again, ``read_start[4]`` to ``u_gather.reference[66]``, at +6.1 ps. The
final cost register ``u_cost.cost_field[11]`` keeps 179.6 ps at the slow
corner, above the 90 ps that the flow holds it to.


Sign-off
--------

``signoff run signoff/ibc_lane.toml -j 8`` on this layout ended SIGNOFF FAIL.
Every check that runs on the layout passed on its own items except those
below. The rows for ``ibc_lane`` in the pending list fail each check that now
passes with "nothing fails under the pending row", and are left to that
list's owner.

=================== ================================================================
check               result
=================== ================================================================
slack               setup +6.1 ps (SS), +194.1 (TT), +224.2 (FF); hold +36.1 (SS),
                    +24.9 (TT), +6.7 (FF); scan_shift setup +3602 ps (SS), hold as func
clocks              passes; skew 42.2 ps, latency 275 ps, clock slew 55.1 ps, port skew 23.0 ps
routing, drc, lvs   pass; 0 router markers, 0 DRC markers (10,196 stock markers)
equiv, rtl, power   pass; 39.4 mW on the workload (macros 25.5 mW)
electrical          fails: 22 (TT) to 42 (FF) input pins over the 320 ps slew limit,
                    worst ``_30960_/A`` at 340.6 ps (FF)
ir                  fails: VDD drops 0.526% (3.68 mV) at ``clkbuf_macro_31900``
                    (19.9, 38.9 um), over the lane's 0.5%
structure           fails: ``ret_cost[0]``, ``[21]``, ``[23]`` and ``[44]`` are constant
gatesim             fails on the synthesised and on the final netlist alike, with
                    the candidate unit's assertion (``ibc_candidate.sv`` line 284)
                    from the seed2 and all-ones starts
record              no row for ``ibc_lane`` in the sign-off record yet
=================== ================================================================

The slew misses and the drop are the lane flow's to close. The constant cost
bits come from the RTL and the gatesim failure from the top's candidate unit,
which the lane's own netlists share.

A run on the first routed layout had also shown 15 registers whose next state
differed from the synthesised netlist, which made the workload fail on the
final netlist in the power check. Placement repair had changed 35 registers
by pin swapping, and every setup repair now runs with ``-skip_pin_swap``. The
same run flagged the scan_out ports, driven straight by a flop and by the
RTL's leftover tie net, which placement now removes and replaces with a
buffer.
