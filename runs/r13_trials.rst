r13: trials on copies of r12, second closure round
===================================================

Release 1.0 (run r12) left six misses and a floorplan fault. Each fix below
was first tried on a copy of r12's databases, from the stage that it
changes, and judged there. The trials are r13a to r13h in the run table.
Everything that held went into the full rebuilds r14 to r16.

r13a: share engine totals
-------------------------

r12 missed setup at SS by 3.8 ps on 9 endpoints, all of one path:

.. code-block:: text

   u_share.g_lane[2].u_lane.demand_sum... -> u_share.recip_tag[14]   slack -3.8 ps (SS, func)

The path runs through the adder tree over the four lane sums, the compare
with the capacity and the headroom subtraction. Repair on the global routes,
two ECO rounds and SLVT cells had already been spent on it, so the RTL now
registers the lane totals one update step ahead of the level job (review row
C6). Each level update takes one more cycle, and the recompute 2,095 of
2,112 cycles at ``LANES`` = 4. Synthesis, floorplan and placement were run
on the new RTL and the paths timed at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - path
     - r12 placement (ps)
     - new placement (ps)
   * - lane sums to ``recip_tag``
     - +29.1
     - path gone
   * - lane sums to the totals
     - 
     - +45.3
   * - totals to ``recip_tag``
     - 
     - +210.4
   * - worst into ``recip_divisor``
     - +109.8
     - +25.7
   * - worst of the design
     - +8.3
     - +21.8

The worst into ``recip_divisor`` and ``recip_tag`` on the new placement
starts at ``fits_b`` in the unchanged sweep allocation, which synthesis
mapped differently this time. r12's path lost about 33 ps from placement to
routing, so this one was watched in r14.

r13b: rows in front of the wheel's pins
---------------------------------------

In r12 the wheel was centred across the grant channel, and the snap to the
0.432 um macro grid left 16.11 um to the west column. Less two halos that is
13.95 um of row, under ``row_min``, so tapcell dropped every row in front of
the wheel's 210 pins, and grant bank 1 (MY, pins east) lost the rows in front
of its lower pins. The new item of the floorplan check fails on r12:

.. code-block:: text

   FAIL  u_grant.u_grant_bank\[1\].u_ctrl.u_ram.u_macro rows within 2.08 um of the east pin edge cover 16.3% of the 41.6 um pin span (139 pins, at least 90%)
   FAIL  u_grant.u_wheel.u_ram.u_macro rows within 2.08 um of the west pin edge cover 0.0% of the 31.8 um pin span (210 pins, at least 90%)
   2 failed

Each gap beside the wheel now keeps ``gap_min`` and a halo (17.24 um), and
the wheel is placed from its pin side. The floorplan and placement were run
from r12's netlist, and the check passes on them. A trial with the wheel
turned MY passed too, with a lower grant-loop worst (24.1 against 27.5 ps),
so R0 was kept. Slack is at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13b
   * - wheel x (um)
     - 114.48
     - 113.18
   * - west gap, pin side, and east gap (um)
     - 16.11, 16.70
     - 17.41, 17.99
   * - middle channel (um)
     - 30.95
     - 28.36
   * - row area (um2)
     - 13,512.0
     - 14,016.1
   * - cells in the west gap beside the wheel
     - 0
     - 2,074
   * - worst from and to the wheel (ps)
     - 125.1, 111.7
     - 87.8, 225.3
   * - worst from and to the scheduler (ps)
     - 33.2, 77.1
     - 31.6, 27.5
   * - worst of the design (ps)
     - 8.3
     - 21.1

The wheel controller's data registers moved from the south band into the new
west rows. The lower figures from the wheel and to the scheduler come from
one placement each and were not studied further.

r13c: leaf nets cut at the macro columns
----------------------------------------

