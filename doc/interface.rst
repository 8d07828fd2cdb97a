Azulejo-IBC interface
=====================

The engine evaluates intra-block-copy candidates for one encoder core. Mode
decision sends the candidates of a block and then the block's original luma.
Each candidate is costed in three orientations (plain, horizontal flip and
vertical flip) against a 128x64 window of reconstructed luma, and the engine
returns one result for every candidate and the winning prediction of the
block. Reconstruction writes keep the window current. Registers are reached
over AXI4-Lite.

Every streaming interface uses a valid/ready handshake. A transfer takes
place at a rising edge of ``clk`` at which both valid and ready are high. A
source that raises valid holds it and its data until the transfer. Data
inputs are ignored while their valid is low. Samples are unsigned 8-bit luma.

Ports
-----

======================= ===== ====== ======== ==============================================
port                    width dir    clock    description
======================= ===== ====== ======== ==============================================
``clk``                 1     in              core clock, 1.125 GHz
``rst_n``               1     in     async    core reset, active low
``axi_clk``             1     in              register clock, ``clk`` divided by 2, phase-aligned
``axi_rst_n``           1     in     async    register reset, active low
``cand_valid``          1     in     clk      candidate offered
``cand_ready``          1     out    clk      candidate accepted
``cand_data``           32    in     clk      candidate word
``orig_valid``          1     in     clk      original row pair offered
``orig_ready``          1     out    clk      original row pair accepted
``orig_data``           256   in     clk      two rows of 16 original samples
``recon_valid``         1     in     clk      reconstruction write offered
``recon_ready``         1     out    clk      reconstruction write accepted
``recon_addr``          9     in     clk      write address
``recon_strobe``        2     in     clk      write column strobes, one for each 8 columns
``recon_data``          256   in     clk      two rows of 16 reconstructed samples
``res_valid``           1     out    clk      result offered
``res_ready``           1     in     clk      result accepted
``res_data``            32    out    clk      result word
``pred_valid``          1     out    clk      prediction row pair offered
``pred_ready``          1     in     clk      prediction row pair accepted
``pred_data``           256   out    clk      two rows of 16 prediction samples
``pred_last``           1     out    clk      last row pair of the block's prediction
``s_axi_awvalid``       1     in     axi_clk  write address valid
``s_axi_awready``       1     out    axi_clk  write address ready
``s_axi_awaddr``        12    in     axi_clk  write byte address
``s_axi_wvalid``        1     in     axi_clk  write data valid
``s_axi_wready``        1     out    axi_clk  write data ready
``s_axi_wdata``         32    in     axi_clk  write data
``s_axi_wstrb``         4     in     axi_clk  write byte strobes
``s_axi_bvalid``        1     out    axi_clk  write response valid
``s_axi_bready``        1     in     axi_clk  write response ready
``s_axi_bresp``         2     out    axi_clk  write response
``s_axi_arvalid``       1     in     axi_clk  read address valid
``s_axi_arready``       1     out    axi_clk  read address ready
``s_axi_araddr``        12    in     axi_clk  read byte address
``s_axi_rvalid``        1     out    axi_clk  read data valid
``s_axi_rready``        1     in     axi_clk  read data ready
``s_axi_rdata``         32    out    axi_clk  read data
``s_axi_rresp``         2     out    axi_clk  read response
``scan_en``             1     in              scan shift enable, low in functional mode
``scan_in``             8     in              scan chain inputs
``scan_out``            8     out             scan chain outputs
======================= ===== ====== ======== ==============================================

Row pairs
---------

``orig_data``, ``recon_data`` and ``pred_data`` carry two rows of 16
samples. Bits 127:0 hold the even row of the pair and bits 255:128 the odd
row. Sample ``i`` (column ``i`` from the left) of the even row is bits
``8i+7:8i``, and of the odd row bits ``128+8i+7:128+8i``.

Candidates
----------

========= ========= =======================================================
bits      field     meaning
========= ========= =======================================================
2:0       ``bx``    block column in the CTU, in units of 8 samples
5:3       ``by``    block row in the CTU, in units of 8 rows
6         ``wide``  block width: 0 for 8, 1 for 16
7         ``tall``  block height: 0 for 8, 1 for 16
9:8       ``ctu``   CTU index (see below)
10        ``left``  the CTU to the left may be referenced
18:11     ``vx``    horizontal vector component, two's complement
25:19     ``vy``    vertical vector component, two's complement
26        ``last``  last candidate of the block
31:27               reserved, ignored
========= ========= =======================================================

