Busy credit term, fanout limit and scan flop sizes (variant M)
==============================================================

The RTL of 465059e changes ``busy`` in the sequencer (design review R25), so
the top was synthesised and laid out again from its first stage. The same
run carries three changes to the flow, made from what variant L (record
"Result pins beside the compare, and hold repair within the setup margin")
left. Timing rests on the macro's typical-only view and is an estimate.

Flow changes
------------

In variant L a select net of 44 loads in the candidate unit kept one
BUFx10 and ended 74 ps over the slew limit, since no repair had a reason to
split it. The flow now sets a max fanout of 24 in every repair session
(placement, tree, global route and both timing ECO rounds). The limit is
the flow's own and stays out of the constraints.

L's worst setup path in its first ECO round began at an SDFHx1 that drove
22 fF, and every repair barred the ``SDF*`` cells, so it could not be
resized. Every repair after scan insertion now allows the ``SDFH*`` sizes.

Flat timing of L missed hold by 12.4 ps at FF from ``scan_in[1]`` into
lane 0's first scan flop and from the register file's inputs. The timing
ECO rounds now repair hold from ``scan_in`` and the AXI4-Lite inputs with
the same 20 ps input margin as the core's inputs.

Layout
------

Synthesis gave 27,171 cells (56,744 um2). Placement repaired 361 fanout
violations and met setup with +2.9 ps on ideal clocks. Global route after
the tree left an overflow of 10, one gcell each, on M2, M4 and M6 in the
south band at x = 497 um, where the return chains meet the write port's
input; L had none. The detailed route ended with no violation, and neither
timing ECO round left a router marker.

=============================== ============= =============
flow timing (own extraction)    variant L     variant M
=============================== ============= =============
placement, setup                +1.9 ps       +2.9 ps
tree stage                      -11.2 ps      -23.2 ps
global route                    -30.4 ps      -93.0 ps
route stage                     -55.9 ps      -129.6 ps
first round, repaired           -53.2 ps      -46.0 ps
first round, after its route    -63.2 ps      -35.5 ps
second round, repaired          -4.6 ps       +10.7 ps
final, setup at SS              -18.1 ps      -29.7 ps
final, hold at FF               -2.2 ps       -0.6 ps
final, pins over the slew limit 26            10
=============================== ============= =============

The route stage's worst paths all ran from the candidate map's check
registers into ``record_slot_valid``. ``check_pairs[4]`` (SDFHx1, 28 fF over
10 loads, 185 ps) fed an INVx1 with 9 loads (267 ps), and global route's
repair, which works on placement parasitics, had seen neither as a
violation. After the first round's repair on the extracted parasitics the
only endpoint left below its margin was ``scan_in`` into lane 4, which is
repaired with the scan input's 40 ps margin.

The second round's repair reached +10.7 ps, and its route took 40 ps back.
The final worst path is the same check, now from ``check_units[4]``::

    u_candidate.u_map.check_units[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)   1030.2
    ...  16 stages of the validity check
    u_candidate.record_slot_valid[0][7]$_DFFE_PP_/D                        1862.2
    clock reconvergence pessimism                                          67.9
    slack (VIOLATED)                                                       -29.7

With the derates, the launch register's clock arrives 108 ps after the capture
register's, and reconvergence gives back 68 ps. The ten pins over the slew
limit are long-wire repeaters on crossings between the bands, each driven
by a BUFx12f (worst 493 ps at ``wire27423/A``).

Sign-off
--------

``signoff run signoff/ibc_search.toml --record`` on variant M (the whole
run, ``-j 6``) gave::

    fail setup/func/SS: -0.029741 ns (at least 0), u_candidate.u_map.check_units[4]$_DFF_P_/QN to u_candidate.record_slot_valid[0][7]$_DFFE_PP_/D; 53 of 17078 endpoints miss, by 0.6123 ns in all
    fail hold/func/FF: -0.000592 ns (at least 0), u_sequencer.u_write_buffer.staged_data[154]$_DFF_P_/QN to u_sequencer.u_write_buffer.held[154]$_DFF_P_/D; 1 of 17076 endpoints miss, by 0.000592 ns in all
    fail slew/func/SS: 10 pins over; worst wire27423/A 0.4927 ns (at most 0.32), wire27646/A 0.4817 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.04556 ns (at most 0.04445), u_sequencer.u_write_buffer.staged_data[157]$_DFF_P_/CLK at 0.9112, mean 0.9567; 19 of 906 port registers over
    fail ibc_lane: build/signoff/ibc_lane/report.json says PASS, but changed since: rtl/ibc_sequencer.sv
    SIGNOFF FAIL ibc_search (not signed off): 25 passed; failed: clocks, levels, record; open: slack, electrical

