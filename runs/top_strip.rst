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
On the placement of variant H, with the RTL of R19, the stage gave:

=========== ====== ======= ======= ======= ======= ======= =======
group       count  SS mean SS min  SS max  FF mean FF min  FF max
=========== ====== ======= ======= ======= ======= ======= =======
lanes       8      1064.0  1052.5  1076.5  590.3   584.2   596.3
taps        2448   1064.6  1045.8  1085.5  602.8   588.0   622.6
candidate   1030   1070.8  1047.6  1083.6  601.1   591.7   604.9
compare     368    1070.3  1063.2  1082.3  595.7   590.7   604.3
prediction  1043   1060.1  1037.7  1126.7  596.2   582.2   651.5
return      435    1063.0  1049.6  1078.7  606.2   597.6   611.9
sequencer   184    1085.6  1067.7  1092.5  604.1   599.7   606.2
write port  535    1070.2  1050.6  1101.5  607.3   591.9   623.6
registers   168    1064.9  1049.0  1094.3  585.3   563.5   604.1
=========== ====== ======= ======= ======= ======= ======= =======

Clock arrival in ps at the registers' clock pins after the tree and its
repair (``reports/6_cts_clock_groups_cts.rpt``). "Registers" is the register
file on ``axi_clk``, balanced to ``clk`` by 39 buffers at its root. On the
routed top of 77687a2 the return registers stood 98 to 206 ps after the
lanes; here every group's mean lies within 22 ps of the lanes'. After the
tree and its repair, setup was -43.8 ps (``scan_out`` ports) and hold
-28.3 ps at FF (``res_ready`` into the result register), against -199.5 ps
and -46.0 ps with the builder's tree on the bands of the routed top, and
hold repair put in 1 buffer against 248.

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
