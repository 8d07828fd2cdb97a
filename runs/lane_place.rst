Lane placement
==============

The lane was run through global placement with
``make -f flow/lane.mk LANE_RTL_DIR=<snapshot>/rtl lane-place-ci lane-image``, 4
threads, on a snapshot of the committed RTL. The stages are the flow's own:
floorplan with macros, pins and taps, power grid, scan swap, then global
placement, chain stitching, repair and legalisation. Timing is read at the slow
corner (SS Liberty, the macro's typical view), with ideal clocks, 5% derates,
10% on the macros and 27 ps of setup uncertainty, in the functional mode.
Hold, the fast corner and the scan_shift mode were not timed at this stage.

Runs
----

Each run changed one thing after reading the one before. "Routed" is a global
route of ``5_place.odb`` on M2 to M6 in a separate session (layer adjustment
0.25, parasitics from the routes), which is not part of the flow.

=== ======= ================================================ ======== ======== ======== =====
run RTL     change                                           WNS      WNS      final    util
                                                             placed   routed   cost add
=== ======= ================================================ ======== ======== ======== =====
1   99a1a1a first run, core 117.45 um wide                   -0.2 ps  (none)   (none)   42.4%
2   99a1a1a core 112.806 um wide (outline record)            +0.3 ps  -45.7 ps (none)   44.1%
3   99a1a1a setup repaired to 50 ps of margin                +41.4 ps -5.3 ps  +43 ps   44.1%
4   99a1a1a scan_en buffered, 90 ps bound on the final add   +43.8 ps +6.1 ps  +131 ps  44.7%
5   2918e7f same flow as run 4                               +38.7 ps -3.6 ps  +129 ps  43.2%
=== ======= ================================================ ======== ======== ======== =====

Run 1 placed the lane at 42.4%, below the window that leads to 46% after
routing, and the outline was narrowed (see the lane synthesis record).

Run 2 met the period on the placement estimate, but the global route read the
worst gather path 46 ps slower, since most wires lie on M2 and M3::

    M2              296788         77828           26.22%             0 /  0 /  0
    M3              401324        126250           31.46%             0 /  0 /  0
    worst slack max -45.7

Setup repair at placement now keeps 50 ps of margin, which cost no measurable
area (run 3).

The global router also warned ``Net scan_en has a large fanout of 3974
terminals``. Both sign-off modes hold scan_en constant, so repair had left it
unbuffered and the QN to SI shift paths untimed. Placement now frees it for
repair and puts the functional constraints back for its reports. The final
cost add had 43 ps, where the plan keeps 90 ps for a later term in that adder,
and its register is now repaired against a bound 90 ps inside the period
(run 4).

Run 5, on the RTL with the gather beside the bank select, is the current
state. Its tool lines::

    [INFO GPL-1002] Placed Cell Area             3539.7499
    scan: chain 0 holds 961 flops in 5 bands
    scan: chain 3 holds 958 flops in 13 bands
    final |  0 |  74 |  12 |  0 |  10 | +0.0% |  50.324 |  0.0 |  0.0 |  0 | u_satd.total\[19\]$_DFFE_PP_/D
    max displacement            5.5 u
    worst slack max 38.7
    tns max 0.0
    pass utilisation: 43.2% (placed window 43 to 45%, routed target 46%), cells 3294.4, taps 50.7, macros 2889.2 um2 over 14436.9 um2 of core
    pass vt_mix: LVT 4879, RVT 16031, SLVT 1588 of 22498 cells, SLVT 7.1% (at most 28%)
    pass scan_chains: 4 chains of 961 961 961 958 flops, 3841 of 3841 scan flops chained

Its global route has no overflow, with 24% of M2, 31% of M3, 10% of M4, 7% of
M5 and 0.2% of M6 in use and 183,840 um of wire. The whole CI target took
4 min 41 s (synthesis 55 s, placement 82 s).

The picture ``lane_place.png`` (drawn by ``make lane-image``) shows the two
macro columns (green, pin edges white) with their soft bands (blue), the
broadcast registers (orange) along the north edge and above the columns, the
gather muxes in a band level with the upper macros, and the SATD tree filling
the centre down to the return registers at the south edge.

Worst paths
-----------

After global routing of run 5, every path that misses or nearly misses sits in
the RTL, with fanout or logic depth that the flow can't remove.

================================== ============================ ====== ======== =====================================
start                              end                          levels slack    delays
================================== ============================ ====== ======== =====================================
``read_start[3]``                  ``u_gather.reference[128]``  2 + 12 -3.6 ps  clock to Q 77, select fanout 214
                                                                                (512 mux selects, two buffer levels),
                                                                                rotate, mirror and select 546 ps
``u_satd.vertical_magnitude[166]`` ``u_satd.column_sum[189]``   19     +11.0 ps clock to Q 78, adder chain 750 ps
``u_cost.pass_context[3]``         ``u_cost.rate_cost[14]``     16     +37.2 ps clock to Q 103, 10 x 6 multiply 693 ps
================================== ============================ ====== ======== =====================================

Sign-off, early
---------------

``signoff run --early`` on run 4's ``5_place.odb`` gave SIGNOFF PARTIAL, with
lock, placement (taps), exceptions, constrained and sdc passing in both modes.
It used a copy of ``signoff/ibc_lane.toml`` in the build folder, because the
committed configuration has no design description and no port entries yet. The
copy named these ports:

================================================= ========== ========== =======================
ports                                             input      output     driver, load
================================================= ========== ========== =======================
``bc_*``, ``rst_n``, ``lane_id*``, ``scan_en``    0 to 34%              BUFx2_ASAP7_75t_R, 5 fF
``ret_*``                                                    0 to 62%   BUFx2_ASAP7_75t_R, 5 fF
``scan_in*``                                      0 to 50%              BUFx2_ASAP7_75t_R, 5 fF
``scan_out*``                                                0 to 50%   BUFx2_ASAP7_75t_R, 5 fF
``clk``                                                                 BUFx2_ASAP7_75t_R
================================================= ========== ========== =======================
