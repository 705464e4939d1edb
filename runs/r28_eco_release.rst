r28: release run of 1.4
========================

r28 is ``make eco-signoff RECORD=--record JOBS=6 -o build/flow/final.odb``
in the clone of release run r27, at commit 4c9d095, on r27's build. It
started at 02:03, when r27's sign-off command had ended, and ran beside
r27's own checks and its ``--release`` run. The release 1.4 spare map and
models at 4c9d095 were made from run r25's base, which r27 reproduced, so
nothing was committed before r28. Nothing in the clone changed while it
ran, apart from ``runs/signoff.csv``, which the record writes.

ECO stage
---------

The metal-only change came out as in development run r26: its DEF is byte
for byte the same, and so are the spare map and the models of release 1.4.

.. code-block:: text

   spares used: AOI21x1_ASAP7_75t_R 1 of 92 free
   spares used: BUFx4_ASAP7_75t_R 2 of 92 free
   spares used: INVx1_ASAP7_75t_R 6 of 184 free
   spares used: NAND2x1_ASAP7_75t_R 5 of 184 free
   spares used: NOR2x1_ASAP7_75t_R 4 of 184 free
   spares used: OAI21x1_ASAP7_75t_R 2 of 92 free
   spares used: SDFHx1_ASAP7_75t_L 1 of 92 free
   DRC markers after routing: 0
   nets rerouted: 44, left without a wire: 0

.. list-table::
   :header-rows: 1

   * - new path
     - setup at SS
     - hold at FF, func
   * - ``resp_rdata[0]``
     - +51.2 ps
     - +68.2 ps
   * - ``resp_rdata[1]``
     - +55.9 ps
     - +66.1 ps
   * - ``resp_rdata[3]``
     - +89.5 ps
     - +70.4 ps
   * - ``resp_error``
     - +135.1 ps
     - +60.2 ps
   * - ``SKIP_SEEN`` flop (``spare_53_SDFHx1_0``)
     - +577.9 ps
     - +38.1 ps

In the shift mode the worst new path reads +38.1 ps of hold at FF, at the
same flop.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 1833 s
   SIGNOFF PASS credit_pacer-eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` read cells added, removed, resized and moved all 0, and 44 nets
rerouted. The worst data slew at SS is 67.4 ps, on the rerouted input
``_56892_/A``, and no pin is over the limit at any corner. Setup over the
block is +9.6 / +296.7 / +364.8 ps at SS, TT and FF in mode func, and hold
+27.8 / +17.2 / +9.3 ps in both modes, as in r26. IR drop 1.52% and power
58.7 mW are estimates on the typical-only SRAM views.

``signoff run signoff/credit_pacer_eco.toml --release -D eco=build/eco -D
base=build/flow`` on the same build then gave SIGNOFF PASS, 31 passed, the
record check included.

Own checks
----------

The own checks of ``make eco-signoff`` ran on the ECO's database and views
and passed except the trunk check, which reads the same two nets as
release 1.3 (the change does not touch a trunk). ``make eco-signoff``
ended with ``make eco-signoff: FAILED`` on that one listed check.

.. code-block:: text

   FAIL  clk trunk clknet_clk_tap_45: ... 1 segments off M6/M7 on M3, longest 1.27 um
   FAIL  clk trunk clknet_clk_tap_53: ... 1 segments off M6/M7 on M5, longest 1.18 um
   2 failed
   8 passed, 0 failed
   SCAN PASS
   TOP PASS: the views pass, a pin half a pitch off and a missing abstract fail
   ok    SS pair: 984 arcs compared, worst difference 0.000 ps
   XCHECK PASS

Clock slew (39.6 ps at SS), skew (72.1 ps setup, 58.8 ps hold at SS), hold
buffers (3.04%), SLVT (4.65%), utilization (55.99%) and capacitance (21.0%
at FF) read as in r27.
