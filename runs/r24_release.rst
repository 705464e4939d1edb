r24: release 1.3 again, stopped in the trunk repair
=====================================================

r24 is ``make signoff RECORD=--record`` in a clean clone at commit 0a9ebcd,
started at 17:23 from an empty build folder. Against run r22 it adds the
slew round after the last ECO round (``FLOW_MODE=slew``) and the retry of
the detailed route in a new session. Nothing in the clone changed while it
ran. It stopped at 20:00 in the trunk repair stage, so it wrote no final
database, views or sign-off report.

Slew round
----------

The last function round ended as r22's did, with the same two pins over the
limit on its own extracted wires:

.. code-block:: text

   wire39921/A                            70.00   72.84   -2.84 (VIOLATED)
   _52973_/Y                              70.00   71.90   -1.90 (VIOLATED)

   slew driver _52973_ (AO21x2_ASAP7_75t_R): BUFx4 on _52973_/Y
   drivers changed for slew on routed wires: 1
   DRC markers after routing: 0
   after ECO: setup slack 9.6, TNS 0.0 ps at SS, hold slack 8.9, TNS 0.0 ps at FF
   after ECO: 0 max slew and 0 max cap violators, 3682 hold buffers, 3.0% of cell area

The AO21x2 has no larger size, so a BUFx4 beside it drives the 7.9 fF of
routed wire. The round routed the two nets again with no marker, and no
data pin read over 70 ps afterwards. On r22's database the same round, run
alone before this run, also buffered a scan flop's output at 67.5 ps and
read the same figures.

The ECO rounds differ from r22's by a few tenths of a picosecond from the
first round on (setup +11.9 against +11.6 ps after it). The only change
there is the order in which the rounds size the drivers of routed slew,
which follows the new ``slow_drivers`` procedure.

Trunk repair
------------

.. code-block:: text

   failing trunk nets: 4 clknet_clk_tap_12 clknet_clk_tap_13 clknet_clk_tap_45 clknet_clk_tap_53
   clknet_clk_tap_13: fence and route in 321 s, other nets with changed wires: 0
   DRC markers after trunk repair: 279, not on the input: 5
   new marker: Lef58EolKeepOut srcs: net:_30265_ net:net43563 bbox = (36.6410, 44.4960) - (36.6610, 44.5200) on Layer M4
   new marker: Metal Spacing srcs: net:_30265_ net:net43563 bbox = (36.6410, 44.4960) - (36.6610, 44.5200) on Layer M4
   failing trunk nets after repair: 2 clknet_clk_tap_45 clknet_clk_tap_53
   Error: trunk_repair.tcl, 337 5 DRC markers added by the trunk repair

The five markers are one end-of-line spacing on M4 between ``_30265_`` and
``net43563``, inside ``clknet_clk_tap_13``'s fence, and they first appear
in that trunk's route report. The stage's record of the other nets' wires
found no change, so the route most likely added a patch that the record
does not hold. The trunks themselves came out as in r22: ``tap_12`` and
``tap_13`` cleared, ``tap_45`` and ``tap_53`` still off M6 and M7.

Fix
---

Commit 83b4c4a. The trunk repair writes the markers it adds to a report of
its own instead of stopping, and the final stage routes again the signal
nets named there and in the slew round's report. A marker that names no
signal net stops the final stage. Run r25 takes this change from the trunk
repair on, on a copy of r24's build.

Not checked: why the fenced route made the marker. Sign-off did not run.