r12's 24 clock pins over 45 ps at SS were all on two-flop gate clones whose
flops lay on both sides of a macro column, for example
``_38529__split1_clone2`` with flops at x = 14 and 29 um across the column
at 17.3 to 25.6 um. Its leaf, held to M2 to M5, went 58 um round the column
for a 21 um span. The tree script now cuts a group that lies across a column
at the column before any cut by load or reach. The tree, the tree stage and
the trunk stage were run on r12's placement, then the clock nets alone were
routed in detail and extracted.

.. list-table::
   :header-rows: 1

   * - figure
     - r12, final
     - r13c, clock nets routed alone
   * - gate clones, leaf drivers
     - 522, 1,006
     - 451, 887
   * - worst clock pin at SS (ps)
     - 55.8
     - 45.6
   * - pins over 45 ps at SS
     - 24
     - 6
   * - worst clock pin at TT and FF (ps)
     - 44.2 (TT, sign-off)
     - 41.8, 41.6

Cutting at the column needs fewer clones than cutting by the median. The six
pins left are all on one leaf buffer of 34 flops (``clknet_clk_leaf_24``,
36 um of wire), whose estimated load sat at the 24 fF bound. The bound is
now 22 fF. The next worst leaf read 38.6 ps. These figures have no signal
wires around the clock nets, so coupling is not in them.

r13d: hold in shift mode
------------------------

r12 missed shift hold by 15.4 ps at SS on ``apb_rst_n`` into
``u_apb_reset.stage1``. The function constraints treat that pin as a crossing
without a hold check, and the flow repaired on them alone. A session holds
one mode, so the flow has a hold stage on the shift constraints after the
global-route repair and a shift round between the ECO's two function rounds.
Both were run on r12's databases.

.. code-block:: text

   global route: hold -13.7 ps at SS, -13.2 ps at FF in shift mode
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   legalized: hold 24.4 ps at SS, 5.0 ps at FF in shift mode

On r12's first ECO database the shift round read -16.5 ps at FF, inserted 5
hold buffers, routed with 0 markers and read +5.1 ps after extraction. The
second function round then timed function hold at +4.9 ps at FF. The 29
endpoints of the global-route stage are mostly macro pins seen on placement
estimates there.

r13e: slew on routed wires
--------------------------

r12's last slew miss, ``wire48994/A`` at 70.21 ps, was in every ECO report
from the first round on (79.74, 70.22, 70.21 ps). Its net ``net48985`` has
one driver (``wire48995``, BUFx4) and one load 27 um apart, on either side
of the arrival column at 42.3 to 50.7 um, and 15.3 fF of routed wire. Loaded
with r12's second-round parasitics, the pin read:

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``wire48995/Y`` (ps)
     - ``wire48994/A`` (ps)
   * - extracted
     - 60.0
     - 70.2
   * - Steiner tree
     - 24.9
     - 25.9

repair_design judges a net by its Steiner tree, so it saw nothing to mend on
this net in either round, although the extracted figure was over the limit
with or without the margin. The margin could not have caught it. The ECO
now sizes up the drivers of nets that stay over the limit less the margin on
the extracted parasitics, to at least twice the drive within their family.
On r12's databases the second round sized 12 drivers (``wire48995`` to
BUFx8, 51.1 ps at the pin), and after routing and extraction the round
ended with 0 slew violators and 0 markers. Its setup figure, -4.0 ps against
r12's -3.8 ps, still carries the share engine path of r13a.

r13f: skew over the timing paths
--------------------------------

The skew check read ``report_clock_skew``, which adds a pair's CRPR to hold
skew where the hold check subtracts it, and judged one pair. It now takes
the worst setup and hold path to every endpoint at SS and FF and measures
capture less launch latency, with the path's CRPR credited as its check
credits it and no uncertainty. On r12's final database, in ps:

