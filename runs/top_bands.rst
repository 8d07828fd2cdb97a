Top bands, return chains and crossings
======================================

These runs took the top from the floorplan that overflowed global route by
1,924,913 (top global route record, run 5) to one that routes globally with
an overflow of 2,860. Each was made with ``make -f flow/search.mk
search-groute`` (synthesis, floorplan, power grid, scan, placement and global
route, 4 threads), pictures with ``flow/ibc_search/draw_top.py``. Timing is
read at the slow corner with ideal clocks, 5% derates, 27 ps of setup
uncertainty and the functional mode, as in the top placement record.

Run 6 used a stand-in abstract made from the lane flow's floorplan database
(outline 115.83 x 128.52 um and its placed pins, clock to ``ret_*`` 200 ps,
setup 30 ps), and synthesized the working tree's RTL while the strobe and
crossing changes were being written. From run 7 on, the top was synthesized
from HEAD (cc7e900, extracted by ``make -f flow/search.mk search-rtl-head``)
against the lane's own views.

Runs
----

=== ============================================== ======== ======== ========== ============ ==========
run change                                         WNS (ps) TNS (ns) overflow   wire (um)    cells (um2)
=== ============================================== ======== ======== ========== ============ ==========
6   prediction and write buffers south, north      -88.8    -1.27    1,277,361  2,051,344    5,550
    band 18.09 um, stand-in lane
7   lane views, return OR chains, north band       +0.8     0.0      75,760     1,193,743    5,246
    21.6 um
8   centre gap 11.61 um, density 0.5               -57.8    -0.24    62,757     1,222,895
9   second repair pass without legalization in     -145.6   -4.86    35,496     1,198,770    5,448
    between, router counts M7 over the lanes
10  south band 15.12 um, second repair pass        -90.9    -0.33    3,156      1,120,702    5,387
    legalized
11  data pins 0.36 um apart, placement             -92.3    -0.10    82,873     1,270,641    5,376
    parasitics on M4 and M5
12  data pins 0.24 um apart again, one repair      +0.5     0.0      2,860      1,112,482    5,273
    pass on M4 and M5 parasitics
=== ============================================== ======== ======== ========== ============ ==========

"cells" is the design area less the eight lanes (119,090 um2). Run 9's
placement was made by ``make search-images`` after ``place.tcl`` had changed,
and routed once as M2 to M7 (65,211) and once with M7 counted (35,496). Run 8's
timing was read again from its saved database.

Run 6: the return trunk
-----------------------

Run 6 moved the prediction buffer (``u_prediction``) and the write buffer
(``u_sequencer.u_write_buffer``) into the south fence and raised the north
band to 67 rows. Its overflow fell by a third, but the congestion picture
(``runs/top_bands_run6_congestion.png``) put most of what was left over the
south halves of lanes 2, 3, 5 and 6, not at the north centre::

    M2              917054        941885          102.71%            17 /  2 / 446131
    M3             1128663       1081189           95.79%             2 / 28 / 560477
    Total          4775294       3156608           66.10%            67 / 50 / 1277361

Counting the nets that span each vertical cut of a band showed the cause.
The south band carried up to 824 nets at one cut against a return trunk of
303 bits. Synthesis had merged each half's lanes in wide OR gates at the
centre, so every lane's output ran to the centre on its own wire::

    _22326_ OR5x1_ASAP7_75t_SL 568.728 9.45
      wire24471 ... g_lane\[4\].u_lane ret_pred_data[0]
      ... _22325_ OR4x1_ASAP7_75t_SL 224.154 11.07   (lanes 0 to 3)
      g_lane\[5\].u_lane, wire23139 ... g_lane\[6\].u_lane, wire21971 ... g_lane\[7\].u_lane

The floorplan now rebuilds the cone of every return register as a chain of
OR2 cells, one at each lane's pins, outermost lane first, and a last OR2 at
the centre for the 8-lane registers. It stops with an error if a cone holds
anything but OR gates and buffers fed by lane pins, or shares a cell with
other logic. The return register has no reset since baea8eb, so every cone
is a plain OR::

    floorplan: 346 return registers fed by OR chains, 603 synthesized cells removed

After that the south band's widest cut in run 7 was 394 nets, and the north
band's 810.

Runs 8 and 9: the crossings
---------------------------

In runs 7 and 8 the rest of the overflow formed two columns over lanes 3 and 4
from the south band to the north band, where the write data (264 bits), the
prediction rows (257) and the return fields (92) cross. M7 was 6% used. A
test with one lane and one net from the south edge to the north edge showed
that FastRoute counts no M7 over a block whose abstract obstructs M6 when M7
is its top layer (M7 resources 298,998, the same share of the die as M5). With
the M6 obstruction taken out of a copy of the abstract, M7 counted 708,819,
and with M8 added as a layer of no capacity it counted 483,723 and the net
went straight up on M7::

    60420 0 60990 200000 M7

The detailed router reads the abstract itself, which leaves M7 free, so the
missing capacity is the global router's. ``groute.tcl`` now gives it M2 to M8
with an adjustment of 1.0 on M8, so no signal is routed above M7. On run 8's
database this halved the overflow (62,757 to 35,496), with M7 resources going
from 544,649 to 1,267,623.

Run 8 also widened the gap between lanes 3 and 4 to 11.61 um, the widest the
12 um limit allows on the 0.432 um grid, while the router still saw the
crossings squeezed into the gaps. It was kept after M7 over the lanes
was counted, and a run with 4.266 um there again was not made.

