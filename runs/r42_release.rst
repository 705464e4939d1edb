r42: release run of 2.1
========================

Release 2.1 is release 2.0 with each SRAM clock pin gated on its macro's
enable in the SRAM wrapper, the share engine's residual in one subtraction,
and the seed moves of the share engine's port registers and the arrival
window's word (records r36, r37, r39 and r40). No function, port or
register changes, so ``ID`` stays 0x4350_0020. r42 is ``make signoff
RECORD=--record`` in a clean clone at commit dceeb0c, started at 01:26 from
an empty build folder, with the pinned thread counts (4 for synthesis to
placement, 8 for the tree, routing and ECO stages, 8 sign-off jobs).
Nothing in the clone changed while it ran, apart from ``runs/signoff.csv``,
which the record writes. The flow took 2 h 53 min to the views, the
sign-off command 23 min and the own checks 30 min.

It is the first run to sign-off of the flow at 60e910b, which names the
SRAM gates' nets plainly (review row C29).

Stages
------

Every database up to ``5_2_global_route.odb`` came out byte for byte as in
trials r40 and r41 (the netlist, global and detailed placement, the tree,
the trunk stage and the global route). From the detailed route on, the
eight single-port SRAM clock nets are routed, which r40 did not do.

.. list-table:: Worst slack at SS (setup) and FF (hold) after each stage
   :header-rows: 1

   * - stage
     - r42 (2.1)
     - r35 (2.0)
   * - global route, after round 3 of its repair
     - setup +19.1 ps, TNS 0, hold +5.0 ps, 0 overflow
     - setup +5.5 ps, TNS 0, hold +5.0 ps, 0 overflow
   * - first detailed route, extracted
     - setup +6.1 ps, hold +0.7 ps
     - setup +10.8 ps, hold -0.3 ps (trial r34)
   * - first function ECO round
     - setup +6.8 ps, hold +8.2 ps
     - setup +13.5 ps, hold +7.7 ps (trial r34)
   * - second function ECO round, slew round
     - setup +6.7 ps, hold +8.2 ps, 0 slew violators
     - setup +18.8 ps, hold +9.0 ps (trial r34)
   * - trunk repair
     - 7 trunks off M6 and M7 before, 0 after; 251 router markers added
     - 6 before, 0 after; 304 added
   * - final reroute
     - 0 router markers
     - 0 router markers

.. code-block:: text

   repair round 3: setup 19.1 ps at SS, TNS 0.0 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators
   routed: setup slack 6.1, TNS 0.0 ps at SS, hold slack 0.7, TNS 0.0 ps at FF
   after ECO: setup slack 6.7, TNS 0.0 ps at SS, hold slack 8.2, TNS 0.0 ps at FF
   failing trunk nets: 7 clknet_clk_tap_101 clknet_clk_tap_14 clknet_clk_tap_15 clknet_clk_tap_3 clknet_clk_tap_41 clknet_clk_tap_55 clknet_clk_tap_6
   failing trunk nets after repair: 0
   router markers after the final reroute: 0

