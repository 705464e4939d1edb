r12: make signoff in three repair rounds, release 1.0
=====================================================

``make signoff RECORD=--record`` at commit 3ec979f, from an empty flow folder
in a clean clone. It differs from r11 in two settings: the global-route
stage repairs slew and setup in three rounds, each legalized and routed
again, with hold in the first, and the ECO's slew margin is 15% instead of
30%. It ran from 17:10 to 19:27, beside r11 for its first half. This is the
release run. Sign-off ended with SIGNOFF FAIL: 26 checks passed, slack and
electrical failed, and clocks failed only on two pending rows whose misses
are gone (``hold/func/*`` and ``slew/*/TT``), which are removed after this
run.

Repair rounds
-------------

.. code-block:: text

   global route: setup -109.7 ps at SS, TNS -925.3 ps, hold -6.3 ps at FF, 2093 slew and 0 cap violators
   repair round 1: setup -117.9 ps at SS, TNS -1458.2 ps, hold 3.6 ps at FF, 236 slew and 0 cap violators
   repair round 2: setup -11.8 ps at SS, TNS -91.7 ps, hold 3.6 ps at FF, 17 slew and 0 cap violators
   repair round 3: setup -11.8 ps at SS, TNS -91.1 ps, hold -3.0 ps at FF, 0 slew and 0 cap violators
   routed: setup slack -4.6, TNS -18.3 ps at SS, hold slack -3.2, TNS -9.6 ps at FF
   routed: 89 max slew and 0 max cap violators, 2539 hold buffers, 2.1% of cell area

The first round ends as r11's did. The second repairs the detours that the
first round's buffers took when they were routed, and the third finds little
left. The routed extraction read 7 ps better than the last global-route
figure.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup WNS at SS before detailed routing (ps)
     - -157.6
     - -11.8
   * - setup WNS at SS, routed and extracted (ps)
     - -158.4
     - -4.6
   * - slew violators, routed and extracted
     - 134
     - 89
   * - cells changed in ECO round 1
     - 7,146
     - 1,120
   * - route markers after ECO round 1
     - 1,959
     - 0
   * - setup WNS at SS after ECO (ps)
     - -15.3
     - -3.8
   * - slew violators after ECO
     - 6
     - 1
   * - standard-cell area (um2)
     - 9,060.6
     - 8,595.0

Sign-off
--------

.. code-block:: text

   fail setup/func/SS: -0.003818 ns (at least 0), u_share.g_lane[2].u_lane.demand_sum[2]$_SDFFE_PP0P_/QN to u_share.recip_tag[14]$_SDFFCE_PP0N_/D; 9 of 16814 endpoints miss, by 0.01381 ns in all
   fail hold/shift/SS: -0.015432 ns (at least 0), apb_rst_n to u_apb_reset.stage1$_DFF_P_/D; 1 of 16765 endpoints miss, by 0.01543 ns in all
   fail slew/func/SS: 1 pins over; worst wire48994/A 0.07021 ns (at most 0.07)
   pass slew/func/TT : 44.195 ps (at most 45), active[921]$_SDFFCE_PP0P_/CLK; 0 of 7699 pins over
   pass drop/VDD : 1.949 % (at most 2), 12.3 mV at u_grant.u_wheel.u_ram.u_macro (118.66, 46.56)
   SIGNOFF FAIL credit_pacer (not signed off): 26 passed; failed: slack, clocks; open: electrical

Setup at TT (+215 ps) and FF (+288 ps), hold in function mode at every corner
(+20.6 ps SS, +12.2 TT, +5.3 FF), routing (0 markers), DRC, LVS, power
(58.9 mW, an estimate) and IR drop (1.95% VDD, 1.76% VSS, estimates) pass.
``signoff run signoff/credit_pacer.toml --release -D flow=...`` then ran on
this build at commit 01f7d44, with the pending rows updated and the six
timing models committed. Under ``--release`` a pending row opens nothing:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 300 s
   FAIL  electrical   11 of 13 items passed, 125 s
   FAIL  slack        32 of 36 items passed, 127 s
   SIGNOFF FAIL credit_pacer (not signed off): 28 passed; failed: slack, electrical

The committed views equal the ones r12 built, and ``runs/signoff.csv`` is
r12's record. ``make signoff`` at 01f7d44 was not run again: its flow files
are those of 3ec979f, and the flow runs on fixed thread counts.

Own checks
----------

- Clock slew: 55.8 ps at SS at ``active[921]``, 24 pins over 45 ps. The pin's
  leaf net ``_38529__split1_clone2`` joins two flops 15 um apart on either
  side of the macro column at x = 17.3 to 25.6 um. Held to M2 to M5, it is
  routed round the macro with 58 um of wire for a 21 um span, and the worst
  leaves are all of this kind.
- Trunks: 87 of 199 nets, the same straps between neighbouring clock gate
  pins as in r08, r10 and r11.
- Skew: 75.1 ps setup at SS, 45.9 ps setup at FF and 78.9 ps hold at FF pass.
  The hold skew at SS reads 135.9 ps from report_clock_skew between
  ``active[734]`` and ``active[735]``, and 10.6 ps for that pair with its
  62.7 ps of CRPR credited as the hold check does.
- Hold buffers 2.25%, SLVT 5.24%, starting utilization 55.99% and
  capacitance (worst 21.7% at FF) pass.

Three attempts
--------------

Three misses have had three different attempts.

- Setup at SS: the ECO alone on the routed layout (r09: +4.1 ps on r08's
  layout, but -38.5 ps in the full run), repair on global routes in one round
  (r11: -15.3 ps) and in three rounds with SLVT free for the last setup pass
  (r12: -3.8 ps). The rest is logic depth in the share engine's reciprocal.
- Clock slew: leaf sizing by estimate (r08: 109.3 ps), leaf nets routed early
  on M2 to M5 and first in detailed routing (r11: 56.6 ps, r12: 55.8 ps).
  What is left is the grouping of flops across a macro column, which the
  tree script does not yet see.
- Trunks: trunk guides from a route of their own (r08), ``-clock M6-M7`` in
  the main route with the leaves routed early (r10), the clock nets routed
  first on an empty field (r10), and a trunk route with M4 as the lowest
  layer, which found no path (r10). All left 86 to 88 nets.
