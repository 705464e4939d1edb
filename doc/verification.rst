Credit pacer verification
=========================

The top-level testbench ``credit_pacer_tb`` (``tb/credit_pacer_tb.sv``) drives
``credit_pacer`` only through its ports and registers. It is written from the
interface notes (``doc/interface.rst``) and the specification
(``doc/plan.rst``). The package ``cp_tb_share_pkg``
(``tb/cp_tb_share_pkg.sv``) holds our own copy of the share arithmetic of the
specification, section Share engine. It must be compiled before the bench.

Bench structure
---------------

One module holds the drivers, the monitors and the tests. Every run selects one
test with ``+test=NAME``. The design stands once as ``dut``, with no parameter
override and no hierarchical reference. The pick latency checks are bound in
from a file of their own.

- ``clk`` runs at ``+period_ns`` and ``apb_clk`` at 10 ns. The phase of
  ``apb_clk`` is set by ``+apb_phase_ps``, and the reset trials stretch one
  low phase of ``apb_clk`` between trials to move it against ``clk``.
- The APB3 master is a single process that runs the setup and access phases,
  waits for ``apb_ready`` and returns the data, ``apb_slverr`` and whether the
  transfer completed, was ended by ``apb_rst_n`` or hung. Every transfer has
  its own watchdog (600 ``apb_clk`` cycles, 2,000 during the one-bank stream).
- The descriptor driver holds ``desc_valid`` and ``desc_data`` until the
  transfer. In stream mode it offers a descriptor on every cycle.
- The grant receiver keeps ``grant_ready`` high, drops it at random with a set
  percentage, or holds it low.
- A whole-run watchdog ends the run with ``BENCH FAIL`` after 2 ms of
  simulated time.

The bench keeps a model of every sender: the demand and byte count that its
descriptors leave in the arrival word, its weight, whether it is active, and
its grants. On a core reset the model is cleared, because the sweep clears the
memories.

No output is judged before a reset has acted. The core checks start at the
fourth ``clk`` edge of ``rst_n`` low, the APB check at the third ``apb_clk``
edge of ``apb_rst_n`` low.

Checks in every run
-------------------

These monitors run in every test.

- ``desc_ready`` and ``grant_valid`` are low from the fourth edge of a core
  reset until the sweep ends, and ``desc_ready`` first rises 256 to 272 cycles
  after ``rst_n`` rises.
- ``apb_ready`` is low during an APB reset.
- After the sweep, ``desc_ready`` is low in exactly the cycle after each
  descriptor transfer and high in every other cycle.
- ``grant_valid`` is low in the cycle after each grant transfer. Once high it
  stays high, with ``grant_data`` unchanged, until the grant is taken.
- The sequence number of each grant is the previous one plus 1. The first
  grant after reset carries 0 or 1.
- The epoch field never moves back. The grants of one epoch never exceed that
  epoch's capacity, taken from ``CAPACITY`` when it was read within the epoch
  and otherwise from the highest ``CAP_BASE`` written.
- The grants of one pick carry one sender and epoch, and their follow count
  steps down by one to 0. A pick holds at most ``S/2`` grants.
- A sender that has been idle for more than 256 cycles, plus three times the
  cycles that ``grant_ready`` was low since, is never granted.
- ``GRANTS`` and ``DESCRIPTORS`` lie between the bench counts taken before and
  after each read.

Pick latency checks
~~~~~~~~~~~~~~~~~~~

The specification fixes two latencies of the pick pipeline: a pick reaches
the sender's reinsertion within 6 cycles, and the debt update with its
forwarding mux takes one cycle. Neither can be seen at the ports. The module
``cp_pick_checks`` (``tb/cp_pick_checks.sv``) therefore watches the
scheduler's ``pick_start``, the head register, ``active``, ``budget`` and the
pins of the grant and wheel macros, and is bound into ``cp_grant_path``.
Sign-off's bench may not reach inside the design, and the netlists of the
gate-level runs lack these names, so the module is not listed in
``design.json``. ``tb/pick_checks.sh`` builds the bench with it and runs
every run of ``design.json`` (see Project checks outside the bench).

Cycle 0 is the cycle in which ``pick_start`` is high and the head register
gives sender ``p``. A write is counted in the cycle that ends with its edge.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ``pick_latency``
     - the grant word of ``p`` is written by cycle 5, and by cycle 5 ``p`` is
       either written as the head of a listed wheel slot or pushed onto the
       head register (the slot boundary race). A pick whose active bit was
       low in cycle 1 or 2 may write nothing
   * - ``pick_debt``
     - the debt of that grant word write equals the debt arithmetic of the
       specification applied to the word read in cycle 1 and to ``budget`` in
       cycle 2. A write of the same word that lands at the end of cycle 1 is
       forwarded in place of the read
   * - ``pick_grants``
     - the grants of a pick equal ``k`` of the debt arithmetic on the same
       word and budget
   * - ``pick_park``
     - a pick with no allocation writes the parked mark and is not
       reinserted, and no other grant word write has ``link_valid`` 0 with a
       non-zero ``link``

A failure goes to the bench's error list, so the run ends with
``BENCH FAIL``. At the end of the run each check prints a ``CHECK`` line with
its evaluations and failures. Over the twelve runs ``pick_latency``
evaluated 375,283 picks (360,261 wheel writes, 14,090 head pushes and 932
picks of idle senders) and ``pick_debt`` 374,410 writes, with no failure. The
vectors run makes no pick.

