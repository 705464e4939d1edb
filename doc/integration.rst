Credit pacer integration notes
==============================

The NIC top places two copies of ``credit_pacer``, one per port, as hardened
blocks. These notes cover what the top receives and what it must do with it.
The ports and registers are specified in the interface notes, and the
floorplan and clocking in the specification.

Views
-----

``make views`` writes every view into ``build/flow/views/`` from the final
database of the block. The abstract, the pin order and the six timing models
are also committed under ``views/``, and sign-off's rebuilt check holds every
new build to them (Liberty figures within 1%). Each says in a comment that
``make views`` wrote it.

Release 2.0 is a new base. Its RTL changes (``STATUS.SKIP_SEEN``, ``ID``
0x4350_0020 with the metal revision in tie cells) and so does every layer,
so the top takes new masks, new timing models and a new spare map.

Release 2.1 replaces release 2.0 for the same base tape-out. It gates each
SRAM clock on its enable and changes no function, port or register, so
``ID`` stays 0x4350_0020, but every layer changes again. The top takes
2.1's masks, timing models and spare map. These are the committed views
from commit 9bcfc7a on, written by release 2.1's release run r42. The
outline, the pins, the pin order and the abstract are those of releases
2.0 and 1.5, file for file. The views of the earlier releases are listed
under Release history.

Release 3.0 is a new base (``ID`` 0x4350_0030) with a changed scheduler
and share engine (interface notes, Rates and bounds). It has no signed-off
layout yet. Its release runs r43, r46 and r47, on older RTL, stopped before
the views, and release run r49 on the RTL at the head has not reached them, so
the committed views are still release 2.1's, and release 3.0 has none for
the top to take (Release history).

Release 2.1's models differ from release 2.0's in 819 to 854 values each
(841 in the late SS model, for example an ``apb_clk`` arc of 83.99 against
82.71 ps, run r42). In ``make check-top`` of run r42 the boundary of both
copies reads hold at FF of +64.7 ps on ``clk`` inputs and +21.3 ps on
``apb_clk`` inputs.

Release 2.0's models differed from release 1.5's in 885 to 932 values
each (run r35), and its boundary read hold at FF of +58.6 ps on ``clk``
inputs and +20.4 ps on ``apb_clk`` inputs in ``make check-top``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - committed
   * - ``credit_pacer.gds``
     - layout, a copy of ``build/flow/final.gds``
     - no
   * - ``credit_pacer.lef``
     - abstract, with M1 to M9 closed over the whole block
     - yes
   * - ``credit_pacer_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - late timing models, one per corner
     - yes (``views/release_1.6/`` for release 1.6)
   * - ``credit_pacer_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - early timing models, one per corner
     - yes (``views/release_1.6/`` for release 1.6)
   * - ``credit_pacer.pins``
     - pin order: edge, offset from the die's lower-left corner, layer, port
     - yes
   * - ``credit_pacer.spares``
     - spare map: each spare cell, its place and the net on its output
     - yes (``views/release_1.6/`` for release 1.6)
   * - ``credit_pacer.v``
     - final netlist, without fill, decap and tap cells
     - no
   * - ``credit_pacer.spef``
     - extracted parasitics of the final layout
     - no
   * - ``credit_pacer.sdc``
     - functional constraints as the tool resolves them at SS
     - no

Release history
---------------

Every release is built by ``make signoff`` or, for a metal-only change,
``make eco-signoff``. Releases 1.3 and 1.4 are
built without the trunk repair's track plugs, so at a later commit their
recipes need ``TRUNK_PLUGS=0`` on the command line.

