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

*The routed top (run record "Top bands raised and first route"): the eight
lanes in one row, the north band with the broadcast trunk, the tap registers
and the top's logic at its centre, the south band with the return chains and
the prediction and write buffers, and the crossings on M7 over lanes 3 and 4.*

**Status: not signed off.** Both levels are built at full size with
`LANES` = 8 and both reach GDS. The lane's whole `signoff run` gives SIGNOFF
PASS, run again at 77687a2 with unchanged figures (run record "Lane to GDS,
second pass"). The top was routed for the first time after its bands were
raised to 96 and 80 rows, and its whole `signoff run` fails on timing, slew,
port skew, one supply short and its outline's aspect (run record "Top bands
raised and first route"). Open items stand in `signoff/pending`.

**RTL freeze** is declared at the RTL of 087363b, with the outlines stated
in the plan (lane 115.83 x 128.52 um, top 966.384 x 176.85 um). Bench,
coverage, mutants, `equiv` and `rtl` pass on it, and the routed top proves
equivalent to it. A later RTL change needs a reason from a report, the
design review or a failing test.

## Targets and results

| target (specification) | result | run or check |
|---|---|---|
| core period 889 ps, setup at SS, lane | +19.5 ps (`signoff run`) | "Lane to GDS, second pass", 0d3079f |
| hold at SS and FF, lane | +38.3 ps (SS), +5.1 ps (FF) (`signoff run`) | same |
| core period 889 ps, setup at SS, top | -296.7 ps, 1,319 of 15,063 endpoints; outputs -325.4 ps (`signoff run`); **missed** | "Top bands raised and first route", layout of 77687a2 |
| hold at SS and FF, top | -201.7 ps (SS), -218.1 ps (FF), worst into the return registers (`signoff run`); **missed** | same |
| flat timing across the hierarchy | setup -371.6 ps, hold -229.0 ps at SS (functional mode); no path inside a lane fails; **missed** | `make flat-timing`, same layout |
| skew at the lane ports, 44.45 ps window | return registers 98 to 206 ps after the lanes at SS; **missed** | `make port-clock`, same layout |
| first original row pair to first result, at most 26 cycles | 25 | bench `latency`, 0d3079f |
| sustained workload, at most 40 cycles per block | 39 | bench `workload`, 0d3079f |
| about 207,000 cells | 8 x 22,755 (lane) + 23,418 (top) = about 205,500 | `signoff run` of each level (synth_cells) |
| lane utilization 46% | 46.1% routed | "Lane to GDS, second pass", `make lane-utilisation-check` |
| top global route without overflow | 144 after the tree and hold repair, 4 router markers after detailed routing | "Top bands raised and first route" |
| strip of 6:1 | 966.384 x 176.85 um, 5.46:1; **missed** (the floorplan check holds 5.5 to 6.5) | "Top bands raised and first route", `make top-floorplan` |
| top channels at most 12 um | 4.27 um gaps, 11.61 um at the centre | `make top-floorplan` on the routed top |
| SLVT at most 28% per level | lane 6.7%, top 8.3% (both routed) | `make vt-mix` |
| static IR drop at most 3% per rail (0.5% lane, 2.5% top) | VDD 0.423% + 1.094% = 1.517%; VSS 0.417% + 17.215% = 17.632%, **missed** (top row of the south band) | `signoff run` of each level, `make ir-sum` |
| DRC and LVS, lane | DRC clean on the windows drawn, LVS pass (`signoff run`) | "Lane to GDS, second pass" |
| scan shift through every chain, top | 8 chains, 14,100 shifts, 0 mismatches on the routed top | `make scan-shift-top`, "Top bands raised and first route" |
| DRC and LVS, top | DRC passes on the 350 windows drawn; LVS: 1 supply short at the centre gap, **missed** | "Top bands raised and first route" |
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
