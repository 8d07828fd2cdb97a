Design review
=============

The plan was examined before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and reported only faults that
they could show with a failing case. R14 to R17 were found in a second review
of the plan, after design work had started. R18 is the review of the top's
floorplan change that the first global routes of the top called for. R19 comes from the sign-off
of the first routed top, R20 is the review of the 6:1 floorplan and the designed clock tree
that followed it, R21 that of the fences in its north band, R22 that of the clearance,
clock crossing and global route settings that the first routed 6:1 strip called for, and R23
that of the route stage's margin, the crossing drivers, the delay cells and the lanes' clock
pins that the sign-off of the strip after its timing ECO called for. R24 is the review of the
sequencer's schedule after the bench was run on blocks back to back without writes. R25 came from
reads of ``STATUS`` against the rule of "Registers" as a block's last prediction row left. Every fault below was corrected
in the plan, the interface specification or the design, except R10. The last
column names the test or run that covers each finding. Bench cases are runs of ``ibc_search_tb`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With one shared cost field and eight return cycles after a pass, the
       costs of an 8-row pass (four cycles) and of the next pass met on the
       OR-merged field and corrupted each other.
     - serious
     - Each half of the return carries two cost fields. Every lane owns one
       field in one of two return cycles, so a pass returns in two cycles.
     - ``review``: 8-row blocks back to back, and an 8-row block after a
       16-row block.
   * - R2
     - The serial cost return delivered candidate 0's third cost two cycles
       after its first, and the latency count left out the result handshake,
       giving 27 to 28 cycles against the bound of 26.
     - serious
     - Slots 0 to 3 run on lanes that return in the first cycle. The budget
       is counted in clock edges up to the handshake and comes to 24.
     - ``latency``: ``FIGURE first_cost_cycles``.
   * - R3
     - The row-swap rule swapped whenever the flip was vertical or the start
       row odd. A block at (16, 32) with vector (0, -17), vertically flipped,
       reads rows 30 and 29 first and needs no swap.
     - serious
     - Swap when (vertical flip) XOR (reference start row odd).
     - ``review``: (16, 32) with (0, -17), and a 16x8 block at (16, 16)
       with (0, -9), both vertically flipped.
   * - R4
     - The prediction pass of block A ran after block B's passes, when the
       winner's lane already held B's setup, so it read B's vector.
     - serious
     - The prediction command carries the winner's position, size and flip
       on the broadcast data bus.
     - ``review``: back-to-back blocks whose winner is in the last pass.
   * - R5
     - A CTU without candidates left the map's parity unchanged, so the next
       CTU of the same parity judged the old CTU's samples reconstructed. At
       a CTU row start the left half held the previous row's last CTU.
     - serious
     - Candidates and writes carry a 2-bit CTU index, each map half records
       the index it holds and is cleared by a write of another CTU, and
       candidates carry a left-available flag.
     - ``review``: a CTU with no candidates, and a CTU row start.
   * - R6
     - A throughput goal of 32 cycles per block could not hold with eight
       writes per block, which need 40.
     - serious
     - The goal is 40 cycles for eight lanes, derived again when ``LANES``
       is set.
     - ``workload``: ``FIGURE cycles_per_block``.
   * - R7
     - The pass count ceil(3n / LANES) depended on a parameter that no port
       showed, so mode decision built for eight lanes would send three passes
       where a six-lane engine takes four.
     - serious
     - The identification register gives ``LANES``, and the interface
       specification states the pass rule.
     - ``registers``: the identification word.
   * - R8
     - Counters on ``axi_clk`` saw one-cycle core strobes only on even core
       edges, so writes accepted in odd cycles were lost.
     - serious
     - The counters count in the ``clk`` domain and are read over the
       synchronous crossing.
     - ``registers``: writes and candidates in consecutive cycles, then
       counter reads.
   * - R9
     - With a synchronised synchronous reset, ``cand_ready`` stayed high for
       two edges after ``rst_n`` fell, and BVALID and RVALID stayed high into
       ``axi_rst_n``, which AXI4 forbids.
     - serious
     - The raw ``axi_rst_n`` forces the AXI4-Lite ready and valid outputs low
       in combinational logic, a path bounded as an asynchronous input. The
       core's ready and valid outputs are gated by the synchronised reset
       instead (R17).
     - ``reset_core`` and ``reset_axi``: each reset asserted in mid-handshake
       on every interface.
   * - R10
     - The size ceilings of 48,000 and 30,000 cells are twice the estimates
       of 24,000 and 15,000, which loosens the size check.
     - minor
     - Not changed. The figures are estimates that synthesis settings alone
       move by half. The total is held near 207,000 by the choice of
       ``LANES``, and the planned size is corrected if a level stays far off.
     - First synthesis cell count, in the run records.
   * - R11
     - With a register at each quarter point feeding lanes 0 to 3, the band
       over lanes 2 and 3 carried the trunk west and the branch back east,
       about 580 signals on 437 tracks.
     - serious
     - One trunk per half, with a tap register right above each lane.
     - Top global route, with its congestion map in the run records.
   * - R12
     - At about 0.13 um2 a cell, with scan flops and hold buffers, 24,000
       cells and eight macros come to about 54% of a 103 x 118 um lane.
     - serious
     - The lane and the strip are sized again from the first synthesis.
     - Utilization check on the placed and routed lane.
   * - R13
     - An IR-drop split of 1.0% in the lane and 2.0% at the top left the top
       no margin at about 2.4 W/mm2.
     - serious
     - The split is 0.5% in the lane and 2.5% at the top, with the bump
       pitch and pad width behind the top's figure given in the plan.
     - ``signoff`` ir at both levels, and the sum of the two.
   * - R14
     - The last block of CTU 5, 16x16 at (48, 48), wins with vector
       (-112, -48), a reference in CTU 4 in window half 0. With the first
       write of a CTU held back only until the last result of such a block,
       the first write of CTU 6, also to half 0, could overwrite the
       reference before the block's prediction rows were read.
     - serious
     - None in the design. The interface specification already makes the
       producers offer the first write of a CTU only after the last result
       and the last prediction row pair of every block that may reference
       the half it replaces, and the plan now states the same rule.
     - ``review``: ``pred_ready`` held low across a CTU boundary.
   * - R15
     - The CTU index was the CTU count modulo 4 with no start given. Had the
       count restarted at each picture, the first CTU after a 1920x1080
       picture (510 CTUs) would have index 0, which half 0 still held for
       CTU 508. Its first write would not clear the half, and its candidates
       would be judged valid against CTU 508's samples.
     - serious
     - The interface specification counts the CTUs from the core reset,
       whose first CTU has count 0, and never restarts the count, so the
       next picture's first CTU has index 2. The design is unchanged.
     - ``review``: candidates and writes across the end of a 510-CTU
       picture.
   * - R16
     - A write and a map unit covered 16 columns. With 8x8 block A at (0, 0)
       reconstructed, block B at (8, 0) with vector (-8, 0) references
       exactly A, but A's columns could only be written together with B's,
       so the reference was judged invalid until B itself was reconstructed.
     - serious
     - ``recon_strobe`` enables each 8-column half of a write, the lanes
       write only the enabled banks (``bc_strobe``), and the map keeps units
       of 8 columns by 2 rows, 512 bits. A write with no strobe bit set
       changes nothing.
     - ``review``: A and B above with A's half written alone, and writes
       with one, two and no strobe bits.
   * - R17
     - ``cand_ready``, ``orig_ready``, ``recon_ready``, ``res_valid`` and
       ``pred_valid`` were ANDed with the raw ``rst_n``. Since ``rst_n`` is
       asynchronous, they could fall inside the setup and hold window of the
       neighbours' registers, which could then see a transfer that the engine
       did not take.
     - serious
     - They are ANDed with the synchronised core reset, a register, so they
       fall only at a clock edge, one cycle before the reset clears the
       logic behind them. A transfer accepted before the reset acts is
       discarded by it. The AXI4-Lite outputs keep the raw gate (R9).
     - ``reset_core`` and ``reset_min``: ``rst_n`` falling at several points
       of the cycle in mid-handshake.
   * - R18
     - With the planned 12 um bands the top's global route overflowed by
       1,924,913. The broadcast trunk took about 330 of the north band's
       horizontal tracks and the rest of the top's logic wired at the same
       centre. Synthesis merged each half's returns in wide OR gates at the
       centre, so up to 824 nets crossed one cut of the south band against
       a 303-bit trunk.
     - serious
     - The north band is 25.92 um and the south band 21.6 um, so the strip
       is 966.4 x 176.9 um (5.46:1, a miss against 6:1 that the floorplan
       check reports). The prediction and write buffers stand in the south
       band. Each half's return is a chain of OR2 cells, one at each lane's
       pins. The gaps between lanes stay under 12 um (11.61 um at the
       centre).
     - Top global route, run records "Top bands, return chains and
       crossings" (run 12: overflow 2,860 at placement) and "Top bands
       raised and first route" (overflow 140 after the tree and hold
       repair, against 49,523 with the 15.12 um south band).
   * - R19
     - The whole ``signoff run`` of the routed top (layout of 77687a2)
       failed setup by -296.7 ps at SS in the functional mode. The worst
       path ran from ``recon_valid``, with 445 ps of the 889 ps period
       outside, through ``recon_valid && recon_ready`` into the enable of
       the write buffer's clock gate. ``pred_ready`` enabled the clock gate
       of the prediction output register and moved the prediction buffer's
       pointers, whose ``count[1]`` was the worst port register for clock
       skew. ``cand_valid`` reached the counters at the west end of the
       north band, and ``orig_valid`` the 256 broadcast data registers.
     - serious
     - No port reaches a clock gate's enable, and every port's first or
       last register is ungated or gated by a register. The ``recon_*``
       inputs go into plain registers in the write buffer. A write goes
       from them to the broadcast register in the cycle after its
       handshake, or, when ``orig_ready`` is high in that cycle, one cycle
       later through a one-entry buffer gated by the staged flag. The
       prediction output has a
       skid register, so the prediction buffer pops without ``pred_ready``.
       The counters take registered events, and the broadcast data are
       selected by the register of ``orig_ready``. The placement of the
       ``pred_*`` output registers in the south band is left to the
       floorplan.
     - Every bench case, with ``FIGURE first_cost_cycles`` 25 and
       ``FIGURE cycles_per_block`` 39, coverage, mutants and the four-state
       run. The timing waits for the next ``signoff run`` of a routed top.
   * - R20
     - The routed top of 77687a2 stood at 5.46:1 against the 6:1 strip, and
       its builder-made clock tree clocked the return registers 98 to 206 ps
       after the lanes at SS, which gave the hold misses at the return
       registers (-218.1 ps at FF) and a port skew of 292.1 ps against
       44.45 ps. With the 6:1 outline, 80 rows north and 63 south overflowed
       global route by 171,704 at the north band's centre, and with the
       port registers of R19 the write hold register in the south band sent
       both copies of the write data north (27,172 with 92 and 51 rows).
     - serious
     - The strip is 1010.448 x 168.21 um with 11.61 um gaps and bands of 92
       and 51 rows. Only the write port's registers and the return network
       stay south; the write hold register and the prediction buffer stand
       north. The ``clk`` tree is a trunk from the west port and a binary
       tree of equal arms to a leaf above each lane, with every branch root
       delayed to the latest branch at both corners, the lanes counted
       through their own insertion delay.
     - ``make search-check`` (aspect 6.01:1), global route after placement
       (overflow 3,366) and after the tree (8,704, not yet routable), and
       the clock arrival table by group, run record "Top strip at 6:1".
       ``make port-clock`` and the sign-off port skew wait for a routed
       strip.
   * - R21
     - On the 6:1 strip of R20, global route after the tree overflowed by
       8,704 at the north band's centre and over lanes 3 and 4. Of the 925
       nets across the band at 520 um, 468 belonged to the candidate unit's
       map and validity check, which the write address from the south pins
       had pulled to the centre, beside the broadcast register, the write
       hold register, the prediction output and the compare.
     - serious
     - The candidate unit is fenced over lanes 2 and 3 in the band's upper
       rows. The broadcast and write hold registers are fenced west of the
       centre under the ``orig_*`` pins, with the ``recon_*`` pins under
       them on the south edge, and the prediction output east of the centre
       under the ``pred_*`` pins. ``cand_*`` stand west of ``orig_*`` and
       ``res_*`` east of ``pred_*``.
     - Global route after the tree (1,422, not yet zero), and detailed
       routing of that database, run record "Top north band fences".
   * - R22
     - On the routed strip of R21, the north band's lowest row stood
       0.18 um above the lanes, so its M5 straps ended 0.11 um above the
       lanes' broadcast pins, and the wires into those pins broke M5
       spacing 88 times. The crossing to the south band's clock groups hung
       on the leaf of its column with that lane and the north group, and
       reached the south roots 140 ps late with 420 ps of slew, which gave
       the hold misses at the write port and most of the port skew. Global
       route sent prediction crossings that the repair had sized for a
       straight wire round the other buses (83 fF behind a BUFx3, 864 ps on
       one wire).
     - serious
     - The north band keeps the south band's 0.3 um clearance from the
       lanes (strip 1010.448 x 168.48 um, 6.00:1). The crossing to each
       south group has a buffer of its own at the leaves' level, fed from
       the quarter above the gap. Global route weighs wire resistance in
       its choice of layer, so that long crossings stay on M7.
     - Global route of variants Z to Z5 and detailed routing of Z3, run
       record "Top crossings and the south clock".
   * - R23
     - On the strip of R22 after its two rounds of timing ECO (2c56a4d),
       global route overflowed by 158 in the south band beside the centre
       gap and put 14 nets more than a gcell into lane 4, where sign-off
       found 38 routing findings and 2 LVS shorts. 486 of the 487 nets over
       the slew limit were crossings between the bands, 870 of the 900
       crossings driven by a BUFx2 or BUFx3. Input ports missed hold at FF
       by up to 22.4 ps with no room left at SS for the regular delay
       cells, and lanes 6 and 7 were clocked about 40 ps early as routed,
       outside the window of their return registers.
     - serious
     - Global route gives the route stage 85% of the tracks on M2 to M6
       (75% before). Each crossing is driven by a BUFx12f. Hold repair
       takes the super-low-threshold delay cells only. The timing ECO puts
       buffers in front of a lane's clock pin to bring it to the middle of
       its tap and return registers on the extracted clock, and routes again
       every net whose guides run into a lane.
     - Global route of seven alternatives on the base's database, and the
       routed strip's whole sign-off run and ``make port-clock``, run
       record "Routing margin, crossing drivers and delay cells at the
       top".
   * - R24
     - Blocks back to back without writes: a prediction step took the lanes
       whenever a prediction credit came back, inside a later block's begun
       pass too, and with four credits a 16-row prediction pass was cut into
       parts. A 16x16 block's first result came 29 cycles after its first row
       pair (bound 26). With eight result credits, 16x16 blocks of eight
       candidates ran at 33 cycles per block (32). ``STATUS.busy`` read 0
       after a block's last result and the next block's first candidate
       shared an edge. The review of the mend found that a source pausing
       inside a pass held back earlier blocks' predictions if prediction
       steps went only between passes, that a prediction pass still splits
       while ``pred_ready`` is low, and that "Backpressure" named only whole
       blocks.
     - serious
     - A prediction step takes a cycle between passes, or a cycle of a begun
       pass that follows one without a row pair. The prediction buffer holds
       six rows and the result buffer 16 results. A block counts as held
       from its first candidate's handshake. The plan states that a
       prediction pass can be split over pass boundaries, and
       "Backpressure" gives the pass and block conditions.
     - Bench ``latency`` (blocks from idle and three groups back to back,
       then 16x16 blocks of eight candidates at 32 cycles per block) and
       ``registers`` (case "busy when a block's last result and the next
       block's first candidate share an edge"), each seen failing on the RTL
       before the mend.
   * - R25
     - One 8x8 block alone in the engine, its last prediction row accepted
       at edge E. A ``STATUS`` read accepted at E+2 returned busy 1, because
       the row's credit was added back only at E+2, one edge after
       ``prediction_returned``, and ``busy`` compared the credit count alone.
     - minor
     - ``busy`` counts a credit as back while it stands in
       ``prediction_returned`` or ``result_returned``.
     - ``registers`` (case "busy clears two edges after a block's last
       prediction row", with ``pred_ready`` high and held low on the last
       row), seen failing on the RTL before the mend.

Surviving mutants
-----------------

The mutant checks were run at both levels (``signoff run
signoff/ibc_lane.toml --only mutants`` and ``signoff run
signoff/ibc_search.toml --only coverage,mutants``, both with ``-j 2``), first
on the RTL of the RTL freeze, and again on the RTL after the port register
change of R19 with the testbench of ef2b83e. Both gave the same figures and
survivors. The lane's draw caught 29 of 30 and 20 of 20 control mutants, and
the top's draw 29 of 30 and 19 of 20, with 100% of lines and branches
covered. The three survivors below change the logic of a lane in a way that
no input of ``ibc_search`` can show, because the top never sends the lane the
sequence that would expose them. No bench case can therefore kill them, and
each is answered by a proof instead. Each proof is an ``sby`` run of a harness in
``tests/cases`` (``make mutant-proofs``), and ``make mutant-proofs-bad``
shows each harness failing on a copy with a real fault. The rest of each
argument, from the proved property to the lane's outputs, was made by
reading the lane's RTL and is stated in the table.

Signoff also set aside, without a proof, lane mutants 13 and 28 and the
top's control mutant 109 (107 on the RTL of the freeze), which change only a
macro's idle pins, a load of unused read data or a pin in scan mode. No test or proof was added for them.
Survivors of lane draws before the RTL freeze are not recorded in the
repository and were not examined again.

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 42

   * - draw
     - mutant
     - answer
     - test or proof
   * - lane, all, 9
     - ``rtl/ibc_lane_setup.sv:108``: ``setup_valid && slot_match`` stuck
       at 1 for slot 2, so the held setup word is written into
       ``next_slot[2]`` again in every cycle that has no setup word.
     - proof
     - ``setup_hold``: from a start with every register at zero, with any inputs of
       ``ibc_broadcast`` and any pass position, the mutated and the original
       ``ibc_lane_setup`` give the same ``slot_valid`` and geometry, and the
       same vector, orientation and rate whenever ``slot_valid`` is set
       (k-induction, depth 12). It holds because the tap register changes
       ``bc_setup`` only with ``bc_setup_valid`` or a reset, so the rewrite
       stores the value that the slot already holds. The harness copies the
       lane's three north registers (``reset``, ``setup_valid``,
       ``setup_word``). The lane reads a slot's vector, orientation and rate
       only in a read step of a valid slot (``read_step`` gates the macro
       enables and the cost capture), which was checked by reading
       ``ibc_lane`` and ``ibc_lane_address``. The lane interface document
       does not require ``bc_setup`` to hold between setup words, so a lane
       bench that changed it would kill this mutant.
   * - top, all, 30
     - ``rtl/ibc_lane_setup.sv:162`` in lane 0: bit 4 of the rate taken from
       ``next_slot`` in a ``start`` step stuck at 0.
     - proof
     - ``sequencer_steps``: with any inputs, no read step of
       ``ibc_sequencer`` carries both ``start`` and ``end``
       (k-induction, depth 12). The rate of a step reaches only the cost
       stage, which captures it in the ``end`` step of a pass, so the rate
       of a ``start`` step is never used (by reading ``ibc_lane``).
   * - top, control, 99
     - ``rtl/ibc_lane_satd.sv:129`` in lane 5: ``vertical_odd`` stuck at 0
       in the enable of ``u_even_gate``, so the even-row magnitudes are
       loaded in odd steps too.
     - proof
     - ``sequencer_steps``: every read step of an odd row pair follows,
       since the last reset, a read step of the row pair before it in the
       same pass, and every pass ends on an odd row pair. The extra load
       happens in the edge at which the column sum takes the old value, and
       the next odd step is preceded by an even step that loads the
       registers again. That a lane takes the read steps of a pass whole,
       in order and through a pipeline of fixed depth, was checked by
       reading ``ibc_lane``, ``ibc_lane_setup`` and ``ibc_lane_satd``.
