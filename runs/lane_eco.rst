Lane flip-rate ECO
==================

The flip rate of the ECO revision (interface specification, "ECO revision",
"Flip rate") was built into the routed base lane with ``make lane-eco`` at
c2954a4, on the base database of the run record "Lane to GDS, second pass".
The patch ``eco/lane_flip_rate.patch`` changes only ``ibc_lane_cost``. All
timing figures rest on the macro's typical-only view and are estimates.

RTL change
----------

A flipped orientation's term ``(lambda + 1) >> 1`` is registered beside the
rate product (``flip_cost``, loaded with ``rate_cost``) and added in the
final cost add, in the same stage as before, so latency and schedule are
unchanged. The low 11 bits of the SATD total, the product and the flip term
pass a carry-save step ahead of one carry-propagate add, so the low sum can
carry twice into the high part. The second carry is registered
(``carry_double``) and takes the carried high sum plus one behind the
register, where the return path has time to spare. Should that sum overflow,
the cost saturates at all ones.

Two earlier forms were tried on the same database and dropped. Both read
lambda and the flip at the final add from the pass context, which stands about
55 um north of the adder and loads 17 pins, and both resolved the double carry
ahead of the register. After repair on placement estimates, which read this
lane's paths about 45 ps fast, their final cost stage kept 67 to 98 ps. In a
synthesis of the cost stage alone, without wires, the form kept is within
10 ps of the base stage. A simulation of the stage alone against
the plain sum ``total + lambda * rate + flip * ((lambda + 1) >> 1)`` (120,063
compared cycles, lambda 1023 and totals near ``2^20`` included) showed no
mismatch for the form kept, and the base stage failed it.

ECO stage
---------

The patched RTL is synthesised with the lane flow's settings
(``build/eco/ibc_lane/1_synth.v``, 22,815 cells against 22,763). The fan-in
cones of the registers that change (the low half and carry of the final add,
and the high bits of the delayed and returned fields) and of the 18 registers
that the base lacks are copied into the routed database back to register
outputs, and the gates of the old cones that then drive nothing are removed.
The new registers are scan flops on the clock leaf of a neighbour register and
enter its scan chain right ahead of it:

============================================= =============================================
new registers                                 clock leaf and chain of
============================================= =============================================
``flip_cost[9:0]``, ``cost_field[0]``         ``cost_field[1]`` to ``cost_field[9]``
``carry_double``                              ``cost_field[11]`` (the carry)
``delayed_field[0]``, ``delayed_field[21]``   ``delayed_field[1]``, ``delayed_field[20]``
``ret_cost[0]``, ``[21]``, ``[23]``, ``[44]`` ``ret_cost[1]``, ``[20]``, ``[22]``, ``[43]``
============================================= =============================================

The patch is placed beside its pins with every other cell locked. Because a
detailed route on a database read from disk routes every net again from
guides, and wires left from the base stopped it on a pin beside a new cell
(``[ERROR DRT-1231] Pin u_satd.vertical_magnitude\[59\]$_DFF_P_/SI does not
have access point``), every signal wire is removed and the global router runs
on the patched placement. Setup, slew and hold are repaired on the global
routes, with new and resized cells alone free to move. The route and final
stages are the lane's own (``route.tcl``, ``finish.tcl``).

::

    eco: final cost stage before 209.7 ps
    eco: 321 added, 3 moved, 21 resized, 108 removed; added or moved 324 of 75376 instances (0.43%), 324 of 26996 logic instances (1.20%)
    eco: final cost stage at global route 101.5 ps
    final, slow, setup wns 25.3 tns 0.0, hold wns 27.5 tns 0.0
    final, fast, setup wns 223.1 tns 0.0, hold wns 5.7 tns 0.0

Results
-------

================================== ============== ==============
figure (flow timing, extracted)    base           ECO
================================== ============== ==============
final cost stage, setup at SS      +209.7 ps      +91.9 ps
setup WNS at SS                    +19.5 ps       +25.3 ps
hold WNS at SS                     +38.3 ps       +27.5 ps
hold WNS at FF                     +5.1 ps        +5.7 ps
router violations                  0              0
registers                          3,860          3,878
================================== ============== ==============

The 324 instances added or moved are 0.43% of the routed database's 75,376
instances (1.20% of the 26,996 that are not fill, taps or decaps), within
2%. ``signoff run signoff/ibc_lane_eco.toml --only equiv,rtl,frozen`` passed
all three: the ECO netlist is equivalent register by register to the patched
synthesis and to the patched RTL, and pins, pin order, outline and ports
equal the base's, with the figures 321 cells added, 108 removed, 21 resized,
3 moved and 20,110 nets rerouted. The stage's own comparison found the 8
macros and the 68,239 supply shapes unchanged (``make lane-eco-frozen-bad``
shows it finding a moved macro and a lost strap). ``make scan-shift-lane-eco``
passed on the four chains (971, 973, 969 and 965 flops, 0 mismatches).

The whole ``signoff run signoff/ibc_lane_eco.toml -j 3`` on this layout, with
the patched testbench in the tree (c2954a4), ended in SIGNOFF FAIL after 57
minutes. Its 28 other checks passed, and lock (no shared lock on this
machine), antenna (no rules in the kit), rebuilt, levels and faults had
nothing to judge. The one failure is the record::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ibc_lane_eco: run once with --record, and commit it

========================================= =====================================
figure (``signoff run``)                  ECO lane
========================================= =====================================
setup slack at SS, functional             +25.3 ps
hold slack at FF, functional              +5.7 ps
clock skew                                30.8 ps
bench                                     15 of 15 items, 39 cycles per block
coverage                                  100% lines, 99.2% branches
mutants                                   29 of 30, control 20 of 20
gate-level runs                           24 of 24
power (workload)                          63.4 mW
static IR drop                            0.424%
DRC                                       0 on the 36 of 156 windows drawn
synthesis cells, registers                22,807, 3,878
========================================= =====================================

A second whole run of the same layout with ``--record`` and the lock in
place (``signoff run signoff/ibc_lane_eco.toml -j 3 --record``, 60 minutes)
gave SIGNOFF PASS, 29 checks passed, with the same figures, and wrote the
ECO lane's 14 rows into ``runs/signoff.csv``::

    SIGNOFF PASS ibc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The surviving mutant is number 9, ``setup_valid && slot_match`` stuck at 1
in ``ibc_lane_setup``, which the patch does not touch.

At the top, ``signoff run signoff/ibc_search_eco.toml --only
lock,design,bench`` on the same tree passed design and bench (16 of 16
items, 39 cycles per block). The top has no ECO layout.

The base testbench on the patched RTL, before the bench patches joined the
tree (56b8ac2), failed all 12 runs, each on a flipped orientation's cost
higher by ``(lambda + 1) >> 1`` or, in ``reset_min`` and ``registers``, on
``ID`` reading 0x1BC0_0208.

Open points
-----------

- The final cost stage keeps 91.9 ps against the 90 ps asked, a margin of
  1.9 ps in the flow's own timing.
- Every net is routed again (20,110), so the ECO is not a metal-only change,
  and the route took 40 minutes on 3 threads with an 11.2 GB peak.
- The clock tree is not in the ``[frozen]`` keep list, since the 18 new
  registers are new sinks. Macros and the supply grid are held by the stage's
  own comparison, for which signoff has no item.
- Synthesis finds bit 10 of the carried high sum constant, so the gate
  netlist has no saturation logic. The RTL saturates only when the final
  add's own registers are forced, and no operand within its width reaches it.
