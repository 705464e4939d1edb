r21: trials for release 1.3 (trunk repair, spares, revision tie cells)
=====================================================================

Four trials ahead of the release 1.3 run r22. None of them is a release.

r21a: trunk repair on r20's database
------------------------------------

The new stage ``flow/trunk_repair.tcl`` ran on a copy of r20's
``5_5_eco.odb`` at 4 threads (23 min 32 s). It routes each trunk that fails
the trunk check again, alone in a session of its own, behind a fence of M2
to M5 over its pins' bounding box plus 1 um, with windows at its access
points. Every wire, via pad and supply shape of the other nets is cut out of
the fence (0.04 um of room on M2 and M3, 0.08 um on M4 and M5), so that the
router sees no violation on a neighbour and leaves it alone. The sessions run
one after the other: a first version nested them, each parent waiting on its
child, and took 46 of 47 GB before it was stopped.

.. code-block:: text

   clknet_clk_tap_3: fence and route in 603 s, other nets with changed wires: 0
   clknet_clk_tap_52: fence and route in 576 s, other nets with changed wires: 0
   DRC markers after trunk repair: 291, not on the input: 0
   failing trunk nets after repair: 1 clknet_clk_tap_52

.. list-table::
   :header-rows: 1

   * - net
     - off M6 and M7 beyond pin access, before
     - after
     - M2 to M5 wire in all, before
     - after
   * - ``clknet_clk_tap_3``
     - 0.868 um (one M5 segment)
     - 0
     - 3.95 um
     - 3.15 um
   * - ``clknet_clk_tap_52``
     - 2.540 um (one M5 segment)
     - 0.956 um (one M5 segment)
     - 3.87 um
     - 2.85 um

The 0.956 um segment of ``clknet_clk_tap_52`` climbs from the tap buffer's
output through M3 and an M4 jog and ends 1.4 um above the pin, outside the
pin's window, so it passes through a gap in the fence that was not found.
The router's own check reads 291 markers on the input as well, where the
route that wrote it ended with 0, and 251 of them involve one net. These are
the false markers at the check's tile edges that sign-off leaves out, so the
stage fails only on markers that were not on the input. Sign-off's routing
group on the repaired final database passed: 0 violations, 0 shorts, 0 of
64,020 nets open. Sign-off's DRC was not run on it.

The 713 markers of r20's first ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

They were router state, not wires. The first ``detailed_route`` of
``5_4_eco`` stopped in its round 2, at 713 markers, with DRT-1231 on
``u_grant.u_grant_bank[2].u_ctrl.stage_lower[1]$_DFF_P_/D``. ``flow/eco.tcl``
then removed the wire of ``u_grant.u_grant_bank[2].u_ctrl.lower_go`` and
called the router again in the same session. That call did not read the
design again ("Reading design" appears once in the log), started at 9,842
markers, and stayed at exactly 713 from round 7 to the cap of 64, each round
in a second or less, so no worker found anything to reroute. A fresh check of
``5_4_eco.odb`` finds none of the 713. They were 268 shorts (192 on M2), 213
end-of-line keep-outs, 150 metal spacings and smaller counts, on 566 nets
(236 rerouted by the ECO, 105 created by it, 6 clock nets). The second
function round, in a new session, ended at 0. The retry should run in a new
session, as the trunk stage does. That change is not made yet, since the
next round clears the count and the database was never affected.

r21b: spares and revision tie cells, hold margin 9 ps from the tree on
---------------------------------------------------------------------

Commit b38ac76 in a copy: 92 spare groups after global placement, the four
revision tie cells in ``cp_revision``, the frozen outline and a hold margin
of 9 ps in every repair. The tree stage took 3,455 hold buffers against
r20's 2,108, the global route's repair inserted 3,026 buffers in 1,458 nets
(2,063 in 1,021 in r20), and the stage stopped:

.. code-block:: text

   global route: setup -274.9 ps at SS, TNS -103924.0 ps, hold -3.2 ps at FF, 3040 slew and 0 cap violators
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The hold margin went back to 5 ps in the stages and 9 ps in the ECO rounds
only, on extracted wires.

r21c: the same with 5 ps in the stages
--------------------------------------

The tree stage took 2,130 hold buffers, as in r20, and the global route was
as bad as in r21b, so the hold margin was not the cause:

.. code-block:: text

   global route: setup -304.8 ps at SS, TNS -115581.0 ps, hold -6.4 ps at FF, 2774 slew and 0 cap violators

The demand of the global route rose from 758,902 to 815,574 (M5 +25%, M6
+14%, M7 +33%), so nets had grown longer. The worst path ran from
``u_grant.u_sched.stage2_sender[1]`` to the enable of a clock gate through
wires of 22 to 26 fF, 95 to 106 ps each. The layout picture and a count of
the flops in the south band (x > 75 um, y < 29 um) show the cause:

.. list-table::
   :header-rows: 1

   * - flops in the south band, east of x = 75 um
     - r20
     - r21c
   * - share engine lanes and reciprocal
     - 316
     - 0
   * - grant-bank controllers
     - 34
     - 577

The four tie cells turned four constant bits of the ID read data into
inputs of the logic, and ABC, which maps the flat netlist as a whole, gave a
different mapping across the design (41,068 cells against 41,344, with
changes in nearly every cell type). Global placement of that netlist moved
the grant-bank controllers into the south band and the share engine west of
them. The spare groups come after global placement and are not the cause.
Release 1.3 therefore keeps release 1.2's RTL, whose synthesis is
byte-identical to r20's, and the metal revision of release 1.4 sets the ID
bits in the read data with spare gates.

r21d: the tie-cell netlist with routability-driven global placement
-------------------------------------------------------------------

The same netlist as r21c, with ``global_placement -routability_driven`` as
well, to see whether the placer's congestion model holds the units to their
regions. It does not, and the run was stopped after the global route:

.. code-block:: text

   global route: setup -271.1 ps at SS, TNS -85375.8 ps, hold -6.7 ps at FF, 2829 slew and 0 cap violators

Run r22, on release 1.2's netlist with the spare groups, read at the same
point:

.. code-block:: text

   global route: setup -66.8 ps at SS, TNS -1552.6 ps, hold -6.2 ps at FF, 1908 slew and 0 cap violators
