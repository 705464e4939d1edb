r02: pipelining of the long paths
=================================

The groups of r01 were fixed in the RTL, worst first, each change cycle-exact
at the ports apart from the initialization sweep, which starts one cycle later.
Each step was taken through the same flow to detailed placement.

- The find-first answer is compared with the insertions in flight, which are
  the only ones that can have set its in-wheel bit since the vector was taken.
- Bitmap updates use registered 32-bit row and column selects.
- The active bit of a pick is read as a registered row in cycle 1 and a bit in
  cycle 2.
- The wheel write request moves one cycle earlier with registered forwarding
  compares.
- The window target is decoded once when the request is held.
- Every unit takes a registered copy of the core reset (kept apart in
  synthesis with ``keep``).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
     - cells
   * - r01 RTL
     - -402.1
     - -57.4
     - 43,233
   * - bitmaps, window decode, reset copies
     - -269.7
     - -56.7
     - 39,652
   * - wheel write request, sampled payloads, one-hot incast update
     - -229.2
     - -7.2
     - 40,134
   * - in-wheel count select, registered pick credit
     - -138.0
     - -7.1
     - 40,383

The worst group is now the update-queue read pointer of each grant bank into
the macro address (-138 ps, 36 endpoints). The in-wheel clear
(``stage2_sender`` to ``in_wheel``, 236 endpoints) moved between -35 and
-147 ps from run to run with placement. The share funnel is at -11 ps. The
every-sender recompute check added to the bench at the same time fails with
2,591 cycles against 2,112, because each grant bank runs one interval update
at a time, so the bank's lower-client pipeline is the next change.
