r22: release 1.3, spare cells and trunk repair
===============================================

r22 is ``make signoff RECORD=--record`` in a clean clone, started at 12:30
from an empty build folder at commit 5985318: release 1.2's RTL, 92 spare
groups after global placement, the frozen outline, a hold margin of 9 ps in
the ECO rounds and the trunk repair stage after them. Two changes reached
the clone while it ran, each before the stage that reads it started:

- at 13:52, commit 8cc22ea, which joins the spare gates and tie cells to the
  supplies in the final stage. ``global_connect`` skips dont_touch cells
  (ODB-0383), and 2,576 of the spares' 2,760 supply pins were open on r22's
  routed database;
- at 15:02, commit e170594, which routes again, in the final stage, the
  signal nets named in the last ECO round's markers. That round ended with
  one metal spacing between arrival bank 3's SRAM and ``net47407`` on M2.

Both commits change ``flow/final.tcl`` alone among the flow's inputs, so the
build is what e170594 builds. The final stage's stamp had been taken when
make first looked at it, before the second change, so a later make at
e170594 saw a new stamp and started the final stage again on the same
build. It was stopped before it wrote anything, and the dates of the final
database, its DEF, SPEF, GDS and views were set after the new stamp, since
their contents are e170594's.

Sign-off
--------

.. code-block:: text

   PASS  grid         7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 120 s
   FAIL  electrical   11 of 13 items passed, 168 s
           fail slew/func/SS: 2 pins over; worst wire39921/A 0.0727 ns (at most 0.07), _52973_/Y 0.07176 ns (at most 0.07)
           fail slew/shift/SS: 2 pins over; worst wire39921/A 0.0727 ns (at most 0.07), _52973_/Y 0.07176 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 200 s
   PASS  routing      5 of 5 items passed, 508 s
   PASS  ir           2 of 2 items passed, 852 s
   PASS  drc          3 of 3 items passed, 879 s
   SIGNOFF FAIL credit_pacer (not signed off): 27 passed; failed: electrical, rebuilt

``rebuilt`` failed on the views of release 1.2, which are renewed from this
run. The spares needed no allow entry: structure, equivalence, power, LVS
and DRC pass with them in. The two slew misses are the pins that went over
in run r18's last ECO round. That round repairs slew on Steiner estimates of
the nets it changes, and nothing repairs these two on their extracted wires
after it. They stand in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (release 1.2)
     - r22
   * - setup at SS, func
     - +25.2 ps
     - +11.0 ps
   * - hold at FF, func
     - +5.4 ps
     - +9.0 ps (``in_wheel[859]`` to ``active[471]``)
   * - hold at FF, shift
     - +3.3 ps (``rst_n``)
     - +9.0 ps (the same path as func)
   * - hold at TT and SS, func
     - +12.9 and +22.0 ps
     - +17.2 and +27.8 ps
   * - hold buffers
     - 2.37% of the cell area
     - see the layout checks below
   * - cell area
     - 8,601 um2
     - 8,832.6 um2, of which 154.3 um2 spares
   * - static IR drop
     - 1.52% and 1.51%
     - 1.52% (9.58 mV, estimate)
   * - power
     - 58.4 mW
     - 58.7 mW (estimate)
   * - router markers, sign-off's routing, DRC
     - 0, pass, pass
     - 0 after the final reroute, pass, pass
   * - trunks off M6 and M7
     - 2 of 199
     - 2 of 199 (4 before the trunk repair)

The 9 ps hold margin of the ECO rounds took the first round from 2,723 to
3,654 hold buffers (estimate at the round) and left setup at +11.0 ps
against r20's +25.2 ps. Every register-to-register hold path at FF reads at
least +9.0 ps in both modes, against the design target of +6 ps.

Trunk repair
------------

.. list-table::
   :header-rows: 1

   * - net
     - off M6 and M7 beyond pin access, before
     - after
     - session
   * - ``clknet_clk_tap_12``
     - 1.093 um (M4, M5)
     - 0
     - 336 s
   * - ``clknet_clk_tap_13``
     - 3.291 um (M4)
     - 0
     - 357 s
   * - ``clknet_clk_tap_45``
     - 2.280 um (M3, M4, M5)
     - 1.269 um
     - 331 s
   * - ``clknet_clk_tap_53``
     - 0.908 um (M5)
     - 1.176 um
     - 346 s

.. code-block:: text

   DRC markers after trunk repair: 274, not on the input: 0
   failing trunk nets after repair: 2 clknet_clk_tap_45 clknet_clk_tap_53

No other net's wire changed in any session. The 274 markers of the
router's check are its false markers at tile edges, as on the input.
