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

![placed top](runs/top_bands_place.png)

*The placed top, run 12 of the run record "Top bands, return chains and
crossings": the eight lanes (grey) in one row, the north band with the
broadcast trunk, the tap registers and the top's logic at its centre, the
south band with the return chains and the prediction and write buffers.
Flops blue, logic green, buffers orange.*

**Status: not signed off.** Both levels are built at full size with
`LANES` = 8. The lane is routed to GDS and its whole `signoff run` gives
SIGNOFF PASS (commit 0d3079f, run record "Lane to GDS, second pass"). The
top is placed on the lane's real views with setup met at placement, and has
been taken through its clock tree and global route only. In the latest run
the tree's gated branches stand within the spread of the free registers and
the scan chains are reordered by clock leaf after the tree (the shift
simulation fails on four chains of that database, cause not found), but global route
overflows by 49,523 over lane 4 and setup at global route is 1,209 ps short
at SS (run records "Top clock tree and global route", first and second
pass). The top has no detailed route, GDS or whole sign-off run yet. Open
items stand in `signoff/pending`.

## Targets and results

| target (specification) | result | run or check |
|---|---|---|
| core period 889 ps, setup at SS, lane | +19.5 ps (`signoff run`) | "Lane to GDS, second pass", 0d3079f |
| hold at SS and FF, lane | +38.3 ps (SS), +5.1 ps (FF) (`signoff run`) | same |
| core period 889 ps, setup at SS, top | +0.3 ps at placement; -167.4 ps after the clock tree, -1,208.6 ps at global route; **missed** | "Top clock tree and global route, second pass" (RTL 087363b) |
| first original row pair to first result, at most 26 cycles | 25 | bench `latency`, 0d3079f |
| sustained workload, at most 40 cycles per block | 39 | bench `workload`, 0d3079f |
| about 207,000 cells | 8 x 22,755 (lane) + 23,426 (top) = about 205,500 | lane `signoff run` (synth_cells, 0d3079f); top synthesis of "Top clock tree and global route, second pass" |
| lane utilization 46% | 46.1% routed | "Lane to GDS, second pass", `make lane-utilisation-check` |
| top global route without overflow | 2,860 at placement (run 12), 18,817 after the first pass's tree (hold unrepaired), 49,523 in the second pass with chains restitched by clock leaf; **missed** | "Top bands, return chains and crossings"; "Top clock tree and global route", first and second pass |
| top channels at most 12 um | 4.27 um gaps, 11.61 um at the centre | "Top bands, return chains and crossings", `make top-floorplan` |
| SLVT at most 28% per level | lane 6.7% (routed), top 6.5% (placed) | `make vt-mix` |
| static IR drop at most 3% per rail (0.5% lane, 2.5% top) | lane 0.423% (VDD), 0.417% (VSS); top not run | lane `signoff run` |
| DRC and LVS, lane | DRC clean on the windows drawn, LVS pass (`signoff run`) | same |
| bench coverage and mutants | 100% lines and branches, mutants 29 of 30 and 20 of 20 (control) | lane `signoff run` |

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
| `make ci` | the CI checks (the test command): lock, design and bench at both levels, coverage and mutants, the lane flow through global placement with its floorplan checks and their bad inputs, early sign-off of the placed lane and of the synthesized top (lane as a black box), the four-state run, and the bad inputs of the SLVT, utilization and IR-sum checks |
| `make function` | lock, design and bench at both levels |
| `make lane-views` | the lane from synthesis to GDS and its slow, fast and typical timing views |
| `make search-place`, `make search-groute` | top synthesis through placement and global route |
| `make search-final` | the top's clock tree, routing, final database and GDS |
| `make checks` / `make checks-bad` | the project's own checks (scan shift, four-state run, flat timing, lane port clocks, SLVT share, lane utilization, top floorplan, IR sum), and the bad inputs that each must reject |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each, then the project's checks; hours, outside CI |

`build/` holds every stage's output. A stage reruns when the content of its
inputs changes.
