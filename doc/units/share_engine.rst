Share engine and rate controller
--------------------------------

The rate controller times the epochs and computes the capacity ``C`` of each
one. At every ``epoch_start`` the share engine runs one recompute: up to four
water-filling passes over the 1,024 arrival words, a level update after each
pass, and a final sweep that turns each active sender's allocation into an
interval update for its grant bank. The engine reads the arrival banks through
the share read port of each bank controller and never touches wheel state.

The engine is built from these modules:

- ``cp_share_engine``: sequencing, bank routing, totals, the sweep and the
  update ports.
- ``cp_share_lane``: one lane of a pass, ``LANES`` of them. Lane 0 also
  serves the sweep.
- ``cp_recip``: the shared reciprocal, four stages.
- ``cp_multiplier``: the shared 18 x 21 multiplier, two stages.

All arithmetic is unsigned and every division is a floor. The level
``lambda`` is 12.14 (26 bits), and the formulas in this note use its raw
value. The only rounding is in the right shifts and the floor of ``recip``
that the rules give. The lane tests ``d <= (lambda * w) >> 14``, which is the
same test as ``d * 2^14 <= lambda * w`` because ``d`` is a whole number of
quanta.

Rate controller
~~~~~~~~~~~~~~~

The epoch timer is held at 0 while ``run`` is low. It counts every cycle while
``run`` is high and wraps when it reaches ``epoch_len - 1``. The wrap sets the
``epoch_start`` flop, so the first pulse comes ``epoch_len`` cycles after
``run`` rises and one follows every ``epoch_len`` cycles. The wrap test is
``>=``, so a shorter ``EPOCH`` written in the middle of an epoch ends that
epoch at once instead of letting the timer run round.

The capacity is computed every cycle in a pipeline behind the boundary
register of ``queue_depth``:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - ``queue_depth`` boundary register
   * - 1
     - ``excess = max(0, qd - DEPTH_TARGET)``, ``over = max(0, incast - INCAST_FREE)``
   * - 2
     - ``(excess * DEPTH_GAIN) >> 4`` (24 bits) and ``over * INCAST_GAIN`` (19 bits)
   * - 3
     - ``cut`` as their sum, next capacity ``max(0, CAP_BASE - cut)``

The next capacity therefore follows ``queue_depth`` by four cycles and
``incast`` by three. Since the result is at most ``CAP_BASE``, it always fits
18 bits. ``capacity`` and ``epoch_count`` are loaded at the edge that ends the
``epoch_start`` cycle, so both are valid from the next cycle, when the share
engine and the scheduler's budget take them.

Passes and lanes
~~~~~~~~~~~~~~~~

Each lane has a step counter and issues one read request per step. The request
is taken in the cycle its bank grants it, and the lane moves to its next step.
A lane whose bank is held by a descriptor waits while the other lanes go on. A
pass ends when every lane has issued all its steps.

At L = 4 lane ``k`` reads bank ``k``, word ``j`` in step ``j``, so a pass is
256 steps. At L = 2 and 3 lane ``k`` reads bank ``(k + j) mod 4`` in step
``j`` and takes one row of four words (senders ``4r`` to ``4r + 3``) every
four steps. We split the rows as follows:

.. list-table::
   :header-rows: 1

   * - L
     - lane
     - steps
     - rows
   * - 2
     - 0
     - 512
     - 0 to 127
   * - 2
     - 1
     - 512
     - 128 to 255
   * - 3
     - 0
     - 342
     - 0 to 84, then banks 0 and 1 of row 85
   * - 3
     - 1
     - 340
     - 86 to 170
   * - 3
     - 2
     - 342
     - 171 to 255, then banks 2 and 3 of row 85

At L = 3 the 256 rows do not divide by three, so lanes 0 and 2 each end with
half of row 85. Lane 0 is on banks 0 and 1 and lane 2 on banks 2 and 3 in
their last two steps, so they never meet there, and every word is read exactly
once in ``ceil(1024 / 3) = 342`` cycles.

Without contention the lanes are in lockstep on different banks. After a
stall two lanes can want the same bank. The lower lane index is served first,
and since the winner moves to another bank at once, the loser gets the bank in
the next cycle. Each bank keeps the index of its winner for the two cycles of
the read, so the returning word is steered to its lane. At L = 4 a lane owns
its bank and no steering is needed.

The lane pipeline, with the grant in cycle ``g``:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - g
     - request
     - bank grants the request
   * - g+2
     - A
     - read data registered with ``w`` made effective, inactive senders dropped
   * - g+3
     - B
     - ``lambda * w`` (26 x 4 bits) and the satisfied test
   * - g+4
     - C
     - ``D``, ``W`` and the satisfied count accumulated in the lane

Pass 1 runs with ``lambda = 0``, so no active sender passes the test and the
lane only sums weights.

Level update
~~~~~~~~~~~~

