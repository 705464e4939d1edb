r49: release run of 3.0 at 1c886ab
==================================

r49 is ``make signoff RECORD=--record`` in a clean clone at commit 1c886ab,
started at 04:28 from an empty build folder at the pinned thread counts (4
for synthesis to placement, 8 for the tree, routing and ECO stages). Its
RTL is that of 3be3368, with the parked bitmap in the scheduler (design
review, rows V15 and V16), at 48,355 cells and a starting utilization of
61.18% (run record r48). At this record it had passed the clock tree and
the trunk stage and was in the global route, so it has no sign-off yet. The
global router had not ended its first routing: at 06:12 it was in extra
iteration 34 of 50 to remove overflow, at about 90 s each, and had printed
no overflow figure.

.. list-table:: Worst slack at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - r49 (3be3368)
     - r47 (b66479c)
   * - starting utilization
     - 61.18%
     - 57.49%
   * - placement, estimated parasitics
     - +14.4 ps, TNS 0 (``init_done`` to
       ``u_arrival.u_arrival_bank[2].u_ctrl.entry[19]``), hold +15.9 ps
       with ideal clocks, 14,215 um2 of cells
     - +24.7 ps, hold +15.9 ps, 13,020 um2
   * - clock tree, after repair
     - -44.9 ps, TNS -76.0 ps (the same path), hold +5.0 ps, 14,726 um2
     - +10.8 ps, hold +5.0 ps, 13,446 um2

.. code-block:: text

   worst slack max -44.88
   worst slack min 5.00
   tns max -75.96
   Design area 14726 um^2 76% utilization.

The worst path after the tree runs from the register of the end of the
initialization sweep, which enables every bank controller's write-back
entry, to an entry flop of arrival bank 2. Its slack at placement was the
same path at +14.4 ps, so the tree took 59 ps from it, against 14 ps on
r47's worst path. The cause was not read. The global route's repair is the
next stage to work on it.

What was not run
----------------

- At this record the global route, its repair, the detailed route, the ECO
  rounds, the slew round, the trunk repair, the final stage with the SLVT
  swap, GDS, views, sign-off and the project's layout checks had not run.
  They continue with ``make gds views`` and the sign-off steps of
  ``make signoff`` in the same clone and build folder, if it is kept.
- The clock tree's effect on the ``init_done`` path was not analysed.
- The congestion of the global route was not read. Release run r47, at
  57.49%, ended its global route with 0 overflow.
