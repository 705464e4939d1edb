r10: repair on global routes, on the clock tree of r08
======================================================

This run took the clock-tree database of run r08 (``4_cts.odb``) through the
trunk, global-route and routing stages of commit 29313fb (the global-route
stage as first written, without the shared repair procedures and without the
second slew pass), and through the first half of an ECO round. It ran stage
by stage with ``make FLOW_DIR=...`` and is not a ``make signoff`` run. It
decided how the flow repairs before detailed routing.

Estimate against routed
-----------------------

On r08's own databases we compared three views of the same netlist (the
global-route database and the routed database of r08, which hold the same
cells).

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS at SS (ps)
     - slew violators
   * - placement estimate (Steiner trees, platform wire RC)
     - -0.01
     - 3
   * - global-route estimate (``estimate_parasitics -global_routing``)
     - -122.9
     - 2,228
   * - extraction of the routed database
     - -126.5
     - 2,435

The global routes already carry the damage, so the gap is not the wire RC
per micron. Over all nets the global-route SPEF reads 9% more capacitance
and 16% more resistance than the extraction, and the placement SPEF 21% less
capacitance and 40% less resistance. The cause is detours. 510 nets were
routed longer than twice their half-perimeter plus 20 um; the worst,
``net36235``, spans 53.5 um and was routed with 343 um (416 um of guides),
down to the south band and back. Routed alone, it and the next two took
163 um between them where they had 887. The macro columns run from
y = 29.6 um to 114.7 um, and their M1 to M4 obstructions and the M5 straps
over them leave M6 as the only layer that crosses a column east to west.
Where M6 over a column fills, the router takes the south band, and it reports
no overflow because it found a route.

The same happened to the clock leaves. The leaf net of an ICGx4 clone with
two flops 16.4 um apart (``_38534__split1_clone4``) was routed with 102 um,
which gave the 109.3 ps clock slew of r08.

What changed
------------

- The trunk stage routes the leaf nets after the trunks, alone on M2 to M5.
- The global-route stage routes every net, puts the clock guides of the
  trunk stage back, and repairs slew, setup and hold on the global routes,
  then legalizes and reroutes incrementally.
- The clock nets take Steiner-tree parasitics, spliced into the global-route
  SPEF. Rerouted among the signals, a trunk's global route is not the one it
  keeps: the branch from ``clkbuf_clk_tree_L6_0`` to ``L5_0`` read 60 ps of
  wire delay, and repair on that estimate ended at -97.2 ps. A first try that
  left the clock nets out of the global route read -63.5 ps, but
  ``repair_design`` then stopped with a segmentation fault in
  ``GlobalRouter::getPinGridPositions`` on a net the router had not routed.
- SLVT is freed for a second setup pass in the global-route and ECO stages.
- Detailed routing takes the clock nets first on an empty field (0 markers
  after three iterations), then the signals.

Figures
-------

.. code-block:: text

   global route: setup -110.9 ps at SS, TNS -981.3 ps, hold -42.2 ps at FF, 2074 slew and 0 cap violators
   [INFO RSZ-0038] Inserted 2218 buffers in 1123 nets.
       final |  ...  |  -28.832 |  ...  | 19 | u_share.recip_tag\[5\]$_DFFE_PN_/D     (first setup pass)
       final |  ...  |  -19.281 |  ...  | 19 | u_share.recip_tag\[14\]$_SDFFCE_PP0N_/D (SLVT pass)
   [INFO RSZ-0032] Inserted 642 hold buffers.
   repaired: setup -33.8 ps at SS, TNS -210.7 ps, hold 4.7 ps at FF, 240 slew and 0 cap violators
   routed: setup slack -46.8, TNS -197.5 ps at SS, hold slack -2.5, TNS -5.4 ps at FF
   routed: 378 max slew and 0 max cap violators, 2538 hold buffers, 2.2% of cell area

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - setup WNS at SS before detailed routing (ps)
     - +4.5 (placement estimate after the tree)
     - -33.8 (global routes)
   * - setup WNS at SS, routed and extracted (ps)
     - -126.5
     - -46.8
   * - gap between the two (ps)
     - 131
     - 13
   * - slew violators, routed and extracted
     - 2,435
     - 378
   * - detailed-route markers
     - 0
     - 0
   * - trunk nets failing the trunk check
     - 87
     - 87

The extracted WNS now lies within 13 ps of the figure before detailed
routing. The ECO is still large. At its 30% slew margin the first round
repaired 3,868 nets and legalized 7,286 new or resized cells, because that
margin was chosen in r09 for a flow without repair on the routes. Its
estimate after repair was -3.0 ps and 7 slew violators. We stopped the run
there, since the clean run r11 had started on the same flow.

What did not change
-------------------

Routing the clock nets first did not move the trunk misses: 87 trunk nets
still have 1.1 to 2.3 um segments on M2 to M4. They join two clock gate pins
of one tap net that lie in neighbouring rows, where the router prefers one
short strap to two via stacks. A trunk-only route with M4 as the lowest
routing layer failed outright (``DRT-0255``, no path for ``clknet_clk_tap_88``
and others), because the gate pins on M1 cannot be reached without M2 and M3.