.. list-table::
   :header-rows: 1

   * - corner and check
     - ``clk``
     - ``apb_clk``
     - report_clock_skew, ``clk``
   * - SS setup
     - -74.6
     - -17.5
     - 105.1
   * - SS hold
     - 67.8
     - 17.0
     - -145.9
   * - FF setup
     - -43.7
     - -9.1
     - 75.8
   * - FF hold
     - 43.1
     - 9.0
     - -88.9

The worst pair, ``init_done`` to the clock gate ``_72156__split3`` for setup
at SS, has a launch latency of 330.1 ps and a capture latency of 240.0 ps.
The check failed on a copy of r12's database with four delay cells ahead of
the clock pin of ``active[921]`` (423.1 ps of hold skew at SS).

r13g: trunks, fourth attempt
----------------------------

On r12, 87 of 199 trunk nets failed with 139 segments off M6 and M7, most of
them M2 to M4 straps of 1.0 to 2.8 um between two leaf-driver pins of one tap
net in neighbouring rows. The guides were not the cause. In r12's global
route the failing nets have 3,155 guides below M6, each over a single
0.57 um gcell, and none of the 139 segments lies inside a guide on its own
layer, so the router leaves its guides. The detailed router charges a step
outside its guides only one more wire length, so a 1 to 2 um strap costs
less than two via stacks to M6.

The trunk stage now routes the trunks in detail itself. After the two global
routes it runs pin access, and a second session blocks M2 to M5 over the core
except a 0.2 um window at each trunk pin, routes the trunks alone for ten
rounds and takes the blockage down again. Two sessions are needed because
the router keeps its first pin access, and under the blockage pin access
finds no access point (DRT-0073).

.. list-table::
   :header-rows: 1

   * - trunk database
     - failing trunk nets
     - trunk stage (4 threads)
   * - r12, routed
     - 87 of 199
     - seconds
   * - blockage near close pin pairs, M2 windows at every pin
     - 25 of 199
     - 17 min
   * - blockage over the core, trunk windows only
     - 1 of 199
     - 16 min

In the first blockage the windows left at every pin overlapped along each
row, and the straps ran through them. The net left in the second is
``clknet_clk_tap_11``, with a 1.31 um M4 segment where the windows of three
clock gate pins overlap. The trunk route ends with 17 markers, 13 of them M5
pads of via stacks beside the supply stripes. A clock-first route after it,
limited to one round, kept every trunk wire and ended with 21 markers. Without
the ten-round limit the trunk route ran past 49 rounds with 12 to 17 markers
left and was stopped. The global route, signal route and ECO were not run on
this trial, so the full rebuild r14 is the first to show whether the routing
stage mends those markers.

r13h: the new floorplan and tree through routing
------------------------------------------------

The fixes of r13b and r13c, the leaf bound of 22 fF and the shift-mode hold
stage were run together from r13b's placement (r12's netlist) through the
global-route repair and routing, with the trunk stage as in r12.

.. code-block:: text

   global route: setup -84.4 ps at SS, TNS -1851.4 ps, hold -6.9 ps at FF, 1960 slew and 0 cap violators
   repair round 1: setup -53.7 ps at SS, TNS -130.9 ps, hold 4.4 ps at FF, 269 slew and 0 cap violators
   repair round 2: setup 11.7 ps at SS, TNS 0.0 ps, hold -2.1 ps at FF, 6 slew and 0 cap violators
   repair round 3: setup 11.7 ps at SS, TNS 0.0 ps, hold -2.1 ps at FF, 0 slew and 0 cap violators
   global route: hold -15.8 ps at SS, -17.2 ps at FF in shift mode
   legalized: hold 23.8 ps at SS, 5.0 ps at FF in shift mode

r12 ended the same rounds at -11.8 ps. The route had 0 overflow and 0
markers. On the routed database, extracted with every signal in place, the
clock slew check passed at every corner and mode (worst 38.8 ps at SS, on a
clock gate clone), and the trunk check failed 70 of 199 nets, as expected
with r12's trunk stage. The ECO and sign-off were not run on this trial.
