ECO testbench on the patched tree
=================================

The model and testbench patches of the ECO revision (``eco/bench_*.patch``)
were run on trees of the base sources (this branch after its merge of main,
with the base testbench of ef2b83e) and the ECO patches. The RTL patches are
those of commit 56b8ac2 of the ECO RTL work, unchanged at c2954a4 (``lane_flip_rate.patch``, with
saturation, and ``top_exclude_current.patch``), applied as ``eco-tree``
applies them, with no fuzz. ``scripts/bench_tree.sh`` builds the testbench
with Verilator 5.046 and the clock gate model ``tests/cases/icg_model.sv``.

Results
-------

============================================ ===================== ==============
tree                                         runs                  result
============================================ ===================== ==============
patched testbench, patched RTL               12 base and 4 ECO     all 16 pass
base testbench, patched RTL                  12 base               all 12 fail
patched testbench, base RTL                  12 base and 4 ECO     all 16 fail
patched RTL, flip term rounded down          ``eco_flip``          fails
patched RTL, ``x0 + w >= 0`` rejected        ``eco_exclude``       fails
patched RTL, bit taken from every candidate  ``eco_exclude``       fails
============================================ ===================== ==============

The ECO runs are ``eco_flip``, ``eco_exclude``, ``eco_registers`` and
``eco``.

``signoff run signoff/ibc_lane_eco.toml`` and ``signoff run
signoff/ibc_search_eco.toml``, each with ``--only design,bench -j 2``, were
made with the ECO configurations and design descriptions of c2954a4 (twelve
runs, ``eco`` in place of the second random seed) on the same tree::

    ibc_lane_eco    PASS  design  14 of 14 items passed   PASS  bench  15 of 15 items passed, 419 s
    ibc_search_eco  PASS  design  14 of 14 items passed   PASS  bench  16 of 16 items passed, 443 s
    figures: bench_first_cost_cycles=25 bench_cycles_per_block=39

Coverage and mutants of the ECO designs were not run. The first two rows are ``make eco-bench`` and ``make
eco-bench-contrast``. The third row and the three probes (copies of the
patched RTL with one fault each, made in the build folder and not committed)
were run on the RTL patches as they stood before 56b8ac2, whose top patch is
the same apart from main's I/O register change and whose lane patch had no
saturation.

The base testbench fails on the patched RTL in ten runs at the first flipped
result, whose cost is higher by ``(lambda + 1) >> 1``, and in ``registers``
and ``reset_min`` at the first ``ID`` read::

    FAIL test=basic: BENCH FAIL block 1 result 0x014046ec, expected 0x014046e4 (block 8x8 at (8, 8), ...
    FAIL test=registers: BENCH FAIL read data 0x1bc00208, expected 0x1bc00108 (cycle 25, 21781)

The base testbench never sets ``CTRL`` bit 1 in a run that sends blocks, so
it cannot see the changed validity. The patched testbench sees it in
``eco_exclude``, ``eco_registers`` and the random runs. The probes fail as
follows::

    FAIL test=eco_flip: BENCH FAIL block 5 result 0x0140000e, expected 0x0140000f (... lambda 1; candidate 0 vector (-48, 0) ...
    FAIL test=eco_exclude: BENCH FAIL block 12 result 0x003fffff, expected 0x01003ea2 (block 8x8 at (0, 16) ... vector (-8, 0) ...
    FAIL test=eco_exclude: BENCH FAIL block 26 result 0x043fffff, expected 0x050166c8 (block 16x16 at (0, 32) ...

The cost stage test (``make eco-cost-stage``) passes on the patched cost
stage with 5,443 passes checked. It fails on a copy without saturation,
which wraps to a small cost, and on a copy that rounds the flip term down::

    COST_STAGE FAIL double carry beyond 2^22 - 1: field 0x400000, expected valid and cost 4194303 (0x3fffff)
    COST_STAGE FAIL total 0, flip 1, lambda 1, rate 0: field 0x400000, expected valid and cost 1 (0x000001)

What was not checked
--------------------

- Saturation from any real operand. The stage's operands sum to at most
  1,114,622, so only the forced final registers reach it.
- The largest flipped cost. A flip wins only when its SATD is lower than
  plain's by more than the flip term, so the largest flipped result lies
  below the largest plain one (289,764) and was not constructed.
