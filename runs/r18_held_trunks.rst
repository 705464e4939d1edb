r18 and r19: rebuilds with the trunks held through the signal route
====================================================================

r18 is ``make signoff RECORD=--record`` at commit e9f9e4b in a clean clone,
with every change of r17a to r17g: M9 at a 5.4 um pitch, trunk cells clear
of the M5 stripes, fence windows on the pins' access points, and the trunks
held as special nets through the routing stage and the ECO routes. It ran
from 05:55 and was stopped in sign-off at 07:45, after the checks below.
r19, at 564fce8 with the third session of r17h as well, was started at
06:47 beside it and stopped in its first ECO round, once r18 showed that
the hold breaks the route's rules.

Sign-off of r18
---------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 144 s
   FAIL  electrical   11 of 13 items passed, 139 s
           fail slew/func/SS: 4 pins over; worst wire39921/A 0.07379 ns (at most 0.07), _52973_/Y 0.07247 ns (at most 0.07)
   FAIL  routing      4 of 14 items passed, 843 s
           fail rules/Corner_Spacing/M4: 98 in .../routing/violations.txt: _01221_ and clknet_clk_tap_43 at 6.415 104.100 um, ...
           fail rules/Lef58EolKeepOut/M4: 120 in .../routing/violations.txt: _03503_ and clknet_clk_tap_62 at 64.303 106.752 um, ...
   FAIL  ir           2 of 3 items passed, 1003 s
           fail pending/drop/*: nothing fails under the pending row credit_pacer:ir:drop/*: remove the row
   FAIL  drc          3 of 6 items passed, 1060 s
           fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (36.42, 22.52) in credit_pacer, ...

- Static IR drop passes: 9.58 mV, 1.52% on ``VDD`` and 9.54 mV, 1.51% on
  ``VSS``, both at the wheel, as trial r17a gave on r16's database. Only the
  stale pending row failed the check.
- Routing fails on 347 markers (corner spacing, end-of-line keep-out and
  spacing on M2 to M5), each between a signal net and a trunk net at the
  trunk's pin access or via stack, and DRC on 33 in the sampled windows.
  The router reported 0 markers after the routing stage and after each ECO
  round. With the trunks as special nets it does not check these rules of
  its own wires against theirs.
- Data slew fails on 4 pins at SS (73.8 ps at ``wire39921/A``), which went
  over in the last ECO round and were not repaired after it. r16 had none.
- Setup +23.2 ps at SS (``u_share.sweeping`` to a pin of arrival bank 2's
  SRAM), hold +4.9 ps at FF in both modes (``apb_wdata[30]`` to
  ``held_wdata[30]``). Trunks: 1 of 199 failing (``clknet_clk_tree_L2_12``,
  0.15 um), as after its trunk stage.

Not run because of the stop: ``gatesim``, ``mutants``, ``antenna``,
``goals``, ``record`` and the own checks of ``make signoff`` but the trunk
check, read on the final database by hand.

What followed
-------------

The hold is taken out of the routing stage and the ECO (fe9d8bd). r19's
trunk stage had left 0 of 199 trunks failing, as r17h did. The next rebuild,
r20, routes the signals as r16 did on that trunk stage.
