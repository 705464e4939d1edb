r06: repair after global routing
================================

r04 had no repair between the clock tree and the detailed route, and lost
about 125 ps of setup from the placement estimate to the routed design, with
1,558 data pins over the 70 ps slew limit. This run adds to the route stage,
after global routing: removal of the fill, ``repair_design`` with the flow's
slew and capacitance margins, legalization with an incremental global route,
``repair_timing -setup`` at SS and ``repair_timing -hold`` with SS and FF
loaded, a hold buffer budget of what is left of 8% of the cell area after the
clock-tree stage, and a second legalization. The cells of the clock trunks are
locked while the placer runs, and the trunk guides are restored after the
last incremental route.

The stage was run on a fresh build of the same RTL and floorplan as r05. This
build started from a worse clock tree than r04: setup -28.3 ps after the tree,
with 5,838 hold buffers already placed there.

.. list-table::
   :header-rows: 1

   * - figure
     - at global route
     - after the repair at global route
   * - setup WNS at SS (ps)
     - -220.8
     - -34.8
   * - setup TNS at SS (ns)
     - -7.21
     - -0.52 (18 endpoints)
   * - hold WNS at FF (ps)
     - -89.1
     - -73.5
   * - hold TNS at FF (ns)
     - -33.2
     - -4.53

.. code-block:: text

   [INFO RSZ-0038] Inserted 2203 buffers in 1157 nets.
   hold buffers before repair: 5838, room for 3902
   [INFO RSZ-0032] Inserted 3904 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The first attempt ended there, because the resizer's buffer limit is an error
that stops the session. The hold misses left are on scan SI paths
(``active[281]/SI``, ``in_wheel[618]/SI``) and follow from the clock skew at FF
(112 ps of hold skew in r04), which buffers cannot cure within the 8% budget.
``repair_design`` also took setup from -221 to -363 ps before the setup repair
brought it back, which is not understood yet.

A second run caught the error so that the stage would go on to routing with
the buffers placed so far. It was stopped during the hold repair, before
detailed routing, for lack of time. Neither version of the repair is in the
flow yet: the route stage is still that of r04, and no routed database with
the repair exists. The next attempt should first reduce the hold skew at FF
in the clock tree, then repeat this repair.
