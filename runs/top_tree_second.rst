Top clock tree and global route, second pass
============================================

The top was synthesized again at 087363b after two netlist faults were fixed, placed
with the scripts of run 12, and taken through the clock tree and the global
route with repair (``flow/ibc_search/cts.tcl`` and ``groute_repair.tcl``,
5 threads each) in a folder of its own. A second copy placed at a target
density of 0.35 was stopped after its tree. All figures are the stage logs'
own, on placement or global-route parasitics, with the macro's typical-only
view, so they are estimates.

Netlist faults
--------------

Synthesis had merged the eight tap registers of ``bc_cmd`` and
``bc_setup_valid`` into those of lane 0, so one flop drove every lane across
the strip. The tap's reset register block now carries ``keep``, and the
netlist holds eight of each (top cells 23,426, against 23,444).

The top's ``scan_out`` ports kept the RTL's tie buffer on the port's own net
after stitching, so the written netlist drove each port twice. The stitch
now reuses that buffer as the chain's port buffer, as the lane's does. The
placed top has one driver on each ``scan_out``.

Clock tree
----------

The tree is now built with ``-balance_levels``, and the clock may use M4 as
well as M5 to M7. After the tree stage the gated branches stand within the
spread of the free registers (log of a probe on the tree's database, SS)::

    free                         n=2157 slow mean 957 min 893 max 1032
    u_broadcast.g_tap[0] command n= 266 slow mean 890
    u_prediction output          n= 256 slow mean 946
    u_sequencer write buffer     n= 266 slow mean 944

In the first pass the top's registers spread from about 900 to 1230 ps.
Hold before repair was still -199.6 ps at SS on 3,803 endpoints, and hold
repair inserted 5,231 buffers. Most of those endpoints are scan shift paths:
the chains are stitched by location at placement, so neighbours in a chain
hang on different leaves of the tree, and a shift path with no logic misses
hold by the skew between two leaves.

Global route
------------

========================== ================ ================
figure                     first pass       second pass
========================== ================ ================
setup at the tree (SS)     -251.0 ps        -167.5 ps
hold at the tree (FF)      -77.2 ps         -48.5 ps
hold buffers at the tree   30               5,231
overflow                   18,817           108,483
of it on M6                11,927           43,980
setup at global route (SS) -978.3 ps        -1,320.0 ps
hold at global route (FF)  -268.5 ps        -261.6 ps
========================== ================ ================

The hold buffers crowd the bands, and the overflow rose almost sixfold. The
congestion picture (``runs/top_tree_second_congestion.png``) shows it, as in
the first pass, over lane 4 only, east of the centre gap, from the south
band's centre up to the north band: the crossings of write data and
prediction rows all take the east side, and lane 3's side stays almost
empty. The worst setup paths at global route are those crossings and the
return chain from lane 7, lengthened by detours.

The placement at density 0.35 met setup only to -139.8 ps at placement and
took 348 hold buffers at the tree but 8,319 at the repair before global
route, so it was stopped there.

Scan chains in the order of the clock leaves
--------------------------------------------

A third run on the same placement put each run of directly joined scan
flops in the order of their clock leaves after the tree, before repair (the
tree stage's log: ``cts: 54 runs of scan flops put in the order of 1199
clock leaves``). Buffered links, lanes and ports stay where they were, so
every chain keeps its flops, its ends and its single change of clock.

========================== ================ ================
figure                     second pass      third run
========================== ================ ================
hold endpoints at the tree 3,803            1,821
hold TNS at the tree (SS)  -147.9 ns        -67.0 ns
hold buffers at the tree   5,231            2,378
hold buffers before route  1                4,301
overflow                   108,483          49,523
of it on M6                43,980           26,264
setup at global route (SS) -1,320.0 ps      -1,208.6 ps
hold at global route (FF)  -261.6 ps        -338.5 ps
========================== ================ ================

The repair before global route now estimates the clock wires on M5 as the
tree stage does, and with its 20 ps margin it added 4,301 hold buffers,
where the second pass, on the platform's clock estimate, added one. Hold at
global route is still far off, so the estimate on placement parasitics does
not predict the routed clock. The overflow halved but stays over lane 4
(``runs/top_tree_third_congestion.png``), most of it horizontal above the
south band's centre, where the crossing nets leave the band and find no
horizontal tracks over the lane.

``make scan-shift-top`` passes on the placed top (8 chains, 13,998 shifts,
0 mismatches), but fails on the third run's tree database::

    chain 1: 4657 flops, inversion 1, 13998 shifts, 4675 mismatches, first after shift 4657,  known before its last flop was loaded
    chain 7: 4632 flops, inversion 0, 13998 shifts, 65 mismatches, first after shift 4639,  known before its last flop was loaded

Chains 0, 4, 5 and 6 pass, and chains 2 and 3 fail like chain 1. The
output is known before the chain is filled, so a value passes more than one
flop in a shift. Whether the reorder joins the chain wrongly or the
zero-delay simulation races through the built tree was not found, so the
reorder stays under suspicion until a tree database without it has been
simulated.

The free registers' clocks still spread from 893 to 1032 ps at SS, so a
shift path between two leaves can miss hold by up to about 140 ps.

Next
----

Place the write buffer, the prediction output registers and their
counterparts in the north band bit by bit under the columns that the
crossings take, spread over lanes 3 and 4, so that every crossing runs
straight on M7 and needs no horizontal track over a lane. Build a tree with
less skew between the free leaves, and repair hold on the routed clock
rather than on the placement estimate. None of these was tried.

Not run
-------

Detailed routing, fill, the final database, GDS, the top's whole
``signoff run``, flat timing, the lane port-clock check, the IR sum and the
top's scan shift simulation on the restitched chains.
