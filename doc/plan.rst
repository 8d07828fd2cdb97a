Azulejo-IBC design plan
=======================

Azulejo-IBC is the intra-block-copy search engine of one encoder core. For
every block-vector candidate from mode decision it costs three orientations
of the reference (plain, horizontal flip and vertical flip) as 4x4 Hadamard
SATD plus lambda times the vector's rate, returns the best valid orientation
of each candidate, and returns the block's winning prediction, mirrored as
chosen. Reconstruction writes keep every lane's copy of the reference window
current. The ports and registers are specified in the Azulejo-IBC interface
document, and the broadcast and return between the top and the lanes in the
lane interface document.

The design has two levels. ``ibc_lane`` is a hardened partition placed
``LANES`` times. ``ibc_search`` is the top, which holds the candidate unit,
the issue sequencer, the broadcast and return networks, the cost compare,
the output buffers, the AXI4-Lite register file and the lane instances.

Operation
---------

A block carries 1 to 8 candidates. The candidate unit expands candidate ``c``
into slots ``3c`` (plain), ``3c+1`` (horizontal) and ``3c+2`` (vertical) and
judges each slot's validity against its map of reconstructed samples when
the candidate is accepted. The slots are dealt to the lanes in passes of
``LANES``. In every cycle of a pass all lanes consume the same original row
pair, so mode decision sends the block's original once for each pass, and a
pass of a block of height ``h`` takes ``h/2`` cycles. Invalid slots are
costed like valid ones and their costs discarded, so the schedule does not
depend on the window.

The sequencer issues one command to all lanes in every cycle: idle, read
step, write or prediction step. Writes take priority over read steps.
Original rows and write data share the 256-bit broadcast data bus, since
they never travel in the same cycle. Setup for the next block (vectors,
geometry and lambda) travels on a separate 37-bit setup field while the
current block runs, so a block needs no setup cycle.

Each lane returns the cost of its slot in one of two return cycles after the
pass. The compare forms each candidate's result once its three slots have
returned, and the block's winner after the last pass. The winner's lane then
runs one prediction pass of ``h/2`` steps. The sequencer may start the next
block's passes first, so the compare latency costs no cycles. The prediction
command carries the winner's position, size and orientation on the broadcast
data bus, because the lane's setup registers may already hold later blocks.

A prediction step takes a cycle between passes, or a cycle of a begun pass
that follows a cycle without a row pair. A pass whose row pairs come back to
back is therefore never cut by an earlier block's prediction, and a source
that pauses inside a pass does not hold that prediction back. A pass starts
only when the result buffer has room for the results it completes, and a
prediction step only when the prediction buffer has room for its row. The
prediction buffer holds six rows, four entries and its skid and output
registers, so a 16-row prediction pass can be split over pass boundaries,
and its remaining steps take later turns. Six is the fewest with which 16x16
blocks of eight candidates without writes run at 32 cycles per block in the
bench, where five gave 34. The result buffer holds 16 results, because a
result's room is taken at its pass's first row pair and freed about 27
cycles later, and with 8 every other 16x16 block of eight candidates would
wait a cycle.

Lane
----

Window and memories
~~~~~~~~~~~~~~~~~~~

Each lane holds the 128x64 window (the current CTU and the one to its left)
as 8-bit luma in eight ``fakeram7_128x64`` macros, 128 words of 64 bits, one
typical Liberty view. The window's column ``X`` is ``(64p + x) mod 128``,
where ``p`` is the low bit of the CTU index and ``x`` the CTU-relative column
(-64 to 63). Row parity ``r = y mod 2`` selects the bank group. Macro
``4r + ((X / 8) mod 4)`` holds the word of 8 samples, at address
``4 (y / 2) + X / 32``.

A reference row of 16 samples at any column spans three consecutive words,
which lie in three different banks of its group, so one cycle reads a row
pair with six macros. A write of a row pair at a column that is a multiple
of 16 writes up to two macros in each group, one for each of its two write
strobes, since a strobe enables 8 columns and a macro word holds 8 samples.
Every macro sits behind the wrapper ``ibc_sram_128x64``, and the project's
own model of the macro stands in simulation, since the platform ships none.

Pipeline
~~~~~~~~

Every broadcast input is registered at the lane's north edge and every
return output comes from a register at its south edge. Between them lie at
most 11 stages:

