r17: trials on copies of r16, third closure round
=================================================

Release 1.1 (run r16) missed two items: static IR drop at the wheel and 9
of 199 trunk nets. Both were taken to their cause on copies of r16's
databases before the rebuilds r18 to r20. The trials are r17a to r17h in the run
table.

r17a: where the wheel's drop goes
---------------------------------

Sign-off's own output of r16 (``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``
and the same for ``VSS``) gives the worst point at the wheel's supply
terminal:

.. code-block:: text

   u_grant.u_wheel.u_ram.u_macro,VDD,M1,117.3640,46.5600,0.617275
   u_grant.u_wheel.u_ram.u_macro,VSS,M1,117.3640,46.1760,0.012634

The current files hold each resistor of the network with its current but
not the node voltages. To split the drop, the same network was written with
OpenROAD's ``write_pg_spice`` from r16's routed database, with the layer
resistances and instance powers that the analysis used, the M9 pin straps
tied to 0.63 V and each instance's current on its terminal node. ngspice
solved it to 0.617275 V at the wheel's terminal, the figure above. The split
below follows the largest current back from that node to an M9 pin strap.

How the analysis attaches the wheel. The wheel's ``VDD`` terminal is one
node, joined by 1 mOhm to the node at x = 117.364 um, the macro's centre
line, on each of its 44 M4 ``VDD`` bars (0.096 um wide, 8.264 um long). The
whole macro current therefore enters the bars at their middle, 0.9 to 1.2
um from the nearest M5 straps (x = 116.136 and 118.296 um). The bars nearest
the three M8 rows over the macro (y = 36.36, 47.16 and 57.96 um) carry the
most, 0.70 mA each.

Currents. Sign-off counts the wheel at 6.99 mW, its Liberty power at the
workload plus the stated 2 mW, which is 11.1 mA at 0.63 V. The rows beside
it draw little:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - current (mA)
   * - wheel macro
     - 1
     - 11.10
   * - rows west of it, x = 100 to 113.2 um, y = 29.6 to 63.2 um
     - 3,960
     - 0.92
   * - rows east of it, x = 121.5 to 139.5 um
     - 5,105
     - 0.80
   * - south band under it, x = 100 to 139.5 um, y under 29.6 um
     - 10,233
     - 1.37
   * - gap north of it, y = 63.2 to 72.7 um
     - 3,383
     - 0.80

So the cells in front of the wheel's pins are not the cause, as the pending
row of r16 guessed. The wheel's own current is.

Split of the drop along the path of the largest current:

.. list-table::
   :header-rows: 1

   * - part
     - r16 VDD (mV)
     - r16 VSS (mV)
     - r17a VDD (mV)
   * - M9 pin strap (ideal source)
     - 0
     - 0
     - 0
   * - M8 to M9 vias
     - 0.46
     - 0.53
     - 0.54
   * - M8
     - 5.03
     - 4.75
     - 0.90
   * - M7 to M8, M6 to M7, M5 to M6 vias (stack)
     - 4.27
     - 4.50
     - 4.89
   * - M5 strap
     - 0.00
     - 0.00
     - 0.00
   * - M4 to M5 vias
     - 1.24
     - 1.36
     - 1.47
   * - M4 bar to the centre line
     - 1.71
     - 1.51
     - 1.78
   * - total
     - 12.72
     - 12.63
     - 9.58

In r16 the M9 pins of each rail stand 10.8 um apart, at x = 111.96 and
122.76 um for ``VDD``, on either side of the 8.36 um wide wheel. Its current
came down at those two pins and ran 4.5 um along three M8 rows to the
stacks over the macro, 1.8 mA an M8 segment. That M8 carried 40% of the
drop.

The change is M9 at a 5.4 um pitch instead of 10.8 um, which puts a pin
strap of each rail at the wheel's centre line (``VDD`` at x = 117.36 um,
``VSS`` at 118.24 um) and halves the M8 run everywhere else. It adds only M9
straps and M8 to M9 vias, so it was tried on a copy of r16's routed
database, with a second set of M9 straps and vias 5.4 um east of the first
and a pin on each, and ``signoff run signoff/credit_pacer.toml --only ir``
with its own ``--out``:

.. code-block:: text

   VDD: Worstcase IR drop: 9.58e-03 V   Percentage drop: 1.52 %
   VSS: Worstcase IR drop: 9.54e-03 V   Percentage drop: 1.51 %

The first try of the copy failed sign-off's grid check, because the last
added strap (x = 171.36 um) lay beyond the end of M8; the trial leaves it
out. ``pdngen`` with the new pitch, run on r16's floorplan database, puts
M8 out to 171.6 um and all 32 straps of each rail pass
``check_power_grid``.

