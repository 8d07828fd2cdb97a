Flat timing across the hierarchy
================================

``make flat-timing`` times the routed top flat in ``sta``. The top's
netlist and parasitics come from its whole signoff run, and the lane's
netlist and parasitics are read into each of the eight copies with
``read_spef -path``. A session runs for each mode (func, scan_shift) and
corner (SS, FF), with 2 threads. On the routed top of layout 77687a2 (RTL
087363b) the check failed for four reasons beside the top's own timing:
``sta`` crashed in both functional sessions, 57 drivers were left
unannotated, 4 crossing paths could not be read, and a crash after the
summary would not have failed the check. These runs remove them. The top's
setup and hold misses are unchanged.

Segmentation fault
------------------

Both functional sessions ended with SIGSEGV after the setup and hold
reports were written. Under gdb the fault came in the crossing loop, on the
second path end from axi_clk to clk. The loop kept the path ends of
``find_timing_paths`` and read each one's startpoint after it had queried
the clock arrival at the previous one. Any query that updates arrivals
(``worst_slack``, an arrival or slack property of a pin, ``report_checks``)
frees the path ends of the last ``find_timing_paths``, and valgrind shows
the read inside a block freed by the arrival query. The fault is in the
script, and ``sta`` gives no error for it. The smallest case is one flop
and three lines::

    set end [lindex [find_timing_paths] 0]
    worst_slack -max
    puts [get_property $end slack]

The crossing loop now reads the start pin, end pin and slack of every path
end before any arrival is queried. The first direction (clk to axi_clk) had
read freed memory without a fault, and its skew range is the same after the
fix (+65.5 to +168.1 ps at SS in func).

A session now passes only when ``sta`` exits with status 0 and prints a
clean summary, so a crash or the time-out fails the check even after the
summary. The one-flop case prints a clean summary before it crashes, and it
is the crash case of ``make flat-timing-bad``.

Unannotated drivers
-------------------

Every one of the 57 drivers had no load, and the extraction writes no net
for a driver without a load. Their nets in the DEF hold the port or the
driver alone.

========================================== ===== ======================================
driver                                     count net
========================================== ===== ======================================
unused top inputs                          33    the port alone
``_19849_``, ``_19854_`` and ``_38712_``   24    ``u_cost.pass_context`` bits 0, 3, 11
of each lane copy
========================================== ===== ======================================

The unused inputs are ``cand_data[31:27]``, ``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:10]`` and ``s_axi_wstrb[3:2]``.

No name mismatch was found between the netlists and the SPEF files. No
driver with a load was missing, and no net lost a load (0 partially
unannotated). The old count had taken the 33 ports as loaded, because it
looked them up with ``get_pins``.

The check now gives a driver zero parasitics (``sta::set_pi_model`` with
0 0 0) once it has shown that the driver has no load, then reports the
annotation again. Any driver that is still unannotated or partially
annotated fails the check. The bad input is the lane's SPEF without its
first driven net (``_00000_``), which leaves 8 drivers unannotated.

Crossing paths without a register clock pin
-------------------------------------------

The 4 paths from axi_clk to clk without a register clock pin at an end run
from four AXI read-data registers (``u_registers.s_axi_rdata`` bits 5, 2,
19 and 18, clocked by axi_clk) into ``scan_out[0]`` to ``scan_out[3]``,
whose output delay is on clk. They are real port checks in both modes. The
crossing item now lists each port path with its slack and counts it apart
from the register pairs. A path with neither a clock pin nor a port at an
end still fails the item.

============== ====================== ======================
mode, corner   register pairs (skew)  port paths (slack)
============== ====================== ======================
func, SS       14, -122.9 to -27.6 ps 4, +252.8 to +334.1 ps
func, FF       14, -9.3 to +73.1 ps   4, +575.6 to +645.6 ps
scan_shift, SS 14, -122.9 to -27.6 ps 4, +7522.6 to +7604.0 ps
scan_shift, FF 14, -9.3 to +73.1 ps   4, +7748.1 to +7818.1 ps
============== ====================== ======================

Lane paths
----------