Derived bounds
--------------

The share reference gives each sender's ``interval`` (14.6) or ``per_slot``
(6.6). We use them, in slots of ``S`` cycles, as follows.

- Spacing. An interval-mode sender is picked again within
  ``(ceil(interval) + 1) * S`` cycles and a burst-mode sender within ``2 * S``.
  A newly active sender gets one more slot, since insertion is at ``c+2``.
- Early grants. An interval-mode sender is never picked again within
  ``(floor(interval) - 1) * S`` cycles. This check is skipped when
  ``grant_ready`` was low in the 256 cycles before the previous grant, because
  a stall lets two picks of one sender wait in the pick FIFO together.
- Slack. Both spacing checks allow a slack of 24 to 48 cycles, plus
  ``8 * k`` cycles for a burst of ``k`` grants, because the four-entry pick
  FIFO can hold a grant back by that much. Stalls of ``grant_ready`` add three
  times the stalled cycles to the upper bound.
- Counts. Over a window of ``W`` slots a sender at rate ``r`` quanta per slot
  gets at most ``(W + 2) * r + 1`` grants. When the grant port keeps up, an
  interval-mode sender gets at least ``W / (ceil(interval) + 1) - 1`` and a
  burst-mode sender at least ``W * floor(per_slot) / 2 - 1``.

The lower bounds hold only when the grant port keeps up and the budget is not
spent, so the tests that use them keep the allocated load well below the port
rate of 16 grants per 32-cycle slot.

A sender whose pick found no allocation is parked, and the recompute that
gives it an allocation again releases it. The share run follows its
zero-capacity epoch with spacing and count checks on the same senders, and
the park test bounds the first grant after the release (see below).

Figures
-------

The workload run prints the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - measurement
     - bar
   * - ``grant_gbps``
     - ``(n - 1) * 2048`` bits over the time from the first to the last of
       ``n`` grants in four epochs of 8,192 cycles
     - 800
   * - ``descriptor_mhz``
     - ``n - 1`` descriptors per microsecond from the first to the last of
       ``n`` under an offer on every cycle
     - 450
   * - ``lanes``
     - ``LANES_EXPECTED``, a constant of the bench (4)
     -
   * - ``recompute_cycles``
     - ``RECOMPUTE[15:0]`` after a four-pass recompute with ``SCHED_EN`` = 0 and
       no descriptors
     - ``4 * ceil(1024 / L) + 1024`` to ``8 * 1024 / L + 64``

On the RTL of commit 3be3368 the workload measures 883 Gb/s (sign-off's
bench, ``make bench``).

The bench cannot read ``LANES``. The recompute cycle count is checked against
the range of ``LANES_EXPECTED``, which at 4 is 2,048 to 2,112 cycles and
overlaps no other lane count.

Runs
----

