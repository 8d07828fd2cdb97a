Top placement and placed timing
===============================

The top was placed with ``make -f flow/search.mk search-place`` (4 threads):
scan swap, global placement with the tap and return fences, pins again from
the cells, a second timing-driven global placement, removal of the fences, one
tie cell per constant input, chain stitching by location, port buffers,
repeaters, legalization, setup repair and a second legalization. All runs used
the stand-in lane abstract (clock to ``ret_*`` 200 ps, setup 30 ps at the slow
corner) described in the top synthesis record.

Timing is read at the slow corner on placement parasitics (the platform's
average layer RC), with ideal clocks, 5% derates, 27 ps of setup uncertainty
and the functional mode of ``constraints/ibc_search.sdc``, except that
``scan_en`` is left free so that its net is buffered. Hold, the fast corner and
the scan_shift mode were not timed at this stage.

Runs
----

Each run changed what the one before showed. "RTL" is the top RTL that the
run synthesized. Run 1 took it from the working tree just before its first
commit (44c9da6).

=== ======= ============================================== ======== ========= =====================
run RTL     change                                         WNS      TNS       global route overflow
=== ======= ============================================== ======== ========= =====================
1   44c9da6 first run, lane 111.0 x 128.0 um (plan)        -399 ps  -47.0 ns  not finished
2   44c9da6 scan_en freed for repair, port buffers         -465 ps  -54.6 ns  1,474,260
3   2918e7f return fence south, serpentine chains          -503 ps  -204.3 ns 1,330,036
4   694aea4 lane 113.3 x 128.5 um, 80 um repeaters, full   -345 ps  -117.1 ns 1,925,031
            repair
5   694aea4 one tie cell for each constant input           -345 ps  -117.1 ns 1,924,913
=== ======= ============================================== ======== ========= =====================

Runs 1 and 2 stitched the chains in x order alone. The flops of each half sit
in both bands, so consecutive flops alternated between them, and the chains
crossed the lanes thousands of times. Half-perimeter wire length by kind of
net in run 2 (um)::

    scan   x     15079  y    237047  nets   5785
    other  x    554781  y    121370  nets  19135

The global route of run 1 was stopped after 12 of 50 overflow iterations, and
the router warned ``Net scan_en has a large fanout of 6248 terminals``. Both modes
hold scan_en by case analysis, so repair had skipped it. From run 2 the flow
frees scan_en before repair.

In run 3 each half's chains follow one path out along the north band and back
along the south band, so a chain crosses between the bands at most once, at the
end of the strip (scan y 24,420 um). The return network is fenced to the south
band and everything else goes north, as the plan places it.

Run 4 spaces repeaters at most 80 um apart (``repair_design
-max_wire_length 80``) and lets setup repair use every move. It also took the
lane flow's outline and newer RTL, so its gain is not the repeaters' alone.

The tie cells were found in run 4's report of electrical limits. Synthesis
leaves one TIELO for the whole top, and its net reached 26 inputs across the
strip::

    _29955_/A                             320.00 2721.32 -2401.32 (VIOLATED)

The flow now places one tie cell beside each constant input after global
placement (``repair_tie_fanout``), and the stitching removes the ties that the
chains replace. Run 5 changed no worst path, and its report of electrical
limits starts with the repeaters that drive the unbuffered spans over the
lanes (225 pins over the 320 ps slew limit)::

    wire17680/A                           320.00 1019.41 -699.41 (VIOLATED)

The placement of run 5, drawn from the database, is ``runs/top_place.png``
(lanes grey, flops blue, logic green, buffers orange, pins red). The top's
logic fills the north band from about 270 to 700 um and the register file its
west end. The tap registers stand along the band's lowest rows above every
lane, and the south band holds the return network and the trunk's repeaters.

Worst paths
-----------

Worst path of each start and end group in run 4 (run 5 has the same), with its
logic levels and the cell and wire parts of its delay. Buffers count as cells.

====== ========================================= ============================================== ====== ====== ======
slack  start                                     end                                            levels cells  wires
====== ========================================= ============================================== ====== ====== ======
-344.9 ``g_lane[0].u_lane`` (``ret_pred_data``)  ``u_return.prediction_data[28]``               8      664 ps 519 ps
-333.2 ``u_return.return_cost[86]``              ``u_compare.u_results.g_entry[2].value[13]``   25     781 ps 392 ps
-330.7 ``u_return.return_cost[86]``              ``u_compare.stage_b[7]``                       24     758 ps 397 ps
-236.8 ``g_lane[7].u_lane`` (``ret_pred_valid``) ``u_return.prediction_valid``                  19     905 ps 171 ps
-236.1 ``cand_valid`` (420 ps outside)           ``u_registers.counted[0]``                     14     540 ps 104 ps
-229.5 ``u_sequencer.prediction_active``         ``u_registers.s_axi_rdata[0]`` (axi_clk)       22     912 ps 156 ps
-199.7 ``u_compare.vector_index[1]``             ``u_sequencer.u_winners.g_entry[0].value[14]`` 20     870 ps 168 ps
-198.6 ``u_registers.counted[1]``                ``u_registers.s_axi_rdata[28]`` (axi_clk)      28     903 ps 120 ps
-171.9 ``rst_n`` (max delay 889 ps)              ``recon_ready``                                16     501 ps 167 ps
-169.7 ``u_registers.counted[2]``                ``u_registers.writes[28]``                     28     908 ps 85 ps
-148.2 ``orig_valid`` (400 ps outside)           ``u_candidate.record_written[1][0]``           13     504 ps 66 ps
====== ========================================= ============================================== ====== ====== ======

Causes, read from the paths:

- Return trunk. The OR tree of a half runs from lane 0 (or 7) to the return
  register at the south centre, about 400 um, after the stand-in lane's 200 ps
  clock to output. Its wires take 519 ps on the placement estimate, which uses
  the platform's average layer RC, more than twice the resistance of the M4
  and M6 that the trunk uses.
- Return to compare. The compare reads the return register across the lanes
  (about 130 um on M7 with no row to buffer in) and then needs 24 to 29 levels
  in the same cycle. The crossing and the compare do not fit one cycle
  together.
- Prediction valid. The OR of eight lanes' ``ret_pred_valid`` plus 19 levels
  of logic before the return register.
- Counters and status. ``counted`` feeds a 32-bit add into ``writes`` and
  ``candidates`` (28 levels), and the status read mux takes ``counted`` and
  ``prediction_active`` from the core into ``s_axi_rdata`` through 22 to 28
  levels, across 250 um from the centre to the register file at the west end.
- Port handshakes. ``cand_valid`` and ``orig_valid`` arrive 400 to 420 ps into
  the cycle and still pass 13 or 14 levels before a register.
- Reset gating. ``rst_n`` enters at the west edge and must reach
  ``recon_ready`` at the south centre, about 470 um plus a lane crossing, in
  889 - 355 = 534 ps.

Not met
-------

The target of about -45 ps is missed by 300 ps. The remaining misses are
RTL depth behind late ports and long trunks, and the crossing between the
return register and the compare, which the flow cannot remove.