The check now finds, for each copy, the worst path that starts and ends
inside it (registers, SRAMs and clock gates), and the worst lane endpoint
from any start. Lane setup is judged at SS and lane hold at both corners. No
path inside a lane fails in either mode or corner. The worst ones are the
same paths as in the lane's own signoff run, and their slack equals that
run's to within 0.1 ps (hold +5.1 ps at FF, setup +19.5 ps at SS). The 4 to
6 ps that flat timing can lose inside a block was not seen here.

============== ================= ================= ==================================
mode, corner   setup in a lane   hold in a lane    lane endpoint from any start
============== ================= ================= ==================================
func, SS       +19.5 ps, lane 0  +38.4 ps, lane 2  setup -93.9 ps, hold +1.3 ps
func, FF       +373.7 ps, lane 2 +5.1 ps, lane 0   setup +227.6 ps, hold -42.8 ps
scan_shift, SS +9142.8, lane 0   +46.1 ps, lane 0  setup +7267.0 ps, hold +46.1 ps
scan_shift, FF +9495.3, lane 0   +5.1 ps, lane 0   setup +7527.5 ps, hold +5.1 ps
============== ================= ================= ==================================

The worst setup inside a lane at SS ends at ``u_satd.row_coefficient[130]``
and the worst hold at FF at ``addr_in[0]`` of the SRAM of group 0, bank 3.
The two misses into the lanes start at the top's registers: lane 7's
``reset`` from the top's reset synchronizer (setup at SS) and lane 4's
``command_data[143]`` from its tap register (hold at FF). They are part of
the top's setup and hold results.

Results
-------

``make flat-timing`` with ``CHECKS_THREADS=2`` on the copies of layout
77687a2 and both levels' whole signoff runs:

============== ============ =========== ============ =========== =========== ===== ========
mode, corner   setup WNS    setup fails hold WNS     hold fails  unannotated crash run time
============== ============ =========== ============ =========== =========== ===== ========
func, SS       -371.6 ps    1,393       -229.0 ps    331         0           no    165 s
func, FF       -116.9 ps    8           -223.2 ps    801         0           no    174 s
               (not judged)
scan_shift, SS +492.0 ps    0           -174.8 ps    66          0           no    122 s
scan_shift, FF +659.4 ps    0           -170.5 ps    162         0           no    137 s
               (not judged)
============== ============ =========== ============ =========== =========== ===== ========

=============================== ========================= ===========================
item                            before                    after
=============================== ========================= ===========================
``sta`` exit, func              SIGSEGV at SS and FF      status 1 (timing misses)
drivers unannotated             57 (33 counted as loaded) 0 (57 without a load at 0)
axi_clk to clk, unread paths    4                         0 (4 port paths listed)
crash after a clean summary     passed                    fails
``flat-timing-bad``             heavy lane (top setup)    heavy lane (lane setup),
                                                          dropped net, crash
=============================== ========================= ===========================

The four sessions took 10 minutes in all, with at most 3.6 GB each. The
check still fails, on the top's setup at SS and its hold at every mode and
corner. The worst setup path is ``pred_valid`` to its output port (SS), and
the worst hold paths are ``pred_ready`` into
``u_prediction.u_rows.read_pointer[0]`` at SS and lane 2's
``ret_pred_data[175]`` into the return registers at FF. The setup and hold
reports are now sorted by slack, since each used to begin with the reset
path group, whose first path was not the worst.

``make flat-timing-bad`` detects all three bad inputs (6 minutes 48
seconds). The heavy-lane input used to fail only on the top's setup, which
the routed top fails too, so it now must fail on lane setup, which the
routed top passes.

Not checked
-----------

* The SS and FF parasitics of both levels are the same file, since the
  kit's extraction rules have one corner. The FF sessions therefore differ
  from SS only in their cells.
* ``sta::set_pi_model`` is not an exported command. If it changes, the
  session stops with an error and the check fails.
* In scan_shift, 49,753 endpoints are unconstrained and not judged, as
  before.
* The intermediate commits of this work were not run on their own.
  ``make flat-timing`` ran in full on the last state, and ``make
  flat-timing-bad`` on the state before the reports were sorted, which
  changes no verdict.
