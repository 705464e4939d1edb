r27: release run of 1.3
========================

r27 is ``make signoff RECORD=--record`` in a clean clone at commit 4c9d095,
started at 22:31 from an empty build folder, with the thread counts that the
Makefile and ``flow/flow.mk`` pin (4 for synthesis to placement, 8 for the
tree, routing and ECO stages, 8 sign-off jobs). Nothing in the clone changed
while it ran, apart from ``runs/signoff.csv``, which the record writes. The
flow took 3 h 7 min to the views, and the sign-off command 25 min.

Reproduction
------------

Run r25 built the stages up to the slew round at commit 0a9ebcd (as run
r24) and the rest at 83b4c4a. The flow inputs of those stages are the same
at 4c9d095. r27's DEF and parasitics came out byte for byte the same as
r25's at every stage that was compared (``5_3_route.def``,
``5_4_eco.def``, ``5_4_shift_hold.def``, ``5_5_eco.def``, ``5_6_slew.def``
and the global route's parasitics), and the trunk repair gave the same
lines:

.. code-block:: text

   DRC markers after trunk repair: 279, not on the input: 5
   failing trunk nets after repair: 2 clknet_clk_tap_45 clknet_clk_tap_53

so the views matched the committed ones and ``rebuilt`` passed.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 119 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1476 s
   SIGNOFF PASS credit_pacer: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/credit_pacer.toml --release`` on the same build, at
the same commit, then gave SIGNOFF PASS, 30 passed, the record check
included, against the figures that the run wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +9.6 ps
     - +297.1 ps
     - +364.8 ps
   * - setup, shift
     - +844.5 ps
     - +942.6 ps
     - +987.1 ps
   * - hold, func and shift
     - +27.8 ps
     - +17.2 ps
     - +9.3 ps
   * - data slew, worst
     - 62.2 ps
     - 51.4 ps
     - 49.5 ps
   * - clock slew, worst tree pin
     - 39.6 ps
     - 34.3 ps
     - 33.5 ps

Static IR drop is 1.52% on VDD and 1.51% on VSS (9.6 mV), and power 58.7
mW, 47.5 mW of it in the SRAMs (estimates, typical-only SRAM views). Cell
area is 8,832.8 um2 and the wire length 444,709 um.

Own checks
----------

The own checks all ran after the command, as ``make signoff`` runs them, and
all passed except the trunk check. ``make signoff`` therefore ended with
``make signoff: FAILED``, on that one listed check.

.. code-block:: text

   FAIL  clk trunk clknet_clk_tap_45: M2 0.1 M3 2.1 M4 1.8 M5 0.2 M6 10.1 M7 9.1 um, 23 pin access segments, 1 segments off M6/M7 on M3, longest 1.27 um
   FAIL  clk trunk clknet_clk_tap_53: M2 0.2 M3 1.0 M4 1.1 M5 1.9 M6 10.1 M7 6.0 um, 25 pin access segments, 1 segments off M6/M7 on M5, longest 1.18 um
   2 failed
   ok    hold buffers: 3682 instances named hold*, 268.724 um2 of 8832.768 um2 of standard cells, 3.04% (limit under 8%)
   ok    SLVT: 3058 of 65785 standard cells, 4.65% (limit 25%)
   ok    starting utilization: 55.99% of a 171.396 x 113.670 um core (target 56% within 1.0)
   ok    FF: 66048 driver pins, 0 above 80% of their limit, worst 21.0% at _72102_/GCLK (19.32 of 92.16 fF)
   8 passed, 0 failed
   XCHECK PASS
   ok    FF pair: 984 arcs compared, worst difference 0.000 ps
   TOP PASS: the views pass, a pin half a pitch off and a missing abstract fail

The clock slew check passed in both modes at every corner (39.6 ps worst at
SS), and the skew over the timing paths is 72.1 ps for setup and 58.8 ps
for hold at SS (limit 80 ps). The figures equal run r25's, as the stages
do.

Not run in r27: the ECO of release 1.4 (run r28) and the trunk plugs
(trial r29, on a copy of r25's database).