Each entry is one run. The bench adds ``+period_ns`` last.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
     - rule covered
   * - ``+test=workload``
     - 64 senders over all banks with mixed weights and demands above the
       capacity, descriptors offered on every cycle, ``grant_ready`` always
       high. Share results against the reference before and after the window,
       upper count bounds, figures, arrival words and counters. Then a quiet
       four-pass recompute (demands 10, 20, 30 and 200 of 100 quanta) for
       ``recompute_cycles``, its pass count and its results
     - Rates and bounds, Lanes and cycle budget, Water-filling
   * - ``+test=resets +seed=1``
     - 96 trials, each an APB transfer (register write, ``ID`` read, or the
       ``WIN_CMD`` write of an arrival word) with a core reset, an APB reset
       or both at their minimum lengths, dropped at offsets swept over the
       transfer, while descriptors and stalled grants flow. The transfer must
       end, an access refused across a core reset is not performed, the first
       transfer in the first ``apb_clk`` cycle after the APB side leaves reset
       is served normally, and no access is served twice
     - Resets, Requests that meet (APB access and either reset)
   * - ``+test=resets +seed=2 +apb_phase_ps=7777``
     - the same trials at other offsets and another clock phase
     - Resets
   * - ``+test=wheel +update_pairs``
     - 1 to 12 senders due every slot with and without stalls, at ``S`` = 32
       and 64. Single-entry and two-entry slots under long stalls across the
       slot boundary. Sixteen listed senders whose demand toggles. Spacing
       and count bounds, then a walk of the stopped wheel through ``HEAD``,
       the wheel words and the links. Then the update-pairs test: 192
       rarely picked senders of bank 0 whose shares change every sweep,
       beside burst senders of the other banks and 30% grant stalls, so that
       lower accesses of bank 0 start three cycles apart. Every bank-0 word
       is read back after two sweeps
     - Slot boundary races, Insertion, Requests that meet (reinsertion,
       splice, two pending writes), Grant bank controller
   * - ``+test=share``
     - the first recompute after reset, demands 10, 40 and 50 of 100 quanta
       (exactly 10, 40 and 50), pending below 256 bytes (one quantum and a
       grant), weights 15 and 1 with count bounds, weight 0, four random cases
       at ``S`` = 64 and an odd epoch, zero capacity (no grants, zero
       ``BUDGET``) and the four-pass cycle bound. Then every sender at once
       (see Every sender below)
     - Water-filling, Final sweep, Arrival word, Arrival monitor
   * - ``+test=vectors``
     - the cases of ``tests/cases/share_cases.memh`` with ``SCHED_EN`` = 0.
       ``LEVEL``, passes and the grant words against the file, and the bench
       reference against the file
     - Share engine
   * - ``+test=onebank``
     - 64 distinct senders of one bank offered on every cycle while a window
       read waits. Then 64 interval-mode senders of one bank saturating its
       picks, at least 800 Gb/s before and after new weights, with the new
       intervals read back and bounding the counts. Then, at ``EPOCH`` =
       65,536, one recompute for each bank in turn (1, 2, 3, 0), whose 64
       senders both saturate the bank's picks and receive the sweep's
       updates, so the update queue fills and the share engine spills. The
       senders sit in four runs of 16 words and alternate between intervals
       of 2 and 2,048 slots and burst mode. Their grant words are read back
       with the scheduler stopped. Last, 64 consecutive words of bank 0 get
       new shares, and a core reset about 1,150 cycles into their sweep, with
       updates queued, after which those grant words must read 0
     - Grant bank controller, Requests that meet (sustained descriptors of one
       bank, interval update and pick), Final sweep, Initialization sweep
   * - ``+test=ports +seed=3 +park +unique_mark +idle_return``
     - descriptors offered on every cycle against 35% and 70% grant stalls,
       random ``queue_depth``, random gaps in the offer. A never-active sender
       is granted within three slots at ``DEFAULT_INTERVAL``, a changed
       ``DEFAULT_INTERVAL`` is used at insertion, and a sender left with no
       allocation is parked, still reads its parked word two slots after it
       goes idle, with ``IN_WHEEL`` unchanged, and is granted at
       ``DEFAULT_INTERVAL`` within three slots and 16 cycles when it sends
       again. Then the
       park test: eight senders at interval 4 slots, ``CAP_BASE`` = 0 for
       one recompute, which parks all eight (the parked mark read back), and
       ``CAP_BASE`` = 4,096 about 300 slots later. Each must be granted
       within 5 slots and 24 cycles of that recompute's end. Last, the
       unique-mark test: with the scheduler stopped, every empty wheel slot
       is written through target 4 with head 0x3FF and listed 0, then 24
       senders are inserted and 16 of them made idle. No grant word with
       ``link_valid`` 0 may read a non-zero link. Last, the idle-return test:
       four senders at ``S`` = 32 and ``EPOCH`` = 65,536 are parked by
       ``CAP_BASE`` = 0, go idle across the next recompute and send again
       300 slots after it, in the same epoch. Each must be granted within
       3 slots, 16 cycles and three insertions (151 cycles) of its
       descriptor
     - Descriptors, Grants, Insertion, Rates and bounds (parked senders),
       Grant word
   * - ``+test=regs +skipseen +offwheel_release +stopped_check``
     - access during the sweep, reset values, read-write fields, refused
       writes to read-only and unlisted addresses, every window target and the
       refused targets, the epoch timer at 16 and 1,000 cycles (256 and 1,000
       in effect), skipped starts, the slot timer at both slot lengths and
       stopped, ``INCAST`` and the counters, then a core reset and a window
       write of sender 1,023's arrival word issued during the sweep, which
       must complete after the sweep and read back as written. After that
       the skip-seen checks: ``SKIP_SEEN`` is 0 after reset, rises with the
       ``SKIPPED`` count when an epoch starts during a recompute, survives a
       write of 0 and writes of bit 3 to other registers, clears on a write
       of 1 to ``STATUS`` with no ``apb_slverr``, is not cleared by a reset
       of the APB side alone, is cleared by a core reset, and ``ID`` reads
       0x4350_0030. Last, the off-wheel release: with the scheduler stopped, a
       sender that is neither active nor listed gets the parked mark by a
       whole-word write and then a target-3 write of 0x80. The word must read
       0x80, ``IN_WHEEL`` must not move, and the sender, once active, must be
       granted within the new-sender bound. Then the stopped check: senders
       300 and 812, parked by a window write of no allocation, go idle while
       the scheduler is stopped, a third sender falls after them, and both
       send again before the restart. Their words must keep the mark while
       the scheduler is stopped, ``IN_WHEEL`` must read 0 before the restart
       and 2 after it, and each must be granted within 144 cycles (3 slots,
       16 cycles and one insertion ahead) of the write that restarts it
     - Registers, Window targets, Rate controller, Initialization sweep
   * - ``+test=incast +floor +budget_wait``
     - 100 senders arrive while a recompute runs, three times, with
       ``INCAST_GAIN`` = 16. Per-epoch grants against the ``CAPACITY`` of that
       epoch, the incast cut, a cut to 0, and the depth cut in 4.4. Then the
       floor test: 74 backlogged senders of weight 1 at ``INCAST_GAIN`` = 55,
       so the capacity is 26 quanta an epoch. Each grant word against the
       reference, no epoch above 26 grants, at least 90% of 26 an epoch on
       average, and each sender's count within its rate bounds. Then the
       budget-wait test: 80 senders of weight 1 share 16 quanta an epoch
       (0.2 each, interval 1,280 slots) at ``EPOCH`` = 8,192. Over 32 epochs
       no epoch may pass without a grant, none may exceed 16, and the total
       must reach 90% of 512
     - Rate controller, Rates and bounds, Final sweep
   * - ``+test=weights +carry +debt_cut``
     - weight writes to one streaming sender and to two senders of one bank,
       whole-word writes racing a descriptor stream (the word must fit one
       order of the two), and the written weight used by the next recompute.
       Then the carry test: a sender at an interval of 409.6 slots, moved to
       burst mode at 1.25 quanta per slot by a target-3 write right after
       a grant. Every pick must issue 1 or 2 grants. Then the debt-cut test:
       a sender at 4,000 slots carries 3,745 slots of debt, and a target-3
       write, and later a share engine update, cut its interval to 4 slots.
       The debt must read back at most 4 slots and the first grant come
       within 260 slots and 48 cycles, then at the new spacing
     - Arrival bank controller, Requests that meet (descriptor and APB
       write), Debt arithmetic, Final sweep (debt cut)
   * - ``+test=rates +seed=4 +insertion +idle_default +idle_burst``
     - 40 senders with random weights sharing 2,400 quanta per epoch of
       8,192 cycles, which the port could take 4,096 times. Spacing and both
       count bounds, then upper bounds under 25% stalls and a wheel walk.
       Then the insertion test: a single activation at every position in a
       slot at ``S`` = 32 and 64 (first grant within 3 slots and 16 cycles),
       256 activations back to back, and a sender activated behind 256
       senders that go idle and come back every 20 slots. The last two are
       bounded by the insertions ahead at 13 cycles each. Last, the
       idle-default test with ``SHARE_EN`` = 0: a sender at
       ``DEFAULT_INTERVAL`` = 4 slots is parked by a target-3 write of 0
       (``IN_WHEEL`` 0), goes idle, and comes back after 300 and after 20
       slots. Each return must be granted within 3 slots and 16 cycles and
       keep the 4-slot spacing. Last, the idle-burst test, in six parts, each
       with parked senders that go idle back to back, one descriptor every
       two cycles, and come back: four senders whose falls reach the
       scheduler in cycles 24, 26, 28 and 30 of a slot at ``S`` = 32 (the
       test asserts those phases), four random draws of 32 senders idle for
       4 slots, 40 senders of one grant bank beside 12 senders picked in that
       bank every slot, 32 falls behind 200 senders waiting for insertion,
       32 falls with ``SCHED_EN`` = 0, and 32 senders parked by a
       ``CAP_BASE`` = 0 epoch with the share engine on that go idle 2,000
       cycles before the next epoch and come back right after its
       recompute. Every sender must be granted within the new-sender bound
       plus 32 cycles for each insertion and two for each fall ahead of it,
       with ``DEFAULT_INTERVAL`` in its word, and ``IN_WHEEL`` and the parked
       words must read as the interface states. Last, the fall-churn test
       (``+fall_churn``): 128 senders of one grant bank at ``S`` = 32, then
       256 senders over the four banks, each with 100 quanta pending and
       ``CAP_BASE`` = 2^18 - 1, are counted for 16,384 cycles without falls
       and for 16,384 cycles in which a random one of them sends pending 0
       every four cycles and its demand two cycles later. One bank must give
       806 Gb/s or more and four banks 800 Gb/s or more, both with at least
       4,094 falls. Then, with ``SHARE_EN`` = 0 and ``DEFAULT_INTERVAL`` =
       255 slots, 400 senders are listed, and in 8 tries a new sender sends
       right ahead of 200 falls, one every two cycles. Each must be first
       granted within 112 cycles of its descriptor
     - Rates and bounds, Insertion