A block has 1 to 8 candidates, sent in order. A block's first candidate is
accepted only at a rising edge of ``clk`` at which ``axi_clk`` also rises.
Candidate ``c`` of a block is the ``c``-th word after the block's first one. The fields ``bx``, ``by``,
``wide``, ``tall``, ``ctu`` and ``left`` are taken from the block's first
candidate and ignored in the others. The eighth candidate ends the block
whether or not ``last`` is set. If it is not set, ``STATUS.overrun`` is set.

The block covers columns ``8*bx`` to ``8*bx+w-1`` and rows ``8*by`` to
``8*by+h-1`` of its CTU, where ``w`` and ``h`` are its width and height.
``left`` is clear for the first CTU of a CTU row, picture or tile.

The CTU index is the low two bits of a running count of the CTUs sent to the
engine since the last core reset. The first CTU after a core reset has count
0. The count is never restarted at a picture, tile or CTU row. A 1920x1080
picture has 510 CTUs, for example, so the first CTU of the next picture has
index 2.

Lambda and ``enable`` are the values of ``LAMBDA`` and ``CTRL`` before the
rising edge at which the block's first candidate is accepted. A register
write accepted at that edge is not seen by the block.

Reconstruction writes
---------------------

======= ========= ==========================================================
bits    field     meaning
======= ========= ==========================================================
1:0     ``col``   column in units of 16 samples, within the CTU
6:2     ``pair``  row pair, rows ``2*pair`` and ``2*pair+1`` of the CTU
8:7     ``ctu``   CTU index, as for candidates
======= ========= ==========================================================

A write covers columns ``16*col`` to ``16*col+15`` of two rows and stores
the columns that ``recon_strobe`` enables. Bit 0 enables columns ``16*col``
to ``16*col+7`` and bit 1 columns ``16*col+8`` to ``16*col+15``. The samples
of columns that are not enabled are ignored. A write with both strobe bits
clear is accepted and counted but changes nothing: no sample is stored, no
unit of the map is marked, and no window half takes its CTU index.

The producer writes every CTU whole, in any order, and writes each
half-patch of 8 columns by 2 rows exactly once. A half-patch may be written
alone or together with the other half of its 16 columns.

Results
-------

======= =========== =========================================================
bits    field       meaning
======= =========== =========================================================
21:0    ``cost``    cost of the chosen orientation
23:22   ``orient``  0 plain, 1 horizontal flip, 2 vertical flip
24      ``valid``   at least one orientation is valid
27:25   ``index``   candidate index in the block
28      ``last``    last candidate of the block
31:29               zero
======= =========== =========================================================

Results are returned in the order in which the candidates were accepted,
exactly one for each. The chosen orientation is the valid one of least cost,
with ties going to plain, then horizontal, then vertical. When no
orientation is valid, ``valid`` is 0, ``cost`` is all ones and ``orient`` is
0.

Prediction
----------

After its last result has been computed, a block whose candidates include a
valid orientation returns its prediction: ``h/2`` row pairs in row order,
with ``pred_last`` set on the last. The prediction is the reference of the
block's winner, the valid orientation of least cost over all its candidates,
with ties going to the lower candidate index and then to plain, horizontal,
vertical. The samples are mirrored as the orientation says. For an 8-wide
block, samples 8 to 15 of each row are zero. A block with no valid
orientation returns no prediction. Predictions come in block order. Their
order against the results is free.

Reference window
----------------

Coordinates are relative to the top-left sample of the block's CTU. The
window holds columns -64 to 63 (the CTU to the left and the current CTU) and
rows 0 to 63.

For orientation ``o`` of a candidate, the reference's top-left sample is
``x0 = 8*bx + vx`` and ``y0 = 8*by + vy``. Prediction sample ``P(i, j)``, at
column ``i`` and row ``j`` of the block, is the reconstructed sample

=============== ===================================
orientation     ``P(i, j)``
=============== ===================================
plain           ``R(x0 + i, y0 + j)``
horizontal      ``R(x0 + w - 1 - i, y0 + j)``
vertical        ``R(x0 + i, y0 + h - 1 - j)``
=============== ===================================

An orientation is valid when all of the following hold:

1. The block lies inside its CTU: ``8*bx + w <= 64`` and ``8*by + h <= 64``.
2. The reference lies inside the window: ``-64 <= x0``, ``x0 + w <= 64``,
   ``0 <= y0`` and ``y0 + h <= 64``.
3. Every sample of the reference has been reconstructed, as the map below
   records it at the acceptance of the candidate.