======= =====================================================================
stage   work
======= =====================================================================
1       address generation from the vector, the row pair and the flip
2       SRAM read
3       bank select, registered right behind the SRAM outputs
4       gather: shift or reverse 24 samples to 16, swap the rows
5       alignment of the original with the reference
6       difference and row transform
7       column transform
8       absolute values and sum
9       accumulation over the pass
10      final cost add, ``SATD + lambda * rate``
11      output register
======= =====================================================================

The rows are swapped when (vertical flip) XOR (reference start row odd),
which is when the first output row comes from the odd group. The product
``lambda * rate`` is formed from setup values early, so that the final cost
adder has slack for a third operand.

Top
---

The candidate unit keeps a map of reconstructed samples in units of one
write strobe (8 columns by 2 rows), 256 bits for each window half and 512 in
all, and the 2-bit CTU index of each half's contents. The unit is 8 columns
wide so that an 8-wide block can reference its left neighbour inside the
same 16 columns as soon as that neighbour is written. A write with a strobe
bit set to a half that holds another CTU clears that half first, and a write
with no strobe bit set changes neither the map nor the index. The map is
updated one edge after the write's handshake, from the write buffer, and a
candidate is judged in the cycle after its handshake, so a write accepted in
the same cycle as a candidate is not seen by it. A write reaches the
broadcast register before any read step of a later candidate, so a reference
that was judged valid is in every lane's memory when it is read.

The CTU index is the low two bits of a count of the CTUs sent since the last
core reset. The first CTU after the reset has count 0, and the count runs on
across pictures, tiles and CTU rows. After a core reset half 0 holds index 0
and half 1 index 1. Because the first write of a CTU replaces the half of
the CTU two before it, the producers offer that write only after the last
result and the last prediction row pair of every block that may reference
the half.

The broadcast network has one register at the north centre and one trunk
in each half outwards, with a tap register right above each lane's pins.
Every lane therefore sees two stages. The return network ORs the registered
outputs of each half's lanes on the way to one register at the centre of the
south band. A second register at the north end of the crossing over the
lanes feeds the compare, so that the crossing has a cycle of its own.

Latency
~~~~~~~

The bound is 26 cycles from the handshake of a block's first original row
pair to the handshake of its first result. Edges are counted from the edge
at which the first row pair is accepted (edge 0). For a 16x16 block, row
pair 7 travels as follows.

============================================================= ====
register holding row pair 7 or its result                     edge
============================================================= ====
broadcast centre register (top input register)                7
tap register above the lane                                   8
lane input register                                           9
lane output register, 11 stages later                         20
return register at the south centre                           21
crossing register at the north end of the crossing            22
orientation compare for candidate 0                           23
result output register (``res_valid``)                        24
result handshake                                              25
============================================================= ====

Slots 0 to 3 run on lanes that return in the first return cycle, so
candidate 0's three costs reach the compare together.

Throughput
~~~~~~~~~~

A 16x16 block with eight candidates on eight lanes takes ``ceil(24 / 8) = 3``
passes of 8 cycles and one prediction pass of 8 cycles, 32 cycles, plus one
cycle for each write. The sustained workload (16x16 blocks, eight
candidates, eight writes per block, inputs back to back) therefore needs 40
cycles per block, which is its goal. With 6 or 7 lanes a block needs four
passes and the goal becomes 48.

Cost width
~~~~~~~~~~

A 4x4 Hadamard sub-block of differences bounded by 255 gives at most
``128 * 255 = 32,640``, and a 16x16 block has 16 sub-blocks, so SATD is
below 522,241. The rate of a component in -128 to 127 is at most 17 bins,
so ``lambda * rate`` is below ``1023 * 32 = 32,736``. A cost stays below
2^20 and the 22-bit field needs no saturation. The ECO revision adds at most
512 for a flipped orientation, so its costs stay below 2^20 too, but its cost
stage saturates at 2^22 - 1 all the same.

Clocks, resets and test
-----------------------

=========== =========== ===================================== ======================
clock       port        period                                modes
=========== =========== ===================================== ======================
``clk``     ``clk``     0.889 ns functional, 10 ns scan shift ``func``, ``scan_shift``
``axi_clk`` ``axi_clk`` 1.778 ns functional, 10 ns scan shift ``func``, ``scan_shift``
=========== =========== ===================================== ======================

