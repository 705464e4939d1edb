r39: release 2.1's netlist through the whole flow, ahead of its release run
============================================================================

r39 is the trial of release 2.1 (commit 2e378da), from the netlist of
trial r37 on: the SRAM clock gates, the share engine's residual in one
subtraction, and the share engine's output-port registers seeded in the
south band. It reused r37's synthesis, floorplan and power grid, whose
inputs are unchanged, and ran every stage from global placement on in a
clean clone, at the pinned thread counts, then the sign-off command and
the own checks of ``make signoff``.

Trial r38 before it
-------------------

r38 left the 160 update and spill registers out of the seed, so that the
timing-driven placer could set them. It pulled them further east (x = 155
to 170 um) and global placement read -61.2 ps at SS against r37's
-43.5 ps, so r38 was stopped after global placement.

Placement and global route
--------------------------

.. list-table:: Setup at SS (ps, TNS in ns)
   :header-rows: 1

   * - stage
     - r35 (release 2.0)
     - r37
     - r39
   * - global placement, before repair
     - -47.3 / -1.46
     - -43.5 / -2.23
     - -31.2 / -0.14
   * - detailed placement, ideal clocks
     - +21.7
     - +21.2
     - +20.0
   * - clock tree, after repair
     - -21.2 / -0.02
     - -23.6 / -0.44
     - +10.0 / 0
   * - global route, before repair
     - -97.6 / -0.86
     - -48.7 / -1.52
     - -144.3 / -2.07
   * - global route, after round 3
     - +5.5 / 0
     - -21.2 / -0.34
     - -8.6 / -0.01

.. code-block:: text

   repair round 1: setup -11.6 ps at SS, TNS -22.5 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators
   repair round 2: setup -11.1 ps at SS, TNS -19.3 ps, hold -1.1 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup -8.6 ps at SS, TNS -14.2 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators

The global route has no overflow. Two endpoints still missed after its
repair, ``entry[18]`` and ``entry[19]`` of arrival bank 0 (-8.6 and
-5.6 ps), on the window merge's add into the write-back entry. That is
short of the stage's bar of setup at least 0 with TNS 0, so the seed did
not hold on this netlist in the strict sense of review row C17. Since
the route and the ECO rounds gained 13.3 ps on release 2.0 (r35, from
+5.5 ps at the global route to +18.8 ps at sign-off), the trial went on
to detailed routing with this miss.

The unit-region check, with the share engine's update registers counted
with the share engine, gives 407 flops outside their regions on r39's
placement, against 567 on release 2.0's under the same rule.

Routed stages
-------------

.. list-table:: Worst slack at SS (setup) and FF (hold), extracted after each routed stage
   :header-rows: 1

   * - stage
     - r39
     - release 2.0's trial r34
   * - first detailed route
     - setup -6.3 ps, hold +0.9 ps
     - setup +10.8 ps, hold -0.3 ps
   * - first function ECO round
     - setup -2.8 ps, hold +7.6 ps
     - setup +13.5 ps, hold +7.7 ps
   * - second function ECO round, slew round
     - setup -1.8 ps, hold +8.9 ps
     - setup +18.8 ps, hold +9.0 ps
   * - trunk repair
     - 3 trunks off M6 and M7 before, 0 after; 208 router markers added
     - 6 before, 0 after; 304 added
   * - final reroute
     - 0 router markers
     - 0 router markers

The one path left after the ECO rounds runs from the arrival window's
word into bank 0's write-back entry (``win_word[6]`` to ``entry[18]``).
The window's word is compared in all four arrival controllers, but the
netlist names it after bank 0's port and the seed had it 40 um east of
that bank's entry, behind four buffers (125 ps). Trial r40 moves it.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL credit_pacer (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, rebuilt, record; not applicable: frozen, antenna, levels, faults
   fail setup/func/SS: -0.001851 ns (at least 0), u_arrival.u_arrival_bank[0].u_ctrl.win_word[6]$_DFFE_PP_/QN to u_arrival.u_arrival_bank[0].u_ctrl.entry[18]$_DFFE_PP_/D; 1 of 16730 endpoints miss, by 0.001851 ns in all
   fail opens: 8 of 66271 signal nets open: u_arrival.u_arrival_bank[0].u_ctrl.u_ram.gated_clk (u_arrival.u_arrival_bank[0].u_ctrl.u_ram.u_macro/clk on M4 at 25.628 114.156 um does not reach u_arrival.u_arrival_bank[0].u_ctrl.u_ram.u_clock_gate.u_icg/GCLK) ...