The fall-churn test was seen to fail on the RTL of commit b66479c, whose
scheduler checked every fall by a read of the grant word: one bank gave 378.2
Gb/s with falls (bound 806), four banks 732.5 Gb/s (bound 800), and 4 of 8
first grants came 412 to 446 cycles after their descriptor (bound 112). On
the parked bitmap's RTL it reads 828.9 Gb/s, 895.8 Gb/s and 78 cycles.

The skip-seen and ``ID`` checks were seen to fail on two copies of the RTL.
With ``skip_event`` tied to 0 the regs run failed with 12 errors (``first
skip: SKIPPED moved from 0 to 1 without SKIP_SEEN``). With the metal revision
set to 1 the regs run, both resets runs and the onebank run failed on ``ID``
(``reads 0x43500021, expected 0x43500020``).

The idle-return, idle-default, budget-wait and off-wheel release tests were
run on the RTL of commit 88754c2, and each failed:

- idle-return: ``idle sender 210 reads 0x7fe0000000000000, expected off the
  wheel with no allocation`` and ``sender 210 first granted 55351 cycles
  after its descriptor, bound 151``.
- idle-default: ``IN_WHEEL 1 with the only sender parked`` and ``sender 617
  not granted in 20000 cycles after its descriptor, bound 112``.
- budget-wait: ``6 of 32 epochs without a grant, 80 senders backlogged`` and
  ``384 grants in 32 epochs of 16 quanta, bound 90%`` (read in a build
  without the pick checks, whose 30,690 ``pick_debt`` errors come first).
- off-wheel release: the scheduler's assertion on the clear port stops the
  run. With assertions off, ``IN_WHEEL moved from 0 to 2047``.

On the current RTL budget-wait gives 16 grants in each of the 32 epochs
(512 in 9 runs with other seeds and APB phases), and the worst first grant
of idle-return is 73 to 89 cycles.