``axi_clk`` is divided from ``clk`` outside the block and arrives
phase-aligned at the west edge. The two clocks are timed together, and the
crossings between them are synchronous paths. The register file runs on
``axi_clk``. The counters count in the ``clk`` domain. The core samples its
configuration at block starts. The ``axi_clk`` tree is balanced to the core
tree at the crossing registers. Setup uncertainty is 27 ps and hold
uncertainty 8 ps in every mode. Timing is signed off at SS (0.63 V, 100 C)
for setup and hold and at FF for hold, with 5% OCV and 10% on the macros,
whose only view is typical.

The ``clk`` tree of the top is built from the floorplan rather than by the
tree builder alone. A trunk of buffers runs from the west ``clk`` port along
the north band to the strip's centre. From there a binary tree with arms of
256, 128 and 64 um, all in the north band, reaches one leaf buffer above each
lane's clock pin. Each leaf drives its lane and its column's group root in
the north band. A group in the south band has a crossing buffer of its own
at the leaves' level, fed from the quarter buffer above the nearest gap,
which drives the crossing alone. The south roots of columns 3 and 4 stand
under the gaps west of lane 3 and east of lane 4, so that their clock
crosses to the south band clear of the write and prediction buses. Under a group root, every clock gate and one
buffer for the group's ungated registers are the branches, and only the
branches' trees are left to the builder. Each branch is then delayed by
buffers at its root until its registers, or for a lane the lane's registers
behind its own insertion delay (252 ps at SS and 125 ps at FF in its timing
view), meet the latest branch at both corners. A lane's registers and the
tap and return registers on either side of its ports are therefore clocked
within a few tens of ps of each other, which the lane's port budgets and
the port skew window of 44.45 ps need.

The last timing ECO round on the routed top moves two groups of registers
off that balance. The south band's clock crosses the lanes and reaches the
write buffer's input registers early, so each of their leaves takes the
fewest buffers that bring its port registers within half the port skew
window of the mean of all port registers of ``clk``. The 48
``record_slot_valid`` registers of the candidate unit are clocked later by
the number of buffers that balances the setup slack of the map's validity
check into them against that of their own paths into the compare (one
buffer, about 22 ps at SS, in the current layout). The check is the
candidate unit's longest path, and the records are read only after the
block's passes.

Each domain has its own active-low reset, asynchronous at the port and
synchronised inside by ``ibc_reset_sync``. Flip-flops use synchronous reset,
and only control state is reset, because ASAP7's scan flip-flops have no
asynchronous reset. The core reset is registered once more in each lane.

The ready and valid outputs of the core's streaming interfaces are ANDed
with the synchronised core reset, so they fall in the cycle before the edge
at which the reset clears the logic behind them and change only at clock
edges. Gating them with the raw ``rst_n`` would let them fall at any time,
inside the setup and hold window of the neighbours' registers. The AXI4-Lite
ready and valid outputs keep the raw ``axi_rst_n`` gate, because the AXI
master shares that reset and AXI requires ``BVALID`` and ``RVALID`` low
during reset. That path, from an asynchronous input to outputs, is bounded
in the constraints, whereas ``rst_n`` reaches only its synchroniser.

Scan is full scan in mode ``scan_shift``. Every lane has four chains. The
top joins them into eight chains, chains 0 to 3 through lanes 0 to 3 and
chains 4 to 7 through lanes 4 to 7, with the top's own flip-flops spread
over all eight. Clock gates are ASAP7 ICG cells behind ``ibc_clock_gate``,
with ``scan_en`` on the test enable. No chain ends on a synchroniser's first
stage.

Floorplan
---------

The block is a 6:1 strip between mode decision to the north and
reconstruction to the south, 1010.448 x 168.48 um (6.00:1, 170,240 um2).
The eight lanes stand in one row across the strip, all in the same
orientation, with gaps of 11.61 um, the widest that the 12 um limit allows
on the 0.432 um lane grid. The gaps hold no standard-cell rows. A 24.84 um
band (92 rows) runs along the north edge and a 13.77 um band (51 rows) along
the south edge, and together they hold all of the top's logic. The lanes
stand 0.3 um above the south band's top row, so that the band's M5 straps
reach that row's rail, and the north band's lowest row stands at least
0.3 um above the lanes, so that its M5 straps end clear of the wires into
the lanes' broadcast pins.

