Top clock tree and global route, first pass
===========================================

The placed top of run 12 (run record "Top bands, return chains and
crossings", RTL cc7e900, the lane's views from its second pass) was taken
through the clock tree and global route with repair by ``make -f
flow/search_route.mk search-final`` (8 threads), in two folders:
build/ibc_search with the scripts of ff8f3bb, and a second copy of the
placed database with the scripts of 89d5449, whose global route opens M7
over the lanes. Both stopped in the repair after global route, and neither
reached detailed routing. All figures are the stage logs' own, on placement
or global-route parasitics, with the macro's typical-only view, so they are
estimates.

Clock tree
----------

The tree is built on M5 and above with BUFx12 buffers, after which the
stage moves the lanes' clock pins and the ``axi_clk`` tree against the core
tree. The lines of the second run::

    tree slow: top registers 1040.5 ps, lane insertion 252.4 ps, lane registers against top: -70.9 -101.1 -73.3 -39.5 -63.5 -47.9 -51.9 -61.2
    balanced slow: crossing registers at 1180.4 ps on clk and 1224.8 ps on axi_clk
    cts slow: top registers 973.3 ps, lane insertion 252.4 ps, lane registers against top: 30.2 24.1 29.9 39.6 28.5 18.4 27.6 26.4
    cts fast: top registers 532.5 ps, lane insertion 124.5 ps, lane registers against top: 16.4 12.2 2.3 -0.1 -1.1 3.1 2.5 12.1
    tree, slow, setup wns -342.7 tns -18057.7, hold wns -273.8 tns -210500.0
    cts, slow, setup wns -251.0 tns -55089.2, hold wns -107.2 tns -3419.0
    cts, fast, setup wns 25.2 tns 0.0, hold wns -77.2 tns -23091.0

The lanes' registers end within 40 ps of the top's at both corners, and the
crossing registers of the two clocks within 45 ps. The top's registers,
though, are clocked about 1.0 ns after the clock port at SS. The tree
counts one net behind every clock gate of the RTL, and each gate's branch
adds its own levels after the gate, which the tree builder does not balance
against the free branches (``signoff help closing``, clock gates). The
report of the first run shows 425 ps of setup skew between the prediction
output register and its clock gate. Setup and hold after the tree's repair
are still 251 ps and 107 ps short at SS.

Global route
------------

================================== =========== ============ ===========
run                                overflow    setup (SS)   hold (FF)
================================== =========== ============ ===========
scripts of ff8f3bb, M2 to M7       56,611      -896.3 ps    -228.6 ps
scripts of 89d5449, M8 at zero     18,817      -978.3 ps    -268.5 ps
================================== =========== ============ ===========

The first run routed signals on M2 to M7 only, so FastRoute took M7 over
the lanes as blocked and pushed the crossings into the gaps, as run 9 of
the placement record had shown. With M8 at zero capacity the overflow fell
to 18,817, against 2,860 for the same placement before the tree. The
clock buffers and repair cells that the tree stage adds in the bands take
the difference.

In both runs ``repair_design -slew_margin 20 -cap_margin 20`` then made no
progress. Its table stayed at its first line for over 60 minutes in the
first run and over 20 in the second::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     47848

The second run was stopped there. The first was left running.

Not run
-------

Setup repair and hold repair after global route, detailed routing, fill,
the final database, GDS, parasitics, the top's whole ``signoff run``, flat
timing, the lane port-clock check and the IR sum. The cause of the stalled
repair was not found. The next pass should start from a tree whose gated
branches are balanced (the clock-gate note of ``signoff help closing``
gives the trunk and ``-clk_nets`` approach), since a 1.0 ns tree leaves
every path that meets a lane's or a port's budget with about a nanosecond of
skew to absorb.