Run 10: the south band
----------------------

In run 9 the overflow left over lane 4 was horizontal wiring with no capacity
at the south end of the crossings, where the prediction buffer, the write
buffer and the ends of both return trunks meet under the recon pins. Run 10
gave the south band 56 rows (15.12 um), and the overflow fell to 3,156,
mostly on M6 at the north band's centre, at the top of the crossings::

    M6              672394        131617           19.57%             9 /  0 / 1767
    Total          6652412       1773256           26.66%            31 / 11 / 3156

Runs 11 and 12: repair of the return trunks
-------------------------------------------

Every placed miss from run 8 on is a return trunk, lane 0 or lane 7 to
``u_return.prediction_data``, with four OR2 stages and about 480 um of wire.
Under the platform's average wire resistance (32 ohm/um) repair started at
-431 ps, setup repair then removed 295 repeaters and stopped at -57.8 ps
(run 8). A second electrical and setup repair (run 10) ended at -90.9 ps,
because setup repair removed 255 of the new repeaters again. From run 11 the
repair and the placed timing use the M4 and M5 averages (20 and 19 ohm/um),
closer to the layers that the trunks take, and only two endpoints fail
(-92.3 and -3.7 ps). Run 11 also spread the data pins to 0.36 um, which put
82,873 of overflow over lane 4 at the north band's east side, so run 12 has
them at 0.24 um again.

Run 12 has run 10's floorplan and global placement settings and repairs once
on the M4 and M5 averages. Setup repair stops at +0.5 ps with no endpoint below
zero, and the overflow is 2,860, most of it on M6 at the north band's centre
over the top of the crossings (``runs/top_bands_place.png``,
``runs/top_bands_congestion.png``)::

    M6              672394        137295           20.42%             8 /  0 / 1575
    Total          6652467       1765241           26.54%            29 / 12 / 2860
    [INFO GRT-0018] Total wirelength: 1112482 um

Worst paths
-----------

At placement every group meets. The nearest to zero in run 12:

========= ================================================ ============================================ =======================
slack     start                                            end                                          cause
========= ================================================ ============================================ =======================
+0.5 ps   ``u_broadcast.g_tap[0].tap_command[1]``          ``g_lane[0].u_lane/bc_cmd[1]``               RTL, merged taps
+1.5 ps   ``g_lane[0].u_lane`` (``ret_pred_data``)         ``u_return.prediction_data[218]``            placement, trunk
+2.8 ps   ``recon_valid`` (445 ps outside)                 ``u_sequencer.u_write_buffer.count[1]``      port budget
+206 ps   ``u_registers.busy_seen``                        ``u_registers.s_axi_rdata[0]`` (axi_clk)     none
========= ================================================ ============================================ =======================

Synthesis merged the reset registers ``tap_command`` and ``tap_setup_valid``
of the eight taps into those of lane 0, since they have the same inputs, so
one flip-flop drives every lane's ``bc_cmd`` and ``bc_setup_valid`` through a
string of repeaters along the band (ten stages to lane 0). The data taps,
which have their own clock gates, stayed apart.

On global-route parasitics run 12 reads -383.0 ps and -86.1 ns. Each of the
worst paths holds one net whose routed load is several times its placed
estimate, a crossing net in the first two and a trunk segment in the third::

    g_lane[0].u_lane -> u_return.prediction_data[207]                  -383.0 ps
        wire18124/Y (BUFx12f) 54.7 fF, slew 771 ps, wire 257 ps
    u_sequencer.u_write_buffer.count[0] -> u_sequencer.descriptor[5]   -345.7 ps
        place15678/Y (BUFx5) 71.8 fF, slew 1398 ps, wire 467 ps
    u_prediction.pred_data[120] -> pred_data[120]                      -332.4 ps
        wire 455.6 ps, slew 1361 ps

Why these nets are routed so long was not found: the remaining overflow lies
near them, and their guides were not written. No row lies under a crossing,
so repair cannot buffer one, and its route has to be short and on M7. The
write buffer's count, which the sequencer reads in the north band, and the
prediction output register, which drives the north pins, are the first
candidates to move north if the routed timing confirms these figures.

Floorplan
---------

================ ========================== ==================================================
quantity         value                      reason
================ ========================== ==================================================
north band       21.6 um, 80 rows           the broadcast trunk keeps about 330 horizontal
                                            tracks along the whole band, and the logic that
                                            must stay north wires across its centre
south band       15.12 um, 56 rows          prediction buffer, write buffer and both return
                                            trunks meet at its centre
gaps             4.266 um, 11.61 um between lane pitch on the 0.432 um grid; the centre gap
                 lanes 3 and 4              is the widest under 12 um
strip            966.384 x 166.05 um        5.82:1, the plan's 6:1 within 3%
================ ========================== ==================================================

Not run
-------

No detailed route, clock tree or hold repair was run here, and the fast
corner and ``scan_shift`` were not timed. The global-route timing is on the
parasitics of a route that still overflows, and the route's layer model for
M7 over the lanes was checked only on the one-lane test above. The power grid
was rebuilt for the new outline but its drop was not computed. The floorplan
check and its bad input were run on the placed databases of runs 7 and 12
(six targets missed on the bad input, every target met on run 12). Signoff
was not run on these databases.
