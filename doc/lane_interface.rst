Lane interface
==============

``ibc_lane`` is a hardened partition placed ``LANES`` times. Every lane
holds its own copy of the reference window and receives the same broadcast.
Its ports are below. ``lane_id`` is tied at the top.

=================== ===== ==== ====================================================
port                width dir  description
=================== ===== ==== ====================================================
``clk``             1     in   core clock
``rst_n``           1     in   synchronous reset from the top, registered again inside
``lane_id``         3     in   lane number
``scan_en``         1     in   scan shift enable, test enable of the clock gates
``scan_in``         4     in   scan chain inputs
``scan_out``        4     out  scan chain outputs
``bc_cmd``          2     in   command: 0 idle, 1 read step, 2 write, 3 prediction step
``bc_addr``         8     in   command fields
``bc_strobe``       2     in   write strobes, one for each 8 columns of a write
``bc_data``         256   in   original row pair, write data or winner descriptor
``bc_setup_valid``  1     in   setup word present
``bc_setup``        37    in   setup word
``ret_cost``        46    out  two cost fields, each ``{valid, cost[21:0]}``
``ret_pred_valid``  1     out  prediction row pair present
``ret_pred_data``   256   out  prediction row pair
=================== ===== ==== ====================================================

Every broadcast input is registered at the lane's north edge, and every
``ret_*`` output comes from a register at its south edge. A lane drives
zeros on ``ret_*`` when it has nothing to return, so that the top merges the
lanes with OR gates.

Commands
--------

============ ======================================== ===============================
command      ``bc_addr``                              ``bc_data``
============ ======================================== ===============================
read step    2:0 row pair ``k``, 4:3 pass ``p``,      original row pair ``k``
             5 ``start``, 6 ``end``
write        1:0 column unit, 6:2 row pair,           reconstructed row pair
             7 CTU index bit 0
prediction   2:0 row pair ``k``, 6 ``end``            winner descriptor (below)
============ ======================================== ===============================

``start`` marks the first read step of a block. The lane then moves the
next block's setup into its current registers before it uses them. ``end``
marks the last row pair (``k = h/2 - 1``) of a pass. The read steps of a pass
come in row-pair order, and write and prediction steps may come between
them. Unused bits are zero.

``bc_strobe`` is registered with ``bc_addr`` and is read only in a write.
Bit 0 enables the first 8 columns of the write's 16 and bit 1 the last 8. In
a write of column unit ``u``, macro ``4*group + bank`` is written when
``bank[1]`` equals ``u[0]`` and ``bc_strobe[bank[0]]`` is set. A write with
both bits clear writes no macro. The top carries the strobes from
``recon_strobe`` through the same registers as the write's ``bc_addr``.

Setup words
-----------

======= ===================================================
bits    field
======= ===================================================
2:0     candidate index ``c``
10:3    ``vx``
17:11   ``vy``
20:18   ``bx``
23:21   ``by``
24      ``wide``
25      ``tall``
26      CTU index bit 0
36:27   lambda
======= ===================================================

The top sends one setup word for each candidate of a block, in candidate
order, while the previous block runs. A word with ``c = 0`` clears the
lane's next-block slots and loads the geometry and lambda. For each
orientation ``o`` of candidate ``c`` the slot is ``s = 3c + o``. The lane keeps
the vector and orientation of every slot with ``s mod LANES`` equal to its
own position in a pass, as slot of pass ``s / LANES``. A block's setup words
are sent only after the ``start`` step of the block before it, and its last
setup word is on ``bc_*`` at least one cycle before its own ``start`` step.

Lane ``L`` has pass position ``q(L)``: the lanes with ``L[1] = 0`` come first,
in order, then the others (``q`` = 0, 1, 4, 5, 2, 3, 6, 7 for lanes 0 to 7).
A pass's slots 0 to 3 therefore run on lanes that return in the first
cycle.

Winner descriptor
-----------------

======= ===================================================
bits    field
======= ===================================================
2:0     lane that serves the prediction
5:3     ``bx``
8:6     ``by``
9       ``wide``
10      ``tall``
11      CTU index bit 0
19:12   ``vx``
26:20   ``vy``
28:27   orientation
======= ===================================================

Only the named lane answers a prediction step. It reads the reference row
pair ``k`` of the described orientation and returns it on ``ret_pred_*``
``LANE_PRED_CYCLES`` cycles after the step was on ``bc_*``, with samples 8 to
15 zeroed for an 8-wide block.

Cost return
-----------

Lane ``L`` returns the cost of its slot in pass ``p`` on field ``L[0]`` of
``ret_cost``. A lane with ``L[1] = 0`` drives the field
``LANE_COST_CYCLES`` cycles after the ``end`` step of the pass was on
``bc_*``, and a lane with ``L[1] = 1`` one cycle later. The field's valid bit
is set when the lane has a slot in that pass. The top ORs the fields of the
lanes of each half (lanes 0 to 3 and lanes 4 to 7), so a pass returns in two
cycles and two passes never overlap, since the shortest pass takes four.