Three other changes were weighed and not run, since each adds stack pads on
M6 and M7, which the trunks and the signals over the macros need: wider M8
(more cuts a stack and less M8 drop), M8 rows at a finer pitch over the
wheel, and more M5 straps over it. The stack share (4.9 mV) is the largest
part left, and the first of these is the next step if the drop has to fall
further.

The block is designed for 1.8% a rail, so that the top keeps 0.2% of the
2% (integration notes). r17a leaves 0.28% of margin to that target on r16's
placement.

r17b: trunk pins clear of the M5 stripes, windows on access points
-------------------------------------------------------------------

r16's trunk stage left 21 markers, 6 of them M5 spacing between a trunk's
via stack and a ``VDD`` stripe (``clknet_clk_tap_10``, ``_81`` twice,
``_82`` twice and ``_109``), and the routing stage rerouted those trunks off
M6 and M7 to mend them. The other 15 were against the fence, which goes
when the stage ends. Three nets failed the trunk check right after the
stage, each on one short strap that the windows over whole pins allowed:

.. list-table::
   :header-rows: 1

   * - net
     - r16 after the trunk stage
     - cause
     - r17b
   * - ``clknet_clk_tap_25``
     - M4 strap of 1.03 um
     - two ICGx4 clock pins in neighbouring rows, 0.32 um apart, whose
       windows overlap
     - passes (M4 0.5 um, all pin access)
   * - ``clknet_clk_tap_9``
     - M3 strap of 1.22 um
     - the tap buffer's 1.29 um output bar and an ICGx4 clock pin in the
       next row, inside one window round the whole bar
     - passes (M3 0.3 um)
   * - ``clknet_clk_tree_L5_0``
     - M4 strap of 1.06 um
     - M4 along the 1.29 um output bar of a BUFx24, inside its window
     - passes (M4 0.2 um)

Two changes went into the trunk stage and were run from r16's clock tree
database (``4_cts.odb``) through the trunk stage, the global route and its
repair:

- Before the trunk route, each cell with a trunk pin within 0.15 um of an
  M5 stripe (0.072 um spacing, half a via pad and margin) is moved along its
  row to the nearest site where every trunk pin is clear, and the trunk
  cells are locked while the rest is legalized. 197 of 200 cells moved, by
  at most 1.6 um with the legalization; three could not find a free site
  within 100 sites and stay.
- The windows of the fence sit on each pin's access point (0.2 um each
  way), not on the whole pin: 1,228 pins, with whole-pin windows only where
  a pin has no access point.

.. code-block:: text

   trunk cells moved clear of the M5 stripes: 197, left in place: 3 _72158__split1_clone2 clkbuf_clk_tree_L5_0 clkbuf_clk_tap_86
   fence: 36980 obstructions on M2 to M5, 3040 gcells with trunk pin windows, 1228 pins windowed at their access points
   [INFO DRT-0199]   Number of violations = 0.

The trunk route ended with 0 markers (21 in r16), and one trunk net fails
the check:

.. code-block:: text

   FAIL  clk trunk clknet_clk_tree_L2_12: M3 0.1 M4 0.2 M5 0.3 M6 21.1 M7 0.9 um, 9 pin access segments, 1 segments off M6/M7 on M5, longest 0.15 um

That net steps between two M6 tracks at x = 98.64 um on an M5 segment of
0.15 um, inside the window of the output pin of ``clkbuf_clk_tree_L1_24``,
whose own M6 wire holds the track. The global-route repair on this database
went -83.4, +10.8, +16.5 and +17.0 ps at SS over its rounds, as r16 did.

r17c: smaller windows
---------------------

Windows of 0.12 um instead of 0.2 um would have closed the window that
``clknet_clk_tree_L2_12`` steps through. The via stacks' pads no longer fit
them: the trunk route still had 2,436 markers after seven rounds and was
stopped. The windows stay at 0.2 um.

r17d: a second route of the stray trunks
----------------------------------------

A second detailed route in the trunk stage took each trunk with M2 to M5
wire outside its own windows (25 on r17b's database, of which the trunk
check fails one, so that test was stricter than the check) and routed it
again alone, behind a fence
with windows at its own pins only, while the other trunks were held. The
route ended with 0 markers, but ``clknet_clk_tree_L2_12`` came back with the
same M5 segment at the same place, although the new fence covered it on
M5. The second route ran in the same session as the first, and r17h shows
that this was the reason.

r17h: the stray trunks routed again in a session of their own
--------------------------------------------------------------

The route of r17d was run again on r17b's trunk database in a new
OpenROAD session, for ``clknet_clk_tree_L2_12`` alone, with the other
trunks held and windows at its own pins only. It ended with 0 markers, and
the net passes:

