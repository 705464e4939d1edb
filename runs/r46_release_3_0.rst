r46: release run of 3.0 at 245e135, stopped in the final stage
==============================================================

r46 is ``make signoff RECORD=--record`` in a clean clone at commit
245e135, started at 14:31 from an empty build folder at the pinned thread
counts (4 for synthesis to placement, 8 for the tree, routing and ECO
stages). Its RTL is that of e5b7d7b: the incast count in two cycles, the
idle check of parked senders, the budget rule for picks that grant and
``IN_WHEEL`` of listed senders (design review, rows C36 to C39). It did
not reach sign-off. The first session stopped it in the second ECO round's
reroute. A second session continued it with ``make gds views`` in the same
clone and build folder, at the same commit, which began again at the second
ECO round (every earlier stamp and database unchanged). Both ECO rounds and
the slew round ended below 0 on the share engine's reciprocal. Once the
trunk repair had ended, the run went on with ``make gds views`` at 3b7b599,
which adds the SLVT swap after the final route and changes no earlier
stage's stamp. It was stopped at the session's end in the final stage, so
no view of release 3.0 exists yet and ``signoff/pending`` carries the
missing sign-off.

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
   * - second ECO round, routed and extracted
     - -4.1 ps, TNS -8.7 ps, hold +6.6 ps, 5 slew violators, 0 router
       markers
     - not reached
   * - slew round, routed and extracted
     - -4.1 ps, TNS -8.9 ps, hold +6.6 ps, 0 slew violators, 0 router
       markers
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
   (second round) [ERROR DRT-1231] Pin u_share.u_multiplier.low_part\[11\]$_DFFE_PN_/D does not have access point
   (second round) after ECO: setup slack -4.1, TNS -8.7 ps at SS, hold slack 6.6, TNS 0.0 ps at FF
   (slew round) drivers changed for slew on routed wires: 10
   (slew round) after ECO: setup slack -4.1, TNS -8.9 ps at SS, hold slack 6.6, TNS 0.0 ps at FF
   (trunk repair) failing trunk nets: 13 clknet_clk_tap_100 clknet_clk_tap_113 ... clknet_clk_tree_L2_14
   (trunk repair) DRC markers after trunk repair: 1515, not on the input: 928
   (trunk repair) failing trunk nets after repair: 0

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
came out at +6.7 ps. The second round again estimated +30.0 ps, stopped its route on DRT-1231 at
``u_multiplier.low_part[11]/D``, routed again in a new session with 0
markers and read -4.1 ps (TNS -8.7 ps, hold +6.6 ps) on the same
reciprocal path, from ``g_step[6].divisor_out[2]`` to
``g_step[8].rest_out[4]``, 44 cells deep with 1,047 ps of data path. The
slew round mended the five slew violators with ten drivers, rerouted
after one DRT-1231 retry (``u_sched.in_wheel[854]/SE``) and left setup at
-4.1 ps (TNS -8.9 ps). The repair's estimate was 32 and 34 ps above the
routed result in both rounds, so a third ECO round of the same kind was not
expected to close the path. The trunk repair then found 13 trunk nets with
0.2 to 5.4 um of wire off M6 and M7 and routed them one session each, 13
to 15 minutes a net (3 h 16 min in all, with CI beside it for the first
hour), and left none off. It added 928 router markers, against 251 in
r42, which the final stage routes again.

Each DRT-1231 retry runs the ECO script again in a new session and routes
the whole block once more, about 20 minutes to the second iteration each
time. The first ECO round had two and took 1 h 39 min, the second one and
1 h 20 min, the slew round one and 50 min.

SLVT swap on the routed database
--------------------------------

The last misses are therefore mended on the routed database itself, in a
stage after the final route (``flow/vt_swap.tcl``, commit e41761a, plan,
Repair on routed wires). It was tried on the second ECO round's database
and extraction (``5_5_eco.odb``, ``5_5_eco.spef``), in a session of its own
at four threads:

.. code-block:: text

   final route: setup slack -4.1 ps at SS, hold slack 6.6 ps at FF
   round 1: u_share.u_recip.g_step[8].rest_out[4]$_DFFE_PN_/D at -4.1 ps, 9 cells tried, setup slack -2.8 ps at SS, hold slack 6.6 ps at FF
   round 2: u_grant.u_grant_bank[3].u_ctrl.u_ram.u_macro/wd_in[36] at -2.8 ps, 21 cells tried, setup slack 1.7 ps at SS, hold slack 6.6 ps at FF
   (rounds 3 and 4 on batch_mask[14] and the reciprocal again)
   round 5: u_grant.u_sched.batch_mask[10]$_SDFFE_PP0P_/D at 3.1 ps, 22 cells tried, setup slack 5.9 ps at SS, hold slack 6.6 ps at FF
   cells swapped to SLVT: 78, swaps undone for hold: 0

A new session on the written database and the same extraction read +5.93 ps
at SS (``report_worst_slack -max``), the same as the stage. The reciprocal
path had only nine cells left to swap, because most of its logic is
already SLVT from synthesis, so it gained 1.3 ps and the other four rounds
took the next paths above it. Within the swapping session,
``sta::worst_slack_scene`` read -391.6 ps after the second round, where the
paths and a new session read +1.7 ps. sta's stored worst slack is not
brought up to date by ``replace_cell``, so the stage reads its figures from
the worst paths. The trial is no sign-off figure: sign-off, the clock slew
and the hold at FF of the whole database were not read on it.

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

With the scan inputs read with ``scan_enable`` free (commit 3a75594),
``scripts/port_hold.tcl`` on the shift round's database (``5_4_shift_hold.odb``
with ``5_5_eco_start.spef``) reads every chain. These are still no hand-off
figures:

.. code-block:: text

   FF func   register to register        +8.3 ps  active[827]/QN to active[860]/SI
   FF shift  rst_n, input delay 0      -153.7 ps  (SDC input delay +170.7 ps)
   FF shift  apb_rst_n, input delay 0   -26.1 ps  (SDC input delay +39.1 ps)
   FF shift  scan_in[0] to [6] worst   -158.3 ps  scan_in[0], 7 of 7 chains read
   FF shift  scan_in[7], input delay 0  -17.1 ps  scan_in[7] to u_apb_reset.stage2/SI

Not run
-------

The final stage (begun at 3b7b599 and stopped), the SLVT swap on the final
database, the views, ``make signoff``'s sign-off command and own checks,
and ``--release``. Every database up to the trunk repair's stays in the
build folder. The next step is ``make gds views`` at the head on that
folder, which keeps every stage up to the trunk repair, since no stamp of
them changes, and runs the final stage and the SLVT swap.
