r25: release 1.3 from the trunk repair on, on r24's build
==========================================================

r25 takes the fix of commit 83b4c4a from the stage that it changes. Run
r24's build was copied with its dates, and ``make -o build/flow/5_6_slew.odb
gds views`` in a clean clone at 83b4c4a ran the trunk repair, the final
stage, the GDS and the views again. The stages before come from r24 at
0a9ebcd, so r25 is a development run of release 1.3 and not its release
run. Sign-off and the own checks then ran on the result as ``make
signoff`` runs them, with six jobs.

Trunk repair and final stage
----------------------------

.. code-block:: text

   DRC markers after trunk repair: 279, not on the input: 5
   failing trunk nets after repair: 2 clknet_clk_tap_45 clknet_clk_tap_53
   signal nets in the last route's markers: 2 _30265_ net43563
   router markers after the final reroute: 0
   spare cells joined to the supplies: 1288

The trunk repair gave the same result as in r24, and the final stage routed
the two nets of its added markers again with no marker left.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      3 of 9 items passed, 1 s
           fail views/credit_pacer_SS.lib: 104 entries differ from build/flow/views/credit_pacer_SS.lib: credit_pacer/apb_ready/capacitance (0.5314 against 0.5061), ...
   FAIL  electrical   13 of 15 items passed, 148 s
           fail pending/slew/func/SS: nothing fails under the pending row credit_pacer:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row credit_pacer:electrical:slew/shift/SS: remove the row
   PASS  slack        36 of 36 items passed, 149 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL credit_pacer (not signed off): 28 passed; failed: electrical, rebuilt

Every slew and capacitance item passed: the worst data slew is 62.2 ps at
SS (``_72061_/A``), where r22 read 72.7 ps over the limit. ``electrical``
failed only because the pending rows of r22's two misses had nothing left
under them, and they are removed. ``rebuilt`` compared r25's models with
release 1.2's, which the clone held. The models of r25 differ from them in
the port capacitances and a few arcs by over 1%, and are committed in
645adc0.

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r25
   * - setup at SS, func
     - +11.0 ps
     - +9.6 ps
   * - hold at FF, func and shift
     - +9.0 ps
     - +9.3 ps
   * - data pins over 70 ps
     - 2 (72.7 ps worst)
     - 0 (62.2 ps worst)
   * - clock slew at SS
     - 39.7 ps
     - 39.6 ps
   * - skew, setup at SS
     - 72.0 ps
     - 72.1 ps
   * - hold buffers
     - 3.04%
     - 3.04%
   * - IR drop, power (estimates)
     - 1.52%, 58.7 mW
     - 1.52%, 58.7 mW
   * - trunks off M6 and M7
     - 2 of 199
     - 2 of 199

The own checks (``make -k layout-checks xcheck check-model check-top``)
pass except the trunk check, on the same two nets as r22: floorplan,
targets, clock slew at every corner and mode, scan 8 of 8 chains, the
four-state run, 984 model arcs a corner at 0.000 ps and the top check.

With r25's views committed and the two rows removed, ``signoff run
--release`` on r25's build, in the clone moved to commit a0c402c, ended
with ``SIGNOFF PASS credit_pacer: 30 passed``. Being a run on a
development build, it does not sign release 1.3 off.
