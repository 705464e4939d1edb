r33: global placement from a seed of release 1.5's flops
=========================================================

r33 is the trial of a placement that starts from the released one, so that
a netlist change leaves the units where release 1.5 put them (review row
C17). It ran on three netlists:

- (a) release 1.3's, which the flow synthesizes from the RTL of commit
  5733819 byte for byte as in release runs r27 and r30;
- (b) commit b38ac76's, with the four revision tie cells, taken from trial
  r21c's synthesis (the case A of trial r32);
- (c) release 2.0's, synthesized from the RTL of commit 5440d4b.

Each ran ``make global-route`` from an empty folder, (a) and (b) in a clone
at commit ee75883 and (c) in a clone at 5440d4b, each with this trial's
``flow/global_place.tcl``, ``flow/placement_seed.py`` and
``flow/placement_seed.txt``, at ``FLOW_THREADS=6`` and ``PNR_THREADS=6``.
The trial is judged at the global route only. No routed run, sign-off or
own check comes from r33.

Cause and method
----------------

In trial r21c the four tie cells changed ABC's mapping across the flat
netlist, and global placement, which starts each time from its own
quadratic placement, put 577 grant-bank flops into the south band. In trial
r32 hard regions held the flops but cost the placer its own buffers and
density. The flops, however, keep their register names through any
remapping: 7,699 of the 7,836 flops of (a) and (b) carry the same name
once the cell-type suffix (``$_DFF_P_`` and the like) is dropped. Only the
137 clock gates and flops that synthesis numbers do not.

``flow/placement_seed.py`` therefore writes the centre of every named flop
of release 1.5's global placement (run r30, ``3_1_global_place.odb``) into
``flow/placement_seed.txt``. The global placement stage puts each flop of
the new netlist whose register is in the seed at that point, marked as
placed, and calls the placer's incremental mode: it places the other cells
around the placed ones, which it holds, then frees all of them for the
final spreading. The stage stops when fewer than 90% of the seed's
registers are found. That check was seen to fail on the trial's first
form, which read the escaped names as Tcl lists and found 90 of 7,699.

Three forms were tried on (b) before the three netlists ran:

.. list-table::
   :header-rows: 1

   * - form
     - what the reports showed
   * - flops placed, the placer's defaults: it holds them to an overflow of
       0.2 and frees them for the spreading to 0.1
     - the freed flops drifted over the regions' edges: 478 outside after
       detail placement in (b) and 470 in (a), against 439 in r27. Run on
       to the global route later (3 threads, hold repaired in rounds 1 and
       3), it met setup in (a), +20.2 ps with TNS 0 and hold +5.0 ps, and
       missed in (b), -19.3 ps with TNS -127.8 ps and hold +5.0 ps, on
       ``u_share.u_multiplier.low_part[13]`` to
       ``u_grant.u_grant_bank[1].u_ctrl.upd_per_slot[6]``. No overflow in
       either (demand 754,007 and 750,056)
   * - flops fixed for the whole placement
     - the placer could not spread the other cells below an overflow of
       0.24 around the fixed flops and stopped with GPL-0305 (divergence)
   * - flops held to the end: placement ends at the placer's first target
       of 0.2 (``-overflow 0.2``), and its second timing-driven round comes
       at 0.25 (``-timing_driven_net_reweight_overflow {64 25}``)
     - the form that ran on all three netlists, below

Results
-------

.. list-table:: Flops outside their unit's region after detail placement, ``make check-unit-regions``
   :header-rows: 1

   * - unit
     - (a)
     - (b)
     - (c)
     - r27
     - r21c
   * - grant bank 0 to 3 (1,541 flops)
     - 48
     - 49
     - 49
     - 49
     - 591
   * - wheel controller (213)
     - 1
     - 1
     - 1
     - 1
     - 127
   * - scheduler pipeline (318)
     - 67
     - 67
     - 67
     - 67
     - 106
   * - grant generator and grant path (576)
     - 40
     - 40
     - 40
     - 40
     - 64
   * - share engine (1,015)
     - 262
     - 262
     - 262
     - 262
     - 736
   * - rate controller, register block, APB slave (205 in (a) and (b), 206 in (c))
     - 20
     - 20
     - 20
     - 20
     - 19
   * - total
     - 438
     - 439
     - 439
     - 439
     - 1,643

.. list-table:: Timing and route, setup and TNS at SS, hold at FF
   :header-rows: 1

   * - figure
     - (a)
     - (b)
     - (c)
     - r27
     - r21c
   * - global placement
     - -19.8 ps, -0.32 ns
     - -132.5 ps, -16.8 ns
     - -47.3 ps, -1.46 ns
     - -111.3 ps, -13.5 ns
     -
   * - setup after detail placement
     - +20.9 ps
     - +3.1 ps
     - +21.7 ps
     - +21.0 ps
     - +23.1 ps
   * - standard cell area after detail placement
     - 7,980 um2
     - 7,942 um2
     - 8,034 um2
     - 7,996 um2
     -
   * - first global route, setup / TNS / hold
     - -57.0 ps / -1.46 ns / -8.1 ps
     - -111.3 ps / -8.77 ns / -7.2 ps
     - -97.6 ps / -0.86 ns / -7.4 ps
     - -66.8 ps / -1.55 ns / -6.2 ps
     - -304.8 ps / -115.6 ns / -6.4 ps
   * - after the global route's repair, hold repaired in round 1
     - -22.4 ps / -56.7 ps / +2.8 ps
     - -41.0 ps / -2.63 ns / +2.4 ps
     - +5.5 ps / 0 / -1.4 ps
     - +7.4 ps / 0 / +4.4 ps
     - stopped on congestion
   * - after the global route's repair, hold repaired in rounds 1 and 3
     - -22.4 ps / -56.7 ps / +5.0 ps
     - -41.0 ps / -2.63 ns / +5.0 ps
     - +5.5 ps / 0 / +5.0 ps
     -
     -

