r14: full rebuild with the share engine's totals register, stopped in the ECO
=============================================================================

``make signoff RECORD=--record`` at commit d29fb25 in a clean clone, with
every fix of r13 but the trunk stage of r13g. It started at 00:00 and was
stopped at 01:45 in the first ECO round, once its setup was clearly out of
reach and run r16 had shown the cause.

The placement of the new netlist was worse for the global routes than any
before. The placed design met timing (+10.0 ps after the tree, placement
estimates), and its half-perimeter wire length was 361,422 um against
346,530 um for r12's netlist on the same floorplan. On the global routes it
read -202.3 ps, and the repair rounds moved away from closure:

.. code-block:: text

   global route: setup -202.3 ps at SS, TNS -44007.5 ps, hold -9.9 ps at FF, 3619 slew and 0 cap violators
   repair round 1: setup -63.8 ps at SS, TNS -4983.7 ps, hold 4.2 ps at FF, 502 slew and 0 cap violators
   repair round 2: setup -72.0 ps at SS, TNS -7155.2 ps, hold 4.2 ps at FF, 120 slew and 0 cap violators
   repair round 3: setup -86.2 ps at SS, TNS -17822.1 ps, hold 4.2 ps at FF, 10 slew and 0 cap violators
   routed: setup slack -87.9, TNS -18445.4 ps at SS, hold slack 0.6, TNS 0.0 ps at FF

The worst paths on the global routes were not in the share engine. They ran
from the scheduler's pick stage (``u_grant.u_sched.stage2_sender``) through
the in-wheel clear decode to the enables of the bitmap clock gates and to
``in_wheel`` and ``incast``, for example:

.. code-block:: text

   u_grant.u_sched.stage2_sender[2] -> _72449_/ENA (ICGx8DC)   -202.3 ps
     place30090/Y (BUFx6f)   8 loads, 99.3 ps
     wire42915/Y (BUFx3)     118.8 ps of slew, 27.5 ps of wire

The share engine's own path (``fits_b``) read -8.7 ps there. The scheduler
sits in the grant channel and the bitmaps between the clusters, so these
nets cross the west grant column, where only M6 passes. The register stage
for the lane totals changed 36 flops, but synthesis mapped the rest a
little differently (41,533 cells against 41,344), and the new placement put
more of this decode across the column. The same floorplan and tree with
r12's netlist closed at +11.7 ps after the same rounds (r13h).

The register stage was therefore taken out again (commit b1ee4d3), and the
share engine's path is left to the floorplan fix of r13b, which gave the
whole placed design +21.1 ps with the frozen RTL.
