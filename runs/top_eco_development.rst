Top ECO, development run
========================

The top's ECO stage (``make search-eco``) patches the routed base top with
the top patch of the ECO revision (interface specification, "ECO
revision"). While the base top of the current RTL was being routed again,
the stage was developed and run on the routed top of 77687a2 (5.46:1, the
layout of the run record "Top bands raised and first route"). That RTL
predates the write-port registers, and the top patch in ``eco/`` does not
apply to it, so the patched tree of this run was built by hand in
``build/eco/tree`` from ``git archive 77687a2 rtl model tb tests`` with the
bench patches, the lane patch and ``tests/cases/eco_stale_top.patch``, the
top patch as it was made for that RTL. The routed database, its parasitics
and its synthesis were copied into ``build/ibc_search``, and the ECO lane's
database and GDS from the run of the record "Lane flip-rate ECO" into
``build/ibc_lane_eco``. The run was::

    make -o eco-tree -o lane-eco search-eco ECO_SEARCH_BASE=build/ibc_search/6_final.odb ECO_SEARCH_THREADS=4

where ``-o`` keeps make from building the tree and the ECO lane again, and
``ECO_SEARCH_BASE`` lets the copied database stand in for the base top's
final stamp. Every figure below is of this development run on the 5.46:1
top of 77687a2, not of the layout that will be signed off. Every timing
figure rests on the macro's typical-only view and is an estimate.

Stage
-----

``make lane-eco-views`` writes the ECO lane's timing views and abstract as
the base lane's views are written, and ``make search-eco-synth``
synthesises the patched top RTL with the top's own settings and the ECO
lane's views into ``build/eco/ibc_search/1_synth.v`` (23,535 cells). The
stage then runs in ``build/ibc_search_eco``:

1. ``flow/ibc_search/eco_patch.py`` takes from the ECO netlist the fan-in
   cones of the registers whose next state the patch changes (the 48
   ``record_slot_valid`` registers and bits 1, 8 and 9 of ``s_axi_rdata``,
   named in ``ECO_SEARCH_CHANGED``) and of the registers that the base
   lacks. A cone ends at registers, lanes and input ports, and at any gate
   of the base synthesis that the routed top still holds and that ABC's
   ``cec`` proves equal to the patch's net, with the registers and ports as
   inputs. Candidates for the proof are found by simulation over 4,096
   random patterns.
2. ``flow/ibc_search/eco.tcl`` reads the base database with its own SPEF,
   removes the fill, adds the patch cells and the new registers, moves the
   targets' data pins to the patch, removes the gates of the old cones that
   drive nothing, places the patch beside its pins with every other cell
   locked, repairs slew, setup and hold on placement parasitics with every
   cell and net outside the patch marked dont_touch, and routes globally
   with the top's layer settings. It counts the instances added or moved
   against 2% of the base's instances and stops above it.
3. ``route.tcl`` and ``finish.tcl`` of the top run on the patched database
   as the base stage runs them, with the ECO lane's views.
4. ``flow/ibc_search/frozen.tcl`` lists the lane places, the pin shapes, the
   clock tree cells (every cell between the clock ports and the register
   and lane pins) and the supply shapes of the base and of the ECO, and the
   two lists must be equal.
5. The GDS is streamed with the ECO lane's GDS.

New registers are scan flip-flops of their neighbour's cell. Each takes the
neighbour's clock leaf and scan enable and enters its scan chain right ahead
of it:

=========================================== =========================================
new register                                neighbour (``ECO_SEARCH_NEIGHBOURS``)
=========================================== =========================================
``u_registers.exclude_current`` (axi_clk)   ``u_registers.enable``
``u_candidate.word_exclude``                ``u_candidate.word_lambda[0]``
``u_candidate.block_exclude``               ``u_candidate.block_geometry[10]``
``u_candidate.reject_current``              ``u_candidate.checked_index[0]``
=========================================== =========================================

::

    eco_patch: 51 changed and 4 new registers (...), 55 targets, 120 cells, 159 leaves (136 of them base gates proved equal in 601 proofs)
    eco: 124 cells added, 101 removed
    eco: 194 added, 0 moved, 0 resized, 101 removed; added or moved 194 of 204893 instances (0.09%), 194 of 41722 logic instances (0.46%)

What was tried first
--------------------

The first form of the patch copied each cone whole back to registers and
ports, as the lane's stage does. That gave 2,532 cells in the candidate
unit and the register file (1,856 old gates removed), and the global route
of the patched top overflowed by 125,912 against the base's 144, with
setup at -3,417.2 ps on its parasitics. The stage was stopped there. A
structural match of the two syntheses cut the patch only to 1,974 cells,
because ABC had folded the new rejection into the map lookup. A match by
random simulation alone cut it to 27 cells, but took the new next state of
every ``record_slot_valid`` register for its old one: random patterns
almost never pass the map lookup, so the rejection never showed. The proof
refuses such a match (``make search-eco-patch-bad`` shows it on a netlist
made for the purpose), which gave the 120 cells above.

Timing was first repaired inside an incremental global route, as in the
lane's stage. Each repeater sent its nets back to the router, and
``repair_design`` had not finished its first net after 10 minutes, so the
repair now runs on placement parasitics ahead of one global route, as the
top's own route stage does. Hold repair then stopped on a base register's
output net (``[ERROR RSZ-3009] insert_buffer failed``), because it buffers
the endpoint's own net and that net was dont_touch. In the run recorded
below it saw only the patch's endpoints (the data pins of its registers and
the scan inputs of the new registers and their neighbours), with every other
hold check set false for the repair. After that run it was cut to the scan
inputs alone (see "Results").

