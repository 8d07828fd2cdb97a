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

*The routed 6:1 top of the current RTL, variant N, after its two rounds of
timing ECO and the threshold swap stage (run record "Clock offsets in the
last timing ECO round, and threshold swaps (variant N)"): the eight lanes
in one row, the north band with the broadcast trunk, the tap registers and
the fenced candidate unit, broadcast and prediction output, the south band
with the return chains and the write port, and the crossings between the
bands on M7 over lanes 3 and 4.*

**Status: not signed off.** Both levels are built at full size with
`LANES` = 8. The lane's whole `signoff run` gives SIGNOFF PASS in both
revisions (run records "Lane to GDS, second pass" and "Lane flip-rate
ECO"). The top's RTL of 465059e holds the sequencer's schedule, the deeper
output buffers and `STATUS.busy` of design review R24 and the busy term of
R25. Its layout, variant N, comes from the scripts of 13eb775, which clock
the write buffer's early port registers and the candidate unit's
`record_slot_valid` registers later in the last timing ECO round and swap
threshold flavours on the extracted route (run record "Clock offsets in the
last timing ECO round, and threshold swaps (variant N)"). Its whole
`signoff run` gives SIGNOFF OPEN: setup (+5.9 ps at SS), hold (+2.3 ps at
FF), port skew (36.6 ps at SS against 44.45 ps), equivalence, LVS, routing,
the DRC deck, IR drop, power, the bench, coverage, mutants and the
gate-level runs pass, and only the slew limit is missed, on 10 pins of
crossings between the bands. The ECO revision, built on variant N (434 of 189,406
instances added or moved, 0.23%), meets setup (+2.9 ps at SS), hold (+5.8
ps at FF) and port skew (42.3 ps at SS) in its whole `signoff run`, and
misses the slew limit on 27 pins. The verdict of its run in `make signoff` was
SIGNOFF FAIL only because the pending rows of variant M's setup and port
skew had nothing left under them. With both rows removed, a second whole
run on the same layout gives SIGNOFF OPEN, with only the slew limit open. The project's own flat timing
across the hierarchy misses setup by 7.6 ps at SS and hold by 3.2 ps at
FF, and its lane port clock check misses lane 0's return registers by 3.0
ps at SS (Targets and results, below). Open items stand in
`signoff/pending`.

`make signoff JOBS=5` ran every item in its four phases from an empty
build folder at 91902ae, with only documents changed in the checkout. It
rebuilt both levels of both revisions from synthesis, and the top's stage
logs repeat the figures of variant N's first build (run record). The flat
timing and port clock items were run again by hand at b5b1c4c on the same
layout.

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
in the plan. The RTL changed three times since: for the port registers of
design review R19 (dc8b0ef), whose reason is the routed top's sign-off
report, for the sequencer's schedule, the output buffers and `STATUS.busy`
of design review R24 (dc03dad and 490f381), whose reason is the bench's
back-to-back runs, and for the busy term of R25 (465059e). Bench, coverage, mutants and the four-state run pass on the current
RTL. The ECO revision's RTL and bench changes are patches in `eco/` that
`make eco-tree` applies to a copy of the tree.

## Targets and results

Results of the top without a mark are of variant N, the layout of the RTL
of 465059e by the scripts of 13eb775, and of its whole `signoff run` in `make signoff`.
Results marked "previous RTL" are of the top's layout of the RTL of dc8b0ef
by the scripts of a0d786a.

| target (specification) | result | run or check |
|---|---|---|
| core period 889 ps, setup at SS, lane | +19.5 ps (`signoff run`) | "Lane to GDS, second pass", 0d3079f |
| hold at SS and FF, lane | +38.3 ps (SS), +5.1 ps (FF) (`signoff run`) | same |
| core period 889 ps, setup at SS, top | +5.9 ps (lane 0's `ret_pred_data[23]` into the return chain); +127.6 ps at TT, +189.9 ps at FF; variant M: -29.7 ps on 53 endpoints (previous RTL: +4.1 ps) | "Clock offsets in the last timing ECO round, and threshold swaps (variant N)", whole `signoff run` |
| hold at SS and FF, top | +6.3 ps (SS), +7.8 ps (TT), +2.3 ps (FF, `recon_data[143]` into the write buffer), the same in the scan shift mode; variant M: -0.6 ps at FF | same |
| slew, capacitance and fanout, top | slew over 320 ps on 10 pins at SS (9 at TT, 8 at FF), worst 0.481 ns at `wire27423/A`, every one the input of a long-wire repeater on a crossing between the bands driven by a BUFx12f; capacitance and fanout pass; **missed** | same |
| flat timing across the hierarchy | setup -7.6 ps at SS in the functional mode on 3 endpoints (two from `scan_in[6]` and `scan_in[7]` into lane 4's scan inputs, -1.1 ps from lane 0's `ret_pred_data[23]`, whose lane view is 6.6 ps early); hold -3.2 ps at FF on 36 write port inputs in the functional mode; the scan shift mode passes at SS and FF (hold +3.5 ps at FF); no path inside a lane fails; **missed** | `make flat-timing` (parasitics before the SDC, b5b1c4c) on the parasitics of the whole `signoff run` |
| skew at the port registers and lane ports, 44.45 ps window | sign-off port skew at `clk` 36.6 ps at SS, 25.1 ps at TT, 22.6 ps at FF, none of 906 port registers over; `make port-clock` passes at FF and misses at SS, where the return registers stand 47.4 ps ahead of lane 0's registers (lane clock pins 701.0 to 745.1 ps); **missed** | whole `signoff run` and `make port-clock` |
| clock tree of the 6:1 strip, after the tree | previous RTL: every register group's mean within 16 ps of the lanes' registers at SS and at FF after the tree, on placement parasitics (insertion 1,031 ps at SS) | "Top crossings and the south clock", variant Z2, `reports/6_cts_clock_groups_cts.rpt` |
| top global route without overflow, 6:1 strip | overflow 10 after the tree (1.077 m of wire), one gcell each in the south band at the write port; 0 router markers after the route stage and after each timing ECO round; **missed** | "Busy credit term, fanout limit and scan flop sizes (variant M)", the stages that variant N keeps |
| lane ECO: at most 2% of instances added or moved | 324 of 75,376 (0.43%) | "Lane flip-rate ECO", `make lane-eco` |
| lane ECO: final cost stage at least 90 ps of setup slack at SS | +209.7 ps before, +91.9 ps after | same |
| lane ECO sign-off | SIGNOFF PASS (30 passed; again on this build folder's clean rebuild at 490f381), setup +25.3 ps, hold +5.7 ps at FF, power 63.4 mW, figures recorded in `runs/signoff.csv` | whole `signoff run signoff/ibc_lane_eco.toml --record` of the layout of 97cf9af |
| top ECO: at most 2% of instances added or moved | 434 of 189,406 (0.23%): 421 added, 13 moved, 96 resized, 25 removed; 31 threshold swaps for setup and 1 for hold; lanes, pins, clock tree cells and supply shapes unchanged | `make search-eco` on variant N, whole `signoff run signoff/ibc_search_eco.toml` |
| top ECO sign-off | SIGNOFF OPEN, only slew open (second whole run; the run in `make signoff` gave SIGNOFF FAIL on two pending rows with nothing left under them, variant M's setup and port skew, since removed): setup +2.9 ps at SS (`recon_data[160]` into the write buffer), hold +18.4 ps (SS), +16.0 ps (TT), +5.8 ps (FF); port skew at `clk` 42.3 ps at SS, 28.8 ps at TT, 25.9 ps at FF; slew over 320 ps on 27 pins at SS; bench, coverage, mutants, equivalence, frozen, LVS, routing, IR and the DRC deck pass; **missed** (slew) | same |
| first original row pair to first result, at most 26 cycles | 25, the worst block over six blocks from idle and three groups of blocks back to back without writes (one-candidate blocks of 8 and 16 rows in turn, 16x16 blocks of eight candidates, blocks of every size with 1 to 8 candidates) | bench `latency`, whole `signoff run` of the top at 465059e |
| sustained workload, at most 40 cycles per block | 40 | bench `workload`, whole `signoff run` of the top at 465059e |
| 16x16 blocks of eight candidates without writes, 32 cycles per block | 32 | bench `latency`, whole `signoff run` of the top at 465059e |
| about 207,000 cells | 8 x 22,755 (lane) + 27,163 (top) = about 209,200 | `signoff run` of the lane and of the top (synth_cells) |
| lane utilization 46% | 46.1% routed | "Lane to GDS, second pass", `make lane-utilisation-check` |
| top global route without overflow | see the 6:1 row above; the 5.46:1 top of 77687a2 had 144 after the tree and 4 router markers | "Top bands raised and first route" |
| strip of 6:1 | 1010.448 x 168.48 um, 6.00:1, on the routed top, every floorplan target met | `make top-floorplan`, same layout |
| top channels at most 12 um | 11.61 um gaps on the routed 6:1 strip | `make top-floorplan`, same layout |
| SLVT at most 28% per level | lane 6.7%, top 7.8% (both routed) | `make vt-mix`, same layout |
| static IR drop at most 3% per rail (0.5% lane, 2.5% top) | VDD 0.423% + 1.077% = 1.500%; VSS 0.417% + 1.162% = 1.578% | whole `signoff run` of each level and `make ir-sum` |
| DRC and LVS, lane | DRC clean on the windows drawn, LVS pass (`signoff run`) | "Lane to GDS, second pass" |
| scan shift through every chain, top | 8 chains of 4,755 to 4,785 flops, 14,379 shifts each, 0 mismatches | `make scan-shift-top` |
| scan shift through every chain, top ECO | 8 chains of 4,755 to 4,817 flops, 14,475 shifts each, 0 mismatches, the four new registers in their chains | `make scan-shift-search-eco` |
| DRC and LVS, top | no routing rule finding; LVS passes; DRC deck on 347 of 1,734 windows: no marker in a judged rule | whole `signoff run` |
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
| `make search-final` | the top's clock tree, routing, two rounds of timing ECO on the extracted parasitics with an incremental global route, threshold flavour swaps on the extracted route, final database and GDS (`make search-eco-timing` stops after the ECO) |
| `make mutant-proofs` / `make mutant-proofs-bad` | `sby` proofs that the mutants surviving the bench change nothing that the lanes use (design review, "Surviving mutants"), and the faulty copies that each proof must reject |
| `make eco-bench`, `make eco-bench-contrast` | the ECO revision's patched testbench on the patched tree (all runs must pass), and the base testbench on the patched RTL (every run must fail) |
| `make eco-cost-stage` / `make eco-cost-stage-bad` | the patched lane cost stage alone, with forced operands and registers up to and past saturation, and the faulty copies that it must reject |
| `make checks` / `make checks-bad` | the project's own checks (scan shift, four-state run, flat timing, lane port clocks, SLVT share, lane utilization, top floorplan, IR sum), and the bad inputs that each must reject |
| `make eco-tree` | the ECO revision's tree: a copy of `rtl/`, `model/`, `tb/` and `tests/` with every patch of `eco/` applied |
| `make lane-eco` | the lane's ECO stage on the routed base lane: the patched cones copied into the database, placed, repaired and routed, with the ECO database, netlist, parasitics and GDS |
| `make search-eco` | the top's ECO stage on the routed base top: the patch taken from the synthesis of the patched RTL, with the record flags rewritten behind their base logic, placed, repaired, routed globally as an increment of the base and then in detail, with threshold flavour swaps on its extracted route, with its database, netlist, parasitics and GDS |
| `make function-ibc_lane_eco`, `make function-ibc_search_eco` | lock, design and bench of the ECO revision at each level |
| `make handoff` | hand-off views (GDS, abstract, netlists, timing models and SPEF at slow, fast and typical, constraints of each mode) of every routed level and revision, each in `build/handoff/REVISION`; `make handoff-ibc_lane`, `-ibc_search`, `-ibc_lane_eco`, `-ibc_search_eco` for one |
| `make handoff-bad` | the bad inputs that the hand-off targets must reject |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each, the project's checks, the lane's ECO revision with its own `signoff run`, the top's ECO stage with its own `signoff run` and scan shift, and the hand-off views, in four phases whose groups run side by side, outside CI; every item ran from an empty build folder at 91902ae in 4 h 54 min |

`build/` holds every stage's output. A stage reruns when the content of its
inputs changes. `make ci` runs its 18 steps in four groups side by side,
each group in order, with the lane's placement and the ECO tree each built
by one group. From a fresh clone with an empty `HOME` (`.ci/run`) at
a0d786a it took 7.7 minutes beside a whole `signoff run` and a scan shift
simulation, with every step passing (22.5 minutes at 2c56a4d, when the
steps ran one after another).
