Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it and reported the faults below, each with its failing case. A
second pass over the plan and the requirements added S1 to S5, and the work
towards sign-off found C1 to C40 in the flow, the layout, the views and the
RTL. The change of release 3.0 (C30 to C33) was reviewed in the same way by a
reviewer with no part in it, who had the requirements and the changed plan,
and V1 to V8 are that review's findings. The idle check and the budget rule
(C37 to C39) had the same review, and V9 to V13 are its findings. The queue
of falls (C40) had it too, and V14 to V18 are its findings. The parked
bitmap that replaced it (V15 and V16) had it as well, and V19 to V23 are
that review's findings. Every fix is in the specification or the flow. The last column names the testbench run (``+test=NAME``) or
the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sender picked late in a slot is reinserted at ``c+1``, but its wheel
       write lands after ``c+1`` became current and its head was loaded. Nothing
       links to it and its in-wheel bit stays set, so it is never granted again.
     - high
     - A reinsertion into a slot that is already current is pushed onto the
       head register. Head loads and splices take the entry forwarded from
       in-flight wheel writes.
     - ``wheel``
   * - R2
     - One sender is left in slot ``c`` when it ends. The splice of its link
       waits behind a pick, and the pick that pops it reads no link, so the
       list of ``c+1`` is dropped.
     - high
     - A pending or in-flight splice is forwarded to the read of the old
       tail's word.
     - ``wheel``
   * - R3
     - A listed sender goes idle and active again. If the share engine cleared
       its in-wheel bit, it is inserted a second time and the senders behind
       its first entry become unreachable.
     - high
     - Only the scheduler sets and clears in-wheel bits.
     - ``wheel`` (toggled demand of listed senders, wheel walk)
   * - R4
     - A streaming sender is served from the write-back register. An APB
       weight write lands in the bank and the monitor's next write puts the
       old weight back.
     - high
     - The write-back entry is in the bank controller. Every read checks it
       and every write of that word updates it.
     - ``weights``
   * - R5
     - Demand arrives between the passes and the sweep, so ten late senders
       each get ``min(d, C)`` and the epoch grants eleven times its capacity.
       In another case a satisfied sender's demand rises and the residual goes
       negative.
     - high
     - The residual saturates at zero, the sweep clips each allocation to the
       capacity left, and the scheduler charges an epoch grant budget.
     - ``incast``
   * - R6
     - After reset every weight is 0 and the first level divides by zero.
       Extreme weight ratios give intervals past the horizon, and one forced
       grant per pick exceeds a zero capacity.
     - high
     - The sweep writes weight 1, a zero divisor gives zero, a pick may issue
       no grant, and a long wait is carried in the debt 255 slots at a time.
     - ``share`` (first recompute, zero capacity, weights 15 and 1)
   * - R7
     - With lanes fixed to bank pairs at ``LANES = 3`` a pass takes 512
       cycles and the recompute misses its bound.
     - high
     - Lanes rotate over the banks and the sweep runs one sender per cycle at
       every ``LANES``.
     - ``workload`` (``recompute_cycles``), ``tests/lanes`` at 2, 3 and 4
   * - R8
     - A core reset after the core answered an APB read but before the APB
       side saw it ends the access with stale data. A reset before the answer
       serves the old request during the sweep.
     - high
     - The acknowledge is cleared only when no response is outstanding, a
       request up across the reset is answered with an error, and window
       accesses wait for the sweep.
     - ``resets``
   * - R9
     - The debt update needs a divide by the interval, about 1.5 ns at the
       slow corner against 0.88 ns.
     - high
     - The word holds both the interval in slots and the quanta per slot, so
       the update is an add, a split and a mux.
     - placed timing at SS, run record ``runs/r01_first_placement.rst``
   * - R10
     - All 256 listed senders in one grant bank. Picks take every edge and
       interval updates never land.
     - high
     - One pick start in eight goes to a waiting lower client. Picks keep
       806 Gb/s.
     - ``onebank``
   * - R11
     - An ICGx1 driving a 32-bit enable group has a 260 ps clock slew at SS.
     - high
     - Gates are sized to their group, wide groups are split, and gates sit at
       the last buffer level.
     - ``scripts/check_clock_slew.tcl`` on the routed design. In run r08 every
       buffer, port and macro pin is under 39 ps, and 16 flop and gate pins
       still fail (109.3 ps at SS), on leaf nets that routing made much longer
       than the tree script estimated. In run r12 24 pins fail at 55.8 ps (C2)
   * - R12
     - A 32-cycle guard on ``desc_ready`` during a one-bank stream gives 423
       descriptors per microsecond.
     - high
     - Descriptors always win their bank and ``desc_ready`` only drops for the
       cycle after a transfer.
     - ``onebank`` (descriptor rate of a one-bank stream)
   * - S1
     - Demands 10, 40 and 50 with capacity 100. If pass 1 starts at level 0
       and counts as a stop, or if the last pass satisfies everybody and the
       zero open weight sets the level to zero, every sender gets 0 or 33.
     - high
     - Pass 1 only sums weights and is exempt from the stop rule. Zero open
       weight sets the level to its maximum, so each sender gets its demand.
     - ``share``, ``vectors`` (case 0)
   * - S2
     - With ``S`` = 16 and one reserved window per 16 cycles, a splice every
       slot takes the only window of its bank and interval updates never
       land.
     - high
     - ``S`` is 32 or 64, which gives two windows per slot: the first goes to
       a pending splice, the second in turn to insertions, updates and APB.
     - ``onebank``
   * - S3
     - A sender with 100 bytes left reports 100 bytes of demand, which shifts
       to zero quanta, so it is never granted.
     - high
     - Demand is rounded up to whole quanta and the remainder of received
       bytes is kept.
     - ``share``, ``vectors`` (case 5)
   * - S4
     - ``desc_ready`` and ``grant_valid`` that never drop let a transfer
       happen on every edge, twice the rate the units handle, so descriptors
       are lost and grants duplicated.
     - high
     - Both drop for one cycle after every transfer.
     - ``ports``, ``workload``
   * - S5
     - A sender idle during a recompute gets a zero allocation from the
       sweep, and when it turns active it waits a whole lap with no grant.
     - medium
     - The sweep leaves the interval of a sender with zero demand unchanged,
       and insertion gives a sender with no allocation the default interval.
     - ``ports`` (a sender left with no allocation returns at the default interval)
   * - C1
     - The flow repaired on the placement estimate, which read setup met and
       3 slew misses, while the routed extraction of the same cells read
       -126.5 ps and 2,435 misses (run r08). Nets between the channels detour
       round the macro columns, where M6 is the only crossing layer.
     - high
     - The global-route stage repairs slew, setup and hold on the global
       routes, with the clock nets on Steiner-tree parasitics.
     - runs r10 and r12 (extracted WNS within 13 ps and 7 ps of the figure
       before detailed routing)
   * - C2
     - The leaf nets of small clock gates were routed with the signals and
       took three to six times their span, up to 109.3 ps of clock slew at
       SS, and the hold skew at SS with them.
     - high
     - Leaf nets are routed alone on M2 to M5 after the trunks, keep those
       guides, and are detail-routed before the signals.
     - ``scripts/check_clock_slew.tcl`` in run r12: 55.8 ps at SS against
       109.3 ps in r08, on leaves whose flops lie on both sides of a macro
       column (C9)
   * - C3
     - The grant-path registers in the west band and between the clusters
       looked like a placement against the data flow.
     - medium
     - They are the in-wheel bitmap and the find-first groups, which sit
       between the arrival side that writes the active bits and the
       scheduler. The specification's floorplan section now says where each
       unit lies and why, and names the column barrier.
     - layout picture and register count of run r08
   * - C4
     - The timing models held one clock-to-output for each output, the
       latest, and split setup and hold with the longest insertion, so hold at
       the top against the block was optimistic by up to 148 ps at SS.
     - high
     - Each corner has a late and an early model set to the block's own
       derated figures, and ``make check-model`` compares every arc.
     - ``scripts/check_model.tcl`` in run r12 (every arc within 0.001 ps)
   * - C5
     - ``report_clock_skew`` adds a pair's reconvergence credit to the hold
       skew, where the hold check subtracts it: 130.2 ps at SS in run r08 for
       a pair whose hold path shows 27.1 ps.
     - medium
     - The skew check no longer reads ``report_clock_skew`` for its figure.
       It takes the worst setup and hold path to every endpoint and measures
       capture less launch latency with the CRPR as the path's check
       credits it.
     - ``scripts/check_targets.tcl``, which since run r13f measures skew
       over the launch and capture pairs of the timing paths with their CRPR
       (74.6 ps worst on r12's database)
   * - C6
     - In run r12 setup at SS missed by 3.8 ps on 9 endpoints, from the lane
       demand sums through the adder tree of the totals, the compare with
       ``C`` and the headroom subtraction into ``recip_tag``. Repair on the
       global routes, two ECO rounds and SLVT cells did not close it.
     - high
     - None in the RTL. A register stage for the lane totals split the path
       (+45.3 and +210.4 ps placed, run r13a), but the placement of that
       netlist led the global-route repair to diverge (-86.2 ps after three
       rounds, run r14). With the rows of C11 the frozen RTL's path has
       +38.6 ps at SS after routing (run r16, a lane's ``demand_sum`` to
       ``recip_tag``), so the stage was taken out again.
     - runs r13a, r14 and r16
   * - C7
     - ``apb_rst_n`` missed shift hold by 15.4 ps at SS in run r12. The
       function constraints treat it as a crossing without a hold check, and
       the flow repaired hold on them alone.
     - high
     - A stage on the shift constraints repairs hold after the global-route
       repair, and a shift round runs between the ECO's function rounds.
     - run r13d, and sign-off hold in shift mode in the release run
   * - C8
     - The last data slew miss of run r12 (70.21 ps at ``wire48994/A``) read
       25.9 ps on its Steiner tree and 70.2 ps extracted, so repair_design
       passed over it in every ECO round, whatever the margin.
     - medium
     - The ECO sizes up the drivers of nets still over the limit less the
       margin on the extracted parasitics.
     - run r13e, and sign-off slew in the release run
   * - C9
     - Two-flop clock gate clones with one flop on each side of a macro
       column were routed up to 58 um round the column on M2 to M5, 55.8 ps of
       clock slew at SS in run r12.
     - high
     - The tree script cuts a leaf group at a column before any cut by load,
       and a leaf carries at most 22 fF.
     - runs r13c and r13h, and ``scripts/check_clock_slew.tcl`` in the
       release run
   * - C10
     - 87 of 199 trunk nets had M2 to M4 straps between neighbouring clock
       gate pins in run r12. The router leaves its guides where a strap is
       cheaper than two via stacks, so guides and router settings could not
       prevent them.
     - medium
     - The trunk stage routes the trunks in detail behind a blockage of M2 to
       M5 with a window at each trunk pin.
     - run r13g, and ``scripts/check_clock_trunks.py`` in the release run
   * - C11
     - The wheel was centred in the grant channel, and the snap to the macro
       grid left 16.11 um on its pin side, where tapcell dropped every row. Its
       210 pins and grant bank 1's lower pins faced no rows.
     - high
     - Each gap beside the wheel keeps ``gap_min`` and a halo, the wheel is
       placed from its pin side, and the floorplan check fails a macro whose
       pin edge faces no rows.
     - run r13b, and ``scripts/check_floorplan.py`` in CI
   * - C12
     - Static IR drop at SS read 2.02% on ``VDD`` and 2.01% on ``VSS`` at
       the wheel in run r16. Sign-off counts the wheel at 6.99 mW (its
       Liberty power plus the stated 2 mW) and draws it from the middle of
       its M4 bars. Of the 12.7 mV, 5.0 mV fell on M8, carrying the current
       4.5 um from the M9 pins on either side of the wheel, 10.8 um apart,
       to the stacks over it.
     - high
     - M9 at a 5.4 um pitch, which puts a pin strap of each rail over the
       wheel's centre line. On r16's routed database the drop read 1.52% and
       1.51%, under the 1.8% design target of the block.
     - trial r17a, and sign-off's ``ir`` in the release run
   * - C13
     - In run r16, 6 of the 9 failing trunk nets were rerouted off M6 and M7
       by the routing stage while it mended the M5 spacing of their via
       stacks beside the supply stripes, and the trunk stage's windows over
       whole pins let 3 more run 1.0 to 1.2 um straps along a long buffer
       output or between pins in neighbouring rows.
     - medium
     - Cells with trunk pins are kept 0.15 um clear of the M5 stripes, the
       windows sit on the pins' access points, and a trunk that steps
       through another trunk's window is routed again alone. Holding the
       trunks as special nets through the signal route kept them, but hid
       347 spacing violations from the router (run r18), so it is not used.
       The trunk repair stage reroutes each failing trunk behind a fence.
       The two trunks it leaves in runs r22 and r25 pass through holes of
       the fence that open the next track. Plugs on those tracks
       (``TRUNK_PLUGS``) clear them in trial r29, and release 1.5 carries
       them: all 189 trunk nets on M6 and M7 in its release run.
     - trials r17b, r17f, r17h and r29, run r18, and
       ``scripts/check_clock_trunks.py`` in release run r30
   * - C14
     - The block carried no spare cells, so any late fix, even one gate,
       needed new base layers and a full rebuild, and the top's masks with
       it.
     - medium
     - 92 spare groups in the base (one scan flop on ``clk`` and eleven
       gates each, inputs tied, fixed), on a grid that is twice as dense
       east of the grant cluster's west edge, where the register block,
       the rate controller's epoch logic and the grant path sit. Sign-off
       passes with them and needs no allow entry.
     - trial r21c, run r22, and the metal-only change of release 1.4
       (run r23)
   * - C15
     - The version in ``ID`` is a constant of the RTL, so a metal-only
       revision could not change it, and software could not tell one metal
       revision from another.
     - medium
     - Release 2.0 takes the low four bits of the version from kit tie
       cells in ``cp_revision``, each placed beside a tie cell of the other
       kind, so that a metal-only change moves its net to flip the bit.
       Releases 1.4 and 1.6 changed the version in the read data with spare
       gates instead (two bits).
     - ``regs +skipseen`` (``ID`` 0x4350_0020), runs r28 and r31 for the
       metal-only releases
   * - C16
     - Flat timing at the top reads hold inside a block 4 to 6 ps worse than
       the block alone. Run r20 closed internal hold at +5.4 ps at FF, which
       leaves the top nothing.
     - medium
     - The flow repairs hold with a margin of 9 ps. The port paths keep
       their own budget, given in the integration notes.
     - run r22
   * - C17
     - Four tie cells in the RTL changed ABC's mapping across the whole
       netlist (276 fewer cells). Global placement then put 577 grant-bank
       flops into the south band, the global route read -305 ps and
       -115.6 ns of TNS at SS against r20's -90 ps and -2.0 ns, and it
       stopped on congestion after repair.
     - high
     - Global placement starts from a seed of release 1.5's flops by
       register name and holds them until its overflow target of 0.2. On
       release 1.3's netlist, the tie-cell netlist and release 2.0's, 438,
       439 and 439 flops lie outside their units' regions (r27: 439) and
       the global route has no overflow (trial r33). Setup after the global
       route's repair still misses on the first two (-22.4 and -41.0 ps)
       on share engine paths that ABC maps differently in each netlist, and
       meets on release 2.0's (+5.5 ps, hold +5.0 ps at FF, with hold
       repaired in the stage's last round as well). Freeing the seeded
       flops for the placer's final spreading meets setup on release 1.3's
       netlist (+20.2 ps) and misses by 19.3 ps on the tie-cell one, but
       470 and 478 flops then drift out of their regions. Hard regions
       overflowed the global route (trial r32), and mapping each module on
       its own grows the cells by 9.3%, past the starting utilization
       target (trial r33). Release 2.0 closes on the seed from an empty
       build (release run r35: setup +18.8 ps at SS, hold +8.8 ps at FF,
       SIGNOFF PASS with ``--release``). The misses on the other two
       netlists stay open. On release 2.1's netlist the seed kept the
       units in place and the global route without overflow, but did not
       hold setup by itself: the flat mapping and registers named after
       one of the ports they drive left paths short (C27, C28), and after
       those fixes trial r39 still read -8.6 ps after the global route's
       repair and -1.8 ps after the ECO rounds, on the arrival window's
       word. With that register moved as well, the global route read
       +19.1 ps at SS with TNS 0 and hold +5.0 ps at FF after its repair
       (trial r40), so the seed held on this netlist. Release 2.1 closes
       on it from an empty build (release run r42: setup +6.6 ps at SS,
       hold +8.5 ps at FF, SIGNOFF PASS with ``--release``).
     - trials r21b, r21c, r32, r33 and r36 to r40, release runs r35 and r42
   * - C18
     - Release 1.4 changes ``STATUS`` and ``ID`` after release 1.3's base
       layers are final, and a new base would cost the top its masks.
     - medium
     - Releases 1.4 and 1.6 make the change metal-only on the spares of
       releases 1.3 and 1.5, held by sign-off's ``frozen`` and proved by
       ``equiv``. Release 2.0, a new base, carries it in its RTL with the
       metal revision in tie cells, and its spares stay free for the next
       metal-only change. The top takes release 2.0's masks and models
       with the outline, pins and pin order of release 1.5.
     - ``regs +skipseen``, runs r28 and r31, release run r35
   * - C19
     - The last ECO round repairs slew on Steiner estimates of the nets it
       changes, and its own route left two data pins over 70 ps in run r22
       (``wire39921/A`` 72.7 ps and ``_52973_/Y`` 71.8 ps, an AO21x2 with
       7.9 fF of routed wire), as in run r18. Nothing after it read the
       extracted wires.
     - high
     - A slew round after the last ECO round sizes up, or buffers with a
       BUFx4, every data net over 63 ps on the extracted wires and routes
       only those nets again.
     - runs r24 and r25 (0 pins over, 62.2 ps worst at SS)
   * - C20
     - The first release 1.4 change decoded address 0x000 again from twelve
       address bits with x1 spares and put an XOR2 at the D inputs of
       ``resp_rdata[1:0]``, a true single-cycle path that the base closes
       with tens of picoseconds. Setup missed by 47.0 ps at SS (run r23).
     - high
     - The change enters the value side of the read mux, which has over
       350 ps of slack, and takes the mux's own selects of 0x000 and 0x040.
       The read enable side is left as it is.
     - run r26 (+51.2 ps worst new path at SS)
   * - C21
     - The same change read register outputs over up to 17 um with x1
       spares, and those outputs also drive scan inputs, so 117 pins missed
       the slew limit at SS and 24 at TT (run r23).
     - medium
     - The gates are taken from the five groups round the register block
       and the read mux, and a spare BUFx4 drives each of the two long
       wires that remain.
     - run r26 (no slew miss, 67.4 ps worst on a rerouted net)
   * - C22
     - Run r22's record mixed two commits, and file dates were set by hand
       to keep make from running the final stage again.
     - medium
     - A release run is made from an empty build folder in a clean clone at
       one commit. A flow input that changes during the run means a new run
       under a new name, and no file date is set by hand.
     - release runs r27 and r30 (clean clones at 4c9d095 and 9875295,
       empty build folders, SIGNOFF PASS and ``--release`` PASS), and the
       ECO release runs r28 and r31 on their builds, after run r24 had
       stopped in the trunk repair
   * - C23
     - After DRT-1231 the ECO stage routed again in the same session. The
       router kept its first state and reported 713 markers that a check in
       a new session did not find (run r20). The same loop was copied into
       the metal-only change.
     - medium
     - One procedure, shared by the ECO rounds, the slew round and the
       metal-only change, removes the wires of the nets named by DRT-1231
       and routes again in a new session on the database written at the
       failed attempt.
     - the retry path run with a router stub that raises DRT-1231 twice;
       runs r24, r25 and r26 met no DRT-1231
   * - C24
     - Release 1.4's sign-off failed ``rebuilt`` because its spare map was
       committed after the release run's clone had been made (run r23).
     - low
     - Every view that the change writes is made and committed before the
       release run's clone, the spare map from ``flow/metal_eco.py
       --no-route`` on the base, which gives the same map as the routed
       change.
     - run r26, whose spare map matched. Its models did not (C25)
   * - C25
     - Release 1.4 reads ``command_addr[11]``, whose flop is the last of
       scan chain 4, so the added load makes the ``scan_out[4]``
       clock-to-output arc 32.5 ps longer at SS, and ``rebuilt`` failed
       against release 1.3's models (run r26).
     - low
     - Release 1.4 has its own six models, and its sign-off compares with
       them. The integration notes tell the top to take them.
     - run r26
   * - C26
     - Release 2.0 clocks all ten SRAM clock pins on every cycle, and the
       views charge 1.345 pJ at each edge, so the pins draw 24.2 mW of its
       58.7 mW while the workload enables the macros on 18.8 to 40.7% of
       cycles (power record of r35). A gate beside each pin also has to
       drive the pin's 25 fF, which leaves the LVT ICGx8DC about 1 fF of
       wire under the 45 ps clock slew limit at SS, and its latch needs the
       enable before the rising edge at the gate, ahead of the macro pin.
     - medium
     - Each wrapper clocks its macro through ``cp_clock_gate`` on the
       macro's own enable, the wheel's read and write ports on their own.
       The tree script places each gate, an SLVT ICGx8DC, beside its pin at
       the leaf level. The enables had at least 97.9 ps of slack at the
       macro pins in r35, the gates' test pins are on ``scan_enable``, and
       the bench runs unchanged with the same figures.
     - the bench; release run r42: 42.04 mW at SS, 7.46 mW of it the ten
       clock pins, 31.8 ps of slew at the SRAM clock pins, SIGNOFF PASS
       with ``--release``
   * - C27
     - ABC maps the flat netlist in one run, and its area recovery lets
       every path grow to the longest one. The SRAM clock gates changed the
       order of the same 52,760 gates, ABC's longest path came out at
       807 ps against 759 ps in release 2.0, and 211 endpoints missed setup
       after the global route's repair (-66.0 ps at SS, trial r36). The
       flow's delay target does not reach ABC, since the platform's script
       has no place for it.
     - high
     - The share engine forms the level's residual in one subtraction from
       the lane sums, without the compare in series, which cuts ABC's
       longest path to 706 ps. ``tests/residual`` proves the engine's RTL
       equal to release 2.0's form for every reachable lane sum.
     - trial r37 (-21.2 ps, 49 endpoints), ``tests/residual``, release run
       r42 (+6.6 ps at sign-off)
   * - C28
     - The share engine's update and spill registers take the names of the
       grant-bank ports that they drive, so the seed held them in the grant
       cluster, 170 to 200 um from the multiplier. With r37's mapping the
       multiplier's last add and the saturation no longer fit with that
       wire, and 49 paths missed by up to 21.2 ps, while the paths out of
       the same registers had at least 0.7 ns of slack. Left free, the
       placer pulled them further east (trial r38, -61.2 ps at global
       placement).
     - high
     - Global placement moves each bank's group of update registers, and
       the spill register, as a whole onto the centroid of the share
       engine's own flops in the south band, and the arrival window's word
       onto the four arrival controllers' entries.
     - trials r39 and r40, release run r42
   * - C29
     - The tree script left the eight single-port SRAM clock nets with the
       wrappers' names, which hold escaped brackets. The trunk stage's net
       list did not find them (STA-0361, a warning only), so they got no
       guides and were never routed, and sign-off failed ``routing``,
       ``lvs`` and ``parasitics`` on eight opens (trial r39). The own clock
       slew check read those nets with no wire and passed.
     - high
     - Every SRAM gate's net gets a plain name, as all other nets of the
       tree have. The clock slew check now fails on a clock net of a
       routed database that has no wire (seen to fail on r39's database).
       The trunk check still only counts leaf nets without wires.
     - trial r41 (903 leaf nets routed at the trunk stage, no STA-0361),
       release run r42 (0 opens, all ten SRAM clock nets routed), clock
       slew check on r39's, r35's and r42's databases
   * - C30
     - Eight senders at interval 4 slots get ``CAP_BASE`` = 0 for one
       recompute, so their next picks find no allocation and reinsert them
       255 slots on. The recompute that gives them an allocation again cannot
       move them, and they wait up to 8,079 cycles (252 slots) with the port
       idle. Any recompute that leaves an active sender at 0 does the same.
     - high
     - A pick with no allocation parks the sender. The update or target-3
       write that gives it an allocation releases it, and it is inserted at
       ``c+2``.
     - ``ports`` with ``+park``, ``pick_park``
   * - C31
     - 74 backlogged senders of weight 1 at a capacity of 26 quanta an epoch.
       The level is 22/64, the sweep floors every allocation to 0 quanta, and
       nothing is granted in any later epoch.
     - high
     - The level is 12.14 and the sweep keeps 14 fraction bits of each
       allocation, with the reciprocal's argument normalized to 12 bits.
     - ``incast`` with ``+floor``, ``vectors`` (cases 13 and 14)
   * - C32
     - A sender at an interval of 409.6 slots carries a wait of 154 slots in
       its debt. Moved to burst mode at 1.25 quanta a slot, its next pick adds
       the whole debt and issues 16 grants in one slot.
     - high
     - Burst picks add only the fraction of the debt.
     - ``weights`` with ``+carry``, ``pick_grants``
   * - C33
     - Senders 0 to 255 go idle and come back every 20 slots, one activation
       every four cycles. Sender 776 is never inserted, because the find-first
       always answers the lowest candidate, and insertions run at one per 6 to
       7 cycles.
     - high
     - Round-robin batches of 16 senders, inserted without a find-first round
       trip each. The interface states the bound from the descriptor's edge.
     - ``rates`` with ``+insertion``
   * - C34
     - The spare cells and the repair buffers were made after the supply
       stage, and the placed database that CI checks had 34,716 open supply
       pins. No CI step looked at them.
     - medium
     - Every cell is joined to its supplies where it is made, and
       ``check_floorplan.py`` fails on an open supply pin or one on the other
       net.
     - ``check_floorplan.py`` on the placed databases of the flow before and
       after the change, and on copies with one pin opened or moved
   * - C35
     - The integration notes gave the top margins and port hold slacks of run
       r22. Release 2.1's models need 137.9 ps at SS where the notes said
       128.5 ps, so a top that followed them could miss hold by 9.4 ps.
     - medium
     - ``scripts/liberty_margins.py`` and ``scripts/port_hold.tcl``
       (``make handoff-figures``) read the figures from each release's models
       and database, and the notes give the current release's.
     - ``make handoff-figures`` on release 3.0's views and database, and on
       the models of releases 1.3 and 2.1
   * - V1
     - With shares below one quantum an epoch an interval reaches thousands of
       slots. A sender takes a due grant at 2,620 slots, and the next epoch's
       update gives it 64 slots, but its debt still holds 2,365 slots, so it
       is next granted ten epochs later.
     - high
     - An update or target-3 write cuts the debt to at most the new interval.
     - ``weights`` with ``+debt_cut``
   * - V2
     - A batch of one sender empties at its insertion start, and a find-first
       answer formed with the old pointer names the same group while its
       in-wheel bit is not yet set, so it is inserted twice.
     - high
     - The batch leaves out the senders in flight, and only an answer formed
       with the current pointer is loaded.
     - scheduler assertions (no batch sender with its in-wheel bit set),
       ``rates`` with ``+insertion``
   * - V3
     - After a zero-capacity epoch every sender is parked, and the next sweep
       releases two in one cycle from two banks. One release can be lost,
       leaving a sender parked without a mark and never granted.
     - medium
     - One pending release per bank, which holds further updates, taken in
       turn whatever ``SCHED_EN`` is.
     - bank assertions, ``incast`` (1,224 parks and releases)
   * - V4
     - A parked sender goes idle and comes back. It is not inserted at
       ``DEFAULT_INTERVAL`` as a new sender is, but waits for the next
       recompute.
     - medium
     - Replaced by C37: an idle check takes the sender off the wheel.
     - ``ports`` (sender 779), ``ports`` with ``+idle_return``
   * - V5
     - Picks fill grant bank 0, and a batch's bank-0 senders each wait for a
       window of that bank, holding the rest of the batch behind them, so a
       new sender is granted 4 to 6 slots after its descriptor.
     - medium
     - None in the RTL. The interface states the bound with the insertions
       ahead and the bank's windows.
     - not covered by a test
   * - V6
     - The unit sections of the specification still gave the 12.6 level, the
       whole-quanta sweep, the old burst sum and the single-candidate
       find-first.
     - medium
     - The unit sections follow the RTL of release 3.0.
     - reading
   * - V7
     - The interface said every active sender is on the wheel, ``IN_WHEEL``
       left out parked senders, and park against update had no row.
     - low
     - Rates and bounds, ``IN_WHEEL`` and Requests that meet cover parked
       senders.
     - reading
   * - V8
     - A wheel word written through target 4 with head 0x3FF and listed 0
       gives the next inserted sender ``link`` 0x3FF with ``link_valid`` 0,
       the parked mark, so an update could release a listed sender.
     - low
     - Every grant word write with ``link_valid`` 0 carries ``link`` 0.
     - ``pick_park``, ``ports`` with ``+unique_mark``
   * - C36
     - Release run r43 of release 3.0 missed setup on the incast count: the
       descriptor's column select, which also drives every row of the active
       bitmap, the read of the old bit and the 11-bit add were one cycle,
       which read -34.8 ps after the global route's repair and -48.7 ps on
       the detailed route.
     - high
     - The rise or fall of the bit is registered, and the count moves one
       edge later.
     - trial r44 (+9.1 ps after the global route's repair); the release
       run of commit bfe5e94 is not made yet
   * - C37
     - Four senders are parked by ``CAP_BASE`` = 0, go idle across a
       recompute and send again 300 slots later. They are first granted
       55,351 cycles later, after the next epoch's recompute. With
       ``SHARE_EN`` = 0 a parked sender that goes idle is never granted
       again, and ``IN_WHEEL`` still counts it.
     - high
     - Replaced by V15: the fall of a parked sender takes it off the wheel,
       and it comes back as a newly active sender.
     - ``ports`` with ``+idle_return``, ``rates`` with ``+idle_default``
   * - C38
     - 80 senders of weight 1 share 16 quanta an epoch, 0.2 each, at an
       interval of 1,280 slots. While the budget is spent their carried
       waits stop counting down, so they come due late and together: 384 of
       512 grants in 32 epochs, six epochs without a grant.
     - high
     - The empty-budget case applies only to a pick that would grant. A
       pick that is not due counts its wait down whatever the budget.
     - ``incast`` with ``+budget_wait``, ``pick_debt``
   * - C39
     - With the scheduler stopped, a whole-word write puts the parked mark on
       a sender that is off the wheel, and a target-3 write releases it. The
       release clears a clear in-wheel bit, an assertion stops the
       simulation, and ``IN_WHEEL`` reads 2,047.
     - medium
     - ``IN_WHEEL`` counts listed senders only, so releases and checks never
       move it, and a clear of a clear bit changes nothing.
     - ``regs`` with ``+offwheel_release``
   * - V9
     - The unit notes still put the empty-budget case before the modes for
       every pick, against the new rule.
     - medium
     - The notes follow the new order.
     - reading
   * - V10
     - A parked sender falls and comes back while the check waits behind a
       long run of insertions, or while ``SCHED_EN`` is 0, so the check finds
       it active and leaves it parked.
     - medium
     - Replaced by C40: every fall is queued and checked, and a pick cancels
       the queued falls of its sender.
     - ``rates`` with ``+idle_default`` (20-slot return)
   * - V11
     - Fall checks every other cycle fill stage 1 beside picks, so a pending
       release waits, its bank holds the sweep's updates, and the recompute
       runs about 3,300 cycles.
     - low
     - Replaced by V15: falls use no stage of the pipeline.
     - reading
   * - V12
     - The interface did not say what an update does after a check, or what
       a dropped word reads.
     - low
     - Requests that meet and Rates and bounds state both.
     - reading
   * - V13
     - The list of picks that can race left out picks that are not due with
       a debt from 1.0 up to 2.0.
     - low
     - The list names them. The race check itself is general.
     - reading
   * - C40
     - Four parked senders go idle back to back at ``S`` = 32, their falls
       reaching the scheduler in cycles 24 to 30 of a slot. No check starts
       in the last three cycles, so the fall of the fourth replaces the
       request of the third, which comes back 20 slots later and is never
       granted. Of 32 senders idle for 4 slots, 3 to 6 stay parked, and with
       the share engine on 2 to 4 of 32 wait about 65,000 cycles for the next
       recompute. Falls while ``SCHED_EN`` is 0 or behind a run of
       insertions are lost in the same way.
     - high
     - Replaced by V15: every fall of a parked sender takes it off the wheel
       in the cycle after it reaches the scheduler, whatever ``SCHED_EN`` is.
     - ``rates`` with ``+idle_burst``, scheduler assertions (a park sets only
       a listed sender's bit, no pick or insertion of a parked sender)
   * - V14
     - Splices, updates and APB accesses still start while falls are queued,
       and each can hold a waiting check's word for six cycles, so a worked
       sequence of five falls fills the queue.
     - medium
     - Replaced by V15: there is no queue of falls.
     - reading
   * - V15
     - With every listed sender in one grant bank, each fall costs one or two
       pick starts, and 806 Gb/s falls below 800 Gb/s above about 1.5
       million falls per second.
     - low
     - The scheduler keeps a parked bitmap. A fall clears the in-wheel bit of
       a parked sender at once and does nothing for any other sender, so no
       fall takes a bank access or holds a pick.
     - ``fall_churn`` (one bank: at least 806 Gb/s with a fall every four
       cycles; four banks: at least 800 Gb/s)
   * - V16
     - Falls one every two cycles, with picks in the other cycles, leave no
       cycle for an insertion, so a run of 1,007 falls holds a newly active
       sender for about 2,000 cycles against a bound of 112.
     - medium
     - As V15. Falls hold no insertion.
     - ``fall_churn`` (first grant within 112 cycles behind about 200 falls,
       8 tries)
   * - V17
     - A check that reads the mark of an earlier drop clears the in-wheel bit
       in the cycle in which an insertion of the same sender, started right
       after the check, sets it, so the sender is listed with a clear bit.
     - medium
     - Replaced by V15: a fall clears only a parked sender's bits, and no
       insertion of a parked sender can be in flight.
     - scheduler assertions (no set and clear of one sender in one cycle, no
       insertion of a parked sender)
   * - V18
     - The rule by which a lone fall waits for a pending release was not in
       the plan.
     - low
     - Replaced by V15: falls wait for nothing.
     - reading
   * - V19
     - With the fall clearing both bits and a release clearing the in-wheel
       bit, a parked sender falls, comes back and is inserted, while the
       release that its update raised waits behind three other banks. The
       release then clears the in-wheel bit of a listed sender, which is
       inserted a second time and granted at twice its rate.
     - high
     - The in-wheel bit marks listed senders only. A park clears it and
       sets the parked bit, and a fall or a release clears only the parked
       bit, so neither can unlist a listed sender.
     - scheduler assertions (no sender with both bits, no pick or insertion
       of a parked sender), ``rates`` with ``+idle_burst``
   * - V20
     - A listed sender with no allocation falls and sends again two cycles
       later, and a pick samples it active and parks it. A fall that acted
       one cycle later than the plan says would take the active sender off
       the wheel, and it would be inserted with ``DEFAULT_INTERVAL``.
     - medium
     - The plan states the cycle of the monitor's write, of the fall's clear
       and of the park, and the case. An assertion stops the simulation if a
       fall and a park of one sender meet.
     - scheduler assertion; the pick at each cycle after the write is not a
       directed test
   * - V21
     - With the scheduler stopped, a whole-word write puts the mark on a
       listed sender, and an update releases it, so it is inserted again
       and two lists are joined.
     - low
     - As V19. The release clears only the parked bit, and the interface
       states what such a write does.
     - reading
   * - V22
     - A whole-word write that clears the mark of a parked sender and gives
       it an allocation leaves it parked, and no update can release it.
     - low
     - No change. The sender is released by its next fall, and the
       interface states it.
     - reading
   * - V23
     - Outside the change: the 806 Gb/s of the Grant rate section does not
       count the pick start lost after a push at the slot boundary. With
       every listed sender in one bank at an interval of one slot and every
       window used, the plan's rules give 777.6 Gb/s at ``S`` = 32.
     - medium
     - No change in this release. The one-bank runs measure above the
       figure, but the case of the row is not a directed test.
     - ``fall_churn`` (one bank, 128 senders); the row's case itself is not
       run