The park, floor, carry and insertion tests were run on the RTL of release
2.1, and each failed:

- park: ``sender 130 first granted 7129 cycles after the recompute end,
  bound 184``, and no parked mark in any of the eight words.
- floor: ``sender 3 (d 4095 w 1 a 5756) has interval 0x00000 per_slot 0x000,
  expected 0x0b600 0x000``, and 0 grants an epoch.
- carry: ``pick 0 of sender 321 issued 16 grants at 1.25 per slot``, and
  ``pick_grants`` failed on the same pick.
- insertion: ``sender 776 not granted in 20000 cycles after its descriptor
  under churn, bound 3453``.

On release 3.0 the same runs measured a first grant 0 cycles after the park
test's release was seen, 24.55 grants an epoch in the floor test (26, 26 and
22 in turn), picks of 1 or 2 grants in the carry test, and in the insertion
test 81 and 145 cycles for a single activation at ``S`` = 32 and 64, 2,147 to
2,214 cycles for the last of 256 back-to-back activations, and 247 to 268
cycles for the sender behind the churn. The carry test also passes on a copy
without the burst rule, because the target-3 write cuts the debt as well, so
the burst rule alone is checked by ``pick_grants``, not at the ports.

The debt-cut test failed on a copy without the cut (``reads interval 0x00100
debt 0x03a840 after the write`` and ``not granted within 8368 cycles of the
cut``) and on release 2.1. On release 3.0 the first grant came 7,552 cycles
after the target-3 write and 1,759 cycles after the update's recompute was
seen to end. The unique-mark test failed with 41 errors on a copy whose
stage 5 write keeps the head of an empty slot as the link, and on release
2.1, which does the same.

Every sender
------------

The last case of the share run makes all 1,024 senders active with
``SCHED_EN`` = 0, ``EPOCH`` = 65,536 and ``CAP_BASE`` = 262,143, so that every
sender is satisfied.

- Most senders ask for one quantum, which at ``Es`` = 2,048 is an interval of
  2,048 slots (``0x20000`` in 14.6). Some ask for 2 or 3.
- Senders with ``s mod 16 = 5`` (bank 1) and ``s mod 32 = 30`` (bank 2) ask
  for 2,048 to 2,144 quanta and are in burst mode.
- The sweep sends an update to each bank every four cycles.

We read back the grant words of 141 senders: those with ``s mod 32`` in 1, 5,
8 and 24, and senders 504 to 519, where the bank 3 word index crosses 128. The
check covers the payload of the updates. ``INCAST`` must read 1,024 after the
descriptors and 0 after every sender has been sent demand 0, which shows a
stuck or lost bit anywhere in the active bitmap.

The cycles of this recompute are held to the same bound as the quiet
recompute, ``8 x 1024 / L + 64`` (2,112 at L = 4), because no pick, descriptor
or window access competes with the sweep. When the check was added, each
grant bank ran one interval update at a time and the recompute took 2,591
cycles, so the share run failed. Since the banks pipeline their lower
accesses (commit 5733819), it takes 2,091 cycles in four passes, as the quiet
case does.

Residual of the level step
--------------------------

Release 2.1 forms the share engine's residual ``max(0, C - D)`` in one
24-bit subtraction of the lane sums, where release 2.0 compared and
subtracted. ``tests/residual/run.sh`` (``make residual``, in ``make test``)
proves with yosys ``sat`` that both forms give the same headroom for every
18-bit capacity and every four 22-bit lane sums whose total is at most
1,024 x 4,095 quanta, the most a pass can read. It reads the share engine
from the RTL file list as synthesis does, cuts it at ``capacity_held`` and
``lane_demand_sum``, and proves the cone of ``headroom``. The chain of
subtractions is proven equal to the capacity less the total demand in a
run of its own first, because minisat takes minutes on the whole, and the
headroom proof assumes that result. The script also runs the headroom proof
without the bound and on a copy of the engine without the clamp, and passes
only if both find a counterexample. It covers ``LANES`` = 4 only.

Set over clear
--------------

``tests/regs_skip/run.sh`` (``make regs-skip``, in ``make test``) simulates
``cp_regs`` alone in Icarus. It drives the core side of the crossing as the
APB side would, after reset and the initialization sweep, and reads
``STATUS`` back after a skip alone, a clear alone, a write with bit 3 low,
a skip in the cycle of the clearing write and a skip in the cycle after it.
The bench checks that ``register_write`` is high in the cycle where it
raises the same-cycle skip, so the case cannot be missed, and ``SKIP_SEEN``
must read back set. Each run also builds a copy of ``cp_regs.sv`` in which
the clear wins and passes only if that copy fails the same-cycle case.

Layout checks
-------------