.. list-table::
   :header-rows: 1

   * - release
     - what it is
     - built by
     - views
     - runs
   * - 1.2
     - the block without spares
     - ``make signoff`` at fe9d8bd
     - those that ``--release`` read at 760655f (run record r20)
     - r20
   * - 1.3
     - release 1.2's RTL with 92 spare groups, hold margin for the top, a
       slew round on routed wires and the trunk repair
     - ``make signoff`` at 4c9d095 (RTL of 5733819), and at later commits
       up to ee75883 by ``make signoff TRUNK_PLUGS=0``
     - models of 4c9d095
     - r27 (release run), r24 (stopped) and r25 before it
   * - 1.4
     - a metal-only change of 1.3: ``STATUS.SKIP_SEEN``, ``ID`` 0x4350_0002
     - ``make eco-signoff``, which builds 1.3 first, at 4c9d095, and at
       later commits up to 0895fcf by ``make eco-signoff TRUNK_PLUGS=0``
     - models in ``views/release_1.4/`` at 4c9d095
     - r28 (release run, on r27's build), r26 before it
   * - 1.5
     - the base: release 1.3 with the trunk repair's track plugs
     - ``make signoff`` at 9875295 (RTL of 5733819), and at ee75883, the
       last commit of the 1.x base, from the same flow inputs
     - models committed at 0895fcf
     - r30 (release run), trial r29 before it
   * - 1.6
     - release 1.4's metal-only change on 1.5
     - ``make eco-signoff`` at 0895fcf on 1.5's build, and at ee75883,
       where it builds 1.5 and then 1.6
     - models and spare map in ``views/release_1.6/``, committed at dd7363f
     - r31 (release run, on r30's build)
   * - 2.0
     - a new base: release 1.6's change and the metal revision tie cells in
       the RTL (``ID`` 0x4350_0020), global placement seeded from release
       1.5's flops
     - ``make signoff`` at a52d2e6
     - models and spare map committed at 8214555
     - r35 (release run), trials r33 (to the global route) and r34 (to
       sign-off) before it
   * - 2.1
     - release 2.0 with each SRAM clock gated on its enable, the share
       engine's residual in one subtraction and three seed moves, for the
       same base tape-out (``ID`` 0x4350_0020)
     - ``make signoff`` at dceeb0c
     - models and spare map committed at 9bcfc7a
     - r42 (release run), trials r36 to r41 before it, r39 to sign-off
   * - 3.0
     - a new base: parked senders released by their update, allocations
       with 14 fraction bits, burst picks without a carried wait, the debt
       cut of updates, round-robin insertion and a parked bitmap that takes
       a parked sender off the wheel at its fall (``ID`` 0x4350_0030); not
       signed off
     - ``make signoff`` at 1c886ab (release run r49, not finished); on
       older RTL, at b66479c it stopped in its slew round at +17.4 ps, at
       245e135 continued at 3b7b599 it stopped in the final stage at -4.1
       ps, and at 3c3747c it missed setup on the incast count
     - none
     - r49 (release run, running), r47, r46 and r43 (release runs of older
       RTL, stopped), trials r44, r45 and r48

Release run figures
~~~~~~~~~~~~~~~~~~~

The figures below are from sign-off on the extracted layout, at SS 0.63 V
100 C with the long-life derates and 5% OCV, at TT, and at FF for hold. IR
drop and power are estimates on the typical-only SRAM views. Releases 1.3
and 1.4 (runs r27 and r28) read as release 1.5 except for two trunks off M6
and M7, and their figures are in their run records.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, run r30
     - 1.6, run r31
     - 2.0, run r35
     - 2.1, run r42
   * - setup, func, SS / TT / FF
     - +9.6 / +297.3 / +364.5 ps
     - +9.6 / +297.3 / +364.5 ps
     - +18.8 / +250.9 / +329.2 ps
     - +6.6 / +252.5 / +324.3 ps
   * - setup, shift, SS / TT / FF
     - +844.5 / +942.6 / +987.1 ps
     - +844.4 / +942.5 / +987.0 ps
     - +867.2 / +956.6 / +998.1 ps
     - +864.5 / +954.3 / +995.3 ps
   * - hold, func and shift, SS / TT / FF
     - +27.8 / +17.2 / +9.3 ps
     - +27.8 / +17.2 / +9.3 ps
     - +27.4 / +16.9 / +8.8 ps
     - +28.5 / +16.7 / +8.5 ps
   * - data slew, worst at SS (limit 70 ps)
     - 62.2 ps, 0 pins over
     - 67.4 ps (``_56892_/A``, a rerouted net), 0 pins over
     - 62.4 ps, 0 pins over
     - 62.6 ps, 0 pins over
   * - clock slew, worst tree pin at SS (limit 45 ps)
     - 39.6 ps
     - 39.6 ps
     - 40.6 ps (a clock gate's pin)
     - 40.2 ps (a clock gate's pin)
   * - clock skew, ``clk`` setup / hold at SS (limit 80 ps)
     - 72.1 / 58.8 ps
     - 72.1 / 58.8 ps
     - 70.3 / 61.8 ps
     - 75.6 / 64.1 ps
   * - hold buffers (limit under 8% of cell area)
     - 3.04%
     - 3.04%
     - 3.16%
     - 3.20%
   * - SLVT (limit 25% of cells)
     - 4.65%
     - 4.65%
     - 5.71%
     - 5.84%
   * - static IR drop, VDD (limit 2%)
     - 1.52%, 9.6 mV
     - 1.52%, 9.6 mV
     - 1.52%, 9.6 mV
     - 0.89%, 5.6 mV (VSS 1.01%)
   * - power at SS
     - 58.7 mW
     - 58.7 mW
     - 58.7 mW
     - 42.0 mW
   * - starting utilization (target 56%)
     - 55.99%
     - 55.99% (no cell added or moved)
     - 56.17%
     - 56.06%
   * - trunks off M6 and M7
     - 0 of 189
     - 0 of 189
     - 0 of 188
     - 0 of 191
   * - cell area, wire length
     - 8,832.8 um2, 444,707 um
     - 8,832.8 um2
     - 8,857.5 um2, 441,684 um
     - 8,847.4 um2, 456,923 um
   * - sign-off
     - SIGNOFF PASS, ``--release`` PASS
     - SIGNOFF PASS, ``--release`` PASS
     - ``--release`` PASS at 8214555 (30 passed), r35's own run failed
       ``rebuilt`` alone, on release 1.5's committed views
     - ``--release`` PASS at 9bcfc7a (30 passed), r42's own run failed
       ``rebuilt`` alone, on release 2.0's committed views

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release run r35 is ``make signoff RECORD=--record`` in a clean clone at
commit a52d2e6, from an empty build folder and at the pinned thread counts.
Every stage database that was compared came out byte for byte as in trial
r34, the final database included. The final stage ended with 0 router
markers after one DRT-1231 retry. The sign-off command passed every check
but ``rebuilt`` (28 passed). That check failed on the timing models and the
spare map alone, because the committed views were still those of release
1.5, and the abstract and the pin order were equal.

Release 2.0's views are committed at 8214555, with r35's figures in
``runs/signoff.csv``. That commit changes no flow input, and ``make gds
views`` at 8214555 on r35's build ran no stage and rewrote no stamp.
``signoff run signoff/credit_pacer.toml --release`` on r35's build at
8214555 then ended with SIGNOFF PASS (30 passed, the record check included).
Every own check of ``make signoff`` passed: the trunks, clock slew, skew,
starting utilization, hold buffers, SLVT, capacitance, the scan shift, the
four-state run, the timing models and the top's check. Static IR drop is the
sign-off command's ``ir`` check. The recipe printed ``make signoff:
FAILED``, which was the correct verdict on a command that had failed
``rebuilt``, and its verdict test accepts the last line of the
``--release`` run.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Release run r42 is ``make signoff RECORD=--record`` in a clean clone at
commit dceeb0c, from an empty build folder and at the pinned thread counts.
Every database up to the global route came out byte for byte as in trials
r40 and r41. The sign-off command passed every check but ``rebuilt`` (28
passed), which failed on the timing models and the spare map alone, still
release 2.0's. The views are committed at 9bcfc7a with r42's figures in
``runs/signoff.csv``. No flow input changed between dceeb0c and 9bcfc7a,
and ``make gds views`` at 9bcfc7a on r42's build ran no stage and rewrote
no stamp. ``--release`` on r42's build at 9bcfc7a then ended with SIGNOFF
PASS (30 passed), and every own check of ``make signoff`` passed (run
record r42).

Releases 1.5 and 1.6 stay signed off (release runs r30 and r31, each with
``--release`` PASS). Their recipes printed ``FAILED`` on these passing runs,
because they wanted a last line of exactly ``SIGNOFF PASS``. From commit
e3ebb43 the recipes take a line that begins with ``SIGNOFF PASS`` (run
records r30 and r31), so at ee75883 the recipe of release 1.5 prints the
verdict correctly.

Placement seed
~~~~~~~~~~~~~~

The seed of release 1.5's flops holds release 2.0's netlist, but not yet
every netlist. On release 1.3's netlist and on the tie-cell netlist of
b38ac76 it keeps the units in place (438 and 439 flops outside their
regions, against 439 in r27) and the global route without overflow. Setup
after the global route's repair then misses by 22.4 and 41.0 ps on share
engine paths (design review, row C17, and run record r33). On release 2.1's
netlist it held only after the share engine's port registers and the
arrival window's word, each named after a port it drives, were moved onto
their own logic (records r39 and r40). On release 3.0's netlist it
placed 7,334 of 7,699 seeded registers, and global placement read -20.3 ps
(r43) and -73.9 ps (r44, with the incast count in two cycles). A later
change to the RTL may therefore need its placement closed anew.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5733819, and the outline with it: a die of
173.556 x 115.830 um (20,103.0 um2, 3:2) and a core of 171.396 x 113.670 um
(19,482.6 um2). The floorplan step takes the outline from ``CORE_OUTLINE``
(55.99% starting utilization). A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, given in its commit.

- A register stage in the share engine was tried after release 1.0 and
  taken out again (runs r13a and r14, design review, row C6).
- Revision tie cells were tried in release 1.3 and taken out again (trials
  r21b to r21d, design review, row C17).
- Release 2.0 takes an exception to the freeze at commit 5440d4b, for design
  review rows C17 and C18. Release 1.6's change (``STATUS.SKIP_SEEN``) and
  the revision tie cells of ``ID`` are in its RTL.
- Release 2.1 takes exceptions at commits da5acee (the SRAM clock gates,
  for the power record of run r35) and 2908517 (the residual in one
  subtraction, design review row C27).

Pins and placement at the top
-----------------------------

The block is 173.556 x 115.830 um. Every signal pin is 0.024 um wide, the
minimum width, and 0.084 um deep, and touches the block edge. ``clk`` is
0.24 um deep.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``desc_*`` and ``queue_depth`` (86)
   * - east
     - M4
     - ``grant_*`` (66)
   * - south
     - M5
     - ``apb_*`` with ``apb_clk`` and ``apb_rst_n``, ``scan_*``, ``test_mode`` (101)
   * - north
     - M5
     - ``clk``, ``rst_n``

Every pin centre lies at 0.012 um plus a multiple of 0.048 um from the block
origin, on the platform's M4 and M5 tracks. The block is not a whole number
of pitches wide or high, so a mirrored copy needs its own offset. With the
top's core origin on the platform grid, the lower-left corner of a copy goes
at these places, which meet the 0.054 um sites, the 0.27 um rows and the M4
and M5 pitches:

.. list-table::
   :header-rows: 1

   * - orientation
     - x
     - y
   * - R0
     - core x + n x 0.432 um
     - core y + m x 2.16 um
   * - MY
     - core x + 0.324 um + n x 0.432 um
     - core y + m x 2.16 um
   * - MX
     - core x + n x 0.432 um
     - core y + 1.89 um + m x 2.16 um

``make check-top`` (``tests/top/run.sh`` with ``scripts/check_top.tcl``)
reads the technology LEF, the abstract and the models into OpenROAD as a top
would, places two copies, one in R0 and one in MY (and MX), and checks that
every pin of both copies lies on a top track of its layer, inside the die and
reachable by the router's pin access. It then times the boundary of both
copies from the models, one corner per session. The check was seen to fail on
an abstract with one pin moved half a pitch and on a missing abstract.

Spare cells and metal-only changes
----------------------------------

The base layers of releases 1.3, 1.5 and 2.0 carry 92 spare groups, 1,380 cells in all,
fixed on a grid that is twice as dense east of x = 79.1 um (the
specification gives the rule). ``credit_pacer.spares`` lists every spare
cell with its place and, for one that a change has taken, the net on its
output. At releases 1.3, 1.5 and 2.0 all are free. At release 2.0 the map
also lists the four tie cells of the ``ID`` metal revision and the tie cell
of the other kind fixed beside each (``spare_revision_*``).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - taken by releases 1.4 and 1.6
   * - ``SDFHx1_ASAP7_75t_L`` (on ``clk``, off the chains)
     - 92
     - 1
   * - ``NAND2x1_ASAP7_75t_R``
     - 184
     - 5
   * - ``NOR2x1_ASAP7_75t_R``
     - 184
     - 4
   * - ``INVx1_ASAP7_75t_R``
     - 184
     - 6
   * - ``AOI21x1_ASAP7_75t_R``
     - 92
     - 1
   * - ``OAI21x1_ASAP7_75t_R``
     - 92
     - 2
   * - ``BUFx4_ASAP7_75t_R``
     - 92
     - 2
   * - ``XOR2x2_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 92 each
     - 0
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 92 each, tying the group's inputs
     - 0 (one TIELO net also feeds a changed gate)

A metal-only change keeps the top's layout views: the outline, the pins,
the pin order and the clock tree are those of the base, and the abstract
does not change. The timing models can change where the change loads a
path to a port. Release 1.4 reads ``command_addr[11]``, the last flop of
scan chain 4, so the clock-to-output arc of ``scan_out[4]`` is 32.5 ps
longer at SS (594.4 against 561.9 ps, shift mode) and the top takes the
release 1.4 models. Every other arc stays within 1% of release 1.3's
(run r26). Release 1.6 is the same change on release 1.5, with the same
spares, and the top takes its models from ``views/release_1.6/`` (run
r31). The block's owners make a change as follows.

#. Specify the change in the interface notes, change the model and write a
   test that fails on the base RTL and passes on the changed RTL. The RTL,
   bench and ``design.json`` changes go into a patch under ``eco/``, which
   make applies to a copy (``make eco-src``). The base sources stay as they
   are, so that make rebuilds the base.
#. Run the function checks on the copy (``make eco-function``).
#. Write the change in spare cell types as a gate-level patch (release
   1.6's is ``eco/skip_seen_gates.v`` at commit ee75883), whose ports are
   register outputs and the D
   inputs that it replaces, since register names survive synthesis and
   gate names do not.
#. Before any routing, map the patch onto a placed copy of the base
   (``flow/metal_eco.py --no-route``) and run sign-off's ``equiv`` against
   the synthesized patched RTL (``make eco-synth``). This proves the patch.
#. Run ``make eco-signoff ECO_PATCH=... ECO_GATES=... ECO_CONFIG=...``.
   It builds the base if needed, maps every gate
   onto the nearest free spare of its type, reconnects inside an
   incremental global route, routes in detail, extracts, reports the new
   paths in both modes, writes the GDS and the views, and runs sign-off
   with the change's own configuration (release 1.6's is
   ``signoff/credit_pacer_eco.toml`` at ee75883), whose ``frozen`` check holds the
   result to the base's cells, places, base layers, pins, pin order,
   outline and clock tree. Timing is mended only by rewiring or a spare
   buffer.
#. If a type runs out or lies too far (the stage stops past 50 um and
   names the type and the place), correct the spare plan in the
   specification for the next base, never by adding cells in the change.
#. Count the metal revision up in the version of ``ID`` as part of the
   change. From release 2.0 each revision bit is a tie cell with a tie cell
   of the other kind beside it, and the change moves the bit's net to the
   other one (0x4350_0021 for the first). Releases 1.3 and 1.5 keep the
   version as a constant of the RTL, so releases 1.4 and 1.6 set bit 1 and
   clear bit 0 with 3 gates on the value side of the read mux, taking the
   mux's own select of address 0x000, since the read enable side of the
   same mux is the register's critical path.

Power and routing over the block
--------------------------------

The block routes signals on M1 to M7 and carries its own mesh on M8 and M9.
``VDD`` and ``VSS`` are pins on M9 only, 32 full-height straps each, 0.48 um
wide at a 5.4 um pitch (``VSS`` from x = 2.84 um, ``VDD`` from x = 3.72 um).
The top joins them there. The abstract closes M1 to M9 over the whole block,
so the top routes nothing over it.

Sign-off computes the block's static drop at SS with every M9 pin strap as
an ideal source and the cells at the workload's activity. Each SRAM counts
at its Liberty view's power at the workload plus its stated power (3 mW for
a 256x64, 2 mW for a 256x32 or the wheel), so the nine macros draw
30.7 mW in release 2.1's run r42 (47.5 mW in release 2.0) rather than the
22 mW stated, and the top should budget the block's supply current from
the block's figure, not from the stated one. The drop of the block and the drop of the top's grid up to the M9 straps add,
and the sum must stay within 2% of the supply on each rail. The block is
designed for 1.8%, which leaves the top 0.2%.

.. list-table::
   :header-rows: 1

   * - rail
     - block design target
     - block drop (estimate)
     - left for the top's grid
   * - ``VDD``
     - 1.8%
     - 0.89% (release 2.1, run r42)
     - 0.2% at least
   * - ``VSS``
     - 1.8%
     - 1.01% (release 2.1, run r42)
     - 0.2% at least

The top budgets each copy's supply current from the block's power at SS
on the sign-off workload. Release 2.1 gates each SRAM clock on its enable,
which sign-off's views credit in full, so a compiled memory that draws
less at an edge with its enable low will save less than these figures.

.. list-table:: Supply current of one copy at SS, 0.63 V (estimates)
   :header-rows: 1

   * - release
     - power
     - current
     - static drop, ``VDD``
   * - 2.0 (release run r35)
     - 58.7 mW
     - 93.2 mA
     - 1.52%
   * - 2.1 (release run r42)
     - 42.0 mW
     - 66.7 mA
     - 0.89%

The top budgets 66.7 mA a copy from release 2.1 on.

The worst point on ``VDD`` is the wheel macro, whose whole current the
analysis draws from the middle of its M4 bars. On ``VSS`` in run r42 it is
a clock tap buffer beside the wheel (``clkbuf_clk_tap_88``, 6.4 mV). The figures are estimates, since the SRAM
power rests on their typical-only views. The specification's section on the
power grid gives the split of the drop by layer.

Timing models
-------------

Each corner has a late and an early model of the block, written by ``make
views`` from the final database and its SPEF. Both carry the block's own
timing at that corner as sign-off sets it up in func mode: the long-life
derates, 5% OCV, the 10% on the SRAM macros and, at FF, the 4% late derate on
clock-path cells. They differ only in their clock-to-output arcs.

.. list-table::
   :header-rows: 1

   * - file
     - clock-to-output arcs
     - serves at the top
   * - ``credit_pacer_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - latest arrival
     - setup and every maximum delay
   * - ``credit_pacer_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - earliest arrival
     - hold and every minimum delay

Both files of a corner hold the same setup and hold constraints and the same
clock insertion. OpenSTA reads a second clock-to-output arc between the same
two pins but times only the first, so one file can't hold both figures. An
OpenSTA top therefore reads the pair in each corner's session, and takes the
derates off the block, since its arcs already carry them:

.. code-block:: tcl

   read_liberty -max credit_pacer_SS.lib
   read_liberty -min credit_pacer_SS_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */credit_pacer]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */credit_pacer]

