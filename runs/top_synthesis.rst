Top synthesis
=============

The top was synthesized with ``make -f flow/search.mk search-synth``, which
runs the flow's Yosys step (read_slang, ABC with the area script, no adder
map, LVT first, then RVT and SLVT, slow corner) with 4 threads. ``ibc_lane``
enters as a black box from its slow Liberty view, and its own sources stay out
of the top's file list. ``DFFHQx4*`` is added to the flow's dont-use list on
make's command line, so that every flop maps to a DFFHQN cell with a scan
twin.

The lane's views were not yet written when these runs were made. A stand-in
abstract of the planned outline, with the pins of the lane interface document
in the lane flow's pin order, served instead (slow clock to output 200 ps,
setup 30 ps). It lives in the build folder only.

Result
------

At RTL 2918e7f the report reads::

    19979 1.17E+05 cells
        8 1.14E+05   ibc_lane
    Chip area for module '\ibc_search': 116513.392680

=========================== ==========
figure                      value
=========================== ==========
standard cells              19,971
cell area                   2,824.8 um2
flip-flops (DFFHQNx1)       5,850
clock gates (ICGx1)         33
LVT / RVT / SLVT cells      30.8% / 54.8% / 14.4%
=========================== ==========

The cell area leaves out the lanes, whose Liberty area is the stand-in
outline's. The count lies well inside the ceiling of 30,000 cells (45,000 with
the allowed ratio), and SLVT inside the 28% that the top may use.

The tap registers were checked after synthesis, since flat synthesis may merge
equal registers across the lanes. The floorplan finds 304 registers behind the
broadcast pins of every lane, so each lane keeps its own taps.

Not run
-------

Synthesis was not repeated against the lane's own views, which do not exist
yet. Gate-level simulation and equivalence of this netlist were not run here.
