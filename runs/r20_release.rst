r20: make signoff with the new grid and trunk stage, release 1.2
================================================================

``make signoff RECORD=--record`` at commit fe9d8bd, from an empty flow
folder in a clean clone, with the RTL of 5733819. It carries the M9 pitch of
5.4 um (r17a), the trunk cells clear of the M5 stripes and the windows on
access points (r17b) and the third session for stray trunks (r17h), and
routes the signals as r16 did, without the hold of r18. The flow ran from
07:46 to 09:23 and sign-off to 09:51, alone on the machine at 8 threads but
for a route trial at 6 threads until 08:25. This is the release run.

Sign-off ended with SIGNOFF FAIL, 27 checks passed. ``ir`` failed only on
the pending row of r16, since nothing failed under it, and ``rebuilt`` on
the views of r16; both are renewed after this run.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 907 s
           fail pending/drop/*: nothing fails under the pending row credit_pacer:ir:drop/*: remove the row
   SIGNOFF FAIL credit_pacer (not signed off): 27 passed; failed: ir, rebuilt; not applicable: frozen, antenna, levels, faults, record

Stages
------

.. code-block:: text

   trunk cells moved clear of the M5 stripes: 197, left in place: 3
   stray trunks: 25 ...   stray trunks after their own route: 2 clknet_clk_tap_112 clknet_clk_tap_66
   global route: setup -89.8 ps at SS, TNS -1955.6 ps, hold -6.8 ps at FF, 1877 slew and 0 cap violators
   repair round 1: setup 17.6 ps at SS, TNS 0.0 ps, hold 4.0 ps at FF, 2 slew and 0 cap violators
   repair round 3: setup 18.3 ps at SS, TNS 0.0 ps, hold 4.0 ps at FF, 0 slew and 0 cap violators
   routed: setup slack 8.2, TNS 0.0 ps at SS, hold slack -0.4, TNS -0.8 ps at FF
   after ECO: setup slack 19.3, TNS 0.0 ps at SS, hold slack 4.7, TNS 0.0 ps at FF   (first round, 713 markers left)
   no hold miss in shift mode, database unchanged
   after ECO: setup slack 25.2, TNS 0.0 ps at SS, hold slack 5.0, TNS 0.0 ps at FF   (second round, 0 markers)
   after ECO: 0 max slew and 0 max cap violators, 2797 hold buffers, 2.3% of cell area

The trunk stage left 0 of 199 trunks failing and 0 markers. The global route
had 0 overflow and the routing stage 0 markers. The first ECO round's route
stopped at 713 markers, most of them shorts and end-of-line keep-outs of a
few nets at moved cells (``u_grant.u_sched.in_wheel[727]`` among them), and
the second round's route cleared them all. In r16 both rounds ended clean;
the cause of the 713 was not looked into.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r20
   * - setup at SS, TT, FF (ps, sign-off)
     - +17.4, +237.0, +321.2
     - +25.2, +241.4, +326.3
   * - hold in function mode at SS, TT, FF (ps)
     - +23.3, +13.0, +5.4
     - +22.0, +12.9, +5.4
   * - hold in shift mode at SS, TT, FF (ps)
     - +23.3, +13.0, +5.4
     - +19.7, +12.9, +3.3
   * - data slew pins over 70 ps
     - 0
     - 0
   * - worst clock tree pin at SS (own check)
     - 39.7 ps
     - 40.0 ps
   * - skew, worst pair (own check)
     - 72.6 ps
     - 74.6 ps (``clk`` setup at SS)
   * - trunk nets failing (own check)
     - 9 of 199
     - 2 of 199
   * - static IR drop, VDD and VSS (estimate)
     - 2.02%, 2.01%
     - 1.52%, 1.51%
   * - power at SS (estimate)
     - 58.4 mW
     - 58.4 mW
   * - standard-cell area
     - 8,626 um2
     - 8,601 um2
   * - hold buffers, SLVT
     - 2.36%, 4.92%
     - 2.37%, 5.37%

Worst paths, from sign-off's ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - slack (ps)
     - start
     - end
   * - func, setup, SS
     - +25.2
     - ``init_done``
     - ``u_arrival.u_arrival_bank[3].u_ctrl.entry[19]``
   * - func, setup, TT
     - +241.4
     - ``desc_data[9]`` (port)
     - ``u_arrival.u_arrival_monitor.desc_row[11]``
   * - func, setup, FF
     - +326.3
     - ``desc_data[9]`` (port)
     - ``u_arrival.u_arrival_monitor.desc_row[11]``
   * - shift, setup, SS
     - +845.3
     - ``resp_rdata[11]``
     - ``apb_rdata[11]``
   * - func, hold, SS
     - +22.0
     - ``active[1007]``
     - ``active[847]``
   * - func, hold, TT
     - +12.9
     - ``active[1007]``
     - ``active[847]``
   * - func, hold, FF
     - +5.4
     - ``share_rdata[0]``
     - ``share_rdata[2]``
   * - shift, hold, SS
     - +19.7
     - ``rst_n`` (port)
     - ``u_core_reset.stage1``
   * - shift, hold, TT
     - +12.9
     - ``active[1007]``
     - ``active[847]``
   * - shift, hold, FF
     - +3.3
     - ``rst_n`` (port)
     - ``u_core_reset.stage1``

The reset pin's path into its synchronizer has a hold check only in shift
mode, where test mode makes it synchronous, so the two modes differ at SS
and FF.

Static IR drop
--------------

.. code-block:: text

   u_grant.u_wheel.u_ram.u_macro,VDD,M1,117.3640,46.5600,0.620418
   u_grant.u_wheel.u_ram.u_macro,VSS,M1,117.3640,46.1760,0.009537

9.58 and 9.54 mV, as in trial r17a on r16's routed database. The worst
point is still the wheel's supply terminal, and the largest part of the drop
is now the M5 to M8 stacks over the wheel (4.9 mV in r17a).

Trunks
------

.. code-block:: text

   FAIL  clk trunk clknet_clk_tap_3: M2 0.4 M3 1.5 M4 0.7 M5 1.3 M6 11.9 M7 16.9 um, 38 pin access segments, 1 segments off M6/M7 on M5, longest 0.87 um
   FAIL  clk trunk clknet_clk_tap_52: M3 0.4 M4 0.5 M5 3.0 M6 9.2 M7 6.5 um, 24 pin access segments, 1 segments off M6/M7 on M5, longest 2.54 um

``clknet_clk_tap_52`` was rerouted by the routing stage, with an M5 strap
from the clock pin of ``_72184__split1_clone4`` to the next gate, and
``clknet_clk_tap_3`` by the first ECO round (0.87 um of M5 away from its
pins). The check failed 0 trunks after the trunk stage, 1 after the routing
stage and 2 after the first ECO round.

Own checks
----------

``make signoff`` then ran the own checks, which all passed but the trunk
check: clock slew at every corner and mode (40.0 ps at SS, 32.6 ps at TT,
31.2 ps at FF), skew (74.6 ps, ``clk`` setup at SS), hold buffers (2.37%),
SLVT (5.37%), utilization (55.99%), capacitance (worst 20.7% of the limit,
FF), scan shift through all eight chains, the four-state run, the model
check (984 arcs a corner in the pair, worst difference 0.000 ps) and the
two-copy check.

.. code-block:: text

   make[1]: *** [Makefile:66: check-trunks] Error 1
   SCAN PASS
   XCHECK PASS
   TOP PASS: the views pass, a pin half a pitch off and a missing abstract fail
   make signoff: FAILED

Release run
-----------

``signoff run signoff/credit_pacer.toml --release`` on this build at commit
760655f, with the six models, the LEF and the pin order copied from it, the
renewed ``runs/signoff.csv`` and ``signoff/pending`` holding only the trunk
row:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1127 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS credit_pacer: 30 passed; not applicable: frozen, antenna, levels, faults

The command signs the block off. The project's own trunk check does not
pass, so the block is not signed off as a whole.

Not run: the hold of r18 on this trunk stage, since it breaks the route's
rules.
