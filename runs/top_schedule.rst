Sequencer schedule, deeper output buffers and the prediction rows' fence
=========================================================================

The testbench, run on blocks back to back without writes, found three
faults in the top's schedule and status, and reading the constraints found a
fourth in the ECO revision. This record covers their mends, the new bench
cases, and the new layout of the top that the larger prediction buffer
called for. Timing rests on the macro's typical-only view and is an
estimate.

Schedule and status
-------------------

A prediction step took the lanes whenever a prediction credit came back,
inside a later block's begun pass too. With four credits (three rows, the
skid and the output register) a 16-row prediction pass was cut into parts,
and each part could land inside a later block's pass. With eight result
credits, reserved at a pass's first row pair and returned about 27 cycles
later, every other 16x16 block of eight candidates waited a cycle. A block
counted as held only from the edge after its first candidate's handshake,
so ``STATUS.busy`` had a one-cycle hole.

The mends:

- A prediction step takes a cycle between passes, or a cycle of a begun
  pass that follows one without a row pair (``prediction_turn`` in
  ``ibc_sequencer``). The second case came from the review of the change
  (design review R24): with prediction steps only between passes, a source
  that paused inside a pass held back earlier blocks' predictions.
- The prediction buffer holds six rows (four entries, the skid and the
  output register) and the result buffer 16 results. Six is the fewest that
  met the bench: the trials below ran ``latency`` and ``workload`` with
  ``scripts/bench_tree.sh`` on copies of the RTL.
- A block counts as held from its first candidate's handshake.

======================================== ============ ============ ==========
prediction buffer (rows)                 first result 16x16, eight workload
======================================== ============ ============ ==========
4, as before                             25           36           42
5, with a head register                  25           34           40
6, with a head register                  25           32           39
6 (four entries, skid and output)        25           32           40
8, with a head register                  25           32           40
======================================== ============ ============ ==========

The bench, ``scripts/bench_tree.sh`` on the RTL of 1aa4ccd against the
new testbench, then ``signoff run signoff/ibc_search.toml --only
design,bench`` on the mended RTL:

==================================================== ============ ==========
bench figure                                          1aa4ccd      mended
==================================================== ============ ==========
first_cost_cycles, worst block (``latency``)          29           25
16x16 blocks of eight candidates, no writes           33           32
cycles_per_block, workload with eight writes a block  39           40
STATUS.busy read at E+2 (``registers``)               0            1
==================================================== ============ ==========

The old RTL failed ``latency`` with "first result 29 cycles after the first
row pair, bound 26", and, on a copy of the testbench without that bound,
with "16x16 blocks of eight candidates without writes at 33 cycles per
block, bound 32". ``registers`` failed with "STATUS.busy 0 in a read
accepted at edge E+2". The rate case runs inside ``latency``, since the
sign-off takes at most 12 bench runs, and a first try as a run of its own
failed the ``design`` check with "13 runs (at most 12)". The workload now
takes exactly its 40 cycles, since no prediction step overlaps a pass.
Coverage and mutants gave the same figures and survivors as before.

The ECO revision's cost bits
----------------------------

The top's constraints hold bits 0 and 21 of both cost fields at 0, because
the base lane ties them. The ECO lane adds ``(lambda + 1) >> 1`` to a
flipped orientation and saturates its cost, so it drives all four from
registers. The ECO revision now reads ``constraints/ibc_search_eco.sdc``
after the top's constraints, which removes that case analysis, in its ECO
stage, its sign-off configuration and its hand-off views, and the hand-off
target checks that the ECO top's constraints of each mode hold no cost bit
constant (``make handoff-bad`` shows the check failing on constraints as
the base writes them).

The prediction rows in the floorplan
------------------------------------

The first layouts carried eight rows in the prediction buffer. Its rows
changed the top's global route after the tree from an overflow of 70 (the
layout of a0d786a) to far more, and each variant below was stopped before
detailed routing.

============================================= ========= ========== ===========
variant                                       crossings overflow   setup (SS)
============================================= ========= ========== ===========
A: six rows, read multiplexer north            1,930     314,407    -546.9 ps
B: A with the south band's cells taken first   650       22,753     -348.6 ps
C: B with the rows fenced, c to c + 110 um     650       1,900      -236.6 ps
D: C with a head register, output fence wider  651       13,603     -111.3 ps
============================================= ========= ========== ===========

