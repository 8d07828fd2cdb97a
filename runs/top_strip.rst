Top strip at 6:1
================

The routed top of 77687a2 stood at 966.384 x 176.85 um (5.46:1), and its
clock tree, the builder's own, clocked the return registers 98 to 206 ps
after the lanes at SS. These runs take the strip to 6:1, move the
prediction buffer and the write port's registers to the bands that their
pins and neighbours call for, and replace the builder's tree with one
designed from the floorplan. Each variant ran floorplan, power grid, scan
and placement in a folder of its own with 3 threads, then global route
(``groute.tcl``) on the placed top. Timing is on placement or global-route
parasitics with the macro's typical-only view, so every figure here is an
estimate.

Outline
-------

Eight 115.83 um lanes with gaps of 11.61 um, the widest that the 12 um limit
allows on the lanes' 0.432 um grid, make the strip 1010.448 um long. A 6:1
strip is then 168.4 um high, which leaves 39.4 um beside the lanes for both
bands, 143 rows against the 176 of the routed top. The bands' cells fill
about a tenth of their rows away from the centre (cell area per 20 um of
the placed top), so the split follows from global route at the centre.

======= ======= ======== =================== ======================= ==========
variant north   south    netlist             change                  overflow
======= ======= ======== =================== ======================= ==========
A       80      63       087363b                                     171,704
B       86      57       087363b                                     36,848
D       92      51       087363b                                     31,185
C       96      47       087363b                                     20,637
E       96      47       port registers      density 0.35            42,348
F       96      47       port registers                              27,172
F       96      47       port registers      M7 at full capacity     25,786
I       84      59       port registers      hold register north     41,754
H       92      51       port registers      hold register north     3,366
J       96      47       port registers      hold register north     3,586
======= ======= ======== =================== ======================= ==========

"Port registers" is the RTL after design review R19 (write port registered
at the south pins, prediction output with a skid register). In every
variant the overflow stood at the north band's centre and over lanes 3 and
4, where nets that found no track in the band ran horizontally over the
lanes, which have no horizontal track free. Spreading the centre's cells
(density 0.35) lengthened its nets and made it worse. With the write port's
hold register in the south band, both the staged and the held copy of the
write data crossed to the north, to the multiplexer in front of the
broadcast register. The most frequent nets in the overflow over lane 4 were
the ends of the east return chain (``return_or_*_4``), pushed out of the
south band's centre. With the hold register north only one copy crosses,
and 92 and 51 rows overflowed by 3,366. The M6 keep-outs beside the lanes
and the 0.3 um between the south band and the lanes, which let the M5
straps reach the band's top rail, are in every variant.

Clock tree
----------

The tree stage (``cts.tcl``) now builds a trunk of four buffers from the
west ``clk`` port to the centre, a binary tree of equal arms (256, 128 and
64 um) in the north band to one leaf above each lane, and, under each leaf,
a group root in each band for the column's registers. The builder grows only
the branches under the group roots, one for each clock gate and one for the
ungated registers. Each branch root then takes buffers, in three rounds,
until its registers meet the latest branch at both corners, a lane counted
through the insertion delay of its view (252.4 ps at SS, 124.5 ps at FF).
On the placement of variant H with the prediction rows in the south band
(the last change below), with the RTL of R19, the stage gave:

=========== ====== ======= ======= ======= ======= ======= =======
group       count  SS mean SS min  SS max  FF mean FF min  FF max
=========== ====== ======= ======= ======= ======= ======= =======
lanes       8      1085.7  1072.6  1093.8  600.4   594.4   604.4
taps        2448   1088.2  1071.1  1102.5  608.0   599.7   615.9
candidate   1030   1091.2  1066.1  1097.2  610.2   601.3   618.2
compare     368    1101.2  1090.0  1109.9  610.3   607.5   613.0
prediction  1043   1094.4  1082.8  1111.0  615.9   603.4   634.0
return      435    1084.0  1076.4  1093.9  616.9   607.0   625.4
sequencer   184    1099.8  1091.4  1108.8  610.4   607.9   613.5
write port  535    1087.0  1077.2  1111.2  627.1   617.0   649.6
registers   168    1085.3  1066.3  1117.3  596.1   575.5   612.3
=========== ====== ======= ======= ======= ======= ======= =======