At the top's sign-off the block derate of 1.0 needs a ``depth_derates``
reason.

How the arcs are set
~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` sets every ``set_timing_derate`` aside and writes one
clock-to-output for each output, so its model is only the starting point. In
the same session we measure the block with ``func.sdc`` and ``longlife.tcl``
at that corner alone:

- setup of an input is the latest arrival at a register, clock gate or macro
  check, counted from the port, less the earliest capture clock, plus the
  library setup time, taken as the worst over the port's paths,
- hold of an input is the latest capture clock less the earliest data
  arrival, plus the hold time, again the worst,
- clock-to-output is the latest and the earliest arrival at the output after
  the clock's source edge, with the SDC's 5 fF load,
- insertion is the earliest and the latest clock arrival at any register or
  macro clock pin.

OpenSTA then reads the plain model in a reference top, a wrapper with the
block's ports, where every input (the clocks too) is driven by the SDC's
``BUFx2_ASAP7_75t_R`` and every output has 5 fF. It gives the driver delay
into each model pin as a top computes it, and ``flow/derate_model.py``
subtracts that from each figure. The arcs therefore count from the block's
pins, the clock port's driving cell is not in them, and with the reference
driver and load a top sees exactly the block's own figure. Away from 5 fF a
clock-to-output table keeps the load slope of the plain model, scaled by the
cell derate (1.113 late at SS, 1.05 late at TT and FF, 0.95 early).
Constraints are scalar, so a top whose port drivers give much slower pin
slews than the reference is outside what the models were checked at. The
plain model and the figures of both sessions stay beside the views
(``.plain.lib``, ``.block``, ``.reference``) and are not handed over.

``rst_n``, ``apb_rst_n`` and ``scan_in`` are bounded in ``func.sdc`` by
``set_max_delay -ignore_clock_latency``. Their setup arc is that bound as
sign-off makes it, the data delay from the pin plus the setup time without
the clock insertion. A top that times them against their clock at the block
pin gets the block's own check (1111 ps, or 10000 ps for ``apb_rst_n``).
``scan_in[7]`` relates to ``apb_clk`` but is bounded to 1111 ps, so a top
must give it that bound itself. ``rst_n`` and ``apb_rst_n`` also end at one
gate input each with no clocked check in function mode, which no arc can
carry.

The check
~~~~~~~~~

``make check-model`` holds the models to the block. For each corner it times
the block on the final database and SPEF with the sign-off set-up, then reads
the models in OpenSTA three ways: as the pair, the late file alone and the
early file alone. Each reading measures every setup and hold arc for each
clock edge and data transition, the latest and earliest clock-to-output for
rise and fall, and the insertion as ``report_clock_latency
-include_internal_latency`` gives it, all at the reference driver and load.
An arc fails when it is off by more than 1 ps or 1% of the block's figure,
whichever is larger. A missing file, corner, arc or figure, an arc the block
does not have, and a line the check can't read are failures too. Every
comparison is printed.

``tests/model_check/run.sh FLOW_DIR`` plants three faults in a copy of the
models (the FF early hold of ``desc_valid`` 5 ps late, the FF late setup of
``grant_ready`` removed, the TT early view removed) and checks TT and FF
alone. It expects the check to report each fault and the missing SS and
nothing else, and then expects it to pass the models as built.

In ``make signoff`` of the release run r16 the check passed at all three
corners: 984 arcs and insertions compared in the pair, 768 in each file
alone, with a worst difference under 0.001 ps. On run r08's database the
models written before this change were optimistic for hold at the top by up
to 148 ps (the earliest clock-to-output at SS).

Clock insertion
~~~~~~~~~~~~~~~

The models give this insertion from the clock pin, in picoseconds. Every
figure is from the final database of run r20, the release run.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - min rise
     - max rise
     - min fall
     - max fall
   * - SS
     - ``clk``
     - 242.0
     - 333.6
     - 273.2
     - 364.9
   * - SS
     - ``apb_clk``
     - 53.7
     - 83.8
     - 58.3
     - 86.7
   * - TT
     - ``clk``
     - 185.7
     - 241.9
     - 198.3
     - 254.5
   * - TT
     - ``apb_clk``
     - 41.2
     - 59.7
     - 43.6
     - 61.2
   * - FF
     - ``clk``
     - 153.6
     - 206.6
     - 159.0
     - 213.5
   * - FF
     - ``apb_clk``
     - 34.2
     - 50.3
     - 35.1
     - 51.4

The spread between the shortest and the longest insertion is inside every
setup, hold and clock-to-output arc, since each arc uses the clock of the
register on its own path. A top that reads the pair at each corner needs no
margin for the models at the reference driver and load, beyond its own
uncertainty.

None of these figures depends on an SRAM timing arc. At every corner no
input's worst path ends at a macro, no output's worst path starts at one,
and the earliest and latest clock sinks are flops. The typical-only SRAM
views enter only through their pin capacitance, each on a leaf net of its
own, so no figure here is an estimate on their account.

Hold at the ports
~~~~~~~~~~~~~~~~~

The block repairs its internal hold with a 9 ps margin in its ECO rounds,
because flat timing at a top reads hold inside a block 4 to 6 ps worse than
the block alone. In release run r42 of release 2.1 every register-to-register
hold path reads at least +8.5 ps at FF in both modes (``context_data[84]``
to ``context_data[20]`` in grant bank 3, sign-off's hold reports), below
the 9 ps that the ECO rounds aim at, so the top keeps 2.5 to 4.5 ps. The
port paths end at the block's pins, so their margin is the top's to keep.
``scripts/port_hold.tcl`` (``make handoff-figures``) reads these figures
from a final database and its SPEF, one corner in a session. It has not yet
run on a release database, so the table below is still run r22's
(``signoff/pending``, row ``handoff``). At FF in the shift mode, with the
data at the pin at the clock edge at the clock pin (input delay 0), the
port paths read:

.. list-table::
   :header-rows: 1

   * - port
     - first register
     - hold slack at FF, shift
   * - ``rst_n``
     - ``u_core_reset.stage1``
     - +10.6 ps
   * - ``apb_rst_n``
     - ``u_apb_reset.stage1``
     - +12.6 ps
   * - ``scan_in[0]`` to ``scan_in[6]``
     - first flop of each core chain
     - +11.9 ps (worst)
   * - ``scan_in[7]``
     - ``u_apb_reset.stage2`` (APB chain)
     - +22.2 ps

The top's earliest arrival at each of these pins, measured against its own
clock at the block's clock pin, may lead the edge by no more than that
slack, and the top should keep the same 4 to 6 ps in hand. The figures were
read in an OpenROAD session on run r22's final database and SPEF with the
shift constraints and the long-life set-up at FF, one corner in the
session. The timing models are written in the function mode and do not
carry them. In run r20 ``rst_n`` read +3.3 ps here.

The table does not hold for release 3.0. On the shift round's database of
its release run r46, which is not its final database, the script read
-153.7 ps on ``rst_n``, -26.1 ps on ``apb_rst_n``, -158.3 ps on the worst of
``scan_in[0]`` to ``scan_in[6]`` and -17.1 ps on ``scan_in[7]`` with input
delay 0. The shift constraints place these inputs at the mean clock
insertion (+170.7 ps on ``clk`` and +39.1 ps on ``apb_clk`` at FF), and the
block meets hold against that, so a top that launches these pins from a
clock balanced to the block's insertion keeps its margin. The figures of
release 3.0's final database will replace the table.

Tools with one Liberty for each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tool that takes a single Liberty for each corner, as sign-off's
``[[macro]]`` does by role, gets ``credit_pacer_SS.lib`` as slow,
``credit_pacer_TT.lib`` as typical and ``credit_pacer_FF_early.lib`` as
fast. It then times one clock-to-output for both checks, and must keep these
margins on paths from the block's outputs:

.. list-table::
   :header-rows: 1

   * - corner
     - view
     - margin
     - shortest early clock-to-output
   * - SS
     - late
     - 137.9 ps on hold
     - 202.8 ps
   * - TT
     - late
     - 67.7 ps on hold
     - 142.7 ps
   * - FF
     - early
     - 58.1 ps on setup
     - 108.4 ps

Each margin is the largest difference between the late and the early
clock-to-output at the reference load of 5 fF, over the 216 output arcs of
each corner, at ``scan_out[1]`` falling at every corner. The shortest early
clock-to-output is at ``apb_rdata[16]`` rising. ``scripts/liberty_margins.py``
(``make handoff-figures``) reads both from a folder of models, and these are
from the committed models of release 2.1 (run r42). The tables of the
models interpolate in the load alone. A tool that adds the output pin's own
capacitance to the 5 fF reads about 0.2 to 0.7 ps more
(``--with-pin``: 138.4, 67.9 and 58.3 ps). Releases 1.3 to 2.0 needed 128.5,
62.5 and 54.1 ps at ``scan_out[6]``, so a top that kept those figures with
release 2.1 is up to 9.4 ps short at SS.

Clocks
------

``clk`` enters at the north centre and ``apb_clk`` on the south edge. Both
drive a buffer beside the pin. The models give the insertion delay of each
clock as its ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs, and the
top balances its own tree to them. The two clocks are asynchronous to each
other, and the APB crossing is inside the block.

Resets and scan
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 16 cycles of ``clk``
     - every core flop, and restarts the initialization sweep of 256 cycles
   * - ``apb_rst_n``
     - ``apb_clk``
     - 4 cycles of ``apb_clk``
     - the APB slave and its half of the crossing

Both resets are asynchronous to the pins and are synchronized inside the
block, so the top may assert and release them at any time. In test mode
(``test_mode`` high) both bypass their synchronizers and come straight from
the pins.

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 are on ``clk`` and chain 7 on ``apb_clk``. Shift runs with
``scan_enable`` and ``test_mode`` high, at 100 MHz on both clocks. ASAP7's
scan flop has only an inverted output, so a chain inverts between flops, and
the tester's patterns must allow for it.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 3, 5
     - ``clk``
     - 1,087
   * - 2, 4, 6
     - ``clk``
     - 1,088
   * - 7
     - ``apb_clk``
     - 83

The lengths are those of runs r12, r16 and r20, written by the scan stitch into
``build/flow/reports/scan_chains.txt``.
