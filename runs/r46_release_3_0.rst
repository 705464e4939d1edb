r46: release run of 3.0 at 245e135, stopped in the second ECO round
==================================================================

r46 is ``make signoff RECORD=--record`` in a clean clone at commit
245e135, started at 14:31 from an empty build folder at the pinned thread
counts (4 for synthesis to placement, 8 for the tree, routing and ECO
stages). Its RTL is that of e5b7d7b: the incast count in two cycles, the
idle check of parked senders, the budget rule for picks that grant and
``IN_WHEEL`` of listed senders (design review, rows C36 to C39). It did
not reach sign-off. It was stopped at the session's end while its second
ECO round routed again, so no view of release 3.0 exists yet, and
``signoff/pending`` carries the missing sign-off.

Stages
------

Every database up to ``5_2_global_route.odb`` came out byte for byte as in
trial r45 (``3_place.odb``, ``4_cts.odb`` and ``5_2_global_route.odb``
compared by checksum), so r45's figures to the global route are r46's.

.. list-table:: Worst slack at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - r46 (3.0, 245e135)
     - r43 (3.0, 3c3747c)
   * - starting utilization
     - 56.81%
     - 56.84%
   * - clock tree, after repair
     - +10.1 ps, hold +5.0 ps
     - +10.3 ps, hold +5.0 ps
   * - global route, after round 3 of its repair
     - +19.9 ps, TNS 0, hold +5.0 ps, 0 overflow
     - -34.8 ps, TNS -123.4 ps, hold +5.0 ps, 0 overflow
   * - first detailed route
     - 0 router markers
     - 0 router markers
   * - first detailed route, extracted
     - -18.6 ps, TNS -75.0 ps, hold -0.7 ps, 140 slew violators
     - -48.7 ps, TNS -346.3 ps, hold +2.2 ps
   * - first ECO round, repair estimate before its reroute
     - +30.0 ps, TNS 0, hold +9.0 ps, 0 slew violators
     - -34.2 ps, TNS -128.0 ps, hold +9.0 ps
   * - first ECO round, routed and extracted
     - -1.6 ps, TNS -1.8 ps, hold +7.7 ps, 28 slew violators, 0 router
       markers
     - not reached
   * - second ECO round, repair estimate before its reroute
     - +30.0 ps, TNS 0, hold +9.0 ps, 0 slew violators
     - not reached

.. code-block:: text

   repair round 3: setup 19.9 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators
   routed: setup slack -18.6, TNS -75.0 ps at SS, hold slack -0.7, TNS -0.7 ps at FF
   routed: 140 max slew and 0 max cap violators, 2856 hold buffers, 2.2% of cell area
   repaired, estimated: setup slack 30.0, TNS 0.0 ps at SS, hold slack 9.0, TNS 0.0 ps at FF
   [ERROR DRT-1231] Pin active\[16\]$_SDFFCE_PP0P_/D does not have access point
   [ERROR DRT-1231] Pin u_share.g_lane\[1\].u_lane.demand_sum\[20\]$_SDFFE_PP0P_/SE does not have access point
   after ECO: setup slack -1.6, TNS -1.8 ps at SS, hold slack 7.7, TNS 0.0 ps at FF
   after ECO: 28 max slew and 0 max cap violators, 3730 hold buffers, 2.9% of cell area