Results
-------

The stage ran in 65 minutes on 4 threads with a peak of 13.1 GB: patch,
repair and global route 8 minutes, detailed route 55 minutes (51 minutes
in the router, 5 markers left), final stage, comparison and GDS 2 minutes.
The ECO lane's views took 57 s and the ECO top's synthesis 54 s.

::

    base, slow, setup wns -356.4 tns -88717.3, hold wns -212.7 tns -17290.6
    base, fast, setup wns -121.4 tns -467.8, hold wns -214.9 tns -52610.0
    eco: patch registers base, setup slow -62.8 ps, hold fast -17.5 ps
    eco: patch registers repaired, setup slow -225.3 ps, hold fast 15.0 ps
    route: 5 router markers
    final, slow, setup wns -275.2 tns -53398.6, hold wns -77.0 tns -7851.5
    final, fast, setup wns -88.5 tns -173.8, hold wns -79.5 tns -27558.5
    eco count: 194 added, 0 moved, 0 resized, 101 removed; added or moved 194 of 204893 instances (0.09%), limit 2%

The base figures are the base database on its own extracted parasitics, read
with the ECO lane's views, and the final ones the ECO on the parasitics that
its final stage extracted. Both are the flow's own timing in the functional
mode, not a ``signoff run``.

======================================== =============== ===============
figure (flow timing, extracted)          base            ECO
======================================== =============== ===============
setup WNS at SS                          -356.4 ps       -275.2 ps
setup TNS at SS                          -88.7 ns        -53.4 ns
hold WNS at SS                           -212.7 ps       -77.0 ps
hold WNS at FF                           -214.9 ps       -79.5 ps
setup into the patch's registers at SS   -62.8 ps        -273.0 ps
hold into the patch's registers at FF    -17.5 ps        +11.4 ps
global route overflow                    144             102
router markers                           4               5
instances added or moved                                 194 of 204,893
                                                         (0.09%)
======================================== =============== ===============

The whole top is routed again, so the ECO's figures differ from the base's
mostly through the new routes and not through the patch. The slack into the
patch's registers on the final parasitics was read by hand in a separate
``openroad`` session (the final database and SPEF, the patch's target
registers). Its worst setup paths end at the ``record_slot_valid``
registers, and the cause is the stage's hold repair: on the patch's data
pins it put a 234.5 ps hold buffer (``HB4xp67``) on a net of the patch
that lies on their worst setup path::

    u_candidate.u_map.check_units[7]$_DFF_P_/QN   (map lookup, base gates)
    eco_28874_/Y (OAI21x1)           41.1  1669.1
    hold30368/Y (HB4xp67)           234.5  1903.6
    eco_35701_/Y (NAND3x2)           51.9  1955.5
    record_slot_valid[1][4]/D               2079.1   slack -273.0

The hold repair now sees only the scan inputs of the new registers and
their neighbours, since the hold misses on the data pins are the base's own
(-17.5 ps at FF). The changed ``eco.tcl`` was run again on the same base through its global
route (``build/eco/holdfix``, 3 threads), but not routed::

    eco: 172 added, 0 moved, 0 resized, 101 removed; added or moved 172 of 204893 instances (0.08%), 172 of 41722 logic instances (0.41%)
    repaired, slow, setup wns -258.5 tns -36286.3, hold wns -88.7 tns -1070.6
    repaired, fast, setup wns -33.7 tns -103.7, hold wns -95.7 tns -17991.7
    eco: patch registers repaired, setup slow -105.0 ps, hold fast -70.0 ps