The route lost 13.0 ps of the global route's setup margin, where release
2.0 gained 5.3 ps. The ECO rounds did not win it back: the worst path
after them is in the share engine's reciprocal, from ``recip_divisor[2]``
to ``u_recip.g_step[4].rest_out[5]``, and the repair's estimate of +30.1 ps
in the second round came out at +6.7 ps once rerouted. Setup therefore
closes with 6.6 ps against release 2.0's 18.8 ps.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      2 of 9 items passed, 0 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  routing      5 of 5 items passed, 335 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL credit_pacer (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed on the abstract and the pin order and failed on the
spare map and the six models alone, which were still release 2.0's (841
entries of the SS model, for example an ``apb_clk`` arc of 82.71 against
83.99 ps). The seven views were committed at 9bcfc7a with r42's figures in
``runs/signoff.csv``. The three commits between dceeb0c and 9bcfc7a change
an own check and two tests and the documents, and 9bcfc7a changes only the
views, so no flow input changed. ``make gds views`` at 9bcfc7a on r42's
build printed nothing and left every stamp and every file under
``build/flow`` as it was. ``signoff run signoff/credit_pacer.toml
--release`` on the same build at 9bcfc7a then gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS credit_pacer: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Release 2.1 (r42) against release 2.0 (r35)
   :header-rows: 1

   * - figure
     - r35 (2.0)
     - r42 (2.1)
   * - power at SS on the sign-off workload (estimate, goal at most 52.8 mW)
     - 58.70 mW
     - 42.04 mW
   * - of which the ten SRAM clock pins
     - 24.21 mW
     - 7.46 mW
   * - SRAMs in all, with the stated 22 mW
     - 47.46 mW
     - 30.70 mW
   * - clock network, registers, logic
     - 4.90, 3.61, 2.74 mW
     - 4.90, 3.61, 2.82 mW
   * - static IR drop, VDD / VSS (estimate, limit 2%)
     - 1.52% (9.6 mV) / 1.51%
     - 0.89% (5.6 mV) / 1.01% (6.4 mV)
   * - setup, func, SS / TT / FF
     - +18.8 / +250.9 / +329.2 ps
     - +6.6 / +252.5 / +324.3 ps
   * - setup, shift, SS / TT / FF
     - +867.2 / +956.6 / +998.1 ps
     - +864.5 / +954.3 / +995.3 ps
   * - hold, func and shift, SS / TT / FF
     - +27.4 / +16.9 / +8.8 ps
     - +28.5 / +16.7 / +8.5 ps
   * - data slew, worst SS / TT / FF (limit 70 ps)
     - 62.4 / 52.3 / 50.4 ps, 0 pins over
     - 62.6 / 52.3 / 49.9 ps, 0 pins over
   * - port skew, worst (``clk`` in shift at SS)
     - 16.0 ps
     - 14.0 ps
   * - clock slew, worst tree pin at SS (limit 45 ps)
     - 40.6 ps
     - 40.2 ps (a clock gate's pin), SRAM pins 31.8 ps
   * - clock skew, ``clk`` setup / hold at SS (limit 80 ps)
     - 70.3 / 61.8 ps
     - 75.6 / 64.1 ps
   * - capacitance, worst driver (limit 80%)
     - 21.2%
     - 28.1% (an SRAM gate's output)
   * - hold buffers, spares, SLVT
     - 3.16%, 1.74%, 5.71%
     - 3.20%, 1.75%, 5.84%
   * - starting utilization (target 56%)
     - 56.17%
     - 56.06%
   * - trunks off M6 and M7
     - 0 of 188
     - 0 of 191
   * - cells after synthesis, cell area, wire length
     - 41,693, 8,857.5 um2, 441,684 um
     - 41,598, 8,847.4 um2, 456,923 um
   * - bench, coverage, mutants
     - 882 Gb/s, 450, 2,091 cycles; 99.37% / 98.67%; 30 of 30, 18 of 20
     - 882 Gb/s, 450, 2,091 cycles; 99.37% / 98.17%; 30 of 30, 18 of 20

The saving is 16.66 mW, as in trial r39, against the 16.8 mW computed
before any flow run (power record of r35). The worst hold at FF is a scan
path inside grant bank 3's controller (``context_data[84]`` to
``context_data[20]/SI``), +8.5 ps, above the +6 ps design aim. The worst
setup skew pair ends at the clock pin of a clock gate at the leaf level,
from ``u_share.updating``. The worst capacitance is the output of arrival
bank 0's SRAM clock gate, 25.9 of 92.2 fF.

Own checks
----------

.. code-block:: text

   ok    SS func: 1454 clock gate pins, worst 40.2 ps at _72685__clone1/CLK (limit 45 ps)
   ok    SS func: 10 macro pins, worst 31.8 ps at u_arrival.u_arrival_bank[0].u_ctrl.u_ram.u_macro/clk (limit 45 ps)
   ok    clk: 189 trunk nets, 896 leaf nets
   ok    apb_clk: 2 trunk nets, 7 leaf nets
   info  clk leaves together: M2 5889.3 M3 7179.5 M4 352.2 M5 35.4 M6 67.1 M7 9.7 um, 0 without wires
   ok    hold buffers: 3879 instances named hold*, 283.042 um2 of 8847.363 um2 of standard cells, 3.20% (limit under 8%)
   ok    SLVT: 3896 of 66669 standard cells, 5.84% (limit 25%)
   ok    starting utilization: 56.06% of a 171.396 x 113.670 um core (target 56% within 1.0)
   ok    SS clk setup skew -75.57 ps over 16342 pairs, worst u_share.updating$_SDFFE_PP0P_/CLK to _72630_/CLK
   ok    SS clk hold skew 64.10 ps over 16344 pairs
   SCAN PASS
   XCHECK PASS
   ok    FF early: 768 arcs compared, worst difference 0.000 ps
   TOP PASS: the views pass, a pin half a pitch off and a missing abstract fail

Every own check of ``make signoff`` passed: clock slew in both modes at
every corner, trunks, skew, hold buffers, spares, SLVT, starting
utilization, capacitance, the scan shift (8 of 8 chains), the four-state
run, the timing models and the top's check. In ``make check-top`` the
boundary of both copies reads hold at FF of +64.7 ps on ``clk`` inputs and
+21.3 ps on ``apb_clk`` inputs. ``make signoff`` ended with ``make
signoff: FAILED``, its verdict on a command that had failed ``rebuilt``.

The clock slew check of dceeb0c does not look for clock nets without wire.
Its version of commit cb3c43b, which fails on one, was run by hand on
r42's final database at SS in mode func only, and passed (``0 of 1094
clock nets without wires``).

Not run
-------

Release 2.1 has no metal-only change, so ``make eco-signoff`` was not run.
