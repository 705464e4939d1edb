r45: idle check and budget rule, to the global route
====================================================

Commit e5b7d7b adds the idle check of parked senders, takes the empty
budget only for picks that would grant, and counts listed senders in
``IN_WHEEL`` (design review, rows C37 to C39). The check adds a request
register, a scan counter, three stage flags and an 11-bit compare of the
grant word's link field in cycle 1 of the scheduler. r45 ran ``make
global-route`` in a copy of the working tree whose RTL and flow scripts are
those of e5b7d7b, from an empty build at the pinned thread counts. It is a
trial, to see the area and the timing of the change before a release run.

.. list-table:: Worst slack at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - r44 (bfe5e94)
     - r45 (e5b7d7b)
   * - synthesis area
     - 10,238.2 um2
     - 10,253.0 um2
   * - starting utilization
     - 56.72%
     - 56.81%
   * - global placement
     - -73.9 ps, TNS -0.64 ns
     - -47.2 ps, TNS -0.55 ns
   * - detail placement, ideal clocks
     - +20.2 ps
     - +21.2 ps, hold +15.9 ps
   * - clock tree, after repair
     - -4.4 ps, hold +5.0 ps
     - +10.1 ps, hold +5.0 ps
   * - global route, before repair
     - -251.9 ps, TNS -5.9 ns, 2,410 slew violators
     - -195.7 ps, TNS -5.8 ns, 2,279 slew violators
   * - global route, after round 3 of its repair
     - +9.1 ps, TNS 0, hold +5.0 ps, 0 overflow
     - +19.9 ps, TNS 0, hold +5.0 ps, 0 overflow
   * - global route demand, extra iterations to clear overflow
     - 897,622, 15
     - 908,366, 16

.. code-block:: text

   repair round 1: setup 14.5 ps at SS, TNS 0.0 ps, hold 4.4 ps at FF, 10 slew and 0 cap violators
   repair round 2: setup 17.8 ps at SS, TNS 0.0 ps, hold 0.2 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup 19.9 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators

The worst path after the repair is in the share engine, from lane 0's
``level`` to lane 3's ``fits``, so none of the new logic is on it. The
change costs 14.8 um2 of synthesized area and 0.09 points of starting
utilization, which stays inside 56% within one point.

A first placement of an earlier state of the change, without the rules
that keep checks off the head register's bank and behind a pending
release, read -32.3 ps at detail placement on the share engine's
``demand_sum`` to ``recip_tag`` path. Placements of nearby netlists spread
that far, as rows C17 and C36 of the design review record, so only the
final netlist's run counts.

r45 stops at the global route: it has no detailed route, extraction, ECO
round or sign-off. The release run of 3.0 is ``make signoff`` at a commit
with this RTL, from an empty build.
