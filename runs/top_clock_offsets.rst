Clock offsets in the last timing ECO round, and threshold swaps (variant N)
===========================================================================

Variant M (record "Busy credit term, fanout limit and scan flop sizes
(variant M)") missed setup by 29.7 ps at SS inside the candidate unit, hold
by 0.6 ps at FF in the write buffer and the port skew window by 1.1 ps, in
both revisions. Variant N keeps M's synthesis, placement, clock tree,
route and first timing ECO round, and redoes the second round and what
follows it with the scripts of this record. Timing rests on the macro's
typical-only view and is an estimate.

Cause
-----

The failing check runs from the map's check registers (``check_units``,
``check_pairs``) through 16 stages of the 256-unit reduction into the 48
``record_slot_valid`` registers. Its data path took 832 ps at SS on M, and
with the derates the launch clock arrived 108 ps after the capture clock,
of which reconvergence gave back 68 ps. The two ends hang on the free
branches of neighbouring columns (``clk_group_north_2`` and ``_3``), so
about 390 ps of their clock paths are not shared and carry the 5% derates.
The records' own paths into the compare had about 60 ps to spare at SS, so
the capture side could take a later clock. M's second round repaired the
check to +10.7 ps, and the detailed route after it takes every net again
from its guide. From the extraction before that round to M's final layout,
the worst path's data arrival grew by 31.5 ps over the same cells.

