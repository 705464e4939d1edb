r47: release run of 3.0 at b66479c
==================================

r47 is ``make signoff RECORD=--record`` in a clean clone at commit
b66479c, started at 14:36 from an empty build folder at the pinned thread
counts (4 for synthesis to placement, 8 for the tree, routing and ECO
stages). Its RTL is release 3.0 with the idle check of every fall of a
parked sender's active bit, from a queue of four falls in the scheduler,
the fall registered there before it steers the start logic (design
review, rows C40 and V14). It has not reached sign-off
yet. At this record it had routed both ECO rounds with TNS 0 at SS (+17.4
ps after the second) and was in the slew round, so no view of release 3.0
exists yet and ``signoff/pending`` carries the missing sign-off.

Synthesis and floorplan
-----------------------

The flat netlist has 44,356 cells and 10,382.9 um2 (Yosys ``stat``),
against 43,123 cells and 10,253.0 um2 in release run r46. The flops rose
by 45 net, and ABC's own count of its logic by 128.1 um2 (3,812.4 against
3,684.3 um2). ABC's longest path after its sizing is 1,132.9 ps against
1,215.7 ps in r46. Its area recovery lets every path grow to that longest
one (run record r36), so a shorter longest path leaves a larger netlist.
On the frozen outline the starting utilization is 57.49%, against 56.81%
in r46 and the specification's 56% within one point. This is a miss, and
it stands in ``signoff/pending`` (row ``utilization``).

.. code-block:: text

   ABC: ... Area =     3812.36 ( 96.2 %)   Delay =  1132.88 ps  (  0.3 %)
   OPEN  starting utilization 57.49% (scan flops and macros over the core) (pending row 'utilization')

Stages
------

.. list-table:: Worst slack at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - r47 (3.0, b66479c)
     - r46 (3.0, 245e135)
   * - starting utilization
     - 57.49%
     - 56.81%
   * - placement, estimated parasitics
     - +24.7 ps (``u_grant.group[0]`` to ``u_sched.batch_mask[12]``), hold
       +15.9 ps with ideal clocks, 13,020 um2 of cells
     - +21.2 ps
   * - clock tree, after repair
     - +10.8 ps, hold +5.0 ps, 13,446 um2 of cells
     - +10.1 ps, hold +5.0 ps
   * - global route, before its repair
     - -249.9 ps, TNS -28.4 ns, 2,379 slew violators
     - -195.7 ps, TNS -5.8 ns, 2,279 slew violators
   * - global route, after round 3 of its repair
     - +20.3 ps, TNS 0, hold +5.0 ps, 0 overflow
     - +19.9 ps, TNS 0, hold +5.0 ps, 0 overflow
   * - first detailed route
     - 0 router markers
     - 0 router markers
   * - first detailed route, extracted
     - -13.5 ps (TNS -58.0 ps) at ``u_sched.batch_mask[15]``, hold +0.8 ps,
       120 slew violators
     - -18.6 ps, TNS -75.0 ps, hold -0.7 ps, 140 slew violators
   * - first ECO round, repair estimate before its reroute
     - +30.1 ps, TNS 0, hold +9.0 ps, 0 slew violators
     - +30.0 ps, TNS 0, hold +9.0 ps, 0 slew violators
   * - first ECO round, routed and extracted
     - +11.9 ps, TNS 0, hold +7.7 ps, 11 slew violators, 1 router marker
     - -1.6 ps, TNS -1.8 ps, hold +7.7 ps, 28 slew violators, 0 router
       markers
   * - second ECO round, repair estimate before its reroute
     - +29.3 ps, TNS 0, hold +9.0 ps, 0 slew violators
     - +30.0 ps, TNS 0, hold +9.0 ps, 0 slew violators
   * - second ECO round, routed and extracted
     - +17.4 ps, TNS 0, hold +8.4 ps, 2 slew violators, 1 router marker
     - -4.1 ps, TNS -8.7 ps, hold +6.6 ps, 5 slew violators, 0 router
       markers

.. code-block:: text

   global route: setup -249.9 ps at SS, TNS -28415.1 ps, hold -11.6 ps at FF, 2379 slew and 0 cap violators
   repair round 1: setup 17.2 ps at SS, TNS 0.0 ps, hold 4.5 ps at FF, 2 slew and 0 cap violators
   repair round 2: setup 20.3 ps at SS, TNS 0.0 ps, hold 4.5 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup 20.3 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators
   routed: setup slack -13.5, TNS -58.0 ps at SS, hold slack 0.8, TNS 0.0 ps at FF
   routed: 120 max slew and 0 max cap violators, 2847 hold buffers, 2.2% of cell area
   repaired, estimated: setup slack 30.1, TNS 0.0 ps at SS, hold slack 9.0, TNS 0.0 ps at FF
   [ERROR DRT-1231] Pin u_grant.bank_win_rdata\[143\]$_DFFE_PP_/SE does not have access point
   DRC markers after routing: 1
   after ECO: setup slack 11.9, TNS 0.0 ps at SS, hold slack 7.7, TNS 0.0 ps at FF
   after ECO: 11 max slew and 0 max cap violators, 3717 hold buffers, 2.9% of cell area
   (shift mode) routed: setup slack 958.8, TNS 0.0 ps at SS, hold slack 8.7, TNS 0.0 ps at FF
   (second round) repaired, estimated: setup slack 29.3, TNS 0.0 ps at SS, hold slack 9.0, TNS 0.0 ps at FF
   (second round) DRC markers after routing: 1
   (second round) after ECO: setup slack 17.4, TNS 0.0 ps at SS, hold slack 8.4, TNS 0.0 ps at FF
   (second round) after ECO: 2 max slew and 0 max cap violators, 3748 hold buffers, 2.9% of cell area

The placed worst path is the find-first's batch mask in the scheduler, as
in r46. The idle check's start logic is off it: at 86ca92d, where the fall
steered the start logic straight from the arrival monitor's register,
placement read +0.2 ps from ``idle_valid`` to ``batch_mask[4]``. The global
route's repair starts from a TNS five times r46's, which the repair closes
in its three rounds with 0.4 ps more than r46.

On the first extracted detailed route the worst path is again the batch
mask, at -13.5 ps, 5.1 ps better than r46. The first ECO round's repair
estimated +30.1 ps and came out at +11.9 ps once routed and extracted,
18.2 ps below its estimate against 31.6 ps in r46. Its reroute stopped once
on DRT-1231 at ``u_grant.bank_win_rdata[143]/SE``, ran again in a new
session as the flow provides, and left one router marker, which the next
round's route must clear. After the round the worst setup path runs from
the scheduler's fall register (``u_sched.fall_now``) to the enable of a
clock gate (``_77991_``), at +11.9 ps, and the shift mode reads hold +8.7
ps at FF. The second round estimated +29.3 ps, routed without a retry and
came out at +17.4 ps (TNS 0, hold +8.4 ps at FF), again with one router
marker and with two slew violators left for the slew round.

What was not run
----------------

- The slew round, the trunk repair, the final route with the SLVT swap,
  extraction, GDS, the views, sign-off and the project's layout checks had
  not run at this record. They continue with ``make gds views`` and then
  the sign-off steps in the same clone and build folder, which keeps every
  stage up to the second ECO round.
- The worst paths after the second round were not read, nor where the
  router markers of both rounds lie.
- The run stopped in its slew round, and its build was not kept. It was
  not run again, because the RTL of release 3.0 changed at 3be3368 (the
  parked bitmap, design review rows V15 and V16), which release run r49
  lays out.
- The starting utilization misses its target (Synthesis and floorplan).