The update runs on a fixed schedule from the first cycle ``u`` in which every
lane has issued its last step, with ``t = u - 1`` the last grant of the pass.
Read latency is fixed, so nothing in it waits.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t+5
     - totals over the lanes: ``W`` into the reciprocal input, ``max(0, C - D)``
       into the job's factor, the satisfied count registered
   * - t+6
     - stop test; reciprocal stage 1
   * - t+7 to t+9
     - reciprocal stages 2 to 4
   * - t+8
     - launch: the lanes restart for the next pass, or the sweep starts
   * - t+9
     - first grant of the next pass or of the sweep
   * - t+10
     - multiplier stage 1
   * - t+11
     - product, shift and saturation into ``lambda``
   * - t+12
     - stage B of the first read of the next pass uses the new ``lambda``

``max(0, C - D)`` is one 24-bit subtraction of the four lane sums from the
capacity, clamped at zero on its sign. A pass reads each sender once, so
``D`` stays below 2^22 and the 24 bits never wrap.

The launch step is tied to the reciprocal's latency, so that the first read of
the next pass meets the new level in stage B and not a cycle later. The stop
test reads the registered totals: ``W = 0`` gives the all-ones level and ends
the passes, as do pass 4 and a pass from pass 2 on whose satisfied count is
not above the one before. With ``W = 0`` the reciprocal and multiplier still
run, and their result is replaced by all-ones.

Reciprocal and multiplier
~~~~~~~~~~~~~~~~~~~~~~~~~

``cp_recip`` divides ``2^20`` by ``x`` with restoring division. Step 0 gives
bit 20, which is set only for ``x = 1``. Steps 1 to 10 each give two bits by
comparing the partial dividend against ``x``, ``2x`` and ``3x`` in parallel.
``3x`` is formed once at the input and carried. The partial dividend of step
``s`` is at most ``2^(2s+1)``, so the early steps subtract only a few low bits
and test the rest of ``x`` against a constant. A zero divisor would set every
bit, so its quotient is cleared in the last step. Registers follow steps 4, 6,
8 and 10, four stages in all. Each stage has an enable, and the unit carries a
valid bit and a job tag.

.. list-table::
   :header-rows: 1

   * - stage
     - steps
     - quotient bits
   * - 1
     - 0 to 4
     - 20 to 12
   * - 2
     - 5 and 6
     - 11 to 8
   * - 3
     - 7 and 8
     - 7 to 4
   * - 4
     - 9 and 10
     - 3 to 0

``cp_multiplier`` registers the two partial products of the multiplicand with
the low 11 and the high 10 bits of the multiplier, and adds them in the second
stage. For a level update the engine shifts and saturates the sum in the same
cycle and loads ``lambda``. The sweep registers the sum in an exit stage first
and shifts it by ``k`` in the next cycle, to keep the shifter off the end of
the multiplier's final addition.

Every job carries its second factor in its tag, so the multiplier takes both
operands straight from the reciprocal's output flops:

.. list-table::
   :header-rows: 1

   * - job
     - reciprocal input
     - factor
     - result
   * - level update
     - ``W``
     - ``max(0, C - D)``
     - ``lambda = product >> 6``, saturating at ``2^26 - 1``
   * - sweep, interval mode
     - ``A >> k``
     - ``Es``
     - ``interval = product >> k``, saturating at ``2^20 - 1``
   * - sweep, burst mode
     - ``Es``
     - ``A >> 8``
     - ``per_slot = product >> 20``, held between 64 and 4,095

In burst mode the reciprocal is fed ``Es`` again for each sender instead of
keeping ``recip(Es)`` in a register. The result is the same ``recip(Es)``,
which is what the rules ask for, and the multiplier needs no operand mux. A
sender with ``A = 0`` takes the interval path with ``k = 0``, and
``recip(0) = 0`` gives ``interval = 0, per_slot = 0``.

Sweep pipeline
~~~~~~~~~~~~~~

The sweep reads sender 0 to 1,023 in order, one request per cycle to bank
``s[1:0]``, word ``s[9:2]``. The passes have ended by then, so the sweep
borrows lane 0's capture registers, its ``lambda * w`` multiply and its
satisfied test instead of keeping its own. Lane 0 takes the sweep's data in
place of its bank data, and its sums stay unchanged because no read is valid
to the lanes while the sweep runs.

``A`` and ``left`` count units of ``2^-14`` quantum. ``left`` is 32 bits and
starts at ``C * 2^14``. With the grant in cycle ``g``:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - g+2
     - A
     - read data, from the read queue or directly, into lane 0's capture
       registers
   * - g+3
     - B
     - lane 0's ``lambda * w`` and satisfied test. The limit's low 26 bits
       registered in the engine
   * - g+4
     - C (clip)
     - ``A = min(d * 2^14 or limit, left)``, ``left -= A``, burst test
       ``A >= Es * 2^14``
   * - g+5
     - D (normalize)
     - ``k = max(0, bitlength(A) - 12)``, ``A >> k``, reciprocal input
   * - g+6 to g+9
     - recip
     - reciprocal stages 1 to 4
   * - g+10
     - mult
     - multiplier stage 1
   * - g+11
     - exit
     - product registered with ``k``, mode and active flag
   * - g+12
     - out
     - shift by ``k``, saturation, into the update register of bank ``s[1:0]``
   * - g+13
     - port
     - ``upd_valid`` high