Crossings are the nets with pins in both bands, counted on the placed or
globally routed database. Overflow and setup are global route's after the
tree, on its own estimate.

- A: the north fence of the prediction output took every cell in its
  registers' fan-in that drove nothing outside it, since the south band's
  members were never marked as taken, so the read multiplexer stood in the
  north band and every entry crossed: 1,542 of the 1,930 crossings. The
  layout of a0d786a had the same fault with two rows (514 crossings). The
  south band's members are now taken before the north fences are built.
- B: the rows spread from about c - 30 to c + 95 um, and their crossings met
  the write data's over lane 3's east end: 194 crossings in the 25 um west
  of the centre gap, where global route counts room for about 160 on M7.
- C: a fence for the rows in the band's lower 42 rows, c to c + 110 um.
  The overflow moved to x = 575 to 600 um, where the rows' crossings ran
  west to the prediction output's fence (c to c + 70 um), and the worst
  path ran from the read pointer through its fan-out to 1,542 multiplexer
  inputs and 235 ps of crossing into the output register.
- D: the read multiplexer ends in a head register beside the rows, with
  five rows, so the row crosses from a register, and the prediction
  output's fence spans c to c + 110 um above the rows. The return chain's
  stage at lane 4 then had room only in the band's upper nine rows and
  was pushed east of the fence, and its wires back to the centre overflowed
  the south band at x = 575 to 640 um.
- E: the rows' fence takes the lower 30 rows from c + 12 to c + 172 um, at
  about half density, under a prediction output fence of c to c + 172 um
  over all 80 rows above the taps. That fence left the compare no room near
  the centre, and placement ended at -2,965.5 ps on the result buffer. It
  was stopped in the tree stage.
- F: the prediction output's fence takes only the 30 rows above the taps.
  Placement ended at -216.7 ps: the rows' fan-in pulled the return
  registers and the chains' last OR gates east, to a median of c + 55 um
  (up to c + 133 um), so the chain from lane 0 grew by that much. It was
  stopped in the tree stage.
- G: the return registers and the chains' last OR gates are fenced to the
  band from c - 14 um to the rows' fence. Placement ended at -69.4 ps, but
  the global route after placement, before the tree, already ran into its
  extra iterations, and the tree stage ended at -393.9 ps on the chains
  from lanes 0 and 7, whose repeaters the legalizer had put in the north
  band. It was stopped.
- H: the buffer goes down to six rows (table above), and its four entries
  move north into the prediction output's fence (c to c + 70 um, as in the
  layout of a0d786a), with the skid and output registers. The returned
  prediction row then crosses once, from the return registers, which keep
  their fence at the centre, and the south band holds less than in the
  layout of a0d786a. With that fence 26 um wide, the row and the cost
  fields left it through about 260 M7 tracks, and global route after
  placement overflowed by 1,341 at x = 500 to 525 um. It was stopped in the
  tree stage.
- I: the return registers' fence spans c - 22 to c + 30 um. Placement
  ended at +0.2 ps, global route after placement had no overflow (1.053 m
  of wire), and global route after the tree had none either (1.047 m),
  with setup at -25.8 ps at SS before the stage's repair. This layout went
  on to detailed routing.

======================= ========= ========== ===========
variant                 crossings overflow   setup (SS)
======================= ========= ========== ===========
I (after the tree)      647       0          -25.8 ps
======================= ========= ========== ===========

Layout of variant I
-------------------

The route stage of variant I left no router marker, and its own extraction
read::

    final, slow, setup wns -79.1 tns -18557.4, hold wns 12.3 tns 0.0
    final, fast, setup wns 116.6 tns 0.0, hold wns -35.7 tns -309.1

The worst setup paths run from the map's check registers into the
candidate unit's slot-valid records (-79.1 ps), as in the layout of
a0d786a, and from ``recon_valid`` into ``recon_ready`` (-74.7 ps). The
first timing ECO round repaired them on its own estimate to -35.4 ps at SS
and hold to +5.1 ps at FF, adding 151 cells, moving 79 and resizing 494 of
46,032, and routed 2,540 nets again, 303 of them for running along a lane
gap below M7.

.. image:: top_schedule_route.png

The picture is the final database: the returned prediction row and the
write data cross on M7 over lanes 3 and 4, between the return registers'
fence and the prediction output's fence.

After the first round's detailed route (3 router markers) its extraction
read::

    extracted, slow, setup wns -45.6 tns -1003.3, hold wns 13.5 tns 0.0
    extracted, fast, setup wns 125.2 tns 0.0, hold wns -5.0 tns -5.4

