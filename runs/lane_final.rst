Lane to GDS, first pass
=======================

The lane was taken from placement through the clock tree, global and
detailed routing, fill and GDS by the lane flow at commit 7a0a1d8, on a
snapshot of the RTL at 898a1e6 (8 threads from the clock tree on). The
figures below are the flow's own final reports, with both corners loaded in
one session and parasitics extracted with the platform's rules. No
``signoff run`` was made on this database, so none of them is a sign-off
figure, and all rest on the macro's typical-only view.

=============================== =======================================================
figure                          value
=============================== =======================================================
setup WNS                       +6.1 ps (``read_start[4]`` to ``u_gather.reference[66]``)
hold WNS                        +6.7 ps (into a macro's ``wd_in``)
final cost register             +179.6 ps against its bound 90 ps inside the period
router violations               0 (``[INFO DRT-0199] Number of violations = 0.``)
antenna                         0 net and 0 pin violations
maximum slew                    42 pins over the 320 ps limit, by up to 20.6 ps
utilization, routed             47.0% (cells 3846.3, taps 50.4, macros 2889.2 um2)
=============================== =======================================================

The routed utilization is one point over the 46% target. The outline was
derived with 8% growth from the scan netlist to routing, and the clock tree
and the hold buffers on the macro inputs and the scan paths added more. The
next outline will take the measured growth.

The slew misses lie on one net's loads (``_30960_`` and its neighbours) and
are for the electrical repair after routing.

Not run: the whole sign-off (timing per corner, DRC and LVS decks, IR drop,
equivalence, gate simulation), and the top's use of this lane's views.
