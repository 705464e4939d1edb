r36: release 2.1's gated SRAM clocks to the global route
=========================================================

r36 is the first netlist with the ten SRAM clock gates (commit da5acee)
through the flow to the global route, in a clean clone with an empty
build folder, at the pinned thread counts. It judged the placement seed
on a new netlist, as review row C17 asks, before any detailed routing.

The clock tree and the seed held
--------------------------------

The netlist step found 147 clock gates, ten more than release 2.0's 137,
and the seed placed all 7,699 of its registers. The tree script built the
same tree as in r35 (401 gate clones, 871 leaf drivers, 121 tap buffers,
63 tree buffers), with each SRAM gate beside its clock pin, and the worst
clock slew at the tree stage was 40.5 ps, as in r35.

Setup missed after the repair
-----------------------------

.. code-block:: text

   global route: setup -79.8 ps at SS, TNS -4238.2 ps, hold -10.5 ps at FF, 1693 slew and 0 cap violators
   repair round 1: setup -69.2 ps at SS, TNS -7468.2 ps, hold 4.7 ps at FF, 0 slew and 0 cap violators
   repair round 2: setup -66.1 ps at SS, TNS -6758.6 ps, hold 2.8 ps at FF, 0 slew and 0 cap violators
   repair round 3: setup -66.0 ps at SS, TNS -6838.9 ps, hold 5.0 ps at FF, 1 slew and 0 cap violators

211 endpoints missed: 128 ``upd_interval`` and ``upd_per_slot`` flops of
the grant-bank controllers, 29 of the share engine's spill register, 18
``recip_tag`` and 18 lane ``level`` flops, and 17 ``entry`` flops of the
arrival controllers. The worst path runs from a lane's ``demand_sum``
through the sum of the four lanes, the compare with the capacity and the
subtraction into ``recip_tag``, 30 cells almost all SLVT, so repair had
nothing left to size. In r35 the same path had 25 cells and met by
22.1 ps at placement, where r36 missed by 23.7 ps.

The cause is the mapping, not the placement. The RTL of every unit but
the SRAM wrappers is unchanged, and ABC was given the same 52,760 gates,
but in another order, and it mapped them anew. Its own timing of the
result, ``stime -p`` after the platform's script, puts the critical path
at this share engine path:

.. list-table:: ABC's critical path after mapping
   :header-rows: 1

   * - netlist
     - ABC's area
     - ABC's critical path
   * - release 2.0 (a52d2e6)
     - 3,559.7
     - 759.1 ps
   * - r36, gated SRAM clocks (da5acee)
     - 3,483.0
     - 807.1 ps
   * - r37, with the residual in one subtraction (2908517)
     - 3,527.5
     - 706.4 ps

ABC's area recovery lets every path grow to the critical one, so when
that path came out 48 ps longer, so did the others that the global route
then missed. The flow's ``ABC_DELAY_PS`` does not help: the platform's
script has no ``{D}`` for the target to replace, and a run-time copy
with ``&nf -D 750`` gave r36's netlist again (the same cell area and
the same ABC figures), because ABC takes the best delay it can reach when
the target is below it.

The fix is in the RTL at the path: the share engine now subtracts the
four lane sums from the capacity in one 24-bit sum and clamps on its
sign, so the compare no longer follows the sum (commit 2908517). The sums
of a pass stay below 2^22, and ``tests/residual`` proves the result equal
to release 2.0's for every capacity and every such sum. Trial r37 takes
it from here.