and the second round's repair, with its 20 ps margin, reached only::

    repaired, slow, setup wns -34.3 tns -534.3, hold wns 13.8 tns 0.0

Every failing setup path listed there starts at ``res_ready`` and ends in
the result buffer's count or in ``res_data``. The worst::

    1107.6 1107.6   clock network delay (propagated)
     420.0 1527.6 v input external delay
                    ... 352 ps through the pop, the count's adder and repeaters
           1879.3   data arrival time
     986.0 1875.0   clock network delay (propagated)
           1833.7   data required time
           -45.6    slack (VIOLATED)

The input budget counts from the register nearest the mean clock arrival,
1107.6 ps, while the compare's registers are clocked at 986.0 ps, 121.6 ps
earlier, so the path has about 310 ps instead of 428 ps. With 16 results
the count has five bits and the pop feeds its adder as well as the load of
``res_data``. The repair cannot shorten the clock side, so the fix is in the
tree stage (the compare's branch later, towards the mean) or in the result
buffer's pop (a registered count of free places, as the sequencer keeps).
Neither was tried in this session, since each needs the top laid out again.

The second round's detailed route left no router marker, and the final
database's own extraction read::

    final, slow, setup wns -48.7 tns -892.4, hold wns 16.8 tns 0.0
    final, fast, setup wns 123.9 tns 0.0, hold wns 3.2 tns 0.0

Sign-off of variant I
---------------------

``signoff run signoff/ibc_search.toml --only slack,routing,electrical,lvs``
on the final database (its own ``--out``) gave:

=========================== ============================ ==============================
check                       variant I                    layout of the previous RTL
=========================== ============================ ==============================
setup at SS                 -43.5 ps, 43 endpoints,      +4.1 ps
                            0.70 ns in all, all from
                            ``res_ready``
hold at FF                  -2.2 ps, 1 endpoint          +3.9 ps
                            (``orig_valid`` into the
                            broadcast's command)
slew over 320 ps            2 pins, worst 0.361 ns       68 pins, worst 0.727 ns
routing, LVS                pass                         pass
wire                        0.961 m                      1.008 m
=========================== ============================ ==============================

The tool's lines::

    fail setup/func/SS: -0.043481 ns (at least 0), res_ready to u_compare.u_results.count[4]$_SDFF_PN0_/D; 43 of 17078 endpoints miss, by 0.7029 ns in all
    fail hold/func/FF: -0.002238 ns (at least 0), orig_valid to u_broadcast.centre_command[1]$_SDFF_PP0_/D; 1 of 17076 endpoints miss, by 0.002238 ns in all
    fail slew/func/SS: 2 pins over; worst wire24709/A 0.3605 ns (at most 0.32), wire24642/A 0.3253 ns (at most 0.32)

With one prediction row crossing from registers instead of two rows of
entries, the slew misses fell from 68 pins to 2. The setup miss is the
``res_ready`` path above.

Not run or not finished
-----------------------

The other sign-off checks, scan shift and hand-off have not run on a layout
of the current RTL, and the ECO revision of the top has not been built on
it, so the ECO revision's new constraints have not yet been read by an ECO
stage, a sign-off timing run or a hand-off. ``make flat-timing`` and ``make port-clock`` were run with
``CHECKS_SEARCH_SIGNOFF`` set to that partial run's folder. At SS in the
functional mode flat timing misses setup by 34.9 ps on 46 endpoints, the
worst from ``res_ready`` into the result buffer's count, and the scan input
paths into lane 4, which missed by 29.1 ps in the previous RTL's layout,
now reach -7.2 ps after the timing ECO's 40 ps margin on ``scan_in``. Hold
passes there, and no path inside a lane fails. At FF flat timing misses hold
by 7.0 ps (28 endpoints) in the functional mode and by 12.4 ps (72
endpoints) in scan shift, the worst from ``orig_valid`` into the
broadcast's command register, the same endpoint that misses by 2.2 ps in the
top's own sign-off. Scan shift at SS passes. ``make port-clock`` passes at
SS (lane clock pins 798.7 to 805.5 ps) and at FF (516.6 to 525.0 ps).

The top's ECO stage (``make eco-search-stage``) was started on this base
and added or moved 316 of 187,493 instances (0.17%). It was still routing
when this record was written, and its sign-off has not run.
