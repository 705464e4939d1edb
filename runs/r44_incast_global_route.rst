r44: incast count in two cycles, to the global route
====================================================

Release run r43 missed setup on the incast count alone (record r43): the
path from the descriptor's column select through the read of the old
active bit to the 11-bit add of ``incast`` read -34.8 ps after the global
route's repair and -48.7 ps after the detailed route. r44 registers the
change of the count (``count_up``, ``count_down``) before the add, so the
read and the add each get a cycle. ``INCAST`` and the capacity that the
rate controller forms from it follow one cycle later. The change is commit bfe5e94. r44 ran ``make global-route`` and then
started ``make route`` in a clean clone of 0dcca71 with that change
applied, from an empty build at the pinned thread counts, beside r43's
later stages. Its RTL and flow scripts are those of bfe5e94.
The bench passed on it (16 of 16 items).

.. list-table:: Worst slack at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - r43 (release 3.0)
     - r44
   * - starting utilization
     - 56.84%
     - 56.72%
   * - global placement
     - -20.3 ps, TNS -0.18 ns
     - -73.9 ps, TNS -0.64 ns
   * - clock tree, after repair
     - +10.3 ps, hold +5.0 ps
     - -4.4 ps, hold +5.0 ps
   * - global route, before repair
     - -286.7 ps, TNS -19.2 ns, 2,610 slew violators
     - -251.9 ps, TNS -5.9 ns, 2,410 slew violators
   * - global route, after round 3 of its repair
     - -34.8 ps, TNS -123.4 ps, hold +5.0 ps, 0 overflow
     - +9.1 ps, TNS 0, hold +5.0 ps, 0 overflow
   * - global route demand, extra iterations to clear overflow
     - 920,595, 48
     - 897,622, 15
   * - detailed route, extracted
     - -48.7 ps, TNS -346.3 ps, hold +2.2 ps
     - not reached

.. code-block:: text

   repair round 1: setup 7.8 ps at SS, TNS 0.0 ps, hold 4.5 ps at FF, 4 slew and 0 cap violators
   repair round 2: setup 9.1 ps at SS, TNS 0.0 ps, hold 4.5 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup 9.1 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators

The global route meets setup with 9.1 ps after its repair, against r43's
-34.8 ps, and it needed 15 extra iterations against 48. Its detailed route,
started again after r43 was stopped, finished with an empty DRC report and
0 antenna violations (``5_3_route.log``), but the session ended before any
extraction, so it reached no routed timing, ECO round, trunk repair or
sign-off. r43 lost 13.9 ps from its
global route to its detailed route, and r42 lost 13.0 ps, so r44's margin
of 9.1 ps may not hold after routing without the ECO rounds. Its release run, ``make signoff`` at bfe5e94, is the
next work.
