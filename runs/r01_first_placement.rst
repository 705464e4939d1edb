r01: first placement of the full RTL
====================================

The first run took the complete RTL (``LANES`` = 4) through synthesis, scan
replacement, floorplan, power grid, global placement, chain stitching and
detailed placement, with no timing repair. Its purpose was the cell count and
the long paths while the RTL is still cheap to change.

Synthesis gave 43,233 cells (10,004 um2 with 4,494 um2 of macros), so
``LANES`` stays at 4, the largest value, which is the nearest to the planned
50,000 instances. The outline came out at 171.3 x 114.5 um with 55.99%
starting utilization.

Worst paths
-----------

.. code-block:: text

   Startpoint: u_grant.candidate[1]$_DFF_P_
   Endpoint: u_grant.u_sched.candidate_valid$_SDFFE_PP0P_
                               1454.7   data arrival time
                               -402.1   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - group
     - cause
   * - -402
     - ``u_grant.candidate`` to ``u_sched.candidate_valid``
     - find-first answer re-checked through a 1,024-to-1 read of the in-wheel
       bitmap, 40 cells deep, mostly wire buffers
   * - -213
     - ``u_arrival_monitor.desc_sender`` to ``active_rise``
     - 1,024-to-1 read of the active bitmap
   * - -207
     - ``u_sched.stage1_sender`` to ``in_wheel`` (182 endpoints)
     - 1,024-way decode of the in-wheel update
   * - -207
     - ``u_grant.win_held_target`` to the grant macro address
     - window target decode in front of the address mux
   * - -150
     - ``u_core_reset.stage2`` to the arrival macro pins
     - one reset net to every flop
   * - -145
     - ``u_sched.stage1_sender`` to ``stage2_active``
     - active bit of a pick, pick cycle 1 (grant loop)
   * - -90 to -76
     - ``u_sched.stage1_sender`` to ``stage2_interval`` and ``stage2_per_slot``
     - grant word forwarding into the debt stage (grant loop)
   * - -77
     - ``u_share.recip_out_tag`` to ``u_multiplier``
     - the share engine's funnel, reciprocal into the multiplier

The debt and next-slot arithmetic itself (pick cycle 2) was not among the
failing groups, which is the case of review item R9.

Outcome
-------

The RTL was pipelined at these paths (r02). Nothing was routed, and hold was
not repaired.