Clock arrival in ps at the registers' clock pins after the tree and its
repair, on placement parasitics (``reports/6_cts_clock_groups_cts.rpt``).
"Registers" is the register file on ``axi_clk``, balanced to ``clk`` by
buffers at its root. The 50 branch roots took 397 delay buffers in three
rounds. On the routed top of 77687a2 the return registers stood 98 to
206 ps after the lanes; here every group's mean lies within 16 ps of the
lanes' at SS and 27 ps at FF. After the tree and its repair, setup was
-99.3 ps and hold -29.2 ps (SS) and -24.0 ps (FF), against -199.5 ps and
-46.0 ps with the builder's tree on the bands of the routed top, and hold
repair put in 3 buffers against 248.

Global route after the tree
---------------------------

Global route with its repair (``groute_repair.tcl``) on that tree overflowed
by 14,094, and its parasitics gave setup -1,012.7 ps and hold -352.9 ps, the
mark of detours. The overflow stood at the north band's centre again (1,326)
and over lanes 3 and 4 (12,700), and the run was stopped before detailed
routing. The prediction buffer (two rows and the skid register, about 1,300
registers with the write hold register) had made the north centre the
densest part of the strip. Its rows now stand in the south band beside the
return registers, with the read multiplexer, which the floorplan adds to the
band as logic fed only from it (947 cells), so that one row crosses to the
skid and output registers under the north pins.

With the rows south, global route after the tree overflowed by 8,704 (674
at the north band's centre, 6,935 over lanes 3 and 4 and the centre gap,
429 at the south band's centre), and its parasitics gave setup -842.2 ps
and hold -253.5 ps at FF. The hold misses are the write port's inputs,
whose registers' clock arrived at 1,147.7 ps at FF against 838.6 ps at the
port's reference: the clock nets to the south band cross the lanes at the
centre too, and detoured there (``clknet_tree_centre`` is among the nets in
the overflow). This run was stopped before detailed routing as well.

=============================== =========== =========== ===========
figure                          77687a2     whole       prediction
                                (5.46:1)    buffer      rows south
                                            north
=============================== =========== =========== ===========
strip (um)                      966 x 177   1010 x 168  1010 x 168
overflow at placement           2,860       3,366       not run
setup after the tree (SS)       -199.5 ps   -43.8 ps    -99.3 ps
hold after the tree (FF)        -46.0 ps    -28.3 ps    -24.0 ps
hold buffers at the tree        248         1           3
overflow after the tree         140         14,094      8,704
setup at global route (SS)      -267.1 ps   -1,012.7 ps -842.2 ps
hold at global route (FF)       -193.1 ps   -353.3 ps   -253.5 ps
=============================== =========== =========== ===========

The first column is the run of record "Top bands raised and first route"
with its own tree. Not run: detailed routing, the final stage and sign-off
of the 6:1 strip, so the routed top of 77687a2 remains the last one signed.

Cause and next step
-------------------

Every crossing between the bands, about 266 write bits, 257 prediction bits,
46 cost bits and the clock nets to the south groups, lands on M7 over the
west part of lane 4 and in the centre gap, because the write port, the
return register and the prediction rows in the south band and the
broadcast register, the compare and the skid and output registers in the
north band all stand within 60 um of the centre. M7 there has no track left,
so nets turn on M4 and M6 over the lanes, where no horizontal track is
free. The 39.4 um of the 6:1 outline leaves the bands no room to absorb
that. Spreading the crossings along the strip (the write data over lane 3,
the prediction rows over lane 4 and the costs beside them, each with its
south and north registers stacked under it), and giving the clock to the
south band its own route down a gap away from the centre, is the next
change to judge at global route.

North and south pins spread to twice their pitch (0.48 um), so that the
port registers under them spread along the band, gave 9,869 of overflow
after the tree with setup -247.1 ps and hold -236.4 ps at FF on its
parasitics. The detours were shorter, but the overflow was no smaller, and
the pins stay at 0.24 um. The south pins moved 64 um west, so that the
write data would cross over lane 3 and the prediction rows over lane 4,
gave 47,836 after the tree (setup -1,448.1 ps): the write data then ran
along the north band's lowest rows to the broadcast register at the centre,
through the same cut. Spreading the crossings therefore needs the north
registers that they feed to move with them, not the pins alone.

The placed strip and the overflow of its global route after the tree are
drawn in ``runs/top_strip_place.png`` and ``runs/top_strip_congestion.png``.
The nets in that overflow are mostly repeated segments of 60 to 70 um in the
north band's lowest rows between x = 500 and 570 um, pushed down over lane 4
where the band has no horizontal track left.