.. code-block:: text

   before  FAIL  clk trunk clknet_clk_tree_L2_12: M3 0.1 M4 0.2 M5 0.3 M6 21.1 M7 0.9 um, 9 pin access segments, 1 segments off M6/M7 on M5, longest 0.15 um
   after   ok    clk trunk clknet_clk_tree_L2_12: M3 0.1 M4 0.2 M5 0.1 M6 21.1 M7 1.0 um, 9 pin access segments

So the router keeps the design that it read first in a session, as pin
access does, and a second route in the same session does not see the new
fence. The trunk stage now writes its database after the main trunk route
and, where a trunk has M2 to M5 wire outside its own windows, routes those
trunks again in a third session. From r16's clock tree database the whole
stage gave:

.. code-block:: text

   stray trunks: 25 apb_clk clknet_clk_tree_L4_3 ... clknet_clk_tap_6
   fence: 5624 obstructions on M2 to M5, windows in 405 gcells
   [INFO DRT-0199]   Number of violations = 0.
   stray trunks after their own route: 2 clknet_clk_tap_112 clknet_clk_tap_66

The test for stray wire is stricter than the trunk check (it allows no
wire beyond a window by more than 0.1 um), so it takes 25 nets, of which
the check failed one. Both reports of the stage have 0 markers, and the
trunk check passes every net after the stage (0 of 199 failing).

r17e: trunks held through the routing stage
-------------------------------------------

The router reroutes a trunk whenever it mends a neighbour, and wire type
FIXED does not stop it. The routing stage now makes each trunk a special net
for both of its detailed routes, with its wires copied to special wires,
and gives it its own wires and guides back after. The first run, from
r17b's database through the global route and the shift-mode hold stage,
crashed as the router wrote back its access points:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

Three variants were run with a one-round route on that database: marking
the held nets' pins special as well crashed the same way; clearing the
access points that the trunk stage saved on the held nets' pins ran, and so
did both together. The flow clears them. The full routing stage then ran
with all 187 ``clk`` and ``apb_clk`` trunks held:

.. code-block:: text

   trunks held: 187, left to this stage: 0
   [INFO DRT-0199]   Number of violations = 0.      (leaf nets)
   [INFO DRT-0199]   Number of violations = 0.      (signals)

Every trunk line of the trunk check is the same after the routing stage as
after the trunk stage, and the one failing net is ``clknet_clk_tree_L2_12``
with its 0.15 um step. The router's own count of 0 markers was all that
was read of the routes' rules here. Sign-off's fresh check of run r18,
which routed in the same way, found 347 violations between signal wires and
the held trunks' pin access and via stacks, so the hold was taken out again
(``r18_held_trunks.rst``).

r17f: the same routing stage without the hold
---------------------------------------------

For comparison, the routing stage of r16 (no hold) was run on the same
database. It also ended with 0 markers, but changed three trunk nets, and
one of them now fails:

.. code-block:: text

   FAIL  clk trunk clknet_clk_tap_24: M3 0.7 M4 1.6 M5 3.2 M6 12.3 M7 6.9 um, 33 pin access segments, 1 segments off M6/M7 on M5, longest 1.94 um

So the stripe clearance of r17b removes the cause that r16's routing stage
mended, but the router still moves trunks. Since the hold cannot be used
(run r18), the release flow routes as in this trial.

r17g: trunks held through the ECO route
---------------------------------------

The ECO's detailed route changed one trunk net in r16
(``clknet_clk_tap_16``, M3 from 1.3 to 1.6 um, still passing). It now holds
the trunks in the same way. The first ECO round on r17e's database ran
without a crash and ended with 0 markers by the router's count, setup
+16.0 ps at SS and hold +4.1 ps at FF, with every trunk line of the check
unchanged. It was taken out with the hold of the routing stage.

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - static IR drop, VDD and VSS (estimate)
     - 2.02%, 2.01%
     - 1.52%, 1.51% (r17a, on r16's routed database)
   * - trunk route markers
     - 21, 6 of them at ``VDD``
     - 0 (r17b)
   * - trunk nets failing after the trunk stage
     - 3 of 199
     - 1 of 199 (r17b), 0 of 199 (r17h)
   * - trunk nets changed by the routing stage
     - 6 failing more
     - 0 with the hold (r17e), 3 without it (r17f)
   * - trunk nets changed by the first ECO round
     - 1 (r16, all rounds)
     - 0 (r17g)

Not run: the second ECO round and the final stages on the trial databases,
and sign-off on any of them but r17a's ``ir``. The rebuild r18 carried the
M9 pitch, the stripe clearance, the windows on access points and the hold
in the routing stage and the ECO. r19 added the third session of r17h and
was stopped when r18's sign-off showed the cost of the hold. r20 carries
everything but the hold.