The datapath widths of the sweep:

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - range
   * - ``lambda * w``
     - 30
     - 26 x 4
   * - limit, clipped ``A``
     - 26
     - at most ``4,095 * 2^14`` where it is used
   * - ``left``
     - 32
     - ``C * 2^14`` at most
   * - ``k``
     - 4
     - 0 to 14, in the job tag
   * - ``A >> k``
     - 12
     - reciprocal input of an interval sender
   * - ``A >> 8``
     - 18
     - multiplier factor of a burst sender
   * - product
     - 39
     - 18 x 21

The limit is used only when the sender is not satisfied, and then it is below
the demand, so its low 26 bits hold it. ``left`` is the only state carried
from one sender to the next. Stage C computes ``left - A'`` and ``A' > left``
side by side, with ``A'`` the demand times ``2^14`` for a satisfied sender and
the limit otherwise, and registers the smaller of ``A'`` and ``left``. The
burst test is split the same way into ``A'[25:14] >= Es`` and
``left[31:14] >= Es``. Stage D finds ``k`` from the highest set bit of ``A``
among bits 12 to 25, so ``A >> k`` fits the reciprocal's 12-bit range, and
``k`` rides in the job tag to the exit stage. Senders with ``d = 0`` flow
through the pipeline without an update, so a counter at the output gives the
sender of each result and no sender number travels with the data.

Each bank has one update register. An update that finds its register full and
not taken goes into a single spill register, and the whole sweep pipeline
holds while the spill is full, from lane 0's capture registers to the exit
stage. The hold is the spill's own flop, so it never depends on ``upd_ready``
in the same cycle.
One spill is enough because the pipeline stops in the cycle after the first
spill, before a second update can arrive.

Reads in flight cannot be held. At most three reads are owed to stage A, and a
read that returns while the pipeline holds waits in a three-entry queue. A
request is made only while fewer than three are owed, which never throttles
the sweep when nothing holds, because three reads are in flight at full rate.

Completion and status
~~~~~~~~~~~~~~~~~~~~~

The recompute ends in the cycle in which every sender has left the exit
stage, the spill is empty and every update register is empty or being
taken. ``busy`` falls at that edge. ``level``, ``passes`` and
``recompute_cycles`` are loaded at the same edge, so they always show the last
finished recompute.

``recompute_cycles`` is the number of cycles from the ``epoch_start`` cycle to
the cycle in which the recompute ends, saturating at ``2^16 - 1``. When the
highest active sender is the last to be swept, that cycle is the one in which
its update is taken. When the senders at the top of the order are idle, the
count runs to the end of the sweep.

Cycle budget
~~~~~~~~~~~~

With ``N`` the longest lane's steps (256, 342 and 512 at L = 4, 3 and 2) and
``P`` the passes run, a recompute without contention takes:

.. code-block:: text

   cycles = P * (N + 8) + 1024 + 13

The first grant is one cycle after ``epoch_start``. Each level update leaves
eight idle cycles between the last grant of a pass and the first grant of the
next one. The last update is taken 13 cycles after the last sweep grant. The
lanes runs, with four passes, give the counts of the formula:

.. list-table::
   :header-rows: 1

   * - L
     - recompute cycles
     - bound ``8 x 1024 / L + 64``
     - margin
   * - 4
     - 2,093
     - 2,112
     - 19
   * - 3
     - 2,437
     - 2,794
     - 357
   * - 2
     - 3,117
     - 4,160
     - 1,043

The bench workload run at L = 4 also reports 2,093 cycles. Every stall of a
lane's bank or of an update port adds to these counts.

Decisions
~~~~~~~~~

The specification leaves these points open. We settled them as follows:

- ``capacity`` is captured in the cycle after ``epoch_start``. ``epoch_len``
  and ``slot64`` are captured in the start cycle, so ``Es`` is fixed for the
  whole recompute.
- A start while ``busy`` is counted in ``skipped`` only when ``enable`` is
  high. A start with ``enable`` low is ignored.
- Dropping ``enable`` does not stop a running recompute; it finishes.
- Lanes that meet on one bank are served lowest index first.
- The lanes' sums and the sweep's datapath registers have no reset. The
  control flops, valid bits, counters and status outputs are reset.
- ``Es`` is at least 4 because ``EPOCH`` acts as at least 256, so ``A = 0``
  never counts as burst mode.
- ``recompute_cycles`` counts to the end of the recompute, as described under
  Completion and status.
