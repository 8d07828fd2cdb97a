Top floorplan and power grid
============================

The strip was built with ``make -f flow/search.mk search-floorplan search-pdn``
(4 threads) on the stand-in lane abstract described in the top synthesis
record. The floorplan finds the lanes by the tie cells on their ``lane_id``
pins and the tap registers by tracing back from each lane's ``bc_*`` pins, so
it holds no instance names.

Strip
-----

The lane outline is the lane flow's, 113.346 x 128.52 um (its synthesis
record). The stand-in abstract was given that outline.

===================== ===================== ======================================================
quantity              value                 derivation
===================== ===================== ======================================================
lane pitch            117.504 um            lane width plus a 4 um gap, rounded up to 0.432 um
gap between lanes     4.158 um              pitch minus lane width (limit 12 um)
band height           12.15 um              45 rows of 0.27 um
lane bottom           12.48 um              south band top (12.42 um) rounded up to 0.192 um
north band bottom     141.21 um             lane top (141.0 um) rounded up to the row grid
strip                 938.304 x 153.63 um   8 lanes, 7 gaps, 1.08 um at each end, and one free
                                            row height at the north and south edges
aspect ratio          6.11:1
===================== ===================== ======================================================

The 0.432 um grid is the least common multiple of the site width and the M4
and M5 pitches, so every lane's pins fall on the top's tracks. The free row
height at the north and south edges keeps the outer M1 rails and their vias
inside the die. A first try without it lost the bottom rail's vias::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (918.3000 um, 0.0010 um) for VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

Rows exist only in the two bands. The tap cells were first inserted with the
flow's default halo, which cut 14 of the 90 band rows short next to the lanes.
They are now inserted with no halo, and all 90 rows stay whole::

    [INFO ODB-0303] The initial 90 rows (1563840 sites) were cut with 8 shapes for a total of 90 rows (1563840 sites).

Fences
------

The 304 tap registers of every lane, with the inverters behind their QN
outputs, are fenced to the lowest 12 rows of the north band across that lane.
The return network, the OR trees fed by the lanes' ``ret_*`` pins and the 346
return registers they end in, is fenced to the south band::

    floorplan: lane 0 fence holds 304 registers and 304 other cells
    floorplan: south fence holds 346 return registers and 605 other cells

Both fences are exclusive, so every other cell goes to the north band. They
serve global placement only and are removed before the first legalization
(see the top placement record).

Pins
----

======= ================================================ ==========================
edge    ports                                            span
======= ================================================ ==========================
north   ``cand_*``, ``orig_*``, ``res_*``, ``pred_*``    centred, 0.24 um a pin
south   ``recon_*``                                      centred, 0.24 um a pin
west    ``s_axi_*``, clocks, resets                      beside the north band
west    ``scan_*``                                       beside the south band
======= ================================================ ==========================

Pins are on M4 (west) and M5 (north and south), two tracks apart at least. They
are placed again from the cells' positions after the first global placement.

Power grid
----------

=========== ====================================================== =====================
layer       shapes                                                 joined to
=========== ====================================================== =====================
M1, M2      rails on every row                                     M5
M5          0.12 um straps, 5.4 um pitch, bands only               M2, M6
M6          0.288 um straps, 5.4 um pitch, bands only              M5, M7
M7          0.544 um straps, 5.4 um pitch, whole strip             M6 and the lanes' M6
M8          1.6 um straps, 8 um pitch, whole strip                 M7, M9
M9          1.6 um straps, 8 um pitch, VDD centred on multiples    M8, bumps
            of 8 um, VSS 4 um further
=========== ====================================================== =====================

pdngen cuts the M5 and M6 straps over the lanes, where the lanes' own grid
lies, and the lanes' M6 supply pins join the M7 straps above them. V6 arrays
use a cut pitch of 0.34 x 0.08 um and V8 arrays 0.114 um. ``check_power_grid``
reads every shape and every instance connected on both nets::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Bumps
-----

The plan gives about 2.4 W/mm2 over the strip, which is 346 mW on 0.1442 mm2,
or about 494 mA a rail at 0.7 V. The bumps of each rail stand 40 um apart in
x, in rows 38.4 um apart (two eighths of the strip's height), and the other
rail's rows are offset by 20 um in x and 19.2 um in y. Each rail then has 92
bumps, about 5.4 mA each, and one bump for every 1,536 um2.

Static drop scales with the current density and with the area served by one
bump. The sign-off tool's closing notes report 1.3% at 1.6 W/mm2, with each
rail's bumps 50 um apart and feed points on the straps under a 16 um pad. Scaled to this grid, the
top's drop comes to about 1.3% x (2.4 / 1.6) x (1,536 / 2,500) = 1.2%, half
of the 2.5% that the top may use. The pad is 16 um wide, and the M9 straps
are placed so that two straps of the pad's own rail run under every pad (a
third lies on the pad's edge and is not used). Each of them is fed at four
points 4 um apart along y.

pdn.tcl writes the feed points as signoff's ``power.sources`` into
``build/ibc_search/reports/bump_sources.toml``::

    pdn: 736 feed points on VDD
    pdn: 736 feed points on VSS

Not run
-------

The drop itself was not computed. The flow's own analysis needs M8 and M9
resistances (``set_layer_rc``) and current sources for the lanes, and
signoff's ir check needs the routed top and the lanes' power runs. The 1.2%
above is a scaled estimate, not a measurement.

Floorplan check
---------------

``make -f flow/search.mk search-check`` runs ``scripts/check_top_floorplan.tcl``
on the placed top. It holds the strip to the plan's floorplan section: eight
lanes in one row in one orientation, gaps of at most 12 um with no rows, two
bands of 12 um at the edges holding every standard cell, pin sides and centred
data pins, no signal pin or wire above M7, supply straps on M7 to M9, and eight
chains through the right lanes that end on no synchronizer's first stage.
``make -f flow/search.mk search-check-bad`` spoils a copy of the placed top
(lane 0 moved 10 um west, lane 5 mirrored, a row in a gap, a write data pin on
the north edge, one flop taken off its chain) and requires the check to fail on
each::

    FAIL lane_orientation: orientations MX R0
    FAIL lane_gaps: gaps 4.158 to 14.158 um, limit 12
    FAIL gap_rows: 1 rows beside the lanes
    FAIL pin_sides: 1 misplaced: recon_data[0] on north, wanted 'south'
    FAIL scan_chains: ... chain 5: 24 flops, lanes 4,5,6,7, ends at 'fans out to 0 scan elements'; ... 5005 of 5852 scan flops on chains
    floorplan check: 5 targets missed

On the last placed top every target passes. The north pins' span is centred
28 um east of the strip's centre (497.1 um against 469.2 um), inside the
check's tolerance of 5% of the width, since the pin placer picks slots inside
the centred region by wire length::

    PASS pins_centred: north pins centred at 497.1 um of 469.2, south pins centred at 469.6 um of 469.2
    floorplan check: all targets met