Setup into the patch's registers at global route is -105.0 ps against
-225.3 ps with the earlier repair, and hold at FF -70.0 ps against
+15.0 ps. The worst of that hold is ``s_axi_arvalid`` into
``s_axi_rdata[1]``, an input with no minimum delay. Neither form meets the
base's figures into these registers, and the routed figures above are those
of the earlier repair.

The stage's own comparison found the 8 lane places, 1,865 pin shapes, 784
clock tree cells and the supply shapes of the base unchanged (160,173 lines
each). ``make search-eco-frozen-bad`` detected a moved lane, a moved pin, a
moved clock buffer and a lost strap, and ``make search-eco-count-bad`` a
copy of the instance list with every fifth logic instance moved. The count
on the final database was run by hand with the stage's command after the
run, because it joined the stage while the route was running; it agrees
with the count inside the patch session.

``signoff run signoff/ibc_search_eco.toml --only equiv -j 3`` (own
``--out``) passed on the development netlist in 19 s: 335 of 335 outputs,
6,279 of 6,279 registers' next states, clocks and resets, and 2,544 of
2,544 lane inputs proved equal to the development tree's synthesis, with
``scan_en`` held at 0. ``--only rtl,frozen`` passed frozen (pins, pin order,
outline and ports equal the base's, with the figures 194 cells added, 101
removed, 0 resized, 0 moved and 37,942 nets rerouted) and failed rtl, which
could not run: the configuration's design lists the RTL of the current tree
(``ibc_write_buffer.sv`` among it), and the development tree of 77687a2
lacks that file. The rtl check was therefore not made on this run.

The scan shift simulation passed through all 8 chains of the ECO top, each
through four ECO lanes (4,597 to 4,726 flops, 14,202 shifts each, 0
mismatches, 6,279 of 6,279 top scan flops chained), in 66 minutes. To
finish in time it was started by hand with the command of ``make
scan-shift-search-eco`` on the routed database ``8_route.odb`` while the
final stage ran, rather than on ``6_final.odb``; the final stage adds no
cell and only renames nets named after cells.

::

    chain 0: 4716 flops, inversion 0, 14202 shifts, 0 mismatches, first after shift -1, unknown until its last flop was loaded
    SCAN SHIFT PASS
    scan shift: ibc_search, 8 chains, passed

Open points
-----------

- Every signal and clock net is routed again, so the ECO is not a
  metal-only change and the base's wiring is not kept. In a trial on the base
  top with the wires of 109 nets removed, the router's first pass reached
  10% in 99 s on 3 threads, about the pace of the base's full route (41 s
  on 8 threads), so it takes every net again whatever is kept; and the lane's ECO route stopped on base wires beside a
  new cell, so the stage removes them all. The global route is not
  incremental either: the repair runs on placement parasitics ahead of one
  global route of the whole top.
- The router left 5 markers against the base's 4: shorts of
  ``lane_scan_out[0]`` and ``lane_scan_out[16]`` with VSS on M6 at the
  edges of lanes 1 and 4, and one M3 spacing marker beside lane 3.
- Setup into the patch's registers is worse than in the base: -273.0 ps
  routed with the hold buffer in the path, and -105.0 ps at global route
  without it, against -62.8 ps. The map lookup already missed, and the
  rejection adds gates behind it. Every other cell and net is dont_touch
  during the repair, so the repair can only work inside the patch.
- With hold repair on the scan inputs alone, hold into the patch's data pins
  at FF is -70.0 ps at global route against the base's -17.5 ps. The
  committed stage has been run through global route in this form, not
  routed.
- Base gates are taken into the patch only where ABC proves them equal with
  the registers as cut points. The stage runs no proof of the whole ECO
  netlist itself; ``signoff`` equiv does that.
- ``ECO_SEARCH_CHANGED`` and ``ECO_SEARCH_NEIGHBOURS`` are written by hand
  for the top patch. Their register names are the same in the current RTL,
  but the stage has not run on a routed top of the current RTL, which did
  not exist in this build.
- The clock tree is compared by its cells, their masters and places. Its
  wiring is routed again and is not compared, and the ``[frozen]`` table
  leaves the clock tree out because the new registers are new sinks.
- The hold repair's list of other endpoints includes the lanes' clock pins,
  which OpenSTA reports as no endpoint (8 warnings of STA-1551).
- The instance count on the final database joined the stage after this run
  began, so the run's stamp does not match the committed stage, and
  ``make search-eco`` would run the stage again in this build.
- The whole ``signoff run signoff/ibc_search_eco.toml``, ``make handoff``
  of the ECO top and ``make signoff`` were not run.
