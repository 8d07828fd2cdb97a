Result pins beside the compare, and hold repair within the setup margin
=======================================================================

The layout of the current RTL (floorplan variant I, record "Sequencer
schedule, deeper output buffers and the prediction rows' fence") missed
setup by 43.5 ps at SS on the paths from ``res_ready`` into the result
buffer, and hold by 2.2 ps at FF from ``orig_valid``. This record covers the
two layouts that followed, J and K. The RTL is that of 490f381 in both.
Timing rests on the macro's typical-only view and is an estimate.

Result pins
-----------

In variant I the ``res_*`` pins stood west of ``orig_*``, at x = 423 to
426 um, while the placer put the compare east of the prediction output's
fence, with the result buffer's count at x = 622 to 628 um. The path from
``res_ready`` ran 200 um through three repeaters (125 ps from the pin to the
last of them) before six levels of the count's logic::

    res_ready (in)                                 1.5281
    input17967/Y (BUFx6f_ASAP7_75t_SL)             1.5474
    place12738/Y (BUFx12f_ASAP7_75t_SL)            1.5934
    wire24239/Y (BUFx12f_ASAP7_75t_SL)             1.6234
    wire24238/Y (BUFx12f_ASAP7_75t_SL)             1.6528
    ...
    u_compare.u_results.count[4]$_SDFF_PN0_/D      1.8765
    slack (VIOLATED)                               -0.0435

The ``res_*`` pins now stand east of ``pred_*``, from c + 68 to c + 84 um.
After placement the count registers stand at x = 617 to 623 um, 30 um from
``res_ready``, and placement met setup with +1.9 ps (+0.2 ps in variant I).

Input hold margin (variant J)
-----------------------------

Flat timing on variant I read hold from ``orig_valid`` 5 ps worse than the
top's own sign-off in the functional mode and 10 ps worse in scan shift. The
timing ECO rounds now repair hold from the core's inputs with 20 ps less
minimum input delay than their budget.

Variant J routed with no overflow, and its route stage left no marker. Its
second ECO round left one short on M6 between a prediction crossing
(``net23032``) and the keep-out beside lane 3, unchanged through the
router's last 16 iterations. ``signoff run --only
slack,routing,electrical,lvs`` on its final database gave::

    fail setup/func/SS: -0.046988 ns (at least 0), pred_ready to u_prediction.pred_data[241]$_DFFE_PP_/D; 636 of 17078 endpoints miss, by 6.995 ns in all
    fail slew/func/SS: 41 pins over; worst wire24508/A 0.4129 ns (at most 0.32), place14934/A 0.3966 ns (at most 0.32)
    fail rules/Short/M6: 1 in .../routing/violations.txt: net23032 and obstruction: at 499.837 134.800 um

Hold passed at every corner (+2.0 ps at FF), and LVS passed. The setup
misses came from the hold repair. It put hold buffers on ``pred_ready`` and
``orig_valid`` ahead of their fan-out (``hold31577``, 41.8 ps, ahead of a
BUFx8 that drives 46 of the prediction output's registers), which the
round's own estimate left at 0 ps, and the detailed route took 15 ps more.

Setup margin in hold repair (variant K)
---------------------------------------

Variant K repeats J from the routed database with two changes to the timing
ECO rounds. Hold repair keeps the round's setup margin (5 ps, then 20 ps),
and the nets of router markers left after a round's detailed route lose
their wires and are routed once more. In the first round that retry moved
the marker to another net at the same place (a spacing finding between a
crossing and the M6 keep-out at x = 499.85 um, y = 134.2 um). The second
round left no marker.

=============================== ============= ============= =============
flow timing (own extraction)    variant I     variant J     variant K
=============================== ============= ============= =============
placement, setup                +0.2 ps       +1.9 ps       +1.9 ps
route stage, setup at SS        -79.1 ps      -59.9 ps      -59.9 ps
first round, after its route    -45.6 ps      -14.1 ps      -20.4 ps
final, setup at SS              -48.7 ps      -15.3 ps      -8.0 ps
final, hold at FF               +3.2 ps       +2.0 ps       -3.2 ps
router markers                  0             1             0
=============================== ============= ============= =============

The whole ``signoff run signoff/ibc_search.toml`` on variant K (``make
signoff-ibc_search``) gave::

    fail setup/func/SS: -0.034412 ns (at least 0), orig_valid to u_sequencer.pass[1]$_SDFFE_PN0P_/D; 474 of 17078 endpoints miss, by 3.244 ns in all
    fail hold/func/FF: -0.003235 ns (at least 0), u_sequencer.u_write_buffer.staged_data[166]$_DFF_P_/QN to u_sequencer.u_write_buffer.held[166]$_DFF_P_/D; 1 of 17076 endpoints miss, by 0.003235 ns in all
    fail slew/func/SS: 38 pins over; worst wire24615/A 0.4569 ns (at most 0.32), wire24508/A 0.4167 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.046253 ns (at least 0.04445), u_sequencer.u_write_buffer.staged_data[34]$_DFF_P_/CLK at 0.9999, mean 1.046; 61 of 906 port registers over

Every one of the 474 setup misses starts at an input port: ``recon_data``
into the write buffer's staged registers (200), ``orig_data`` into the
broadcast's centre register (194), ``cand_data`` (16), ``pred_ready`` (16),
``orig_valid`` (26), ``res_ready`` (8) and ``recon_addr`` and
``recon_valid`` (5). LVS, routing, equivalence, IR drop (1.077% VDD and
1.161% VSS at the top), power, bench, coverage, mutants, the gate-level
runs and the DRC deck on 347 of 1,734 windows passed. The record check
failed on the figures recorded for the previous RTL's layout. The verdict
was ``SIGNOFF FAIL ibc_search (not signed off): 26 passed; failed: slack,
clocks, electrical, record``.

The project's checks on variant K:

- ``make flat-timing`` misses setup by 19.5 ps at SS in the functional mode
  on 22 endpoints and hold by 3.2 ps at FF on the write buffer's
  ``held[166]``, the top's own miss. Scan shift passes at SS and FF (hold
  +1.1 ps at FF, which missed by 12.4 ps in variant I), and no path inside
  a lane fails.
- ``make port-clock`` passes at SS (lane clock pins 793.0 to 817.3 ps) and
  FF (515.0 to 531.3 ps).
- ``make vt-mix``: SLVT 8.3% of the top's cells.
- ``make scan-shift-top``: 8 chains of 4,756 to 4,783 flops, 14,373 shifts
  each, 0 mismatches.
- ``make top-floorplan`` first failed ``register_bands`` on the 1,039
  registers of the prediction buffer in the north band, where the floorplan
  of variant I puts them. The check now holds only the return registers and
  the write port's registers to the south band, and its bad case moves a
  write port register north instead of a prediction row. It passes on
  variant K.

Port reference
--------------

The flow read -8.0 ps where sign-off read -34.4 ps. The constraints take
the reference register of every port budget, the one clocked nearest the
mean, when they are read. Sign-off reads them after the parasitics, one
corner a session. The flow read them before its parasitics in every
session: before the tree's wires were estimated and its branches delayed
in the tree stage, before the estimate at global route, and before the
extracted parasitics in the timing ECO rounds and the final reports. Its
final reference at SS was clocked at 1079.8 ps, sign-off's
(``u_broadcast.g_tap[7].tap_data[240]``) at 1107.4 ps, so the flow read
every input path 27.6 ps better than sign-off did. The input paths of the
routed top also carried hold buffers that sign-off did not need: in
sign-off's FF session ``recon_data[219]`` reached its staged register
through ten buffers, nine of them hold buffers of the tree, global route
and ECO stages (``hold25190`` to ``hold30585``), with 53.1 ps of hold to
spare, and the same path missed setup at SS by 93.6 ps on the route
stage's parasitics once the constraints were read after them.

Every repair of the top's flow now reads the constraints once its
parasitics are in place, and the parasitics once more for the output
loads (5b706e5).

Constraints after the parasitics (variant L)
--------------------------------------------

Variant L is the layout of the scripts of 5b706e5 from the tree stage on,
on the placement of J and K. Global route after the tree had no overflow
(1.054 m of wire), and both timing ECO rounds left no router marker. The
routed top entered the first ECO round with 46,013 instances (46,517 in
K). Its flow timing now reads the port budgets as sign-off does:

=============================== ============= =============
stage (flow, SS setup)          variant K     variant L
=============================== ============= =============
tree stage                      -19.8 ps      -11.2 ps
route stage                     -59.9 ps      -55.9 ps
first round, after its route    -20.4 ps      -63.2 ps
final                           -8.0 ps       -18.1 ps
final, hold at FF               -3.2 ps       -2.2 ps
=============================== ============= =============

The route stage's figure for K was read with the old reference. On the
same parasitics with the reference read after them, K's route stage read
-93.6 ps, its worst path ``recon_data[219]`` through ten buffers.

``signoff run signoff/ibc_search.toml --only
slack,electrical,clocks,routing,lvs`` on variant L (its own ``--out``)
gave::

    fail setup/func/SS: -0.018116 ns (at least 0), u_candidate.record_last_index[0][1]$_DFFE_PP_/QN to u_compare.u_results.g_entry[15].u_gate.u_cell/ENA; 36 of 17078 endpoints miss, by 0.2223 ns in all
    fail hold/func/FF: -0.00224 ns (at least 0), u_broadcast.centre_data[1]$_DFF_P_/QN to u_sequencer.u_write_buffer.held[227]$_DFF_P_/SI; 1 of 17076 endpoints miss, by 0.00224 ns in all
    fail slew/func/SS: 26 pins over; worst place14934/A 0.3903 ns (at most 0.32), place14933/A 0.3891 ns (at most 0.32)

Sign-off's setup figure equals the flow's final one. Port skew, routing and
LVS passed. Against K, the setup misses fell from 474 endpoints and 3.24 ns
to 36 endpoints and 0.22 ns, and the worst path is now inside the top
(from the candidate unit into the result buffer's clock gate) rather than
from an input port. ``make flat-timing`` on that run's parasitics misses setup by 18.1 ps at SS
on 14 endpoints and hold by 12.4 ps at FF in the functional mode on 27
endpoints, the worst from ``scan_in[1]`` into lane 0's first scan flop,
then ``cand_data`` and the register file's ports. Scan shift passes at SS
and FF, and no path inside a lane fails. The other sign-off checks, the
project's other checks, the ECO stage and the hand-off have not run on
variant L.
