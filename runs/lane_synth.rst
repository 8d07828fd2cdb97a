Lane synthesis
==============

Synthesis runs in ORFS with ``make -f flow/lane.mk lane-synth`` and 4 threads, at
the slow corner (``CORNER = WC``) with ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, the ABC speed script and flat
synthesis. ``DFFHQx4*`` is added to ``DONT_USE_CELLS`` on make's command line,
so every flop maps to ``DFFHQNx1``, which has a scan twin.

Results
-------

========== ============== =========== ======= =========== ===================== ====
RTL        cells          std-cell    flops   clock gates LVT / RVT / SLVT      time
                          area (um2)
========== ============== =========== ======= =========== ===================== ====
99a1a1a    23,903         3137.2      3962    11          18.0 / 68.9 / 13.1%   43 s
2918e7f    22,699         3013.3      3841    11          18.2 / 71.8 / 10.0%   50 s
========== ============== =========== ======= =========== ===================== ====

The counts include the 8 ``fakeram7_128x64`` macros. All flops are
``DFFHQNx1_ASAP7_75t_L`` and all clock gates the RTL's ``ICGx1_ASAP7_75t_R``.
The tool's own lines at 99a1a1a (``synth_stat.txt``)::

        23903 5.88E+03 cells
         3962 1.16E+03   DFFHQNx1_ASAP7_75t_L
       Chip area for module '\ibc_lane': 5884.393000
         of which used for sequential elements: 1155.319200 (19.63%)

The chip area holds the macros' Liberty area (2751.9 um2). Their LEF outlines
cover 2889.2 um2, which is the figure used below.

Outline
-------

The outline was derived from the first synthesis (99a1a1a).

==================================================== =========
item                                                 um2
==================================================== =========
standard cells after synthesis                       3137.2
scan flops, 3962 x (0.3645 - 0.2916)                 +288.8
scan netlist                                         3426.0
growth to routing, 8%                                +274.1
taps and end caps, 1740 x 0.108 x 0.27               50.7
macros, 8 x 16.72 x 21.6                             2889.2
total                                                6640.0
core at 46% utilisation                              14,435
==================================================== =========

The growth is the low end of the 8 to 24% seen on ASAP7 from the scan netlist
to routing, because the lane meets timing at placement. The height is 474 rows
(127.98 um), which holds the two macro columns (86.4 um) with about 21 um of
rows above and below them. The width is then 112.806 um (2089 sites), for a
core of 14,436.9 um2. One row of margin on every side gives a die of
113.346 x 128.52 um.

At 2918e7f the same derivation gives 14,120 um2, a core 110.3 um wide. The
outline is kept until the RTL settles, and the placed lane then stands at 43.2%
(see the lane placement record).
