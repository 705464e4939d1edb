r04: first clock tree, routing and GDS
======================================

The first pass took the placed database of r03 through the clock tree,
routing, extraction and the GDS stream, then ran ``signoff --only
timing,layout`` on the result with a configuration pointing at that run's
files. The purpose was a complete layout, however dirty, to find the next
work.

Clock tree
----------

Building the tree on the flops with the clock gates hung beside the leaf
buffers failed. Placement spreads a gate's group over up to 150 um, and an
ICGx1 or ICGx2 reaches 45 ps at SS with under 3 fF, so slews reached 160 ps.
Splitting the groups by location cascaded into 896 splits with 340 ps of slew
and 235 ps of skew. The run fell back to the tree builder's own structure,
with a small tree below each gate, every gate upsized to ICGx8DC, and each
SRAM clock pin hung back on with its own leaf buffer. The clock gates are
therefore not at the last buffer level, which the specification asks for.

Trunks were confined to M6 and M7 by swapping in the guides of a trunk-only
global route. A walk of the wires gave 88% of the 655 trunk nets' length on
M6 and M7, with about 400 um in segments longer than 1 um on M2 to M5, and
0.67 mm of the leaf nets on M6 and M7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
     - routed, extracted
   * - setup WNS at SS (ps)
     - +4.6
     - -190.7
     - -122.0
   * - setup TNS at SS (ns)
     - 0
     - -14.4
     - -1.28
   * - hold WNS at FF (ps)
     - +5.0
     - -117.1
     - -42.7
   * - clock skew at SS (ps), ``report_clock_skew``
     - 197
     -
     - 212 (sign-off's ``clock_skew_ns``: 96)
   * - worst clock slew (ps)
     - 73.6
     -
     - 158.3 at TT (signoff)

- Hold buffers: 6,044 cells of 440.6 um2, 5.2% of the 8,467 um2 of cells.
- Global route: no overflow, with layer adjustments of 0.5 on M2, 0.3 on M3
  and 0.15 on M4 to M7. M2 was the most used layer at 53%.
- Detailed route: 4 markers after 64 iterations, all M4 spacing at
  y = 72.2 um between one SRAM's obstruction and the lowest read-data pin of
  the SRAM stacked on it.

Sign-off
--------

.. code-block:: text

   PASS  placement, grid, macros, parasitics, corners, constrained, sdc, exceptions
   PASS  power   56.9 mW
   PASS  ir      1.90% (limit 2%)
   N/A   antenna (the kit has no antenna rules)
   FAIL  electrical  1,558 pins over 70 ps at SS, worst 232 ps
   FAIL  slack   setup/func/SS -0.122 ns (u_sched.stage2_sender to a clock-gate enable),
                 hold down to -0.042 ns at FF and -0.049 ns in shift (scan SI paths)
   FAIL  clocks  clock slew 158.3 ps at TT against 45
   FAIL  routing rules/Metal_Spacing/M4, 4 markers

The IR figure rests on the typical-only SRAM views and the stated macro
powers, so it is an estimate. Function, logic and deck checks were not run
on this layout.

Causes and next steps
---------------------

- Setup misses at the clock-gate enables, because each gate is clocked about
  150 ps early by the tree below it. Placing the gates at the last buffer
  level, with their groups kept together, is the fix the specification
  intends.
- No repair ran after routing, so the wire load of routing shows as 1,558
  slew violations and the setup loss from the estimate. A repair at global
  route and an ECO round on the routed database are the next stages.
- The M4 markers need a gap between stacked SRAMs in the floorplan.
- Hold repair used the slow role's derates with the FF libraries, so the FF
  capture clock got 11.3% of late derate where sign-off applies 9.2%.
