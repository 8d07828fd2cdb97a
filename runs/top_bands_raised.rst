Top bands raised and first route
================================

The third run of the second pass (run record "Top clock tree and global
route, second pass") overflowed global route by 49,523, and its global-route
timing was wrecked by detours. These runs find the cause, raise the bands,
and take the top through detailed routing for the first time. Each variant
ran from the netlist of 087363b through floorplan, power grid, scan,
placement, the clock tree (``cts.tcl``) and global route with repair
(``groute_repair.tcl``) in a folder of its own, with the thread count pinned
(8 or 6). Timing is on placement or global-route parasitics with the macro's
typical-only view, so every figure up to the route is an estimate.

Cause
-----

A probe of the third run's global-route guides listed 1,009 nets with
horizontal segments over the lanes, where no layer has horizontal tracks.
Most were return-chain and repeater nets next to the south band's centre.
Cell area per 20 um of the south band showed why::

    S x 480 util 0.75 flop  278 hold  472 repeat  400
    S x 500 util 0.94 flop  325 hold  831 repeat  446

About 7,900 hold buffers stood in the bands, 5,100 of them on scan shift
paths, most put in by the second hold repair before global route at a
20 ps margin. Detailed placement packed them around the centre, and the
clock buffers of the return registers were displaced with them. At global
route the return registers' clock arrived at 1,142 ps at FF against about
500 ps for their neighbours, which gave the -338.5 ps hold miss.

Changes
-------

* The south band was raised from 56 to 80 rows (15.12 to 21.6 um).
* The hold repair before global route keeps the tree stage's 10 ps margin
  instead of 20 ps.
* With the south band clean, the overflow moved to the north band's centre
  (14,191, most of it on M6 at the band's lower edge over lanes 3 and 4),
  so the north band was raised from 80 to 96 rows (21.6 to 25.92 um).

========================== =========== =========== =========== ===========
figure                     third run   south 72    south 80    south 80,
                                                               north 96
========================== =========== =========== =========== ===========
strip (um)                 966 x 166   966 x 170   966 x 173   966 x 177
aspect                     5.82:1      5.67:1      5.60:1      5.46:1
placed setup (SS)          +0.3 ps     +0.2 ps     -24.8 ps    -3.2 ps
setup after the tree (SS)  -167.4 ps   -266.1 ps   -285.4 ps   -199.5 ps
hold after the tree (FF)   -48.5 ps    -53.6 ps    -58.4 ps    -46.0 ps
hold buffers at the tree   2,378       4,172       3,947       248
hold buffers before route  4,301       479         302         9
overflow                   49,523      25,392      14,191      140
of it on M6                26,264      14,073      8,416       36
setup at global route (SS) -1,208.6 ps -1,110.4 ps -1,046.0 ps -267.1 ps
hold at global route (FF)  -338.5 ps   -385.0 ps   -599.6 ps   -193.1 ps
========================== =========== =========== =========== ===========

With 96 and 80 rows the overflow fell to 140 and global routing took 8
minutes. The worst setup paths at global route are the prediction outputs,
whose registers stand in the south band and whose nets cross to the north
pins (-267.1 ps, a 585 ps stage behind one repeater), and the AXI4-Lite
inputs into the register file (-77.1 ps). The strip is now 5.46:1, short of
the 5.5 to 6.5 that the floorplan check holds for the specification's 6:1.

Scan shift simulation
---------------------

The shift simulation that failed on the third run's tree database was a
race of the zero-delay cell models: a flop behind more tree buffers or a
clock gate took its neighbour's new value in the same edge. Each scan flop's
output now reaches its net 50 ps after the edge in the simulation copy. The
third run's tree database then passes (8 chains, 13,998 shifts, 0
mismatches), as do the lane's routed database and the three bad inputs of
the lane's check.

First route
-----------

The placement with 96 and 80 rows was routed by ``route.tcl`` (6 threads,
at most 24 iterations) in 46 minutes. The router's violations by
iteration were 18,463, 3,911, 2,884, 163 and 37, and 7 remained at the
end, all at the north ends of the centre gap where the lanes' M6 supply
pins meet the top's wiring. The final stage's own extraction read setup
-283.9 ps at SS and hold -212.3 ps at SS and -203.9 ps at FF.

The whole ``signoff run`` of that layout (``-D layout`` on its folder, 8
threads) was the top's first. Besides the timing it found two faults of the
flow:

* The written netlist could not be read: the return chains' gates and their
  output nets share names (``return_or_0_1``). The final stage now renames
  those nets before anything is written.
* ``equiv`` and ``rtl`` found 9 outputs and 19 registers whose logic had
  changed, and every gate-level bench run failed. The reorder of the scan
  chains by clock leaf in the tree stage had moved the pin that follows each
  run of flops to the run's new last flop. Where that pin was a repeater of
  the run's last flop's functional net (``wire22375`` behind
  ``u_prediction.pred_data[8]``), the repeater took another flop's output:
  ``pred_data[8]`` was then driven from ``u_prediction.u_rows.count[1]``.
  The scan shift simulation could not see this, since the chains stayed
  whole. The reorder now keeps each run's last flop last.

Its other findings on this layout, which the next run has to answer:

========================= ===================================================
item                      finding
========================= ===================================================
setup, func, SS           -262.3 ps, 1,045 of 15,063 endpoints
output setup, func, SS    -253.9 ps, ``pred_data`` from the south band
hold, both modes, FF      -203.9 ps, 710 endpoints, worst into the return
                          registers' scan inputs
slew                      358 pins over 320 ps at SS, worst 1.146 ns on a
                          repeater of the prediction outputs
port skew, clk            276.5 ps against 44.45 ps, 90 of 918 port registers
routing                   7 router markers, 3 supply shorts on M6 and V6 at
                          the centre gap
structure, crossings      unlisted reserved bits and reset crossings, listed
                          since in the configuration
========================= ===================================================

Second route and the top's sign-off
-----------------------------------

With the reorder fixed, ``make search-final`` (8 threads) took the same
placement through the tree, global route (overflow 144, 10 hold buffers in
the repair before it), detailed route (45 minutes, 4 router markers left)
and the final stage to GDS. Its tree database proved equivalent to the
synthesized netlist before the route was started. The whole ``signoff
run`` of this layout (10 threads, ``--record``) gave:

========================= ===================================================
item                      result
========================= ===================================================
equiv, gatesim            pass (every bench run on the routed netlist)
structure, crossings      pass with the reserved bits and reset crossings
                          listed; the raw AXI4-Lite reset into the register
                          file is listed as "other" and not verified
setup, func, SS           -296.7 ps, 1,319 of 15,063 endpoints, worst
                          ``recon_valid`` into the write buffer's clock gate
output setup, func, SS    -325.4 ps, ``pred_valid`` from the south band
hold, FF                  -218.1 ps, 927 endpoints, worst lane 2's
                          ``ret_pred_data`` into the return registers
slew                      293 pins over 320 ps at SS, worst 1.188 ns
port skew, clk            292.1 ps against 44.45 ps, 249 of 923 registers
lvs                       1 short of VSS to two signal nets
drc                       pass on the 350 windows drawn (38 minutes)
levels, record, goals     pass; figures written to ``runs/signoff.csv``
IR (power and ir again,   VDD 1.094%, VSS 17.215%: the 1,596 cells over 2.5%
bump points fixed)        all sit in the south band's top row, under the
                          lanes
========================= ===================================================

The project's checks on the same layout:

* ``make port-clock``: the return registers stand 98 to 206 ps after the
  lanes at SS, and the lanes' clock pins spread over 92.3 ps. Their clock
  leaves in the south band are long and slow, as the global route of the
  80-row run already showed (a 610 ps leaf buffer at global route).
* ``make flat-timing``: setup -371.6 ps and hold -229.0 ps at SS in the
  functional mode. ``sta`` then ended with a segmentation fault, so the
  check fails as a whole.
* ``make top-floorplan``: every target but the aspect ratio (5.46:1).
* ``make vt-mix``: SLVT 8.3% of the top's cells and 6.7% of the lane's.
* ``make scan-shift-top``: 8 chains of 4,596 to 4,692 flops through the
  lanes, 14,100 shifts, 0 mismatches.
* ``make ir-sum``: VDD 0.423% + 1.094% = 1.517%, VSS 0.417% + 17.215% =
  17.632%, against 3% per rail.

The first whole run stopped at its IR check: the feed points of the outer
bump rows lay beyond the ends of the M9 straps. The power grid stage now
drops those points, its database is unchanged, and ``power`` and ``ir``
were run again on their own.

RTL freeze
----------

RTL freeze is declared at the RTL of 087363b. Nothing in these runs called
for an RTL change: the routed top proves equivalent to it, and every bench
run passes on the routed netlist. The outlines are stated in the plan.

Next
----

* Rebuild the clock of the south band's registers: the return and
  prediction registers are clocked about 200 ps late through long leaves,
  which gives the hold misses at the return registers and much of the port
  skew.
* Strap the south band's top row to VSS: its rail is fed only along the row.
* Place the prediction output registers near the north pins, or give their
  crossing a repeater chain on M7, so that the output budget holds.
* A timing ECO on the routed top (repair on extracted parasitics, then an
  incremental route) was written but not yet run to its end.
* Gaps of 5.56 um give 5.51:1. That floorplan reached global route with an
  overflow of 120 (setup -372.6 ps and hold -58.7 ps there) and was not
  routed.
