r11: make signoff with repair on global routes
==============================================

``make signoff RECORD=--record`` at commit 9af8f59, from an empty flow folder
in a clean clone, with repair on global routes, early clock routing, the
derated late and early models and the checks of the views. It ran from 16:03
to 18:53, beside other runs, so its times are long. Sign-off ended with
SIGNOFF FAIL: 26 checks passed, slack failed, and clocks and electrical were
open.

The global-route stage
----------------------

.. code-block:: text

   global route: setup -109.7 ps at SS, TNS -925.3 ps, hold -6.3 ps at FF, 2093 slew and 0 cap violators
       final |  ...  |  -19.224 |  ...  | 19 | u_share.recip_tag\[14\]$_SDFFCE_PP0N_/D   (setup passes)
   repaired: setup -117.9 ps at SS, TNS -1458.2 ps, hold 3.6 ps at FF, 236 slew and 0 cap violators
   repaired again: setup -157.6 ps at SS, TNS -3586.0 ps, hold 3.6 ps at FF, 37 slew and 0 cap violators

The repair reached -19 ps on the global routes, and the same design read
-118 ps once its cells were legalized and their nets routed again. A second
slew pass then buffered those new routes with no setup repair after it, and
lost 40 ps more. The worst path after it runs from
``u_grant.u_sched.stage2_sender[0]`` to the enable of a clock gate clone
(``_72133__clone2``) in the west of the die, through eleven buffers along the
wire. The routed extraction agreed with the last estimate to 1 ps:

.. code-block:: text

   routed: setup slack -158.4, TNS -3346.5 ps at SS, hold slack -1.8, TNS -4.5 ps at FF
   routed: 134 max slew and 0 max cap violators, 2539 hold buffers, 2.1% of cell area

The ECO
-------

At its 30% slew margin the first ECO round rebuffered 3,767 nets for 134
routed misses and legalized 7,146 new or resized cells. Its detailed route
stopped at 1,959 markers (701 shorts, 633 end-of-line keep-outs, 421
spacing), mostly beside the macro edges. The second round changed 964 cells
and routed the whole block to 0 markers.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - ECO round 1
     - ECO round 2
   * - setup WNS at SS (ps)
     - -158.4
     - -19.5
     - -15.3
   * - setup TNS at SS (ps)
     - -3,346.5
     - -79.5
     - -63.8
   * - hold WNS at FF (ps)
     - -1.8
     - +3.3
     - +4.1
   * - slew violators at SS
     - 134
     - 8
     - 6
   * - route markers
     - 0
     - 1,959
     - 0

Sign-off and own checks
-----------------------

.. code-block:: text

   fail setup/func/SS: -0.015261 ns (at least 0), u_grant.u_sched.stage2_sender[0]$_DFF_P_/QN to _72133__clone2/ENA; 9 of 16814 endpoints miss
   fail hold/shift/SS: -0.014973 ns (at least 0), apb_rst_n to u_apb_reset.stage1$_DFF_P_/D; 1 of 16765 endpoints miss
   fail slew/func/SS: 6 pins over; worst wire49869/A 0.1158 ns (at most 0.07)
   SIGNOFF FAIL credit_pacer (not signed off): 26 passed; failed: slack; open: clocks, electrical

- The scan_in hold misses of r08 are gone. The shift-mode hold miss left is
  the ``apb_rst_n`` pin into its synchronizer (-15.0 ps at SS, -12.7 at TT,
  -14.5 at FF). That path has a hold check in shift mode only, since the
  functional constraints bound the reset as a crossing, so the flow never
  repairs it.
- Clock slew (own check): 56.6 ps at SS at ``active[894]``, 34 pins over
  45 ps, against 109.3 ps and 16 pins in r08; sign-off's clock slew at TT is
  45.2 ps. Every buffer, port and macro pin is within 43.0 ps.
- Trunks: 87 nets fail, as in r08 and r10.
- Skew: the hold skew of ``clk`` at SS read 135.9 ps from report_clock_skew.
- Hold buffers 2.19%, SLVT 4.95%, starting utilization 55.99%, capacitance
  (worst 22.1%), the scan test of all eight chains, the four-state run, the
  model check and the two-copy check passed.

The flow changed after this run in commit 3ec979f. The global-route stage
repairs in three rounds with setup after every slew pass, and the ECO's slew
margin is 15%. Run r12 is that flow.