- ``slack``: the window word's path, -1.9 ps, above.
- ``routing``, ``lvs`` and ``parasitics``: the eight single-port SRAM clock
  nets, from each gate to its macro pin, were never routed. They kept the
  wrappers' names with escaped brackets, which the trunk stage's net list
  did not find (``STA-0361 net ... not found``, a warning), so they had no
  guides. The wheel's two nets have plain names and were routed. The tree
  script now gives every SRAM gate's net a plain name (commit 60e910b),
  and the trunk stage of trial r41 found all 903 leaf nets with no such
  warning.
- ``rebuilt`` and ``record``: the views and the recorded figures are still
  release 2.0's, as expected ahead of a release run.

Every other check passed, the ``power_mw`` goal included. Every own check
of ``make signoff`` passed as well: trunks, clock slew, skew, hold buffers,
SLVT, starting utilization, capacitance, the scan shift (8 of 8 chains),
the four-state run, the timing models and the top's check. They read the
final database as follows.

.. list-table:: Release 2.1's trial r39 against release 2.0's release run r35
   :header-rows: 1

   * - figure
     - r35 (2.0)
     - r39 (2.1 trial)
   * - power at SS on the sign-off workload (estimate)
     - 58.70 mW
     - 42.04 mW
   * - of which SRAM clock pins
     - 24.21 mW
     - 7.46 mW
   * - SRAMs in all, with the stated power
     - 47.46 mW
     - 30.70 mW
   * - clock network
     - 4.90 mW
     - 4.88 mW
   * - static IR drop, VDD (estimate)
     - 1.52%, 9.6 mV
     - 1.00%, 6.3 mV
   * - setup, func, SS / TT / FF
     - +18.8 / +250.9 / +329.2 ps
     - -1.9 / +270.4 / +339.2 ps
   * - setup, shift, SS
     - +867.2 ps
     - +866.4 ps
   * - hold, SS / TT / FF
     - +27.4 / +16.9 / +8.8 ps
     - +29.2 / +17.4 / +8.8 ps
   * - clock slew, worst tree pin at SS
     - 40.6 ps
     - 40.2 ps (a clock gate's pin); SRAM pins 29.9 ps
   * - skew at SS, setup / hold
     - 70.3 / 61.8 ps
     - 76.1 / 65.9 ps
   * - hold buffers
     - 3.16%
     - 3.18%
   * - SLVT
     - 5.71%
     - 5.90%
   * - starting utilization
     - 56.17%
     - 56.06%
   * - trunks off M6 and M7
     - 0 of 188
     - 0 of 188
   * - cell area, wire length
     - 8,857.5 um2, 441,684 um
     - 8,867.2 um2, 456,960 um
   * - synthesized cells (sign-off's count)
     - 41,693
     - 41,598

The saving is 16.66 mW, against 16.8 mW computed before any flow run
(power record of r35). The SRAMs' enabled fractions are unchanged, so the
ten clock pins now draw 2.42 mW times their fraction. The worst setup skew
pair ends at the clock pin of arrival bank 1's SRAM gate, which sits one
leaf level ahead of the flops that drive its enable. The SRAM pins' slew
of 29.9 ps is the wheel's, since the other eight nets had no wire.

Not checked
-----------

The own clock slew check read the eight unrouted SRAM clock nets with no
wire, so it did not see that they were open. Sign-off's ``parasitics``,
``routing`` and ``lvs`` checks did. This weakness of the own check is
listed in the review (C29).