The write buffer's input registers in the south band were clocked 38 to 45
ps ahead of the mean of the port registers at SS (``staged_data[157]`` at
963.8 ps on the flow's arrivals against a mean of 1008.8 ps), since the
south band's clock reaches them across the lanes. That put 19 port
registers outside the window and made the hold miss from ``staged_data``
into ``held``, whose clock comes from a gate in the north band.

Changes
-------

- The second timing ECO round (``SEARCH_CLOCK_OFFSETS`` = 1) puts each clock
  leaf's port registers of ``clk`` behind the fewest ``BUFx4`` that bring
  their mean within half the port skew window of the mean of all port
  registers, at SS and FF. It clocks the 48 ``record_slot_valid``
  registers later by the number of buffers that balances the setup slack
  into them against that out of them. The round's setup margin is 30 ps
  (20 ps before).
- A new stage, ``9_swap``, runs on the extracted result of the last round
  and, in the ECO revision, on its extracted route. It changes only the
  threshold flavour of cells, which keeps every footprint, pin and wire as
  routed. In the base it first moves a port register that stands more
  than four fifths of the window off the mean by the next flavour of the
  buffer that drives its clock pin. It then gives each path below 5 ps of
  setup at SS faster flavours from its endpoint back, keeping a swap only
  where hold through the cell keeps 10 ps, and each path below 5 ps of hold
  slower flavours from its startpoint on, keeping a swap only where setup
  through the cell keeps 5 ps.
- The comments of the top's flow scripts give each setting's present reason
  only (55ac0fa).

Layout
------

The round's log::

    eco: 902 port registers of clk, mean 1002.3 ps (SS) and 566.2 ps (FF), 269 of them behind 19 clock buffers
    eco: 48 record_slot_valid registers, setup -35.2 ps into them and 26.9 ps out of them, 1 clock buffers each, 10 in all
    eco: after the offsets, setup -12.4 ps into the records and 0.2 ps out of them
    repaired, slow, setup wns 10.7 tns 0.0, hold wns 5.1 tns 0.0
    eco: 286 cells added, 451 moved, 1261 resized, of 46883
    reroute: 1616 cells and 2416 nets routed again
    eco: 0 router markers

After its route the check into the records met setup, and the worst paths
were 13 from ``pred_ready`` into ``pred_data`` (-4.0 ps, 33.9 ps in all),
each ending in an ``OA21x2`` of the regular flavour. The swap stage's first
version, for setup only, gave each of them the low-threshold ``OA21x2`` and
two OR gates of the return chains the super-low one, and read +5.9 ps. Its
whole ``signoff run`` (SIGNOFF FAIL) then met setup (+5.9 ps) and missed
hold by 0.2 ps at FF from ``recon_addr[0]`` into ``staged_address[0]`` (2
endpoints) and the port skew window by 0.1 ps at SS on
``u_return.prediction_data[21]``, the last flop of scan chain 7, which
drives ``scan_out[7]`` and so counts as a port register. The ECO revision
built on that base met setup (+5.1 ps after 52 swaps) and missed hold by
4.1 ps at FF on 14 paths from the write port's inputs, since its route moved
the clock of ``staged_data`` 9.5 ps later at FF against 5.2 ps for the
reference register. The input paths have no cell left to slow: each holds
seven ``BUFx2`` hold buffers of the regular flavour and the input buffer.

The stage's later versions add the port clock and hold steps. A hold path
that has no logic cell left to slow tries the flavours of its capture
register, found by the timer's names. On the base the stage swaps
``clkbuf_leaf_1_clknet_free_south_4`` to the regular flavour
(``prediction_data[21]`` from -53.9 to -45.3 ps off the port mean at SS on
the flow's arrivals, which read about 9 ps more than sign-off's), 15 cells
for setup (13 ``pred_data`` endpoints from -4.0 ps to +9.2 ps) and 55 for
hold on 41 endpoints, most of them the write buffer's ``staged_data``
inputs::

    swap: 906 port registers of clk, 1 clock buffers swapped
    swap: 15 cells swapped for setup, 0 swaps refused for hold or no gain
    swap: 55 cells swapped for hold, 0 swaps refused for setup or no gain
    final, slow, setup wns 5.9 tns 0.0, hold wns 6.3 tns 0.0
    final, fast, setup wns 190.1 tns 0.0, hold wns 2.4 tns 0.0

=============================== ============= ============= =============
flow timing (own extraction)    variant M     N, no swaps   variant N
=============================== ============= ============= =============
second round, repaired          +10.7 ps      +10.7 ps      +10.7 ps
final, setup at SS              -29.7 ps      -4.0 ps       +5.9 ps
final, hold at FF               -0.6 ps       +0.3 ps       +2.4 ps
final, pins over the slew limit 10            10            10
SLVT share of the top's cells   5.8%          7.8%          7.8%
=============================== ============= ============= =============

The ten pins over the slew limit are those of M, long-wire repeaters on the
crossings between the bands.

Sign-off of the base
--------------------

The whole ``signoff run`` of variant N (``signoff-ibc_search`` of ``make
signoff``, 3,799 s) gives SIGNOFF OPEN, with 28 checks passed and only the
slew items open, on their pending row::

    fail slew/func/SS: 10 pins over; worst wire27423/A 0.4811 ns (at most 0.32), wire27646/A 0.4726 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 412 s
    PASS  clocks       16 of 16 items passed, 1121 s
    SIGNOFF OPEN ibc_search (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============================== =============== ===============
whole ``signoff run``           variant M       variant N
=============================== =============== ===============
setup at SS                     -29.7 ps        +5.9 ps
hold at SS / TT / FF            +0.2 / +8.5 /   +6.3 / +7.8 /
                                -0.6 ps         +2.3 ps
port skew at ``clk``, SS        45.6 ps         36.6 ps
port skew at ``clk``, TT / FF   passed          25.1 / 22.6 ps
pins over the slew limit, SS    10              10
power (TT, workload)            538.3 mW        538.5 mW
wire                            978,313 um      977,954 um
=============================== =============== ===============

The worst setup path now runs from lane 0's ``ret_pred_data[23]`` into
``u_return.prediction_data[23]``, and the worst hold path at FF from the
port ``recon_data[143]`` into ``staged_data[143]``. The port register
furthest from the mean is ``u_return.prediction_data[21]`` (929.9 ps
against 966.6 ps at SS). Routing, LVS, equivalence, the bench, coverage,
mutants, the gate-level runs, IR drop (VDD 1.077%, VSS 1.162%) and the DRC
deck on 347 of 1,734 windows pass.

ECO revision
------------

The ECO revision is built on variant N by ``make search-eco``, whose stage
runs the same threshold swap step on its extracted route before its final
stage, without the port clock step, so the clock tree cells stay frozen.
Its hold repair takes the core registers with at least 30 ps of setup slack
(100 ps before, which left the write port's inputs without a repair) and
the ``axi_clk`` registers with 100 ps. The stage's log::

    eco: 421 added, 13 moved, 96 resized, 25 removed; added or moved 434 of 189406 instances (0.23%), 434 of 47166 logic instances (0.92%)
    reroute: 588 cells and 1182 nets routed again
    route: 0 router markers
    final, slow, setup wns -22.1 tns -165.5, hold wns 18.4 tns 0.0
    swap: 31 cells swapped for setup, 0 swaps refused for hold or no gain
    swap: 1 cells swapped for hold, 0 swaps refused for setup or no gain
    final, slow, setup wns 5.2 tns 0.0, hold wns 18.4 tns 0.0
    final, fast, setup wns 185.6 tns 0.0, hold wns 5.8 tns 0.0

Before the swaps the worst setup path ran again into
``record_slot_valid[0][7]`` (-22.1 ps), since the detailed router took the
check's nets again from their guides, and the swaps brought it to +7.3 ps.
The versions before 13eb775 missed hold at FF on the ECO revision by 4.1,
1.8 and 1.2 ps on the write port's inputs.

Its whole ``signoff run`` (``signoff-ibc_search_eco`` of ``make signoff``,
4,634 s) meets setup, hold and port skew. Its verdict was SIGNOFF FAIL,
only because the pending rows of variant M's setup and port skew had
nothing left under them::

    fail pending/setup/*: nothing fails under the pending row ibc_search_eco:slack:setup/*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row ibc_search_eco:clocks:port_skew/*: remove the row
    SIGNOFF FAIL ibc_search_eco (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: antenna, rebuilt, faults, record

Both rows are removed, and the slew row now gives this layout's 27 pins.
A second whole ``signoff run --record -j 10`` of the ECO revision on the
same layout, with those rows removed (3,311 s), gives the same figures and::

    SIGNOFF OPEN ibc_search_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=============================== =============== ===============
whole ``signoff run``, ECO      on variant M    on variant N
=============================== =============== ===============
setup at SS                     -19.1 ps        +2.9 ps
hold at SS / TT / FF            +4.7 / +7.6 /   +18.4 / +16.0 /
                                +1.5 ps         +5.8 ps
port skew at ``clk``, SS        49.1 ps         42.3 ps
pins over the slew limit, SS    24              27
instances added or moved        271 (0.14%)     434 (0.23%)
=============================== =============== ===============

Its worst setup path at SS runs from ``recon_data[160]`` into
``staged_data[160]``, and the port register furthest from the mean is
again ``u_return.prediction_data[21]`` (932.1 ps against 974.4 ps).
Equivalence to the patched RTL, the frozen items, LVS, routing, IR drop,
the bench, coverage, mutants and the DRC deck pass, and scan shift passes
through its 8 chains of 4,755 to 4,817 flops. The slew misses at SS are
the base's 10 crossing repeaters, return chain OR gates and pins of the
patch's cells and of the candidate unit (worst 0.546 ns at
``return_or_38_1/A``).

The project's checks
--------------------

``make flat-timing`` first failed on variant N with hold -7.6 ps at FF on
185 write port inputs in the functional mode and -13.8 ps on 264 in the
scan shift mode, where sign-off gives +2.3 ps on the same paths. The
top's SDC counts its port delays from the clock arrival at the port
register nearest the mean, and the check read the SDC before the
parasitics, so it chose that register from unannotated arrivals (568.4 ps
at FF against sign-off's 578.3 ps). The flat timing and port clock scripts
now read the parasitics before the SDC and again after it, as sign-off
does (b5b1c4c), and still reject their bad inputs (``make flat-timing-bad
port-clock-bad``). With that, on the same parasitics::

    FAIL flat_timing setup func slow: WNS -7.6 ps, TNS -9.9 ps, 3 failing endpoints
    FAIL flat_timing hold func fast: WNS -3.2 ps, TNS -27.7 ps, 36 failing endpoints
    PASS flat_timing hold scan_shift fast: WNS +3.5 ps, TNS 0.0 ps, 0 failing endpoints

Two of the setup misses run from ``scan_in[6]`` and ``scan_in[7]`` into
lane 4's scan inputs, which the functional mode times through the lane's
netlist and sign-off through the lane's view. The third runs from lane
0's ``ret_pred_data[23]``, whose register reaches the lane's port 6.6 ps
later in the lane's netlist than in its view, and misses by 1.1 ps. The
hold misses are the write port's inputs, where the reference register
that the flat netlist gives is clocked 5.5 ps earlier than sign-off's
(572.8 against 578.3 ps at FF). Why the two choose different registers
was not traced. No path inside a lane fails.

``make port-clock`` passes at FF and misses at SS on lane 0, whose clock
pin is the latest of the eight::

    FAIL port_clock g_lane[0].u_lane slow: clk pin 745.1 ps, with the lane's 228.5 ps inside 973.6 ps; 306 tap registers at 967.7 ps (lane +5.9), 298 return registers at 926.2 ps (-47.4 against the lane), window 44.45 ps
    PASS port_clock lane clk pins slow: 701.0 to 745.1 ps, spread 44.1 ps, window 44.45 ps

On variant M the lane clock pins ran from 693.8 to 730.0 ps at SS and
every lane passed. The cause was not traced further. Both misses stand in
``signoff/pending``.

Scan shift through every chain passes on the base (8 chains of 4,755 to
4,785 flops, 14,379 shifts each, 0 mismatches). ``make vt-mix`` gives
SLVT 7.8% of the top's cells and 6.7% of the lane's, ``make
top-floorplan`` passes, and ``make ir-sum`` gives VDD 1.501% and VSS
1.578%.

The build
---------

The machine of the first build of variant N was replaced, and its build
folder with it. ``make signoff JOBS=5`` ran every item in its four phases
from an empty build folder at 91902ae, with only documents changed in the
checkout. It rebuilt the lane and both revisions of the top from
synthesis, and the stage logs quoted above come from it. They repeat
those of the first build, whose figures the first part of this record
gives (the first swap version and the ECO revision's earlier hold misses
come from that build only). The top's stages from synthesis to the final
database took 2 h 16 min (22:43 to 00:59) on 4 and 8 threads. The flat
timing and port clock items were run again by hand after the scripts'
change.

Variant N here is not the variant N of the record "Top north band
fences", which was a layout of the RTL of dc8b0ef.

Open
----

- The slew limit stays missed on both revisions (10 and 27 pins at SS).
- ``make flat-timing`` misses setup by 7.6 ps at SS and hold by 3.2 ps at
  FF, and ``make port-clock`` misses lane 0's return registers by 3.0 ps at
  SS. Why lane 0's clock pin arrives 15 ps later than on variant M, and why
  the flat netlist chooses another reference register for the port delays
  than sign-off, was not traced.
- Flat timing and port clock were not run on the ECO revision.
