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

![routed lane](runs/lane_route.png)

*The routed lane (run record "Lane clock tree and routing"): even-row macros
west, odd-row macros east, pins facing the datapath between them.*

**Status: not signed off.** Both levels are placed at full size with
`LANES` = 8. The lane is routed to GDS, and its first whole `signoff run`
fails only on gate simulation, constant outputs, IR drop (0.526% against
0.5%) and slew. The top misses timing at placement and is not routed. Open items
stand in `signoff/pending`.

## Targets and results

| target (specification) | result | run or check |
|---|---|---|
| core period 889 ps, setup at SS, lane | +6.1 ps (`signoff run`, slow corner) | "Lane clock tree and routing", RTL 898a1e6 |
| hold at SS and FF, lane | +36.1 ps (SS), +6.7 ps (FF) (`signoff run`); 22 to 42 pins over the slew limit | same |
| core period 889 ps, setup at SS, top | -345 ps at placement, on a stand-in lane abstract; **missed** | "Top placement", run 4 |
| first original row pair to first result, at most 26 cycles | 24 | bench `latency`, RTL 694aea4 |
| sustained workload, at most 40 cycles per block | 39 | bench `workload`, RTL 694aea4 |
| about 207,000 cells | 8 x 22,578 (lane) + 19,971 (top) = about 200,600 | "Lane synthesis" (RTL 2918e7f, lane now 22,578), "Top synthesis" |
| lane utilization 46% | 47.0% routed (43.2% placed); **missed by one point** | "Lane to GDS, first pass" |
| top bands route (global route, no overflow) | overflow 1,924,913 at the north band's centre; **missed**, the 12 um bands do not route as planned | "Top global route", run 5 |
| top channels at most 12 um | 4.158 um gaps | "Top floorplan and power grid" |
| SLVT at most 28% per level | lane 8.9%, top 10.5% (placed) | `make vt-mix` |
| static IR drop at most 3% per rail (0.5% lane, 2.5% top) | lane 0.526%, **missed**; top not run | "Lane clock tree and routing" |
| DRC and LVS, lane | DRC clean, LVS pass (`signoff run`) | same |
| bench coverage and mutants | 100% lines and branches, mutants 27 of 30 and 19 of 20 (control) | `make mutants-ibc_search` |

Figures that rest on the macro's typical-only Liberty view (every timing
figure above) are estimates until sign-off applies its 10% derate.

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
| `doc/` | plan, interface, lane interface and design review (reStructuredText) |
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
| `make ci` | the CI checks (the test command): lock, design and bench at both levels, coverage and mutants, the lane flow through global placement with its floorplan checks and their bad inputs, early sign-off of the placed lane, the four-state run |
| `make function` | lock, design and bench at both levels |
| `make lane-place-ci` | lane synthesis through global placement, with the floorplan checks |
| `make search-place` | top synthesis through global placement |
| `make checks` / `make checks-bad` | the project's own checks, and the bad inputs that each must reject |

`build/` holds every stage's output. A stage reruns when the content of its
inputs changes. `make signoff`, which rebuilds both levels to GDS and runs the
whole sign-off, is not written yet.
