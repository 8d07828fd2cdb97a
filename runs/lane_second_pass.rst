Lane to GDS, second pass
========================

The lane was rebuilt from synthesis to GDS and timing views with ``make
lane-views`` at commit 1f3b7ed (4 threads to placement, 8 from the clock
tree on), and a whole ``signoff run signoff/ibc_lane.toml`` was made on the
result at cc7e900 with the top's RTL and testbench of that commit around it.
The run answered the misses of the first pass (run record Lane to GDS, first
pass). All timing and power figures rest on the macro's typical-only view and
are estimates.

Changes
-------

- RTL: ``bc_strobe[1:0]`` beside ``bc_addr`` selects which bank of a
  16-column write is stored (review finding R16).
- Outline: the core is 115.29 um wide instead of 112.806 um. The first pass
  grew 14.6% from the scan netlist to routing, not the 8% that the first
  outline assumed.
- Power grid: M5 straps every 2.7 um instead of 5.4 um. The first pass
  dropped most of its 0.526% along the M1 and M2 rails between straps, at a
  macro clock buffer.
- Repair: ``repair_design -slew_margin 20 -cap_margin 20`` after the tree and
  after global route. The first pass kept 22 to 42 slew misses after
  extraction.
- Scan: the RTL's tie buffer on each ``scan_out`` becomes the chain's port
  buffer. Destroying it after the timing-driven placement crashed
  ``repair_design`` in this OpenROAD (``Signal 11`` in
  ``rsz::RepairDesign::repairDriver``, then ``[ERROR ORD-2018] Pin is not
  ITerm or BTerm or modITerm`` with ``sta::network_changed``), and the old
  code left the port with two drivers.
- Sign-off configuration: 3 mW per macro for power and IR, as the plan's IR
  budget takes it, and an ``[[allow]]`` entry for the four constant cost
  bits (bit 0 and bit 21 of each field: a cost is even and below 2^20).

Results
-------

=============================== ================= ==================
figure                          first pass        second pass
=============================== ================= ==================
setup WNS at SS                 +6.1 ps           +19.5 ps
hold WNS at FF                  +6.7 ps           +5.1 ps
router violations               0                 0
slew misses (sign-off)          22 to 42          0
IR drop, VDD                    0.526%            0.423%
routed utilization              47.0%             46.1%
power (sign-off workload)       39.4 mW           63.4 mW
=============================== ================= ==================

The power now includes the 3 mW that each of the eight macros is charged
(macro power 49.5 mW in all, with the Liberty's own figure), so the two
power rows are not comparable. The flow's own timing read setup -1.0 ps
after the repair at global route and +19.5 ps after extraction, the same
+19.5 ps as sign-off.

The sign-off run passed lock, design, bench, coverage (100% lines and
branches), mutants (29 of 30 and 20 of 20), size, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, DRC (36 of 156
windows drawn, 0 violations outside the 13 rules that stock blocks break),
LVS, power, IR, corners, parasitics, slack in both modes at every corner,
clocks, electrical, sdc, constraints and exceptions. It failed gatesim:
the compare's assertion fired at the second edge from seeds 1 and 3::

    [1000] %Error: ibc_compare.sv:327: Assertion failed in ibc_search_tb.dut.u_compare: 'assert' failed.

A random start can give the synchronised core reset one low edge. That edge
resets the top's units but not the lanes, which register the reset once
more, so the lanes' random return fields met a compare in reset. The
assertions of the top now start only once the reset has been low at two
edges in a row (commit 903f92f), and the lane's gatesim then passed all 24
runs. The project's own checks on this lane: utilization 46.14% (PASS
against 45.5 to 46.5%), scan shift through the four chains of 965 flops
(PASS), SLVT 6.7% of cells (PASS).

Not run: DRC on the other 120 windows of the die, and flat timing with the
top, which is not routed yet.

Whole run after the fix
-----------------------

The whole lane run was repeated at 0d3079f, after the assertion fix and the
recording of the figures (``signoff run signoff/ibc_lane.toml -j 6``). Its
verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  slack        36 of 36 items passed, 85 s
    PASS  corners      11 of 11 items passed, 85 s
    PASS  crossings    2 of 2 items passed, 123 s
    PASS  macros       7 of 7 items passed, 148 s
    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  constrained  19 of 19 items passed, 206 s
    PASS  clocks       10 of 10 items passed, 207 s
    PASS  routing      6 of 6 items passed, 207 s
    PASS  sdc          20 of 20 items passed, 207 s
    PASS  rtl          6 of 6 items passed, 517 s
    PASS  power        3 of 3 items passed, 542 s
    PASS  coverage     3 of 3 items passed, 667 s
    PASS  bench        15 of 15 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  ir           2 of 2 items passed, 784 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ibc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
