# Azulejo-IBC

Azulejo-IBC is the intra-block-copy search engine of one encoder core of an
encoder test chip. For each block-vector candidate from mode decision it
costs the plain, horizontally flipped and vertically flipped reference as
4x4 Hadamard SATD plus lambda times the vector's rate, returns the best valid
orientation of every candidate, and returns the block's winning prediction,
mirrored as chosen. Reconstruction writes keep a 128x64 window of luma
current in every lane. The design is built in ASAP7 for a 1.125 GHz core
clock as two levels: the hardened lane `ibc_lane` (eight `fakeram7_128x64`
macros, address generation, gather and SATD), placed eight times, and the top
`ibc_search` (candidate unit, sequencer, broadcast and return networks, cost
compare, output buffers and AXI4-Lite registers).

![routed top](runs/top_route.png)

*The routed 6:1 top of the current RTL after its two rounds of timing ECO
(run record "Result pins beside the compare, and hold repair within the
setup margin", variant L): the eight lanes in one row, the north band with
the broadcast trunk, the tap registers and the fenced candidate unit,
broadcast and prediction output, the south band with the return chains and
the write port, and the crossings between the bands on M7 over lanes 3 and
4.*

**Status: not signed off.** Both levels are built at full size with
`LANES` = 8. The lane's whole `signoff run` gives SIGNOFF PASS in both
revisions (run records "Lane to GDS, second pass" and "Lane flip-rate ECO").
The top's RTL changed for design review R24: the sequencer no longer lets a
prediction step cut a begun pass, the result buffer holds 16 results and the
prediction buffer six rows, and `STATUS.busy` counts a block from its first
candidate (run record "Sequencer schedule, deeper output buffers and the
prediction rows' fence"). The top of that RTL was laid out again with the `res_*` pins beside the
compare (run record "Result pins beside the compare, and hold repair within
the setup margin"). The whole `signoff run` of variant K (scripts of
643b74b) passes routing, LVS, equivalence, IR drop, power, the bench, the
gate-level runs and the DRC deck, and misses setup by 34.4 ps at SS on 474
input port paths, hold by 3.2 ps at FF on one endpoint, the slew limit on
38 pins and the port skew window on 61 port registers. That run showed that
the top's flow read its port budgets from another reference register than
sign-off does. Variant L, the layout of the current scripts (5b706e5),
reads the constraints after the parasitics in every repair. `signoff run
--only slack,electrical,clocks,routing,lvs` on it misses setup by 18.1 ps on
36 endpoints, hold by 2.2 ps at FF on one endpoint and the slew limit on 26
pins, and passes port skew, routing and LVS. Its other checks have not run.
The ECO revision of the top has not been built on a layout of the current
RTL. Rows of the table below marked "previous RTL" are of the RTL of
dc8b0ef, laid out by the scripts of a0d786a, where the whole `signoff run`
missed only the slew limit (68 pins) at the base and slew and one routing
rule at the ECO revision. Open items
stand in `signoff/pending`.

**Release 1.0** is marked on the results of the release notes
("Azulejo-IBC release 1.0"), which give both revisions at both levels with
their sign-off verdicts. The lane is signed off in both revisions and the
top in neither. `make signoff` from a clean clone ran every item in four
phases (about 6 hours of run time) at the scripts of 2197a98, with the
build folder's databases byte for byte and its sign-off figures (run record
"Parasitics in the top's ECO stage, and the whole sign-off in phases").
Release 1.0 holds the top's previous RTL, whose layouts came from the
scripts of a0d786a in the build folder.

**RTL freeze** was declared at the RTL of 087363b, with the outlines stated
in the plan. The RTL changed twice since: for the port registers of design
review R19 (dc8b0ef), whose reason is the routed top's sign-off report, and
for the sequencer's schedule, the output buffers and `STATUS.busy` of design
review R24 (dc03dad and 490f381), whose reason is the bench's back-to-back
runs. Bench, coverage, mutants and the four-state run pass on the current
RTL. The ECO revision's RTL and bench changes are patches in `eco/` that
`make eco-tree` applies to a copy of the tree.

## Targets and results

Results of the top marked "variant L" are of the layout of the current
scripts (5b706e5) and its `signoff run --only
slack,electrical,clocks,routing,lvs`. Other results of the top without a
mark are of variant K (scripts of 643b74b) and its whole `signoff run`.
Results marked "previous RTL" are of the top's layout of the RTL of dc8b0ef
by the scripts of a0d786a.

| target (specification) | result | run or check |
|---|---|---|
| core period 889 ps, setup at SS, lane | +19.5 ps (`signoff run`) | "Lane to GDS, second pass", 0d3079f |
| hold at SS and FF, lane | +38.3 ps (SS), +5.1 ps (FF) (`signoff run`) | same |
| core period 889 ps, setup at SS, top | variant L: -18.1 ps on 36 endpoints (0.22 ns in all), the worst from the candidate unit into the result buffer's clock gates; variant K: -34.4 ps on 474 input port paths; **missed** (previous RTL: +4.1 ps) | "Result pins beside the compare, and hold repair within the setup margin" |
| hold at SS and FF, top | variant L: -2.2 ps at FF on one endpoint in both modes; variant K: +18.8 ps (SS), +9.6 ps (TT), -3.2 ps (FF, one endpoint); **missed** (previous RTL: +3.9 ps at FF) | same |
| slew, capacitance and fanout, top | variant L: slew over 320 ps on 26 pins at SS, worst 0.390 ns on a net of 44 loads in the candidate unit; variant K: 38 pins, worst 0.457 ns, 17 of the 18 nets crossings between the bands; capacitance and fanout pass; **missed** | same |
| flat timing across the hierarchy | variant L: setup -18.1 ps at SS in the functional mode (14 endpoints); hold -12.4 ps at FF in the functional mode (27 endpoints, the worst from `scan_in[1]` into lane 0); scan shift passes at SS and FF; no path inside a lane fails; variant K: setup -19.5 ps, hold -3.2 ps; **missed** | `make flat-timing` on the parasitics of each sign-off run |
| skew at the port registers and lane ports, 44.45 ps window | variant L: sign-off port skew passes; variant K: 46.3 ps, 61 of 906 port registers over; `make port-clock` passes at SS and FF on variant K (lane clock pins within 24.3 ps at SS) | `signoff run` and `make port-clock` |
| clock tree of the 6:1 strip, after the tree | previous RTL: every register group's mean within 16 ps of the lanes' registers at SS and at FF after the tree, on placement parasitics (insertion 1,031 ps at SS) | "Top crossings and the south clock", variant Z2, `reports/6_cts_clock_groups_cts.rpt` |
| top global route without overflow, 6:1 strip | variant L: no overflow after the tree (1.054 m of wire), 0 router markers after the route stage and after each timing ECO round; variant K alike (1.068 m) | same; the previous RTL's layout had 70 and 31 |
| lane ECO: at most 2% of instances added or moved | 324 of 75,376 (0.43%) | "Lane flip-rate ECO", `make lane-eco` |
| lane ECO: final cost stage at least 90 ps of setup slack at SS | +209.7 ps before, +91.9 ps after | same |
| lane ECO sign-off | SIGNOFF PASS (30 passed; again on this build folder's clean rebuild at 490f381), setup +25.3 ps, hold +5.7 ps at FF, power 63.4 mW, figures recorded in `runs/signoff.csv` | whole `signoff run signoff/ibc_lane_eco.toml --record` of the layout of 97cf9af |
| top ECO: at most 2% of instances added or moved | previous RTL: 259 of 181,103 (0.14%), 4 moved; lanes, pins, clock tree cells and supply shapes unchanged; equivalence to the patched RTL passes | `make search-eco` and whole `signoff run signoff/ibc_search_eco.toml` on the base of the scripts of a0d786a, "Crossings off M3 in the lane gaps, and margins for the last route" |
| top ECO sign-off | previous RTL: SIGNOFF OPEN (not signed off, every miss a pending row): setup +2.3 ps at SS, hold +2.8 ps (SS), +16.6 ps (TT), +7.4 ps (FF), LVS passes; slew over 320 ps on 77 pins and one routing rule finding; bench (16 runs), coverage, mutants, equivalence, frozen, port skew, IR and the DRC deck pass; **missed** | same, with `--only slack,routing,lvs,electrical,parasitics --record` for the moved wire length |
| first original row pair to first result, at most 26 cycles | 25, the worst block over six blocks from idle and three groups of blocks back to back without writes (one-candidate blocks of 8 and 16 rows in turn, 16x16 blocks of eight candidates, blocks of every size with 1 to 8 candidates) | bench `latency`, `signoff run --only design,bench` at 490f381 |
| sustained workload, at most 40 cycles per block | 40 | bench `workload`, `signoff run --only design,bench` at 490f381 |
| 16x16 blocks of eight candidates without writes, 32 cycles per block | 32 | bench `latency`, `signoff run --only design,bench` at 490f381 |
| about 207,000 cells | 8 x 22,755 (lane) + 27,093 (top) = about 209,100 | `signoff run` of the lane (synth_cells), top synthesis of the RTL of 490f381 |
| lane utilization 46% | 46.1% routed | "Lane to GDS, second pass", `make lane-utilisation-check` |
| top global route without overflow | see the 6:1 row above; the 5.46:1 top of 77687a2 had 144 after the tree and 4 router markers | "Top bands raised and first route" |
| strip of 6:1 | 1010.448 x 168.48 um, 6.00:1, on the routed top, every floorplan target met | `make top-floorplan`, same layout |
| top channels at most 12 um | 11.61 um gaps on the routed 6:1 strip | `make top-floorplan`, same layout |
| SLVT at most 28% per level | lane 6.7%, top 8.3% (both routed) | `make vt-mix`, same layout |
| static IR drop at most 3% per rail (0.5% lane, 2.5% top) | VDD 0.423% + 1.077% = 1.500%; VSS 0.417% + 1.161% = 1.578% | whole `signoff run` of variant K and `make ir-sum` |
| DRC and LVS, lane | DRC clean on the windows drawn, LVS pass (`signoff run`) | "Lane to GDS, second pass" |
| scan shift through every chain, top | 8 chains of 4,756 to 4,783 flops, 14,373 shifts each, 0 mismatches, on variant K | `make scan-shift-top` |
| scan shift through every chain, top ECO | previous RTL: 8 chains of 4,597 to 4,788 flops, 14,388 shifts each, 0 mismatches, the four new registers in their chains, on the ECO top of the scripts of a0d786a | `make scan-shift-search-eco`, "Crossings off M3 in the lane gaps, and margins for the last route" |
| DRC and LVS, top | no routing rule finding; LVS passes; DRC deck on 347 of 1,734 windows: no marker in a judged rule | whole `signoff run` of variant K |
| bench coverage and mutants | 100% lines and branches; mutants 29 of 30 and 20 of 20 (lane draw), 29 of 30 and 19 of 20 (top draw), each survivor answered by an `sby` proof | `signoff run --only coverage,mutants` at both levels, `make mutant-proofs`, design review "Surviving mutants" |

Every timing, power and IR figure rests on the macro's typical-only Liberty
view, so all of them are estimates, although sign-off applies its 10%
derate on the macro.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (`ibc_model_pkg`) and the macro's simulation model |
| `tb/` | self-checking testbench of `ibc_search` (12 runs) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the OpenROAD stages of each level, and the make rules |
| `scripts/` | the project's own checks and the CI runner |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface (both revisions), lane interface, integration notes, design review and release notes (reStructuredText) |
| `eco/` | the ECO revision's RTL, model and testbench changes as patches to a copy of the tree |
| `runs/` | run records and pictures |
| `tests/cases/` | inputs of the project's own tests, bad inputs included |

## Tools

The project needs the tools installed on the build machine: `signoff` (the
project's sign-off, version 1.6), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout, Python 3 and GNU make. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks (the test command), in four groups side by side: lock, design and bench at both levels, coverage and mutants with the proofs for their survivors, the lane flow through global placement with its floorplan checks and their bad inputs, early sign-off of the placed lane and of the synthesized top (lane as a black box), the four-state run, the bad inputs of the SLVT, utilization, IR-sum and hand-off checks, and the ECO top's design and bench checks with the cost stage test |
| `make function` | lock, design and bench at both levels |
| `make lane-views` | the lane from synthesis to GDS and its slow, fast and typical timing views |
| `make search-place`, `make search-groute` | top synthesis through placement and global route |
| `make search-final` | the top's clock tree, routing, two rounds of timing ECO on the extracted parasitics with an incremental global route, final database and GDS (`make search-eco-timing` stops after the ECO) |
| `make mutant-proofs` / `make mutant-proofs-bad` | `sby` proofs that the mutants surviving the bench change nothing that the lanes use (design review, "Surviving mutants"), and the faulty copies that each proof must reject |
| `make eco-bench`, `make eco-bench-contrast` | the ECO revision's patched testbench on the patched tree (all runs must pass), and the base testbench on the patched RTL (every run must fail) |
| `make eco-cost-stage` / `make eco-cost-stage-bad` | the patched lane cost stage alone, with forced operands and registers up to and past saturation, and the faulty copies that it must reject |
| `make checks` / `make checks-bad` | the project's own checks (scan shift, four-state run, flat timing, lane port clocks, SLVT share, lane utilization, top floorplan, IR sum), and the bad inputs that each must reject |
| `make eco-tree` | the ECO revision's tree: a copy of `rtl/`, `model/`, `tb/` and `tests/` with every patch of `eco/` applied |
| `make lane-eco` | the lane's ECO stage on the routed base lane: the patched cones copied into the database, placed, repaired and routed, with the ECO database, netlist, parasitics and GDS |
| `make search-eco` | the top's ECO stage on the routed base top: the patch taken from the synthesis of the patched RTL, with the record flags rewritten behind their base logic, placed, repaired, routed globally as an increment of the base and then in detail, with its database, netlist, parasitics and GDS |
| `make function-ibc_lane_eco`, `make function-ibc_search_eco` | lock, design and bench of the ECO revision at each level |
| `make handoff` | hand-off views (GDS, abstract, netlists, timing models and SPEF at slow, fast and typical, constraints of each mode) of every routed level and revision, each in `build/handoff/REVISION`; `make handoff-ibc_lane`, `-ibc_search`, `-ibc_lane_eco`, `-ibc_search_eco` for one |
| `make handoff-bad` | the bad inputs that the hand-off targets must reject |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each, the project's checks, the lane's ECO revision with its own `signoff run`, the top's ECO stage with its own `signoff run` and scan shift, and the hand-off views, in four phases whose groups run side by side; about six hours from the lane's views, outside CI; every item ran from a clean clone at the scripts of 2197a98 |

`build/` holds every stage's output. A stage reruns when the content of its
inputs changes. `make ci` runs its 18 steps in four groups side by side,
each group in order, with the lane's placement and the ECO tree each built
by one group. From a fresh clone with an empty `HOME` (`.ci/run`) at
a0d786a it took 7.7 minutes beside a whole `signoff run` and a scan shift
simulation, with every step passing (22.5 minutes at 2c56a4d, when the
steps ran one after another).
