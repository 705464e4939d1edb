r48: starting utilization of the parked bitmap, and three attempts at it
=========================================================================

Commit 3be3368 replaces the idle check of every fall by a parked bitmap in
the scheduler (design review, rows V15 and V16). The bitmap is what lets a
fall of a listed sender cost no pick and no insertion, and it adds 1,024
scan flops and their set and clear logic after the outline was frozen. r48
is the synthesis and floorplan of that RTL, and three synthesis changes
tried to bring the starting utilization back to the specification's 56%
within one point. All ran with ``make`` to the floorplan (and to placement
where the table says so) at ``FLOW_THREADS`` = 4 in build folders of their
own.

The RTL
-------

Two forms of the bitmap were synthesized as the scheduler alone, with the
flow's libraries, clock gate inference and ABC script. In the first, the
in-wheel bit stays set while a sender is parked, and a fall clears both bits
of a parked sender. In the second, which 3be3368 keeps, a park clears the
in-wheel bit and sets the parked bit, and a fall or a release clears the
parked bit alone. The second needs no condition on the parked bit in the
in-wheel flops, and no release can unlist a listed sender (row V19).

.. list-table:: Scheduler alone (Yosys ``stat``, flops as plain flops)
   :header-rows: 1

   * - scheduler
     - area (um2)
     - ABC logic (um2)
     - flops
   * - idle check with a queue of four falls (b66479c)
     - 1,503.0
     - 1,017.2
     - 1,746
   * - fall clears both bits of a parked sender
     - 2,217.7
     - 1,467.0
     - not counted
   * - park moves the sender from the in-wheel to the parked bitmap (3be3368)
     - 2,152.6
     - 1,394.5
     - 2,710

The parked bitmap costs 0.37 um2 of logic a sender beside its flop, for its
set by a park, its clear by a release and its clear by a fall, each from its
own row and column selects. The flat netlist of 3be3368 has 48,355 cells and
10,994.3 um2, against 44,356 and 10,382.9 um2 at b66479c.

.. code-block:: text

   b66479c  ABC: ... Area =     3812.36 ( 96.2 %)   Delay =  1132.88 ps
   3be3368  ABC: ... Area =     4147.95 ( 95.9 %)   Delay =  1215.19 ps
   3be3368  starting utilization 61.18% (11,919.4 um2 over 19,482.6 um2)

Attempts
--------

The flow maps with ABC's speed script. Its ``-D`` target never reaches the
mapper, because Yosys fills ``{D}`` only in an inline script, and the
mapper counts logic levels (20 in the last round at b66479c). Area recovery
therefore lets paths grow to the deepest path in levels.

1. Relaxed area recovery: the last ``&nf`` of the script with ``-R 5``, so
   that area recovery may add about one level, close to the +24.7 ps of
   placement slack of release run r47.
2. The platform's area script in place of the speed script.
3. The small drive strengths (``xp``) that the platform bars for pin
   access, freed only where every signal pin of the cell crosses at least
   four of the six M2 tracks over it, as ``AND2x2`` and ``NOR2x1`` do: 20
   cells (``INVxp33``, ``NAND2xp33``, ``NOR2xp33``, ``AOI21xp33``,
   ``XOR2xp5`` and others). The first try freed them in synthesis only, the
   second in the repair steps as well.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - starting utilization
     - ABC area / delay
     - placement at SS
   * - flow as committed
     - b66479c
     - 57.49%
     - 3,812.4 um2 / 1,132.9 ps
     - +24.7 ps, TNS 0
   * - 1, relaxed area recovery
     - b66479c
     - 57.38%
     - 3,785.7 um2 / 1,143.1 ps
     - +23.4 ps, TNS 0
   * - 2, area script
     - b66479c
     - 58.08%
     - 3,677.7 um2 / 7,420.6 ps
     - not placed
   * - 3, freed xp cells, synthesis only
     - b66479c
     - 54.62%
     - 3,278.9 um2 / 1,173.0 ps
     - global placement crashed
   * - 3, freed xp cells, synthesis and repair
     - 3be3368
     - 58.37%
     - 3,612.8 um2 / 1,290.6 ps
     - global placement crashed
   * - flow as committed
     - 3be3368
     - 61.18%
     - 4,148.0 um2 / 1,215.2 ps
     - +14.4 ps, TNS 0, 14,215 um2 of cells

The relaxed recovery saves 23 um2. The area script's final netlist is
larger, because the buffering and sizing after its mapping add more than
its mapping saves, and ABC's own delay is 6.5 times the speed script's. The
freed xp cells save 560 um2 at b66479c and 547 um2 at 3be3368, which would
still leave 58.37%, and the global placement of both netlists stopped in
its first timing-driven repair with a segmentation fault. The stack held
34,886 nested ``sta::Levelize::visit`` calls under
``rsz::RepairDesign::makeRepeater``. A retry of the first with an unlimited
stack made no progress in 1,074 s and was stopped. The cause inside the
repair was not found.

At 3be3368 the placement reads +14.4 ps (TNS 0) from ``init_done`` to the
write-back entry of arrival bank 2, and holds 14,215 um2 of cells against
13,020 um2 in release run r47, so the repair after placement added about as
much again as the bitmap did.

None of the three reaches 57%, and the best of them that places, the
relaxed recovery, is worth 0.12 points. The flow stays as committed, and
``signoff/pending`` carries 61.18% under the key ``utilization``. The
outline stays frozen at the limits' maximum die area.

What was not run
----------------

- Routing of any of these netlists, and the pin access of the freed xp
  cells at the router.
- The relaxed recovery and the freed cells together.
- The worst paths of the placements were not compared, only their slack.
