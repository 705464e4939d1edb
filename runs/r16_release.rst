r16: make signoff with the frozen RTL and every flow fix, release 1.1
=====================================================================

``make signoff RECORD=--record`` at commit b1ee4d3, from an empty flow
folder in a clean clone. It holds every fix of r13 (the wheel's pin rows,
the tree cut at the macro columns with 22 fF leaves, the shift-mode hold
stage and ECO round, slew sizing on the extracted parasitics, the skew check
over the timing paths and the trunk stage behind a blockage) with the RTL of
5733819, since the totals register of r13a is taken out again (r14). It ran
from 01:05 to 03:20, beside r14 until 01:45. This is the release run.

Sign-off ended with SIGNOFF FAIL: 25 checks passed. ``slack`` and
``electrical`` failed only on three pending rows whose misses are gone
(setup at SS, shift hold and data slew), which are removed after this run,
and ``rebuilt`` on the six committed models of r12, which are replaced from
this build. The one real miss of the command is static IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 794 s
           fail drop/VDD: 2.0198 % (at most 2), 12.7 mV at u_grant.u_wheel.u_ram.u_macro (117.364, 46.56)
           fail drop/VSS: 2.0054 % (at most 2), 12.6 mV at u_grant.u_wheel.u_ram.u_macro (117.364, 46.176)

Repair rounds
-------------

.. code-block:: text

   global route: setup -122.4 ps at SS, TNS -2594.5 ps, hold -6.8 ps at FF, 2144 slew and 0 cap violators
   repair round 1: setup 12.2 ps at SS, TNS 0.0 ps, hold 3.3 ps at FF, 3 slew and 0 cap violators
   repair round 2: setup 16.2 ps at SS, TNS 0.0 ps, hold -2.1 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup 16.2 ps at SS, TNS 0.0 ps, hold -2.1 ps at FF, 0 slew and 0 cap violators
   global route: hold -15.8 ps at SS, -17.2 ps at FF in shift mode
   legalized: hold 23.8 ps at SS, 5.0 ps at FF in shift mode
   routed: setup slack 2.0, TNS 0.0 ps at SS, hold slack -3.4, TNS -5.6 ps at FF
   after ECO: setup slack 17.7, TNS 0.0 ps at SS, hold slack 4.9, TNS 0.0 ps at FF
   (shift round) routed: hold slack -0.9 ps at FF; after ECO: hold slack 5.2 ps at FF
   after ECO: setup slack 17.4, TNS 0.0 ps at SS, hold slack 5.0, TNS 0.0 ps at FF
   after ECO: 0 max slew and 0 max cap violators, 2787 hold buffers, 2.3% of cell area

The global route had 0 overflow, and every route and ECO round ended with 0
markers. The first ECO round sized 4 slew drivers on the extracted
parasitics and the second 1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r16
   * - setup at SS, TT, FF (ps, sign-off)
     - -3.8, +215, +288
     - +17.4, +237, +321
   * - hold in function mode at SS, TT, FF (ps)
     - +20.6, +12.2, +5.3
     - +23.3, +13.0, +5.4
   * - hold in shift mode at SS, TT, FF (ps)
     - -15.4, -13.1, -14.9
     - +23.3, +13.0, +5.4
   * - data slew pins over 70 ps
     - 1 (70.21 ps)
     - 0
   * - worst clock tree pin at SS (own check)
     - 55.8 ps, 24 pins over 45 ps
     - 39.7 ps
   * - skew, worst pair (own check)
     - 135.9 ps from report_clock_skew
     - 72.6 ps (clk setup at SS)
   * - trunk nets failing (own check)
     - 87 of 199
     - 9 of 199
   * - static IR drop, VDD and VSS (estimate)
     - 1.95%, 1.76%
     - 2.02%, 2.01%
   * - power at SS (estimate)
     - 58.9 mW
     - 58.4 mW
   * - standard-cell area
     - 8,595 um2
     - 8,626 um2
   * - hold buffers, SLVT
     - 2.25%, 5.24%
     - 2.36%, 4.92%

Worst paths
-----------

Each mode's worst setup and hold path, as sign-off's reports of this run
give them (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - slack (ps)
     - start
     - end
   * - func, setup, SS
     - +17.4
     - ``u_share.u_multiplier.high_part[2]``
     - ``u_grant.u_grant_bank[1].u_ctrl.upd_per_slot[0]``
   * - func, setup, TT
     - +237.0
     - ``desc_data[9]`` (port)
     - ``u_arrival.u_arrival_monitor.desc_row[7]``
   * - func, setup, FF
     - +321.2
     - ``desc_data[6]`` (port)
     - ``u_arrival.u_arrival_monitor.desc_row[17]``
   * - shift, setup, SS
     - +849.1
     - ``resp_rdata[11]``
     - ``apb_rdata[11]``
   * - func, hold, SS
     - +23.3
     - ``u_share.u_recip.g_step[4].tag_out[13]``
     - ``u_share.recip_tag[10]``
   * - func, hold, TT
     - +13.0
     - ``u_grant.u_grant_bank[3].u_ctrl.context_data[77]``
     - ``u_grant.bank_win_rdata[206]``
   * - func, hold, FF
     - +5.4
     - ``u_grant.bank_win_rdata[118]``
     - ``u_grant.u_grant_bank[1].u_ctrl.u_ram.u_macro/wd_in[54]``
   * - shift, hold, SS
     - +23.3
     - ``u_share.u_recip.g_step[4].tag_out[13]``
     - ``u_share.recip_tag[10]``
   * - shift, hold, TT
     - +13.0
     - ``u_grant.u_grant_bank[3].u_ctrl.context_data[77]``
     - ``u_grant.bank_win_rdata[206]``
   * - shift, hold, FF
     - +5.4
     - ``u_grant.bank_win_rdata[118]``
     - ``u_grant.u_grant_bank[1].u_ctrl.u_ram.u_macro/wd_in[54]``

The shift-mode hold figures equal the function-mode ones because the worst
hold paths of both modes are the same register-to-register and
register-to-macro paths on the same tree, and hold does not depend on the
period. The scan paths that only shift mode times are not the worst in any
corner.

The share engine's path of r12 reads +38.6 ps at SS (a lane's
``demand_sum`` to ``recip_tag[9]``). The own checks of ``make signoff``
(scan shift through all eight chains, the four-state run, the model check,
the two-copy check, hold buffers, SLVT, utilization, capacitance, clock slew
and skew) pass except the trunk check.

What is left
------------

- IR drop. The drop at the wheel's supply pins rose from 1.95% to 2.02%. The
  macro grid over the wheel is the same as in r12 (four M5 straps a rail at
  the same offsets from the macro, read on both power-grid databases), so
  the likely cause is the 2,074 cells now placed in the rows in front of its
  pins, which draw from the same rails. That was not verified. A denser M5
  grid over the wheel is the next step, and it needs a rebuild from the
  power grid.
- Trunks. The trunk stage leaves 3 of 199 nets failing, and the routing
  stage, while it mends M5 spacing at the trunk via stacks, reroutes six
  more, for 9 of 199 with segments of 1.0 to 3.9 um off M6 and M7.

Release run
-----------

``signoff run signoff/credit_pacer.toml --release`` on this build at commit
3294bcc, with the six models, the LEF and the pin order copied from it, the
renewed ``runs/signoff.csv`` and the pending rows of IR drop and trunks:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 843 s
   SIGNOFF FAIL credit_pacer (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

Both ``ir`` items carry their pending row's text. The reasons of the two
pending rows were reworded after this run, with the same keys. Every other check passed,
``slack`` and ``electrical`` included.