The incast count of r43 is no longer near the worst path. After the
detailed route the worst setup path runs from the active bitmap
(``active[954]``) through the find-first's group reduction to the
scheduler's ``u_grant.u_sched.batch_mask[10]``, with ten repeaters on its
two long wires. The same endpoint read +22.6 ps on the global route's
database and parasitics. Its data arrives at 1,356.3 ps on both, and the
loss is on the capture side: the required time falls from 1,378.9 to
1,337.7 ps, because the clock at ``batch_mask[10]`` arrives 37.6 ps earlier
after the detailed route (261.7 against 299.3 ps of network delay) and the
reconvergence credit drops by 3.5 ps. Why the route shortens that leaf's
clock, and not its launch, was not analysed further. The first ECO round's
repair estimated +30.0 ps and came out at -1.6 ps (TNS -1.8 ps) once routed
and extracted, with 28 slew violators left for the later rounds. Its worst
path is in the share engine's reciprocal, from
``u_recip.g_step[6].rest_out[5]`` to ``g_step[8].rest_out[4]``, the path
that closed release 2.1 at +6.6 ps. In r42 the same estimate of +30.1 ps
came out at +6.7 ps. The second round again estimated +30.0 ps, stopped its route on
DRT-1231 at ``u_multiplier.low_part[11]/D`` and was routing the block again
when the run was stopped.

Each DRT-1231 retry runs the ECO script again in a new session and routes
the whole block once more, about 20 minutes to the second iteration each
time. The first ECO round had two, and took 1 h 39 min.

Hand-off figures on the first detailed route
--------------------------------------------

``make handoff-figures`` was run on ``5_3_route.odb`` with the first
extraction (``5_4_eco_start.spef``) and the committed models of release
2.1. This is no final database, so these figures are not hand-off figures
and the integration notes keep their tables. At FF:

.. code-block:: text

   FF func   register to register       +0.5 ps  u_grant.u_sched.candidate_sender[0] to u_grant.u_sched.pointer_moved[0]/SI
   FF shift  rst_n, input delay 0     -150.2 ps  rst_n to u_core_reset.stage1/D (SDC input delay +169.6 ps)
   FF shift  apb_rst_n, input delay 0  -27.2 ps  apb_rst_n to u_apb_reset.stage1/D (SDC input delay +39.2 ps)
   FF shift  scan_in[0], input delay 0 -157.9 ps  scan_in[0] to u_rate.depth_q[18]/SI (SDC input delay +169.6 ps)
   FAIL  FF shift: no hold check from scan_in[1], it reaches u_share.recip_quotient[6]/SI unclocked
   (the same for scan_in[2] to scan_in[5])

The register-to-register hold is before the ECO rounds, which repair hold
to 9 ps. The shift constraints put the top's input arrival at the mean
clock insertion (+169.6 ps at FF on ``clk``), and against that the port
paths meet hold. With the data at the pin at the clock edge (input delay
0) they read 150 to 158 ps negative, where run r22 read +10.6 to +11.9 ps,
so the top must launch these pins at least that long after the block's
clock pin sees the edge. These figures change with the ECO rounds' hold
buffers and are renewed on the final database.

Chains 1 to 5 start at flops behind clock gates. In the script's shift
session the gate's ``CLK`` pin is clocked by ``clk`` and its enable check
is timed, but no clock reaches its ``GCLK`` output, so neither hold nor
setup is reported at those flops, nor at any other flop behind a gate
(``context_data[20]`` of every grant bank reads no path). With the shift
constraints' case analysis on ``scan_enable`` removed in the same session,
the gate passes the clock and ``scan_in[1]`` to ``recip_quotient[6]/SI``
reads +10.9 ps, so it is ``scan_enable`` = 1 on the gates' ``SE`` pins
that stops the clock in OpenROAD's timer. In the function mode the same
flops are clocked, and the scan paths into their ``SI`` pins are timed
there on the same clock tree (+16.9 ps from ``scan_in[1]``). The shift
mode's own timing of gated flops therefore rests on the function mode's
hold, which is the same check on the same tree; the setup of the shift
mode at 100 MHz is not read for them. Whether sign-off's shift session
clocks these flops was not read from its reports.

Not run
-------

The end of the second ECO round, the slew round, the trunk repair, the final route,
the views, ``make signoff``'s sign-off command and own checks, and
``--release``. The first ECO round's database and every database before it
stay in the build folder, so a later ``make gds views``
at 245e135 on that folder continues from the last finished stage.
