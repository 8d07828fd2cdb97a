Top global route
================

The placed top was routed globally with ``make -f flow/search.mk
search-groute`` (FastRoute, signals on M2 to M7, clocks on M4 to M7, the
platform's layer adjustment of 0.25, 20 congestion iterations, 4 threads), and
drawn with ``make -f flow/search.mk search-images``. ``runs/top_place.png`` and
``runs/top_congestion.png`` are copies of those two pictures from the last
run. In the congestion picture the layout is faint, and every gcell that the
router's congestion report lists is coloured from yellow to red by its
overflow, summed over layers. The report lists at most 20,000 gcells, so the
picture shows where overflow lies, not all of it.

Runs
----

======================================== ========== ============ =============================
placement                                overflow   wire length  layers over capacity
======================================== ========== ============ =============================
run 2 (chains in x order)                1,474,260  2,392,193 um M4 99%, M6 134%
run 3 (serpentine chains, return fence)  1,330,036  2,167,401 um M6 120%, M7 102%
run 4 (80 um repeaters)                  1,925,031  2,584,475 um M6 133%, M7 136%
run 5 (tie cells)                        1,924,913  2,577,681 um M6 133%, M7 136%
======================================== ========== ============ =============================

Two experiments on run 4's netlist were run outside the flow, from scratch
copies of its scripts, to find what the overflow depends on:

======================================== ========== ============ =============================
experiment                               overflow   wire length  layers over capacity
======================================== ========== ============ =============================
bands of 18.09 um (67 rows)              207,053    1,461,938 um none on average
placement density 0.35 instead of 0.6    2,072,886  2,750,060 um M6 144%, M7 152%
======================================== ========== ============ =============================

Diagnosis
---------

Every run overflows, so the bands as planned do not route. Three findings
come from the reports and pictures:

- The overflow sits at the north band's centre and spills into the gcells over
  lanes 3 and 4, where no horizontal track exists (capacity 0). The congestion
  report lists them as ``Horizontal congestion`` with ``capacity:0``. The
  router ran out of horizontal tracks in the north band and placed the rest of
  the demand where none can be. M7, the only layer over the lanes, then takes
  the vertical legs of those detours and overflows too.
- The north band holds, besides the broadcast trunk that the plan budgets (304
  signals, 65 to 70% of its tracks), every other cell of the top except the
  return network: the candidate unit, sequencer, compare, prediction buffer,
  write buffer, register file and the roots of the 585 north pins. In run 4
  these spread over about 400 um of the band around its centre. Their own
  wiring is what the band cannot take.
- The south band stays lightly used. It holds 951 cells of the return network
  and the trunk's repeaters.

With bands of 18.09 um the overflow falls by 89% (from 1,925,031 to 207,053)
and what remains lies again at the north centre, so a wider north band alone
is not enough either. Spreading the cells over more of the band (placement
density 0.35) made it worse, with 7% more overflow and wire, so the overflow
comes from the wires that must reach the north pins and the centre, not from
local crowding.

The tool's lines of run 5::

    M6              440805        584740          132.65%            81 /  3 / 417077
    M7              615037        834956          135.76%             5 / 15 / 616844
    Total          4111374       3944452           95.94%            220 / 81 / 1924913
    [INFO GRT-0018] Total wirelength: 2577681 um
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Proposals
---------

These change the plan's floorplan and are not made here:

- Move the compare, the prediction buffer and the write buffer into the south
  band beside the return register. The compare then reads the return register
  without crossing the lanes, which is also the second worst timing group, and
  the crossing moves to the results, the prediction rows and the write data,
  which are registered at both ends.
- Give the north band more height than the south band (for example 18 um
  north and 12 um south) if the logic stays north.

Not run
-------

No detailed routing was run. The overflow figures are FastRoute's, after 20
congestion iterations, and the timing on global-route parasitics of an
overflowing route (``worst slack max -3237.73`` in run 5) reflects detours
rather than the design. Each global route took 39 to 47 minutes on 4 threads.