.. list-table:: Demand and overflow of the first global route
   :header-rows: 1

   * - layer
     - (a)
     - (b)
     - (c)
     - r27
   * - M2
     - 138,850 / 0
     - 139,382 / 0
     - 139,415 / 0
     - 139,382 / 0
   * - M3
     - 224,508 / 0
     - 224,443 / 0
     - 225,610 / 0
     - 223,862 / 0
   * - M4
     - 153,570 / 0
     - 153,920 / 0
     - 154,586 / 0
     - 157,700 / 0
   * - M5
     - 102,183 / 0
     - 102,850 / 0
     - 103,429 / 0
     - 103,386 / 0
   * - M6
     - 107,058 / 0
     - 106,925 / 0
     - 107,069 / 0
     - 110,508 / 0
   * - M7
     - 25,629 / 0
     - 25,298 / 0
     - 25,420 / 0
     - 28,990 / 0
   * - total
     - 751,798 / 0
     - 752,818 / 0
     - 755,529 / 0
     - 763,828 / 0
   * - wire length
     - 546,718 um
     - 546,554 um
     - 549,681 um
     - 550,621 um

The seed holds every unit, and the global route is as short as r27's with
no overflow on any netlist. Release 2.0's netlist (c) meets all three bars
of the stage: setup +5.5 ps with TNS 0 at SS and hold +5.0 ps at FF after
the repair. Release 1.3's (a) and the tie-cell netlist (b) miss setup, so
the method does not hold on every netlist. It is the flow's default from
release 2.0, since it is the placement that closes release 2.0's netlist. Netlist (b), which stopped on congestion in
r21c, now routes with 1.4% less demand than r27.

What is still missed
--------------------

Timing after the global route's repair misses on (a) and (b):

- (a), -22.4 ps: ``u_share.g_lane[3].u_lane.demand_sum[4]`` to
  ``u_share.recip_tag[9]``, the share engine's funnel into the reciprocal,
  23 cells, all SLVT from the lane's adder on. r27 read +7.4 ps on the same
  path of the same netlist from its own placement. The first global route
  read better than r27's (-57.0 against -66.8 ps), but the repair rounds
  ended lower on this path, with its logic already in SLVT. The two flows
  differ only in global placement, whose seeded form ends at an overflow
  of 0.2 where r27's ended at 0.1.
- (b), -41.0 ps: ``u_share.u_multiplier.high_part[0]`` to
  ``u_grant.u_grant_bank[3].u_ctrl.upd_per_slot[3]``. In this netlist ABC
  mapped the interval's carry as a ripple of 17 MAJx2 cells (530 ps), and
  the path then crosses from the south band into the grant cluster through
  250 ps of wire buffers. ABC maps each path to 1,000 ps without wires, so
  a path that crosses the die keeps no room for them whenever a remapping
  gives it a slower structure. 177 endpoints of the four grant banks'
  ``upd_per_slot`` miss.
- (c): setup passes (+5.5 ps, TNS 0, the lane 2 funnel path), but hold at FF
  read -1.4 ps (``u_grant.u_sched.in_wheel[560]`` to ``in_wheel[529]``)
  after the second round, whose setup repair resized cells on the path, and
  the stage repaired hold in its first round only. The stage now repairs
  hold in its last round as well, and the rerun of the stage read +5.5 ps,
  TNS 0 and +5.0 ps. In (a) and (b) that rerun changed hold alone.

Synthesis that keeps the unit boundaries through mapping
--------------------------------------------------------

A second method would map each module on its own, so that a change stays
inside its module. It was measured but not run through the flow: synthesis
of (c) with the hierarchy kept (``make synth-units``) gives 47,509 cells
and 10,662.8 um2, against 41,702 cells and 10,132.3 um2 flat, so the
standard cells grow by 9.3%. In the frozen outline that is a starting
utilization of about 58.7%, outside the 56% target and the 1% that the
target check allows, before any timing is known. The region flow of trial
r32 needs the placer to put its repair buffers into the regions, which it
does not. No second method was therefore run.

Pictures
--------

.. image:: r33_case_a.png
   :width: 600

.. image:: r33_case_b.png
   :width: 600

.. image:: r33_case_c.png
   :width: 600

Netlists (a), (b) and (c) after detail placement: flops coloured by unit
(grant path red, share engine green, arrival path blue, rate controller
purple, register block yellow), spare cells cyan, macros grey. The three
differ only in the logic between the flops.

Not run
-------

No case was routed in detail, and the sign-off command and the own checks
were not run. The trial ran at 6 threads where the release flow runs at 8,
so the release run's figures will differ. The rerun of the global route
stage with hold repaired in the last round started from each case's own
``5_1_trunks.odb``, (a) at 3 threads.
