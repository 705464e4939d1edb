r40: the arrival window's word moved in the seed, to the global route
======================================================================

r40 ran commit ea0ec0f from global placement on, on r37's synthesis,
floorplan and power grid (their inputs unchanged), in a clean clone at the
pinned thread counts. It differs from trial r39 only in the seed, which
now also moves the 8 registers of the arrival window's word by (-22.5,
-8.4) um onto the centroid of the four arrival controllers' write-back
entries.

.. code-block:: text

   global route: setup -62.1 ps at SS, TNS -929.3 ps, hold -9.4 ps at FF, 1711 slew and 0 cap violators
   repair round 1: setup 6.7 ps at SS, TNS 0.0 ps, hold 4.3 ps at FF, 0 slew and 0 cap violators
   repair round 2: setup 18.9 ps at SS, TNS 0.0 ps, hold 4.3 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup 19.1 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators

.. list-table:: Setup at SS (ps, TNS in ns)
   :header-rows: 1

   * - stage
     - r35 (release 2.0)
     - r39
     - r40
   * - global placement, before repair
     - -47.3 / -1.46
     - -31.2 / -0.14
     - -48.6 / -0.35
   * - detailed placement, ideal clocks
     - +21.7
     - +20.0
     - +21.5
   * - clock tree, after repair
     - -21.2 / -0.02
     - +10.0 / 0
     - +10.1 / 0
   * - global route, after round 3
     - +5.5 / 0
     - -8.6 / -0.01
     - +19.1 / 0

The global route has no overflow, and 694 hold buffers went in over its
rounds (683 and 11). The unit-region check gives 406 flops outside their
regions (r39 407, release 2.0's placement 567, with the share engine's
update registers counted with the share engine). Every bar of the stage
is met, so on this netlist the seed, with its moves, holds (review row
C17).

The run went on to the first ECO round, still with the tree script of
commit ea0ec0f, so the eight single-port SRAM clock nets were again left
unrouted (review row C29). Their parasitics came from Steiner estimates,
as at the global route.

.. code-block:: text

   routed: setup slack 8.8, TNS 0.0 ps at SS, hold slack 0.1, TNS 0.0 ps at FF
   repaired, estimated: setup slack 12.6, TNS 0.0 ps at SS, hold slack 9.0, TNS 0.0 ps at FF
   after ECO: setup slack 7.8, TNS 0.0 ps at SS, hold slack 7.7, TNS 0.0 ps at FF

Trial r39 read -6.3 and -2.8 ps at the same two points, and release 2.0's
trial r34 +10.8 and +13.5 ps. r40 was not taken further.

Trial r41
---------

r41 ran commit 60e910b, whose tree script gives each SRAM gate's net a
plain name (review row C29), from the clock tree on, on r40's placement.
At the trunk stage all ten SRAM clock nets got guides (4 or 5 each, none
in r39 and r40) and no ``STA-0361`` warning was printed. Its global route
read as r40's:

.. code-block:: text

   global route: setup -62.1 ps at SS, TNS -926.8 ps, hold -9.4 ps at FF, 1711 slew and 0 cap violators
   repair round 3: setup 19.1 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators

r41 was not routed in detail. The flow of 60e910b has therefore been run
to the global route, not to sign-off, and release 2.1's release run is its
first full run.
