r35: release run of 2.0
========================

Release 2.0 is a new base: release 1.6's change (``STATUS.SKIP_SEEN``)
and the metal revision tie cells of ``ID`` are in its RTL (commit
5440d4b), and global placement starts from the seed of release 1.5's flops
(commit 6cafae5, record r33). r35 is ``make signoff RECORD=--record`` in a
clean clone at commit a52d2e6, started at 16:06 from an empty build
folder, with the thread counts that the Makefile and ``flow/flow.mk`` pin
(4 for synthesis to placement, 8 for the tree, routing and ECO stages, 8
sign-off jobs). Nothing in the clone changed while it ran, apart from
``runs/signoff.csv``, which the record writes. The flow took 2 h 22 min to
the views, and the sign-off command 24 min.

Stages
------

Every stage database that we compared came out byte for byte as in trial
r34, which ran the same netlist from r33's case (c) at 6 threads up to the
global route: the netlist, every database from ``3_1_global_place.odb``
to ``5_2_shift_hold.odb``, the route, both ECO, shift-hold and slew DEFs,
the trunk repair DEF, the final DEF and ``final.odb``. The final SPEF
differs only in its date line. The GDS differs in 1,410 bytes and was
not compared further. The trunk repair moved all six failing
trunks onto M6 and M7, and the final stage, with the two changes of
commit 20b70fa, ran once:

.. code-block:: text

   failing trunk nets: 6 clknet_clk_tap_12 clknet_clk_tap_13 clknet_clk_tap_15 clknet_clk_tap_25 clknet_clk_tap_3 clknet_clk_tap_4
   DRC markers after trunk repair: 594, not on the input: 304
   failing trunk nets after repair: 0
   marker on a trunk or supply alone: Lef58CutSpacingTable srcs: net:clknet_clk_tap_13 ... on Layer V5
   [ERROR DRT-1231] Pin u_arrival.u_arrival_bank\[2\].u_ctrl.merge_demand\[9\]$_DFFE_PP_/SI does not have access point
   wire removed for a new access at u_arrival.u_arrival_bank\[2\].u_ctrl.merge_demand\[9\]$_DFFE_PP_/SI: net50431
   router markers after the final reroute: 0

The abstract and the pin order came out as release 1.5's files. The six
timing models and the spare map are release 2.0's own.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      2 of 9 items passed, 0 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  ir           2 of 2 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 1276 s
   SIGNOFF FAIL credit_pacer (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed on the abstract and the pin order and failed on the
spare map and the six models alone, which were still release 1.5's (for
example 927 entries of the SS model, such as an ``apb_clk`` arc of 53.84
against 53.03 ps). A new base must fail there. The seven views were
committed at 8214555, the next commit, with r35's figures in
``runs/signoff.csv``. That commit changes no flow input: ``make gds
views`` at 8214555 on r35's build printed nothing, ran no stage, and left
every stamp and every file under ``build/flow`` as it was.

``signoff run signoff/credit_pacer.toml --release`` on the same build at
8214555 then gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  drc          3 of 3 items passed, 791 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS credit_pacer: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared r35's figures with ``runs/signoff.csv`` as
committed at 8214555, which holds r35's.

.. list-table::
   :header-rows: 1

   * - figure
     - r35 (2.0)
     - release run r30 (1.5)
   * - setup, func, SS / TT / FF
     - +18.8 / +250.9 / +329.2 ps
     - +9.6 / +297.3 / +364.5 ps
   * - setup, shift, SS / TT / FF
     - +867.2 / +956.6 / +998.1 ps
     - +844.5 / +942.6 / +987.1 ps
   * - hold, func and shift, SS / TT / FF
     - +27.4 / +16.9 / +8.8 ps
     - +27.8 / +17.2 / +9.3 ps
   * - data slew, worst SS / TT / FF (limit 70 ps)
     - 62.4 / 52.3 / 50.4 ps, 0 pins over
     - 62.2 / 51.4 / 48.9 ps, 0 pins over
   * - port skew, worst (``clk`` in shift at SS)
     - 16.0 ps
     - 14.8 ps
   * - static IR drop, VDD / VSS (estimate)
     - 1.52% (9.6 mV) / 1.51%
     - 1.52% (9.6 mV)
   * - power at SS (estimate)
     - 58.7 mW, 47.5 mW of it the SRAMs
     - 58.7 mW
   * - cells after synthesis, cell area, wire length
     - 41,693, 8,857.5 um2, 441,684 um
     - 41,335, 8,832.8 um2, 444,707 um

The worst setup path at SS is in the share engine, from
``u_share.g_lane[3].u_lane.demand_sum[1]`` to ``u_share.recip_tag[4]``,
and the worst hold at FF is the input path from ``apb_wdata[5]`` to
``held_wdata[5]``.

Own checks
----------

The own checks ran after the command, as ``make signoff`` runs them:

.. code-block:: text

   ok    SS func: 1384 clock gate pins, worst 40.6 ps at _72895__clone1/CLK (limit 45 ps)
   ok    SS func: 7792 register pins, worst 39.6 ps at u_arrival.u_arrival_bank[3].u_ctrl.entry[11]$_DFFE_PP_/CLK (limit 45 ps)
   ok    clk: 186 trunk nets, 871 leaf nets
   ok    apb_clk: 2 trunk nets, 7 leaf nets
   ok    hold buffers: 3837 instances named hold*, 280.126 um2 of 8857.452 um2 of standard cells, 3.16% (limit under 8%)
   ok    spare cells: 1384 instances named spare_*, 154.431 um2, 1.74% of standard cells (design target 1 to 2%)
   ok    SLVT: 3774 of 66137 standard cells, 5.71% (limit 25%)
   ok    starting utilization: 56.17% of a 171.396 x 113.670 um core (target 56% within 1.0)
   ok    SS clk setup skew -70.34 ps over 16307 pairs, ... limit 80 ps
   ok    SS clk hold skew 61.80 ps over 16309 pairs, ... limit 80 ps
   ok    FF: 66392 driver pins, 0 above 80% of their limit, worst 21.2% at _72811_/GCLK (19.58 of 92.16 fF)
   SCAN PASS
   XCHECK PASS
   ok    FF pair: 984 arcs compared, worst difference 0.000 ps
   TOP PASS: the views pass, a pin half a pitch off and a missing abstract fail

Every own check passed, as in trial r34. The clock slew check passed in
both modes at every corner (40.6 ps worst at SS on a clock gate's pin,
35.8 ps at TT, 35.3 ps at FF), and all 188 trunk nets have their wire on
M6 and M7 apart from vias and pin access. Against release 1.5 the tree
has one trunk net fewer and the block 352 more cells, 155 of them hold
buffers (3,837 against 3,682). Register-to-register hold at FF reads
+9.1 ps at worst (``active[662]`` to ``active[758]``, sign-off's hold
reports), and the +8.8 ps of the table is an ``apb_wdata`` input.

``make signoff`` ended with ``make signoff: FAILED``, its correct verdict
on a command that had failed ``rebuilt``. The verdict test of the recipe
accepts the last line of the ``--release`` run above.

Not run
-------

Release 2.0 has no metal-only change, so ``make eco-signoff`` was not run.
The seeded placement's setup misses on netlists other than release 2.0's
stay open (review row C17).