The north band carries one broadcast trunk in each half, from the centre
register outwards, and a tap register right above each lane's pins. The
south band carries one return trunk in each half, a chain of OR gates with
one stage at each lane's pins, on its way to the return registers, which are
fenced to the 52 um from 22 um west of the centre, and beside them the
registers of the reconstruction write port. In the north band, the units
that meet a wide bus are fenced over that bus's pins. The broadcast register
and the write hold register stand in the 64 um west of the centre, under the
``orig_*`` pins, and the ``recon_*`` pins lie under them on the south edge,
so that the 266 write bits cross straight north over lane 3. The prediction
buffer with its skid and output registers stands in the 70 um east of the
centre, under the ``pred_*`` pins, so that the 257 bits of the returned
prediction row cross from the return registers over the centre gap and lane
4. The candidate unit stands over lanes 2 and 3 in the band's upper 46 rows,
with the ``cand_*`` pins west of ``orig_*``, and the sequencer and compare
are placed freely around it. The ``res_*`` pins stand east of ``pred_*``,
where the compare is placed, beside the prediction output. Between the bands the buses cross
from register to register on M7. The fences serve global placement only. The
register file sits at the west end of the north band, next to the west pins.
A 0.4 um strip of M6 beside each side edge of every lane is kept free,
because the lanes' M6 supply straps run to those edges. The band heights
follow from global route, since the bands' cells fill only a tenth of their
rows away from the centre. The 6:1 outline leaves 39.4 um beside the lanes.
Global route after placement (run record "Top strip at 6:1") overflowed by
171,704 with 80 rows north and 63 south, by 41,754 with 84 and 59, and by
3,366 with 92 and 51, always at the north band's centre, where the centre
logic's own wiring meets the start of both trunks. With the write hold
register in the south band beside the port registers, both copies of the
write data crossed to the north, and 92 and 51 rows overflowed by 27,172 at
the south centre and over lane 4. After the clock
tree, global route of 92 and 51 rows overflowed by 8,704 with the prediction
rows south, most of it over lanes 3 and 4, where every crossing between the
bands lands within 60 um of the centre. Of the 925 nets across the north
band there, 468 belonged to the candidate unit's map and validity check.
With the fences above, 466 nets cross that cut, and global route after the
tree overflowed by 1,422 (run record "Top north band fences").

In each lane, the four even-row macros form a column on the west side and
the four odd-row macros a column on the east side, both with their pins
facing the lane's centre, where the gather and the SATD datapath sit. The
broadcast pins are on the lane's north edge and the return pins on its
south edge, so data flow from north to south through the lane. The macros
keep halos wide enough for their hold buffers.

=============== ============= =================================================
level           signal layers supply
=============== ============= =================================================
``ibc_lane``    M1 to M6      rails on M1 and M2, straps on M5 and M6, pins on M6
``ibc_search``  M1 to M7      M7 to M9 mesh, fed at bumps on M9
=============== ============= =================================================

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first synthesis of the lane (run record "Lane synthesis", RTL 99a1a1a)
gave 23,903 cells, the eight macros included, and the first synthesis of the
top with the lanes as blocks gave about 20,140 cells of its own. Eight lanes
therefore come to about 211,000 cells and seven to about 187,000, so
``LANES`` is 8, the value nearest the planned 207,000.

The lane outline follows from that synthesis. The standard cells (3137 um2)
grow by 289 um2 when the flip-flops become scan flip-flops. The first
outline took a further 8% of growth to routing, which gave a core of 112.8 x
128.0 um, but the first routed lane grew 14.6% (clock tree, hold buffers at
the macro inputs and setup repair) and came to 47.0%. The outline therefore
takes the measured growth: the same cells over 46% need a core of 115.29 x
127.98 um and a die of 115.83 x 128.52 um, with one row of margin, and that
lane routed at 46.1% (run record "Lane to GDS, second pass").