Sign-off does not measure some targets of the specification, so four checks
of our own hold the layout to them (``make layout-checks``), and two more hold
the hand-off views to the block and to the top (``make check-model
check-top``, described in the integration notes). Each takes a
database, prints one line per item and ends with ``PASS`` or ``FAIL``. It
exits nonzero on ``FAIL`` and also when it cannot run.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - ``scripts/check_clock_slew.tcl``
     - slew at most 45 ps at every clock-tree pin, at SS, TT and FF, in modes
       func and shift
   * - ``scripts/check_clock_trunks.py``
     - trunk wires on M6 and M7 only
   * - ``scripts/check_targets.tcl``
     - clock skew of the paths at most 80 ps at SS and FF, hold buffers
       under 8% of the standard-cell area, SLVT at most 25% of the standard
       cells, starting utilization 56% within one point, every output pin
       loaded to at most 80% of its Liberty max_capacitance, and the spare
       cells at 1 to 2% of the standard-cell area (a design target; seen to
       fail on run r20's database, which has none)
   * - ``tests/scan/run.sh``
     - every chain shifts a pattern out after exactly its length
   * - ``scripts/check_model.tcl``
     - every arc of the late and early timing models within 1 ps or 1% of the
       block's own timing at SS, TT and FF
   * - ``tests/top/run.sh``
     - both copies of the abstract, R0 and MY, with every pin on a top track,
       and the boundary timed from the models

We use these rules.

- The clock tree is every pin on a net in OpenSTA's clock network. A register
  or clock gate pin missing from it fails the check. On a routed database
  with its SPEF, a clock net with two or more pins and no wire also fails,
  because its slew would be read without parasitics. This was seen to fail
  on trial r39's database (eight SRAM clock nets) and to pass on r35's and r42's.
- A trunk net is a clock net whose loads include a buffer, inverter, clock
  gate or other cell that passes the clock on. A trunk segment off M6 and M7
  is allowed at a pin only, at most 1 um long and within 1 um of the pin.
- Skew is taken over the launch and capture clock pairs of the timing paths.
  At SS and FF, in mode func, the check finds the worst setup path and the
  worst hold path to every endpoint. The skew of a path is its capture clock
  latency less its launch clock latency, with the path's common-path
  pessimism removal (CRPR) applied as its own check applies it to the capture
  clock, so it is added for setup and taken off for hold. The clock
  uncertainty is left out because it is margin. A negative skew means that
  the capture clock arrives first. For each clock (``clk``, ``apb_clk``) and
  check type the largest magnitude must be at most 80 ps, and the line names
  that pair with both latencies and the CRPR.
- Paths between ``clk`` and ``apb_clk``, paths without a clock or with a
  constant one, and paths from or to ports or under set_max_delay are
  skipped, and each count is printed. Every other path must be a register
  timing check whose figures can be read, or the check fails.
- OpenSTA gives the capture latency and ``clk_skew`` of each path end, and
  the launch latency is the arrival at the clock pin of the start register.
  The CRPR is the launch latency less the capture latency, the signed
  uncertainty and ``clk_skew``. The check rebuilds each path's required time
  from these parts and fails a path where it differs from OpenSTA's by more
  than 0.01 ps, or where the CRPR comes out below zero. For setup the
  required time only fixes the CRPR less the uncertainty, so the setup
  uncertainty, read once per clock from report_checks, is not cross-checked.
- report_clock_skew is printed on a note line for comparison only. It
  includes the uncertainty, and for hold it adds the CRPR where the hold
  check subtracts it.
- Hold buffers are the instances named hold and a number. Standard cells
  exclude macros, fill, taps, end caps and decaps.
- OpenSTA drops set_max_capacitance on inner pins, so the limits are read from
  the Liberty files.

Every corner is timed in its own session. Parasitics come from the SPEF when
one is given. A routed database without one is extracted with the kit's
OpenRCX rules, and an earlier database is estimated from the placement, which
the output notes. The scan test simulates the written netlist with Icarus,
with cell models from Liberty and the clock gates from ``tests/scan/icg.v``.
It is zero-delay, so it shows connectivity and polarity, not shift timing.

Each check was seen to fail on a bad input: a tightened limit, a missing or
truncated database, an unrouted database for the trunk check, and a netlist
with one scan buffer changed to an inverter. The skew check failed at SS
and FF on a copy of the r12 database with a chain of four
``HB4xp67_ASAP7_75t_R`` cells inserted ahead of the clock pin of
``active[921]$_SDFFCE_PP0P_`` (423.1 ps hold skew at SS). With the
uncertainty forced to zero in a copy of the script, it failed every hold
path and the setup paths whose CRPR went below zero. On the routed layout of
run r04
the scan test failed chain 0 only. That failure was a netlist defect: the scan
stitch moved ``scan_out[0]`` to its chain but left the port's old tie net,
which also fed a constant register, under the port's name, so the written
netlist joined the two. The stitch now renames such a net.

In the release run r20 the scan test passed all eight chains, and hold
buffers (2.37%), SLVT (5.37%), utilization (55.99%), capacitance (worst 20.7%
of the limit), clock slew (40.0 ps at SS), skew (74.6 ps, ``clk`` setup at
SS), the model check and the two-copy check passed. Trunks failed on 2 of
199 nets, which ``signoff/pending`` lists. In run r16 trunks failed on 9.
In run r12 clock slew (55.8 ps at
SS on 24 pins) and trunks (87 of 199 nets) failed, and the skew check of that
run read report_clock_skew alone and failed on the hold skew of ``clk`` at
SS (135.9 ps). The path-based check, run later on r12's final database,
passed, as given below in ps with the figure of report_clock_skew beside it. Every path end rebuilt its required time, and
the worst ``clk`` pairs at SS and FF agreed with report_checks
``-format full_clock_expanded``.

.. list-table::
   :header-rows: 1

   * - corner and check
     - ``clk``
     - ``apb_clk``
     - report_clock_skew, ``clk`` and ``apb_clk``
   * - SS setup
     - -74.6
     - -17.5
     - 105.1, 61.2
   * - SS hold
     - 67.8
     - 17.0
     - -145.9, -48.9
   * - FF setup
     - -43.7
     - -9.1
     - 75.8, 49.6
   * - FF hold
     - 43.1
     - 9.0
     - -88.9, -29.4

Project checks outside the bench
--------------------------------

The pick checks, the lanes builds and the four-state run read
``tb/tie_cells.v``, our models of the two kit tie cells that ``cp_revision``
instantiates. Sign-off's bench takes the kit's own models, so the file is not
in ``design.json``. A missing ``tb/tie_cells.v`` stops the four-state run,
and with a TIELO model that drives 1 the pick checks failed the regs, both
resets and the onebank runs on ``ID``.

- ``tests/lanes/run.sh`` elaborates the top at ``LANES`` = 2, 3 and 4 and runs
  the workload and share runs at each. It was seen to fail when the design
  copy kept ``LANES`` = 4 while the bench expected 2 and 3.
- ``tests/xcheck/run.sh`` simulates the top in Icarus with four-state values
  and fails when ``desc_ready``, ``grant_valid``, ``apb_ready`` or
  ``apb_slverr`` is unknown after reset. It was seen to fail with an APB slave
  that never drives ``apb_slverr``.
- ``python3 -m unittest discover -s model`` checks the reference model on
  hand-worked cases, and ``model/make_vectors.py --check`` fails when the
  committed vectors differ from the model's. Both were seen to fail on a
  model with one rule changed and on a vector file with one word changed.
  The register tests failed on a model with the metal revision of release
  2.0 set to 1, and on one that gave ``SKIP_SEEN`` to release 1.4 alone.
- ``scripts/check_floorplan.py`` was seen to fail on a placed database with
  one descriptor pin moved to the east edge. It also fails unless the spare
  cells are fixed and the spare flops are on ``clk`` and off the chains, and
  on any cell whose VDD or VSS pin is open or on the other net. That part
  failed on the placed database of the flow of release 2.1 (34,716 open
  pins, 1,384 spare cells and the placer's and repair's buffers), on copies
  of release 3.0's with one spare's VDD pin opened and one tie cell's VSS
  pin moved onto VDD, and on a copy without the VSS net. A starting
  utilization outside 56% within one point is printed as open, not failed,
  when ``signoff/pending`` has a row ``utilization`` that gives the measured
  figure. The check failed with that row on release run r46's database
  (56.81%, within the target), with a row of another figure on the database
  of commit 86ca92d (57.13%), and with no row there.
- ``flow/metal_eco.py`` stops, and writes nothing, on a missing anchor or
  pin, a spare type with no free cell, a line of the patch it cannot parse,
  a gate that has no free spare within reach, and wrong arguments. Each was
  seen once on a bad input.
- ``tb/pick_checks.sh`` runs the bench with the pick latency checks and fails
  a run that does not pass or whose ``CHECK`` lines report a failure. Each
  check was seen to fail on a copy of the RTL: ``pick_latency`` with the
  wheel write and, in another copy, the grant word write of every pick
  delayed by one cycle, and ``pick_debt`` with the debt arithmetic fed from
  the grant read data of the cycle before.

Open items
----------

- ``LANES_EXPECTED`` is a constant of the bench. It must be changed by hand if
  the default ``LANES`` of the top changes. Other lane counts are elaboration
  runs outside this bench.
- Timing of the crossing and of the boundary registers is checked by static
  timing, not here.
- A skip in the same cycle as a write that clears ``SKIP_SEEN`` cannot be
  aimed at from the ports, since nothing there tells the core cycle of
  either. A mutant in which the clear wins survived the bench for that
  reason. The rule is tested on ``cp_regs`` alone (Set over clear, above)
  and in the model's unit tests, not from the block's ports.
- The spare flop that releases 1.4 and 1.6 take for ``SKIP_SEEN`` is off the
  scan chains, so it is not scanned there. In release 2.0 the flag is a flop
  of the RTL.
- The pick latency checks are not part of sign-off's bench, mutant or
  gate-level runs. They run only in ``tb/pick_checks.sh`` on the RTL.
- The insertion test's 13 cycles per insertion is the measured mean of 8.5
  to 10 cycles plus about 30%, not a worst case derived from the rules. No
  test makes picks fill one grant bank while a batch of that bank's senders
  waits (design review, row V5).
- In the shift mode the constraints' case analysis of ``scan_enable`` = 1
  stops the clock at every clock gate's output in OpenROAD's timer, so a
  session of the flow or of the project's scripts in that mode times no
  flop behind a gate. The hold of those flops, their scan paths included,
  is read in the function mode on the same clock tree, and the shift mode's
  setup at 100 MHz is not read for them. ``scripts/port_hold.tcl`` reads
  the scan inputs with ``scan_enable`` free for this reason. Whether
  sign-off's shift session clocks these flops was not read from its
  reports.
- The drop of a parked sender by its fall writes nothing, so when it is
  made cannot be seen at the ports. A scheduler that held every fall and
  dropped the senders only once ``SCHED_EN`` rose would pass the stopped
  check and the idle-burst part with ``SCHED_EN`` = 0. The stopped check's
  bound is counted from the end of the ``CTRL`` write, which is later than
  the moment the scheduler starts.
- The idle-burst test asserts the fall phases from the bench's own model of
  the slot timer and a fall latency of three cycles. A change of that
  latency inside the RTL would move the real phases without the test
  noticing. Its four-sender part reads back only two of the idle words,
  because four window reads take longer than the 20 idle slots.
- The park test's first-grant figure reads 0, because the grants come before
  the register poll that sees the recompute end, so only its upper bound
  acts. The debt-cut test's update half is bounded from that poll too, up
  to about 2,100 cycles after the update itself.
- Since the debt cut, the carry test's target-3 write clears the carried
  wait by itself, so the burst rule is checked by ``pick_grants`` and not at
  the ports.
- The update-pairs test relies on the pick timing to give lower accesses
  three cycles apart (37 on release 3.0), and nothing at the ports counts
  them. The onebank run's reset is aimed by a cycle count after a register
  poll. A change of sweep speed can move either out of its window, which
  only a mutant run would show.
- The RTL's own assertions are evaluated from time zero. A run started with
  every flop at a random value (``+verilator+rand+reset+2``) can stop on one
  of them before the reset synchronizers have acted. Sign-off's bench and
  mutant runs start from one fixed value (``+verilator+rand+reset+1``) and
  pass. Gate-level simulation, which starts at random, passed on both
  netlists in run r08.
- No run reaches a splice that becomes ready while the pick of its own tail is
  between its read and its write and an insertion of the same bank is waiting.
  This needs the tail's pick to start in the cycle in which the slot advance
  loads the next list, which the ports do not let the bench aim at.
- The APB side leaves reset at the second ``apb_clk`` edge after
  ``apb_rst_n`` rises (interface notes, Requests that meet), so the probe
  transfer after an APB reset has its setup phase sampled at the third edge.
  A transfer whose setup falls inside the synchronizer's two edges is not
  aimed at by any run. For diagnosis, ``+probe_delay=N`` starts the probe
  ``N`` cycles later still.

Mutants
-------

``signoff run --only mutants`` on the RTL of release 2.0 passed both bars.
The bench caught all 30 mutants drawn over all modules (one more was proved
equivalent and replaced) and 18 of the 20 drawn in control logic, as it did
on the RTL of commit 5733819.

The one-bank run drives sweeps into banks whose picks are saturated (see
Runs). It catches these five mutants, which survived the previous run on the
same RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - what the one-bank run sees
   * - ``cp_share_engine.sv:569``, bit 17 of ``spill_interval`` stuck at 0
     - words of one quantum read an interval of 0 instead of ``0x20000``
   * - ``cp_share_engine.sv:563``, ``from_exit[1]`` stuck at 1
     - burst words of bank 1 read ``per_slot`` 0
   * - ``cp_grant_bank.sv:109``, ``upd_pop`` stuck at 1 in the head load
       (bank 3)
     - one update near the start of each run of words is lost, so its word
       keeps the interval given at insertion (``0x00040``)
   * - ``cp_grant_bank.sv:116``, back entry load stuck at 1 (bank 2)
     - words of bank 2 read the fields of the update before them, or keep
       an older value
   * - ``cp_grant_path.sv:50``, ``bank_rst[0]`` stuck at 0
     - grant words of bank 0 that were queued at the reset read nonzero
       after the initialization sweep

On the RTL of release 3.0 the bench first caught 27 of the 30 mutants drawn
over all modules and 18 of the 20 in control logic. Two of the survivors now
fail a run, and one is not visible at the ports:

- ``cp_grant_path.sv:50``, ``bank_rst[0]`` stuck at 0. The onebank run's
  reset fell between two runs of bank-0 updates, with none queued. It now
  lands with two queued, and the mutant reads ``grant word of sender 112
  reads 0x0000000000000080 after a core reset``.
- ``cp_grant_bank.sv:340``, ``lower_slot`` inverted in bank 0. Two lower
  accesses three cycles apart then share one context slot. The bench had at
  most one such pair in bank 0 in any run. The update-pairs test makes 37,
  and the mutant fails it with 117 errors.
- ``cp_find_first.sv:54``, ``group_any[50]`` stuck at 1 in the block's
  lowest group. It differs only on a wrap with groups 48 to 50 empty and
  every candidate above group 50, where it loads an empty batch of group
  50 and the right group 3 cycles later, at most once a pass of the
  pointer. No sender is skipped, and the insertion run gave the same
  figures on a copy with the mutant.

With these tests, ``make mutants`` on the RTL of commit 3be3368 caught 29
of 30 over all modules and 18 of 20 in control logic, with coverage at
99.50% of lines and 98.81% of branches. The survivors are the find-first mutant
above and the two below.

The two survivors in control logic are those of release 2.0's draw. Neither
is visible at the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``cp_arrival_bank.sv:82``, ``init_active`` stuck at 0 in the monitor
       edge
     - during the sweep ``init_done`` is low, which already keeps every lower
       client off the bank. The only reader of the monitor edge is
       ``init_done && !monitor_edge``, so the mutant is equivalent
   * - ``cp_regs.sv:360``, ``init_done`` stuck at 1 in the arrival window
       start
     - the arrival path and its banks gate window accesses on ``init_done``
       again