Sign-off's setup and hold figures equal the flow's final ones. Equivalence,
LVS, routing, the DRC deck on 347 of 1,734 windows, IR drop (1.077% VDD and
1.162% VSS at the top), power (538.3 mW), the bench, coverage, mutants and
the gate-level runs passed. The record check wrote the run's figures to
``runs/signoff.csv`` and failed only because the pending row that covered
the old figures no longer had anything to cover, and the row was removed.
The levels check failed because the lane's report had been made before the
top's RTL changed, since the lane's bench reads the top's sources. The
lane's whole run on the unchanged lane gave SIGNOFF PASS again (29 passed,
setup +19.5 ps, hold +5.1 ps at FF), after which ``signoff run --only
levels`` (its own ``--out``) passed. ``make ir-sum`` gives 1.500% for VDD
and 1.578% for VSS against 3%.

The project's checks on variant M:

- ``make flat-timing`` misses setup by 29.7 ps at SS in the functional mode
  on 42 endpoints and hold by 0.6 ps at FF on ``held[154]``, both the top's
  own misses. Hold from ``scan_in`` and the register file's inputs, which
  missed by 12.4 ps in L, now passes. Scan shift passes at SS and FF, and
  no path inside a lane fails.
- ``make port-clock`` passes at SS (lane clock pins 693.8 to 730.0 ps) and
  FF (447.3 to 474.9 ps).
- ``make scan-shift-top``: 8 chains of 4,755 to 4,785 flops, 14,379 shifts
  each, 0 mismatches.
- ``make top-floorplan``: every target met. ``make vt-mix``: SLVT 5.8% of
  the top's cells (8.3% in K).

ECO revision
------------

``make search-eco`` built the ECO revision on variant M. It added 253 cells,
moved 18, resized 152 and removed 25, so 271 of 189,255 instances (0.14%)
were added or moved. Its final flow timing was -19.1 ps at SS for setup
and +1.5 ps at FF for hold. ``signoff run signoff/ibc_search_eco.toml
--record`` (the whole run, ``-j 6``), which times the lanes' cost bits 0 and
21 through the ECO constraints, gave::

    fail slew/func/SS: 24 pins over; worst return_or_38_1/A 0.5387 ns (at most 0.32), wire27646/A 0.4894 ns (at most 0.32)
    fail setup/func/SS: -0.01906 ns (at least 0), u_candidate.u_map.check_pairs[23]$_DFF_P_/QN to u_candidate.record_slot_valid[0][7]$_DFFE_PP_/D; 26 of 17094 endpoints miss, by 0.2573 ns in all
    fail port_skew/func/SS/clk: 0.049051 ns (at most 0.04445), u_sequencer.u_write_buffer.staged_data[157]$_DFF_P_/CLK at 0.9292, mean 0.9782; 14 of 906 port registers over
    fail ibc_lane: build/signoff/ibc_lane_eco/report.json says PASS, but changed since: build/eco/tree/rtl/ibc_sequencer.sv
    SIGNOFF FAIL ibc_search_eco (not signed off): 26 passed; failed: slack, clocks, electrical, levels

Hold passed at every corner. Equivalence to the patched RTL, the frozen
items, LVS, routing, the DRC deck, IR drop (1.078% VDD, 1.163% VSS), the
bench, coverage and mutants also passed. The levels finding has the same
cause as the base's. The ECO lane's whole run gave SIGNOFF PASS again (30 passed, setup +25.3
ps, hold +5.7 ps at FF), after which ``signoff run --only levels`` passed. ``make handoff`` wrote the views of both
revisions at both levels from these layouts. ``make scan-shift-search-eco`` passed on the ECO top: 8 chains of 4,755 to
4,817 flops, 14,475 shifts each, 0 mismatches, with the top's 7,282 scan
flops (the base's 7,278 and the four new registers) all on chains.

What was not done
-----------------

No third timing ECO round, and no scripted last ECO for the hold miss of
0.6 ps or the port skew, was run on variant M. Either would have needed
the ECO revision and both whole sign-off runs again. The crossings over the
slew limit were not given a layer or wire rule. ``make signoff`` was not
run from a clean clone.