The outlines are fixed at RTL freeze (RTL of 087363b). The lane's die is
115.83 x 128.52 um with a core of 115.29 x 127.98 um, which the routed lane
fills to 46.1%. The top's die was 966.384 x 176.85 um at RTL freeze and is
1010.448 x 168.48 um at 6:1 (run records "Top strip at 6:1" and "Top
crossings and the south clock"), set by the eight lanes, the gaps, the two
bands and their clearances from the lanes.

Lane pins
~~~~~~~~~

The broadcast inputs, ``clk``, ``rst_n``, ``lane_id`` and ``scan_en`` are on
the north edge on M5, since they all come from the top's north band. The
even row of ``bc_data`` lies over the west half and the odd row over the
east half, above the bank columns that store them. The return outputs are on
the south edge in the same bit order. ``scan_in`` is on the west edge and
``scan_out`` on the east edge on M4, so that a chain crosses the gap straight
into the next lane.

Routing budget
~~~~~~~~~~~~~~

A 12 um band has 250 horizontal tracks on M4 (48 nm pitch) and 187 on M6 (64
nm pitch), 437 in all, with about 100 more usable on M2, and the bands as
built have 2.07 times (north) and 1.15 times (south) as many. The north trunk
carries about 300 signals (256 data bits, the 12-bit command with its write
strobes and the 38-bit setup field) and the south trunk about 303 (256
prediction bits, its valid and the two 23-bit cost fields). That load, 65 to
70% of the tracks before the band's own wiring, is the floorplan's main
routing risk, and it is judged at global route before any detailed routing.

Power
-----

The static IR-drop limit of 3% per rail is split into 0.5% inside a lane and
2.5% from the bumps to the lanes' pins and the top's cells, since the drops
of the two levels add. The 64 macros at 3 mW each (their power at the full
read rate) give 192 mW, about 1.7 W/mm2 over the lanes' area, and the logic
brings the total to about 2.4 W/mm2. The top's bumps and its M8 and M9
straps are sized for that density.

ECO provisions
--------------

Two changes are expected after netlist freeze. In the lane, a flipped
orientation's cost gains ``ceil(lambda / 2)`` in the final cost adder. In
the top, a new control bit makes the candidate unit reject references that
overlap the current CTU. The base design therefore keeps at least 90 ps of
setup slack on the lane's final cost stage at the slow corner, carries
lambda and the orientation's flip to that stage in every lane, and keeps the
reference rectangle and the CTU parity at the candidate unit's validity
check.

ECO revision
------------

The ECO revision is the base design with the two changes that the interface
specification describes in "ECO revision". The base RTL, model and testbench
stay frozen, so that the base databases can still be rebuilt. The changes
are patches in ``eco/``, which ``make`` applies to a copy of ``rtl/``,
``model/`` and ``tb/`` under ``build/eco/tree``. Patches whose names start
with ``lane_`` or ``top_`` change the RTL, and those that start with
``bench_`` change the reference model and the testbench.

=============== ====================================================================
unit            change
=============== ====================================================================
lane cost stage third operand ``(lambda + 1) >> 1`` for a flipped slot in the final cost
                adder (stage 10), from the lambda and flip already kept there, and
                saturation at 2^22 - 1. No stage is added, so the lane's latency
                and the schedule are unchanged.
candidate unit  each block record keeps ``exclude_current`` with lambda, and the
                validity check adds ``x0 + w <= 0`` when it is set
register file   ``CTRL`` bit 1 read and written, ``ID`` revision 2
=============== ====================================================================

The base testbench must still pass on the base RTL. The patched testbench
must pass on the patched RTL at both levels, and the base testbench must fail
on it wherever costs or validity change, which shows that the new behaviour
is exercised. The patched testbench adds these runs:

================== ===============================================================
run                cases
================== ===============================================================
``eco_flip``       horizontal and vertical flips won exactly at lambda 0, 1, 63 and
                   1023, each beside a plain control, flips that lose to plain by
                   the flip term alone (a tie at lambda 63), and the largest cost
                   that a valid orientation can reach, 289,764 (SATD 16 x 64 x 255
                   and 28 bins at lambda 1023)
``eco_exclude``    references with ``x0 + w`` of 0 and 1 and overlapping the current
                   CTU, for 8- and 16-wide blocks, each with the bit set and clear,
                   a block with ``left`` clear, and ``CTRL`` written while a block's
                   candidates are in flight and at the edge of its first candidate
``eco_registers``  ``CTRL`` bit 1 and ``ID`` read back after writes with each strobe,
                   after ``rst_n`` alone and after ``axi_rst_n``
``eco``            the three runs above in one
================== ===============================================================

The random runs of the patched testbench also change ``exclude_current``
between blocks. A design description holds at most twelve runs, so the ECO
designs run ``eco`` in place of one of the base runs.

Costs near the top of the field cannot be reached from the ports, so the
cost stage is also tested alone (``make eco-cost-stage``), with every corner
of its operands, with the product register forced to 65,535, and with its
final registers forced past 2^22 - 1. The stage's operands (a 20-bit SATD
total, a 16-bit product and at most 512) sum to at most 1,114,622, below
2^21, so only forced partial sums reach the saturation. The test must fail on
copies of the patched stage without saturation and with the flip term
rounded down (``make eco-cost-stage-bad``).
