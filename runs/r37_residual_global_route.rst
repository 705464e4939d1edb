r37: the residual in one subtraction, to the global route
==========================================================

r37 ran commit 0edfab1, the SRAM clock gates with the share engine's
residual formed in one subtraction, to the global route in a clean clone
with an empty build folder, at the pinned thread counts.

Synthesis gave 41,136 cells (10,110.5 um2 with the macros), against
41,693 and 10,132.3 um2 in release 2.0, and ABC's critical path was
706.4 ps (record r36).

.. list-table:: Setup at SS (ps, TNS in ns), r37 against r36 and release run r35
   :header-rows: 1

   * - stage
     - r35 (release 2.0)
     - r36 (gated)
     - r37 (gated, residual)
   * - global placement, before repair
     - -47.3 / -1.46
     - -83.7 / -11.00
     - -43.5 / -2.23
   * - detailed placement, ideal clocks
     - +21.7
     - -23.7 / -0.19
     - +21.2
   * - clock tree, after repair
     - -21.2 / -0.02
     - -61.8 / -1.53
     - -23.6 / -0.44
   * - global route, before repair
     - -97.6 / -0.86
     - -79.8 / -4.24
     - -48.7 / -1.52
   * - global route, after round 3
     - +5.5 / 0
     - -66.0 / -6.84
     - -21.2 / -0.34

Hold after the last round was +5.0 ps at FF in all three.

What was left
-------------

.. code-block:: text

   repair round 3: setup -21.2 ps at SS, TNS -336.6 ps, hold 5.0 ps at FF, 0 slew and 0 cap violators

All 49 misses end at the update registers of the share engine's output
port (43 ``upd_per_slot``, 5 ``upd_interval``) or at its spill register
(1), and all start at the multiplier. The path adds the multiplier's two
halves, saturates ``per_slot`` and crosses the die. The multiplier's flops
are seeded at (28.7, 12.2) um and the update registers at x = 137 to
162 um, y = 75 to 78 um, in the grant cluster, because the netlist names
each of them after the grant-bank port that it drives. The path spends
about 180 ps in buffers on that distance, while every path out of the
same registers has at least 741 ps of slack. In release 2.0 the same
path met with about 55 ps less in the adder and the saturation.

Fix
---

The seed no longer holds these 160 registers (``upd_interval``,
``upd_per_slot``, ``spill_interval``, ``spill_per_slot``), so the
timing-driven placer sets them between the multiplier and the banks
(commit e27d241). Trial r38 takes it from the global placement on.
