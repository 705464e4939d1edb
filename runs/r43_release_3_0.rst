r43: release run of 3.0, stopped in the ECO rounds
==================================================

Release 3.0 is a new base with four mends of the scheduler and the share
engine (design review, rows C30 to C33 and V1 to V8): parked senders
released by their update, allocations with 14 fraction bits, burst picks
that ignore a carried wait, the debt cut of updates, and round-robin batch
insertion. It also joins every cell's supplies where it is made (row C34).
r43 is ``make signoff RECORD=--record`` in a clean clone, from an empty
build folder at the pinned thread counts. It did not reach sign-off: setup
missed on one path group from the global route on, and the run was stopped
in the first ECO round, once the cause was found, to give the cores to
trial r44 of the fix. No view of release 3.0 is committed, and
``signoff/pending`` carries the miss.

First start: utilization
------------------------

The run first started at commit 1cd6de7. Its floorplan read:

.. code-block:: text

   cells 6725.4 um2 (scan flops), macros 4494.3 um2
   starting utilization 57.59%

That is outside the 56% within one point that ``check_targets.tcl`` holds.
The unit synthesis (``make synth-units``) of 4936024 against 1cd6de7 put
+55 um2 in each grant bank, where the debt cut compared and wrote back the
held word in cycle 2, +203 um2 in the scheduler's batch select, -256 um2
in the find-first, +83 um2 in the share engine and +34 um2 in each lane.
The run was stopped in global placement. Commit 3c3747c makes the cut once,
on the word that goes to the SRAM's write pins, and the run started again
at 3c3747c at 18:12.

Stages
------

.. list-table:: Worst slack at SS (setup) and FF (hold) after each stage
   :header-rows: 1

   * - stage
     - r43 (3.0)
     - r42 (2.1)
   * - starting utilization
     - 56.84% (6,580.5 um2 of cells)
     - 56.06%
   * - global placement
     - -20.3 ps, TNS -0.18 ns, 7,334 of 7,699 seeded registers placed
     - see record r40
   * - clock tree, after repair
     - +10.3 ps, hold +5.0 ps
     - +10.1 ps (trial r40)
   * - global route, before repair
     - -286.7 ps, TNS -19.2 ns, 2,610 slew violators
     -
   * - global route, after round 3 of its repair
     - -34.8 ps, TNS -123.4 ps, hold +5.0 ps, 0 overflow
     - +19.1 ps, TNS 0, hold +5.0 ps, 0 overflow
   * - first detailed route, extracted
     - -48.7 ps, TNS -346.3 ps, hold +2.2 ps
     - +6.1 ps, hold +0.7 ps
   * - first ECO round, repair estimate before its reroute
     - -34.2 ps, TNS -128.0 ps, hold +9.0 ps
     - +6.8 ps after the round

.. code-block:: text

   global route: setup -286.7 ps at SS, TNS -19155.3 ps, hold -9.0 ps at FF, 2610 slew and 0 cap violators
   repair round 1: setup -37.2 ps at SS, TNS -141.3 ps, hold 2.7 ps at FF, 5 slew and 0 cap violators
   repair round 2: setup -34.8 ps at SS, TNS -123.4 ps, hold -0.1 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup -34.8 ps at SS, TNS -123.4 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators
   routed: setup slack -48.7, TNS -346.3 ps at SS, hold slack 2.2, TNS 0.0 ps at FF
   repaired, estimated: setup slack -34.2, TNS -128.0 ps at SS, hold slack 9.0, TNS 0.0 ps at FF

The global route needed 48 extra iterations to clear its overflow and took
27 minutes, with a demand of 920,595 and 660,723 um of wire.

Diagnosis
---------

The global route's database, timed with its own parasitics in a separate
session, has six failing endpoints, all of the incast count, and
``desc_ready`` at -9.6 ps:

.. code-block:: text

   wns max -42.32
   tns max -176.17
   -42.3 incast[8]$_SDFFE_PP0P_/D <- u_arrival.u_arrival_monitor.desc_column[1]$_SDFFCE_PP0P_/QN
   -38.9 incast[10]$_SDFFE_PP0P_/D <- u_arrival.u_arrival_monitor.desc_column[1]$_SDFFCE_PP0P_/QN
   -34.8 incast[9]$_SDFFE_PP0P_/D <- u_arrival.u_arrival_monitor.desc_column[1]$_SDFFCE_PP0P_/QN
   -21.5 incast[5]$_SDFFE_PP0P_/D <- u_arrival.u_arrival_monitor.desc_column[1]$_SDFFCE_PP0P_/QN
   -19.1 incast[7]$_SDFFE_PP0P_/D <- u_arrival.u_arrival_monitor.desc_column[1]$_SDFFCE_PP0P_/QN
    -9.9 incast[4]$_SDFFE_PP0P_/D <- u_arrival.u_arrival_monitor.desc_column[1]$_SDFFCE_PP0P_/QN
    -9.6 desc_ready <- desc_ready$_SDFF_PP0_/QN

The path starts at the descriptor's column select, which also drives the
write data of every row of the 1,024-bit active bitmap. It reads the old
bit from the registered row, decides rise or fall, and adds to ``incast``
in the same cycle. On the placed database the same path had 89.6 ps of
slack. The arrival monitor did not change in release 3.0, but the active
bits now also feed the batch select of round-robin insertion, a 64-way
select of 16 bits over the whole bitmap, and the global route needed
three times the extra iterations of trial r44. We did not compare the path
with release 2.1's database, which is not on this machine, so the share of
each cause is not measured. The batch select itself met setup on every
stage that was timed.

The fix is commit bfe5e94, which registers the rise or fall before the
add. Trial r44 of it met setup after the global route's repair with
+9.1 ps.

What was not run
----------------

The first ECO round was rerouting when the run was stopped, so r43 has
no final database, no views, no extraction of the final layout, no
sign-off and none of the own layout checks. The make's log and databases
stay in its build folder.

The four-state run of the own checks would also have failed: Icarus does
not compile the lane instances of 3c3747c's share engine, and CI failed on
it at ``make xcheck``. Commit 88754c2 writes lane 0's two sweep inputs in
the generate block. A Yosys equivalence of the share engine proves it equal
to bfe5e94's, so trial r44's figures stand for it.