4. A horizontal flip has ``vy = 0``, and a vertical flip has ``vx = 0``.
5. ECO revision only: when the block's ``exclude_current`` is set, the
   reference lies wholly in the CTU to the left, ``x0 + w <= 0`` (see "ECO
   revision").

The map records reconstruction in units of 8 columns by 2 rows, for two
window halves of 64x64 samples, so 256 units for each half. Half ``k`` holds
the CTU whose index has low bit ``k``, and remembers that CTU's 2-bit index.
A write with a strobe bit set to a half that holds another index first
clears the half and takes the new index, and then marks the units that its
strobes enable. Samples in columns 0 to 63 count as reconstructed when half
``ctu & 1`` holds index ``ctu`` and their unit is marked. Samples in columns
-64 to -1 count when ``left`` is set, half ``(ctu - 1) & 1`` holds index
``(ctu - 1) & 3``, and their unit is marked. A write accepted in the same
cycle as a candidate is not seen by that candidate. A core reset clears the
map, with half 0 holding index 0 and half 1 index 1.

Because a write into the half of an older CTU overwrites samples that
earlier blocks may reference, the producers keep this order: the first write
of a CTU with a strobe bit set is offered only after the last result and the
last prediction row pair of every block that may reference the half it
replaces. A block that reads a half while it is replaced gets unspecified
costs and prediction, but still exactly one result for each candidate.

Cost
----

The cost of an orientation is ``SATD + lambda * rate``. In the ECO
revision, a flipped orientation costs more (see "ECO revision").

With ``D(i, j) = O(i, j) - P(i, j)``, the difference between the original and
the prediction, ``SATD`` is the sum, over the block's 4x4 sub-blocks, of the
sum of the absolute values of ``H * D4 * H``, where ``D4`` is the sub-block's
4x4 difference and

::

    H = |  1  1  1  1 |
        |  1 -1  1 -1 |
        |  1  1 -1 -1 |
        |  1 -1 -1  1 |

No normalisation is applied. For a signed vector component ``v``, let
``m = 2v - 1`` for ``v > 0`` and ``m = -2v`` otherwise. Its rate is
``2 * floor(log2(m + 1)) + 1`` bins, the length of its signed Exp-Golomb
code, and ``rate`` is the sum over ``vx`` and ``vy``. A 4x4 sub-block gives at
most ``128 * 255``, so a cost is below ``2^20`` and the 22-bit field never
overflows.

Invalid orientations are costed too, so that the schedule does not depend on
the window's state, and their costs are discarded.

Schedule and original rows
--------------------------

The orientations of a block form slots ``s = 3c + o``, for candidate ``c`` and
orientation ``o`` (0 plain, 1 horizontal, 2 vertical). The engine runs them in
passes of ``LANES`` slots. Slot ``s`` runs in pass ``s / LANES`` (integer
division), so a block of ``n`` candidates takes ``ceil(3n / LANES)`` passes.
``LANES`` is given by the identification register.

For each pass, mode decision sends the block's ``h/2`` original row pairs in
row order, so a block's original is sent once for each pass. Row pairs of a
block are accepted only after its last candidate has been accepted. The
candidates of the next block may be accepted while a block is running. The
row pairs of consecutive blocks follow each other with no separator.

A block's result for candidate ``c`` is sent once its three slots have been
costed. The prediction pass of a block runs after its last pass, once the
winner is known, and may follow passes of later blocks.

Throughput and latency
----------------------

A pass of a block of height ``h`` takes ``h/2`` cycles, and a write takes one
cycle in which no row pair is accepted. After a cycle of a begun pass without
a row pair, earlier blocks' prediction steps may take the next cycles. Writes
take priority over row pairs for the lanes' cycles. At the ports a row pair can be accepted at the edge of
a write or while a write waits.
For a 16x16 block with eight candidates and eight lanes, a block takes three
passes and one prediction pass, 32 cycles, plus one cycle for each write. A
sustained stream of such blocks, each with eight writes and with every input
offered back to back and every output ready, runs at 40 cycles per block or
fewer. No rate is stated for other block sizes or candidate counts, whose
passes may be separated by idle cycles.

From the acceptance of a block's first row pair to the acceptance of its
first result, with no writes, the block's first ``h/2`` row pairs offered back
to back and ``res_ready`` held high, at most 26 cycles pass.

Backpressure
------------

``res_ready`` and ``pred_ready`` may be held low for any time. Results and
prediction rows are buffered inside the engine. ``orig_ready`` stays low
ahead of a pass while the result buffer cannot take the results that the pass
completes, and ahead of a block while four earlier blocks have yet to begin
their prediction. No result or prediction row is dropped or reordered. Reconstruction writes are
still accepted while outputs are blocked.

Registers
---------

The registers are 32 bits wide, at byte addresses decoded from
``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``. ``s_axi_wstrb`` selects
the bytes written.

======= ================ ====== ============ ====================================================
address name             access reset        fields
======= ================ ====== ============ ====================================================
0x000   ``ID``           RO     0x1BC0_0108  31:16 0x1BC0, 15:8 revision 1, 7:4 zero, 3:0 ``LANES``
0x000   ``ID`` (ECO)     RO     0x1BC0_0208  31:16 0x1BC0, 15:8 revision 2, 7:4 zero, 3:0 ``LANES``
0x004   ``CTRL``         RW     0x0000_0000  0 ``enable``; 31:1 reserved, read as zero
0x004   ``CTRL`` (ECO)   RW     0x0000_0000  0 ``enable``, 1 ``exclude_current``; 31:2 reserved, read as zero
0x008   ``LAMBDA``       RW     0x0000_0010  9:0 lambda; 31:10 reserved, read as zero
0x00C   ``STATUS``       RO/W1C 0x0000_0000  0 ``busy`` (RO), 1 ``overrun`` (write 1 to clear)
0x010   ``BLOCKS``       RO     0x0000_0000  blocks whose last candidate has been accepted
0x014   ``CANDIDATES``   RO     0x0000_0000  candidates accepted
0x018   ``WRITES``       RO     0x0000_0000  reconstruction writes accepted
======= ================ ====== ============ ====================================================

``enable`` allows new blocks. While it is clear, ``cand_ready`` is low at
the start of a block. A block whose first candidate has been accepted is
completed. ``busy`` is set while a block's candidates, passes, results or
prediction are in the engine. ``overrun`` is set when a block's eighth
candidate has no ``last`` flag. A write of 1 to ``overrun`` clears it for
every eighth candidate accepted at or before the rising edge at which the
write is accepted. The counters count in the ``clk`` domain, one
for every event, wrap at 2^32 and are cleared by the core reset. A read
returns the count of the events accepted before the last rising edge of
``clk`` ahead of the read's acceptance. A read returns ``STATUS`` as of the
events accepted before the last rising edge of ``clk`` ahead of its
acceptance, as for the counters.

Reads and writes of an address whose bits 11:2 exceed 6 (outside 0x000 to
0x01B) get ``SLVERR`` (2),
with read data zero, and change nothing. Writes to read-only registers are
ignored with ``OKAY``.

AXI4-Lite behaviour
-------------------

The register file takes the write address and the write data together. In
the cycle after a rising edge at which ``s_axi_awvalid`` and ``s_axi_wvalid``
are both high and ``s_axi_bvalid`` and ``s_axi_awready`` are low, it raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle. In the cycle
after a rising edge at which ``s_axi_arvalid`` is high and ``s_axi_rvalid``
and ``s_axi_arready`` are low, it raises ``s_axi_arready`` for one cycle. The
ready outputs therefore come from registers, and an address is never
accepted without its data. A read and a write may be accepted in the same
cycle. The write is then applied first, and the read returns the written
value. Each response is raised in the cycle after its acceptance and held
until its ready.

Clocks
------

``axi_clk`` is ``clk`` divided by two outside the block and arrives with its
rising edges aligned to rising edges of ``clk``. Transfers between the
register file and the core are timed as synchronous paths. Configuration
(``enable`` and lambda) is sampled by the core when a block starts.

Resets
------

Each reset is asynchronous at its port, active low, and synchronised inside
the engine by two registers on the clock of its domain.

============== ============================ ================================================================
reset          minimum low time             effect
============== ============================ ================================================================
``rst_n``      8 ``clk`` cycles             candidates, blocks in flight, buffered results and prediction
                                            rows and pending writes are discarded, the map is cleared, and
                                            ``STATUS`` and the counters read zero. The window's samples and
                                            the registers ``CTRL`` and ``LAMBDA`` keep their values.
``axi_rst_n``  4 ``axi_clk`` cycles         ``CTRL`` and ``LAMBDA`` return to their reset values and a
                                            pending response is dropped. The core keeps running: blocks
                                            already started complete, and new blocks wait for ``enable``.
============== ============================ ================================================================

For the core reset, edges are counted from edge 1, the first rising edge of
``clk`` that samples ``rst_n`` low. Because ``rst_n`` is asynchronous, edge
1 is the first or the second rising edge after ``rst_n`` falls.

* After edge 2, ``cand_ready``, ``orig_ready``, ``recon_ready``,
  ``res_valid`` and ``pred_valid`` are low, and they stay low until the core
  leaves reset. No core transfer takes place at edge 3 or later while the
  reset lasts. These outputs change only at rising edges of ``clk``.
* The reset acts on the state at edge 3, the third or fourth rising edge
  after ``rst_n`` falls. A transfer accepted before edge 3, at edge 1 or 2
  included, is discarded with the rest of the state. The samples of a write
  accepted in the last few cycles before edge 3 may or may not reach the
  window, and the cleared map records none of them.
* After ``rst_n`` rises, let edge R1 be the first rising edge of ``clk`` that
  samples it high, the first or the second edge after the rise. The core
  leaves reset at edge R3. ``recon_ready`` is high from edge R3 on, so a
  write offered across the end of the reset is accepted at edge R4. With
  ``enable`` set, ``cand_ready`` rises at edge R3 or R4, since a block
  starts only in the ``clk`` cycle that follows an ``axi_clk`` edge.

The AXI4-Lite outputs ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are forced low by
``axi_rst_n`` itself while it is low, without waiting for a clock edge,
because AXI requires ``BVALID`` and ``RVALID`` low during reset. The register
reset acts on the state within 4 rising edges of ``axi_clk`` after
``axi_rst_n`` falls, and an AXI access offered from the first ``axi_clk``
cycle after ``axi_rst_n`` rises is accepted within 4 cycles of ``axi_clk``.

A read of ``STATUS`` or a counter accepted before the core reset acts may
return the value from before the reset. The resets may be applied alone or
together, in any cycle. A core reset does not disturb an AXI access in
progress.

Scan
----

``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out`` at
every rising edge of ``clk`` and ``axi_clk``. Chain ``k`` ends at
``scan_out[k]``. In functional mode ``scan_en`` is held low, and ``scan_in``
is ignored.

ECO revision
------------

The ECO revision is the base revision with two functional changes, a price
for the flip of an orientation and the rejection of references that overlap
the block's own CTU. Everything not stated here is as in the base revision.
``ID`` reads revision 2 (``0x1BC0_0208`` with eight lanes) in the ECO
revision and revision 1 in the base.

Flip rate
~~~~~~~~~

The flip of a horizontally or vertically flipped orientation is priced as
one bin at half of lambda, rounded up. Such an orientation costs

::

    SATD + lambda * rate + ((lambda + 1) >> 1)

where the last term is 0 to 512 for the 10-bit lambda. A plain orientation
costs ``SATD + lambda * rate`` as in the base revision. Results, the
choice of each candidate's orientation and the choice of the block's winner
use these costs, with the same tie rules. A cost can therefore be odd in the
ECO revision. Latency and throughput are those of the base revision.

A cost from the ports stays below ``2^20``, since the flip term adds at most
512. The lane's 22-bit cost saturates at ``2^22 - 1`` rather than wrap.

Current-CTU rejection
~~~~~~~~~~~~~~~~~~~~~

``CTRL`` bit 1, ``exclude_current``, sits in byte 0 with ``enable`` and is
written when ``s_axi_wstrb[0]`` is set. When the block's ``exclude_current`` is 1, an orientation is valid only if
it meets rules 1 to 4 of "Reference window" and its reference lies wholly in
columns -64 to -1, which is ``x0 + w <= 0``. A reference whose last column
is -1 (``x0 + w = 0``) is accepted, and one that reaches column 0 or beyond
(``x0 + w >= 1``) is rejected, whatever its rows and orientation. Because
columns -64 to -1 count as reconstructed only when ``left`` is set, a block
with ``left`` clear has no valid orientation while the bit is set. When the
bit is 0, validity is exactly the base rule.

The block's ``exclude_current`` is the value of ``CTRL`` bit 1 before the
rising edge of ``clk`` at which the block's first candidate is accepted, as
for ``enable`` and lambda. It holds for every candidate and orientation of
the block. A write of ``CTRL`` accepted at that edge or later is not seen by
the block, and candidates already accepted are never judged again.

``axi_rst_n`` clears ``CTRL`` bit 1 with the rest of ``CTRL``. ``rst_n``
alone keeps it, as it keeps ``enable``. ``CTRL`` reads back bit 1 as
written, and bits 31:2 stay reserved and read as zero.
