Credit pacer specification
==========================

``credit_pacer`` is the receive-side credit pacing engine of an 800 Gb/s
Ethernet NIC. Senders hold their data until this receiver grants credit. The
engine watches arrival descriptors, divides the receive capacity of each epoch
among the active senders by weighted max-min water-filling, and paces 256-byte
credit grants to each sender on a 256-slot timing wheel. The NIC places one
engine per port. The block is closed flat on ASAP7 at 900 MHz, with the
long-life set-up of a ten-year, 100 C product.

The interface, seen from the ports and registers, is specified in the
interface notes (``doc/interface.rst``). This document covers the inside: units,
memories, pipelines, resets, clocks, floorplan and the derivation of the main
sizes.

Terms
-----

We use these names throughout.

- A *quantum* is 256 bytes of credit. Every grant carries one quantum.
- A *slot* is ``S`` core cycles. ``S`` is 32 or 64 (register ``CTRL.SLOT64``).
- An *epoch* is ``E`` core cycles (register ``EPOCH``). Capacity, the share
  recompute and the grant budget are per epoch.
- Sender ``s`` (0 to 1,023) lives in bank ``b = s[1:0]`` at word ``s[9:2]`` of
  every per-sender memory.
- Fixed-point fields are written ``i.f`` for ``i`` integer and ``f`` fraction
  bits. All are unsigned.

Data flow
---------

.. code-block:: text

   desc_* --> arrival monitor --> arrival banks (4 x 256x32)
                 |  active bitmap, incast count     |
                 v                                  v
   queue_depth --> rate controller --> share engine (lanes, reciprocal, multiplier)
                        | capacity             | interval updates
                        v                      v
                 grant scheduler <--> grant banks (4 x 256x64), wheel (128x64)
                        |
                        v
                 grant generator --> grant_*

   apb_* --> APB slave (apb_clk) ==req/ack==> register block (clk) --> every unit

Units and files
---------------

Every unit is one module in one file under ``rtl/``. Memories, clock gates and
synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``credit_pacer``
     - top: port registers, reset synchronizers, initialization sweep, wiring
   * - ``cp_pkg``
     - widths, field positions and shared functions
   * - ``cp_arrival_monitor``
     - descriptor intake, active bitmap, incast count
   * - ``cp_arrival_bank``
     - one per arrival bank: arbitration, write-back entry, forwarding
   * - ``cp_rate_ctrl``
     - epoch timer, capacity of the next epoch
   * - ``cp_share_engine``
     - water-filling passes, level update, final sweep
   * - ``cp_share_lane``
     - one lane of a pass: demand and weight sums
   * - ``cp_recip``
     - pipelined reciprocal, shared by the level update and the sweep
   * - ``cp_grant_sched``
     - pick pipeline, head register, slot timer, splice, insertion, budget
   * - ``cp_find_first``
     - pipelined find-first over the insertion candidates
   * - ``cp_grant_bank``
     - one per grant bank: in-order access pipeline, windows, forwarding
   * - ``cp_wheel_ctrl``
     - wheel memory access with write forwarding
   * - ``cp_grant_gen``
     - pick FIFO, expansion into grants, output handshake
   * - ``cp_regs``
     - core-side register block and indirect window
   * - ``cp_revision``
     - metal revision bits of ``ID``, one kit tie cell each
   * - ``cp_apb_slave``
     - APB3 slave and the APB half of the crossing
   * - ``cp_sync``
     - two-flop synchronizer wrapper
   * - ``cp_reset_sync``
     - reset synchronizer wrapper with the test-mode bypass
   * - ``cp_clock_gate``
     - ICG wrapper, mapped by synthesis
   * - ``cp_ram_grant``, ``cp_ram_arrival``, ``cp_ram_wheel``
     - macro wrappers

The macro behavioural models (``rtl/macros/``) carry the LEF's pin names. The
kit's own models are not used: the 256x64 and 256x32 models OR their writes,
and the register-file model has other ports than the LEF.

Memories
--------

The 1RW macros have no write mask, so every partial update is a
read-modify-write. Reads are synchronous: the address is taken at an edge and
the word is valid after that edge, so it is registered at the next one. One
access controller drives each macro's pins.

Each wrapper clocks its macro through ``cp_clock_gate``, enabled by the
macro's own enable (``ce_in``, and ``ren_in`` and ``wen_in`` on the wheel's
two clock pins), so a macro sees a clock edge only in a cycle with an
access. A macro does nothing at an edge with its enable low, so every port
and register behaves exactly as with the clock ungated. The gate's latch
must hold the enable before the rising edge at the gate, which comes ahead
of the macro pin, so the enable is timed to the gate's clock pin. The
netlist step puts the gate's test pin on ``scan_enable``, so shift clocks
every macro.

Arrival word (``fakeram7_256x32``, four banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [11:0]
     - ``demand``
     - pending demand in quanta, rounded up, saturating at 4,095
   * - [19:12]
     - ``received``
     - received quanta, wrapping
   * - [27:20]
     - ``remainder``
     - received bytes below one quantum
   * - [31:28]
     - ``weight``
     - share weight, 1 to 15 (0 is read as 1)

A descriptor replaces ``demand`` with ``min(ceil(pending / 256), 4095)``, so a
sender with 1 to 256 bytes left asks for one quantum. It adds its bytes to
``{received, remainder}`` as one 16-bit wrapping count of bytes.

Grant word (``fakeram_256x64``, four banks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [19:0]
     - ``interval``
     - slots per quantum, 14.6
   * - [31:20]
     - ``per_slot``
     - quanta per slot, 6.6
   * - [52:32]
     - ``debt``
     - carried wait or fraction, 15.6
   * - [62:53]
     - ``link``
     - next sender in the same wheel list, 0 when ``link_valid`` is 0, or
       0x3FF with ``link_valid`` 0 for a parked sender
   * - [63]
     - ``link_valid``
     - the link is valid

The share engine writes ``interval`` and ``per_slot`` together. Exactly one of
them is in use: a sender with at least one quantum per slot
(``per_slot >= 1.0``) is in *burst mode* and ``interval`` is 0, any other
sender with an allocation is in *interval mode* and ``per_slot`` is below 1.0.
A word with ``interval = 0`` and ``per_slot < 1.0`` has *no allocation*.

Wheel word (``fakeregfile_128x64``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot ``n`` is word ``n[7:1]``, bits [31:0] for even ``n`` and [63:32] for odd
``n``. Writes use the bit mask, so one slot is written without a read of its
neighbour.

.. list-table::
   :header-rows: 1

   * - bits of the slot
     - field
   * - [9:0]
     - ``head``
   * - [19:10]
     - ``tail``
   * - [20]
     - ``listed`` (the slot's list is not empty)
   * - [31:21]
     - ``count``, senders in the list

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

The macros are not cleared by reset. For 256 cycles after the core reset ends,
every controller writes each of its words: arrival words get demand 0, counts 0
and the weight in ``DEFAULT_WEIGHT`` (1 after reset), grant and wheel words get
0. ``desc_ready`` and ``grant_valid`` stay low and window accesses wait until
the sweep has ended (``STATUS.INIT_DONE``).

Arrival monitor
---------------

The descriptor port registers ``desc_data`` when ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` comes from a flop. It is low during
reset and the sweep, and low for one cycle after every accepted descriptor, so
at most one descriptor is taken every two cycles (450 per microsecond).

Each descriptor becomes one update of its sender's arrival word in bank
``s[1:0]``. The bank controller keeps a one-entry write-back register with the
last updated word. A descriptor for the sender that the entry holds is merged
into the entry without a read. Any other descriptor writes the entry back and
reads its own word, so a stream of distinct senders in one bank takes two edges
per descriptor, which is every edge of that bank. Descriptors always win their
bank, so ``desc_ready`` never waits for a bank.

The monitor keeps the active bitmap (1,024 flops, bit ``s`` set while
``demand > 0``) and the incast count (the number of set bits). The bit is
written from the demand that the descriptor leaves, and the count moves by one
only when the bit changes. An APB write of an arrival word does not change the
bitmap.

Arrival bank controller
~~~~~~~~~~~~~~~~~~~~~~~

Clients in priority order: the initialization sweep, the monitor, the share
engine's lane (passes) or funnel (final sweep) reads, and APB window accesses.
A client below the monitor only takes an edge that the monitor leaves free.
Every read returns the write-back entry's data when the entry holds that word,
and every write of that word also updates the entry. An APB weight write is a
read-modify-write of the weight field, so a descriptor stream of the same
sender keeps the new weight.

Rate controller
---------------

The epoch timer counts ``E`` cycles and pulses ``epoch_start`` at each wrap. It
runs from the end of the sweep. The capacity of the next epoch is computed
every cycle from the registered ``queue_depth`` and the incast count, and
latched at ``epoch_start``:

.. code-block:: text

   excess   = max(0, queue_depth - DEPTH_TARGET)
   over     = max(0, incast - INCAST_FREE)
   cut      = ((excess * DEPTH_GAIN) >> 4) + over * INCAST_GAIN
   capacity = max(0, CAP_BASE - cut), in quanta per epoch (18 bits)

The computation is pipelined over three cycles. ``queue_depth`` is in quanta.

Share engine
------------

At ``epoch_start`` the share engine starts a recompute with the new capacity
``C``. If the previous recompute is still running, the start is skipped and
``SKIPPED`` counts it. A recompute never changes a sender's wheel state.

Water-filling
~~~~~~~~~~~~~

The level ``lambda`` is in quanta per unit of weight, 12.14, saturating at its
all-ones value, which stands for no limit. Pass 1 starts at level 0, in which no
sender is satisfied, so it only sums the weights of the active senders. Pass
``p`` reads every active sender's demand ``d`` and weight ``w``. A sender is
satisfied when ``d * 2^14 <= lambda * w``, with ``lambda`` taken as its raw
26-bit value. The lanes add up ``D``, the demand
of the satisfied senders, ``W``, the weight of the others, and the number of
satisfied senders. After the pass:

- ``W = 0``: every sender is satisfied. The level becomes all-ones and the
  passes stop.
- otherwise ``lambda = min(((max(0, C - D) * recip(W)) >> 6), all-ones)``.
- the passes stop after pass 4, or after a pass from pass 2 on that satisfied no
  more senders than the pass before it.

``W`` is at most 1,024 x 15 = 15,360, so ``recip(W)`` is at least 68 and the
level is above 0 whenever ``C - D`` is. Capacity is never left unshared
because the level rounds to 0.

``recip(x) = floor(2^20 / x)`` for ``1 <= x < 2^16``. One reciprocal unit and
one multiplier are shared by the level updates and the final sweep.

Final sweep
~~~~~~~~~~~

The sweep reads the senders in order, one per cycle at every ``LANES``, and
keeps ``left``, the capacity not yet allocated. Allocations and ``left`` keep
the 14 fraction bits of ``lambda``, so a sender whose share is below one
quantum per epoch is still granted, at a longer interval. Below, ``A`` and
``left`` are counted in units of ``2^-14`` quantum, and ``lambda`` is its raw
26-bit value. ``left`` starts at ``C * 2^14``.

- ``d = 0``: no update; the stored interval stays.
- otherwise ``A = min(d * 2^14, lambda * w, left)`` and ``left -= A``.
- ``A = 0``: the update writes ``interval = 0, per_slot = 0`` (no allocation).
- ``A >= Es * 2^14``, with ``Es = E >> log2(S)``: burst mode,
  ``per_slot = min(max(((A >> 8) * recip(Es)) >> 20, 1.0), 63.98)``,
  ``interval = 0``. The lower clamp is needed because ``recip`` truncates: at
  ``Es = 300`` an allocation of 300 would otherwise give ``per_slot = 63/64``
  and read as no allocation.
- otherwise interval mode, with ``k = max(0, bitlength(A) - 12)``,
  ``interval = min((Es * recip(A >> k)) >> k, 2^14 - 2^-6)``, ``per_slot = 0``.
  The shift keeps the reciprocal's argument within 12 bits, where it is exact
  to about 2^-8, whatever the size of ``A``.

Both results are written as the raw fields of the grant word, 14.6 and 6.6.
The smallest allocation that the interval field can pace is
``Es / 16,384`` quanta per epoch. A smaller one gets the longest interval,
and the epoch budget keeps the grants within capacity.

``recip(Es)`` is computed once before the sweep. Each update goes to the grant
bank of its sender, where it is a read-modify-write of ``interval`` and
``per_slot``. It also cuts ``debt`` to at most the new ``interval``, so a wait
carried from a long interval never outlasts an interval cut. A window write of
target 3 does the same.

Lanes and cycle budget
~~~~~~~~~~~~~~~~~~~~~~

``LANES`` (``L``) is 2, 3 or 4. In pass cycle ``j`` lane ``k`` reads bank
``(k + j) mod 4`` at L = 2 and 3, and bank ``k`` at L = 4, so that every lane
reads a different bank and a pass reads each of the 1,024 words once in
``ceil(1024 / L)`` cycles without contention. Each lane advances on its own when
its bank is free, and a pass ends when every lane has drained.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at L = 4
     - bound
   * - four passes
     - 4 x 256
     - ``4 x ceil(1024 / L)``
   * - four level updates
     - 4 x 12 at most
     - 48
   * - final sweep
     - 1,024
     - 1,024
   * - sweep fill and drain
     - 16 at most
     - 16
   * - total
     - 2,112 at most
     - ``8 x 1024 / L + 64`` at L = 4

The bound is 2,112 at L = 4, 2,456 at L = 3 and 3,136 at L = 2, within the
specification's ``8 x 1024 / L + 64``.

Grant scheduler
---------------

Wheel and slots
~~~~~~~~~~~~~~~

The current slot ``c`` advances every ``S`` cycles while the scheduler runs
(``CTRL.SCHED_EN`` and the sweep done). At each advance the scheduler loads the
list of slot ``c+1`` into the head register and clears that wheel entry. If the
old slot's list is not drained, its rest is kept in the head register and the
list of ``c+1`` is spliced behind its tail: the tail's grant word gets
``link = head(c+1)`` by a read-modify-write of the link only.

Pick pipeline
~~~~~~~~~~~~~

One pick starts every two cycles at most. A pick costs one read and one write
edge of the sender's grant bank and one read and one write of the wheel.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - the head register gives sender ``p``; read of ``p``'s grant word
   * - 1
     - grant word arrives; ``link`` becomes the head register (pop)
   * - 2
     - debt and next-slot arithmetic with the forwarding mux, target slot ``n``
   * - 3
     - wheel read of slot ``n``
   * - 4
     - wheel word arrives, forwarded from in-flight wheel writes
   * - 5
     - grant word of ``p`` written (debt, ``link`` = old head of ``n``);
       wheel slot ``n`` written (head ``p``, masked)

Debt arithmetic in cycle 2, with ``c`` the current slot:

- the active bit of ``p`` is clear: no grant, no reinsertion, the in-wheel bit
  is cleared.
- no allocation: ``k = 0``, the sender is parked. It is not reinserted, its
  in-wheel bit is cleared and its parked bit set, and its grant word is
  written in cycle 5 with the parked mark (``link_valid`` 0, ``link`` 0x3FF)
  and the debt unchanged.
- budget empty, in burst mode or in interval mode with ``debt < 1.0``:
  ``k = 0``, ``n = c + 1``, debt unchanged.
- burst mode: ``t = frac(debt) + per_slot``, ``k = min(floor(t), S/2, budget)``,
  ``debt = frac(t)``, ``n = c + 1``. A wait carried from interval mode is
  dropped, because it is not credit.
- interval mode, ``debt < 1.0`` (due): ``k = 1``, ``t = debt + interval``,
  ``adv = min(max(floor(t), 1), 255)``, ``debt = max(t - adv, 0)``,
  ``n = c + adv``.
- interval mode, ``debt >= 1.0``: ``k = 0``, ``adv = min(floor(debt), 255)``,
  ``debt = debt - adv``, ``n = c + adv``, whatever the budget.

A pick that is not due grants nothing, so it needs no budget. Its wait counts
down in an epoch whose budget is spent, and a sender whose interval ends in a
later epoch with budget left is granted in it.

The budget is loaded with the capacity at every ``epoch_start`` and charged
``k`` at each pick. Quanta cut by the budget or by ``S/2`` are dropped, not
carried.

Reinsertion is at the head of slot ``n``, so the order within a slot is free.
A pick issues ``k`` grants to the grant generator, which expands them.

Slot boundary races
~~~~~~~~~~~~~~~~~~~

- A reinsertion or insertion whose target slot has become current before its
  wheel write lands is pushed onto the head register instead, with ``link`` set
  to the register's value. The load of a new slot's head, and the splice, take
  the wheel entry forwarded from every in-flight wheel write.
- A splice that is pending or in flight is forwarded to the read of the old
  tail's word, so the pick that pops the tail sees the new link. A pick that
  takes a pending splice's link retires that splice, since its own write carries
  the link.

Insertion
~~~~~~~~~

The in-wheel bitmap (1,024 flops) marks the listed senders and the parked
bitmap (1,024 flops) the parked ones. The scheduler alone sets and clears
both, and no sender has both bits set. The candidates are
``active & ~in_wheel & ~parked``, in 64 groups of 16 senders. A
pipelined find-first names the first non-empty group at or after a group
pointer, wrapping round. The scheduler loads that group's candidates as a
batch and moves the pointer past the group. The batch leaves out the senders
whose insertion is in flight, and only an answer formed with the current
pointer is loaded, so no sender is inserted twice. It inserts the batch's senders one
after another, lowest first, and loads the next batch when this one is empty,
so a waiting sender is inserted after at most 1,023 others.

Each candidate is inserted at slot ``c+2``: a read-modify-write of its grant
word sets ``debt = 0`` and ``link`` to the old head of ``c+2``. A word with no
allocation gets ``interval = DEFAULT_INTERVAL`` as well, so that a sender that
was idle during the last sweep is paced at once. Insertions give way to
picks, and start in no cycle of the last three of a slot.

A parked sender's parked bit keeps it out of the candidates. An interval
update, or a window write of ``interval`` and ``per_slot`` (target 3), that
finds the parked mark and gives the sender an allocation clears the mark and
releases the sender. Each bank controller holds one release
and starts no further update or target-3 write until the scheduler has taken
it. The scheduler takes one release per cycle, the banks in turn, whatever
``SCHED_EN`` is, and clears the parked bit. The sender is then inserted like
a newly active one. A release of a sender whose parked bit is already clear
changes nothing, also when the sender has been listed again since its mark
was found.

A parked sender that goes idle is taken off the wheel, and when it becomes
active again it is inserted like any newly active sender, with
``DEFAULT_INTERVAL`` if its word has no allocation. The arrival monitor
reports every fall of an active bit. The scheduler registers it and in the
same cycle clears the sender's parked bit, whatever it holds, so a fall of a
listed or idle sender changes nothing. A fall takes no grant bank access and
holds no pick, insertion or lower client, in any cycle of the slot and
whatever ``SCHED_EN`` is. The word keeps the parked mark until an insertion
rewrites it or an update or target-3 write releases it.

- The monitor writes a cleared active bit at the end of cycle ``w``, and the
  fall clears the parked bit at the end of cycle ``w+3``. A pick samples the
  active bit in its cycle 1 and parks at the end of its cycle 2. A pick whose
  sample comes before cycle ``w+1`` parks by the end of ``w+1``, so the fall
  clears its bit. One whose sample comes in ``w+1`` or ``w+2`` sees the bit
  clear and drops the sender, because the next descriptor of the sender is
  written at ``w+2`` at the earliest. One whose sample comes later sees the
  sender active again, if it is, and parks it after the fall, which is
  right. No fall of a parked sender is lost, and no fall meets the park of
  its own sender.
- A fall, a park and a release of one sender act on the parked bit alone,
  and an insertion only on the in-wheel bit, so none of them can unlist a
  listed sender.

``IN_WHEEL`` counts the listed senders. A pick that finds its sender idle or
parks it takes one off the count, and an insertion adds one. Releases and
falls leave it alone, so a parked mark left in the word of a sender off the
wheel, or put there by a window write, cannot move it.

Grant bank controller
~~~~~~~~~~~~~~~~~~~~~

All reads and writes of a grant word go through one in-order pipeline per
bank. Every access is a read at its cycle 0 and, if it writes, a write at its
cycle 5, so an access can start in any cycle whose edge no earlier write takes.
No access starts on a word while another access to that word is between its
read and its write, so every read sees every earlier write. A pending splice is
forwarded as stated above.

Clients in priority order: picks, insertions, splices, interval updates,
APB.
Picks could take every edge when all listed senders share one bank. So in each
16-cycle period one pick start goes to a waiting lower client: the first such
window of each slot to a pending splice (else round robin), the second in round
robin among insertions, interval updates and APB. With ``S >= 32`` every slot
has two windows per bank. Picks keep 7/8 of the bank's starts, which is
7/8 x 450 M/s x 2,048 bits = 806 Gb/s.

The time that one insertion adds to the wait of the senders behind it follows
from these rules. In a bank that picks do not fill, an insertion takes the
next cycle with no pick start and a free edge, within three cycles, since a
batch loads at most once in three cycles. The last three cycles of a slot and
the advance add four cycles once per slot. In a bank that picks fill, it waits
for a window, one per 16-cycle period. A splice can take the first window of
every slot, which leaves the insertion one window per slot at ``S`` = 32, and
three per slot with a largest gap of 32 cycles at ``S`` = 64. Each insertion
therefore adds at most 32 cycles at both. While interval updates and window
accesses wait in the same bank, the round robin gives the insertion every
third of the windows that splices leave, which is one in three slots (96
cycles) at ``S`` = 32 and one per slot (64 cycles) at ``S`` = 64.

Grant generator
~~~~~~~~~~~~~~~

The generator holds a four-entry FIFO of ``(sender, k)`` and sends each entry as
``k`` grants. The scheduler does not start a pick while the FIFO is full.
``grant_valid`` comes from a flop and drops for one cycle after every accepted
grant, so a grant is sent every two cycles at most.

Register block and crossing
---------------------------

The APB slave runs on ``apb_clk``. It holds the address, direction and write
data of a transfer stable in flops and raises ``req``. The core synchronizes
``req`` with two flops, performs the access, puts the read data and error in
held flops and raises ``ack``. The APB side synchronizes ``ack``, completes the
transfer with ``apb_ready`` and lowers ``req``, and the core lowers ``ack``
when it sees ``req`` low. This is a qualified crossing: the held flops change
only while the synchronized handshake says they are stable.

``ID`` reads the 28-bit block code and base version, a constant of
``cp_regs`` (0x4350_002 at release 2.0), followed by the four metal revision
bits from ``cp_revision`` (0 at release 2.0). The revision is kept out of the
constant so that a metal-only change can set it.

The share engine raises ``skip_event`` for one cycle at each epoch start that
it skips, in the cycle in which ``SKIPPED`` counts it. The register block
keeps it in the ``SKIP_SEEN`` flop, which a write to ``STATUS`` with bit 3 set
clears. A skip in the same cycle as the clearing write wins. Of the two
resets, only the core reset clears the flop. Releases 1.4 and 1.6 added this
logic as a metal-only change on spares, and release 2.0 has it in its RTL.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 16 cycles of ``clk``
     - every core flop; restarts the sweep
   * - ``apb_rst_n``
     - ``apb_clk``
     - 4 cycles of ``apb_clk``
     - the APB slave and its half of the crossing

Both pins are asynchronous to their clocks. Each goes through a reset
synchronizer, and every flop resets synchronously from it, because the kit's
scan flops have no asynchronous reset. In test mode the synchronizer is bypassed
so that the reset is controlled from its pin.

A reset of one side alone ends an APB access in flight with ``apb_slverr``
high, never hangs and never serves an access twice.

- The core clears ``ack`` and the read data only when no response is
  outstanding; otherwise they clear when ``req`` falls.
- After its reset the core answers a request that was already up with an error
  and does not serve it. The request synchronizer is not reset, so it shows the
  pin's state as soon as the reset ends.
- After its reset the APB side waits for ``ack`` to be low before it raises a
  new request.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns
     - everything but the APB slave
   * - ``apb_clk``
     - 10 ns
     - APB slave and its half of the crossing

The clocks are asynchronous. In mode ``func`` both run at their rate. In mode
``shift`` (``scan_enable`` and ``test_mode`` high) both shift at 100 MHz.

The flow repairs hold in both modes. Most shift paths are timed in the
function sessions too, because the flow leaves ``scan_enable`` free there.
The reset pins into the first synchronizer stages are not, since the function
constraints treat them as crossings and test mode makes them synchronous
(``apb_rst_n`` missed shift hold by 15.4 ps at SS in run r12). A session holds
the constraints of one mode, so a session on the shift constraints repairs
hold after the global-route repair and again between the two ECO rounds, and
the function round after each times the new buffers again.

Scan
----

Eight chains: seven balanced core chains on ``clk`` and one chain of the APB
flops on ``apb_clk`` (``scan_in[7]``, ``scan_out[7]``). Chains never mix
clocks. The kit's scan flop has only an inverted output, so a chain inverts at
every odd stage. The first stages of the synchronizers are kept off the chains.
Clock gates are ICG cells with their test pin on ``scan_enable``, the SRAM
clock gates included.

Floorplan
---------

The outline is a 3:2 rectangle sized for 56% starting utilization, with cells
counted as scan flops, plus macros, over the core.

- Arrival cluster, west third: the four 256x32 in two columns of two
  (x = 17.3 to 25.6 um and 42.3 to 50.7 um), facing each other across the
  16.7 um channel of the monitor and the arrival controllers.
- Grant cluster, east third: the four 256x64 in two columns of two (x = 79.1
  to 95.8 um and 139.5 to 156.3 um) across the 43.8 um scheduler channel,
  with the wheel at the south end of that channel.
- Both clusters sit against the north edge and reach down to y = 29.6 um,
  leaving a south band 28.5 um tall for the register block, the crossing and
  east-west routing.
- Descriptor and queue-depth pins in the middle of the west edge, grant pins in
  the middle of the east edge, APB and scan pins on the south edge, and the
  clocks and core reset on the north edge. Each cluster is set in from its side
  edge by a band of 16.2 um, the 14 um of rows for the boundary registers and
  a halo.

Macro pins face the logic (R0 for pins on the west side, MY on the east side).
The clock root is at the north centre. Trunks from the root to the last buffer
level are on M6 and M7 only. Signals route on M1 to M7, and M8 and M9 carry
the power mesh, joined to the macros' M4 pins by M5 straps over them. Nothing
of the grid runs on M6 or M7 but the via stacks from M5 to M8.

Wheel
~~~~~

The wheel is placed R0 at x = 113.2 to 121.5 um and y = 29.6 to 63.2 um, so
its 210 signal pins face west. West was chosen from the netlist:

- the read data goes to the scheduler's head, tail and link registers and to
  the splice link of the grant banks, all on the west side of the channel,
- the write port is driven by the sweep (``init_active``, ``init_word``) from
  the middle, next to the bitmaps and the find-first tree,
- the east side holds the scheduler's later stages and the grant generator,
  which give the wheel only its slot address (15 flops).

The wheel splits the south end of the channel into two gaps, and each gap
must keep rows. A gap holds rows of ``row_min`` (14.0 um) once a halo of
1.08 um is cut at each end, plus one halo more, because tapcell drops a row
that its end caps leave just under ``row_min``. That is 17.24 um per gap, so
the channel is at least 2 x 17.24 + 8.36 (wheel) + 0.432 (one macro grid
step) = 43.27 um, which the grid rounds up to 43.63 um. The pin estimate of
the channel (30.4 um for 766 pins) does not bind. The wheel is placed from its
pin side, 17.24 um east of the west column, and snapped east, so the snap can
only widen the gap in front of its pins, and the extra grid step covers what
the snap takes from the east gap. The floorplan step stops if either gap is
under 17.24 um.

.. list-table::
   :header-rows: 1

   * - space
     - width (um)
     - rows (um)
   * - grant channel, above the wheel
     - 43.76
     - 41.58
   * - west gap, in front of the wheel pins
     - 17.41
     - 15.23
   * - east gap
     - 17.99
     - 15.82
   * - middle channel
     - 28.36
     - 26.19

Before this rule the wheel was centred in a 41.1 um channel, and the snap
left 16.11 um on its pin side, where tapcell dropped every row (13.95 um of
row against ``row_min``). The wheel's pins and those of grant bank 1 then
faced no rows, and the grant loop started on the side where no logic could
be placed. The floorplan check therefore requires that every macro has rows
within 2.08 um (a halo and 1 um) of its pin edge over at least 90% of the
span of its pins.

Data flow in the layout
~~~~~~~~~~~~~~~~~~~~~~~

The placer, not a fence, puts the logic between the columns, and the layout
follows the data flow as follows.

- The active, in-wheel and parked bitmaps (3,072 flops) and the find-first
  tree are the meeting point of the arrival side, which sets active bits, and
  the scheduler, which keeps the in-wheel and parked bits and takes the find-first
  result. They fill the 28.4 um middle channel and spill into the arrival
  channel and the west band, where the west band's rows are not needed by
  the boundary registers. Of the 762 flops in the west band in run r08, 336 were
  in-wheel bits, 124 active bits and 95 find-first group registers, and most
  of the rest belong to the arrival path.
- The share engine lies in the south band rather than at the centre, because
  its lanes read all four arrival banks and its sweep writes all four grant
  banks, and the south band is the only place that reaches both clusters
  without crossing a column.

The columns are an east-west barrier between y = 29.6 and 114.7 um. Their M1
to M4 obstructions and the M5 straps over them leave M6 as the only layer that
crosses a column, so a net between the channels that finds M6 full goes round
through the south band (up to six times its span in run r08). The flow
therefore repairs on the global routes, where those detours are seen (runs
r10 and r11 of the run records).

Global placement starts from a seed, so that a netlist change leaves the
units where they were (review row C17). The seed holds the centre of every
named flop of release 1.5's global placement, by register name without the
cell-type suffix that synthesis appends (``flow/placement_seed.txt``,
written by ``flow/placement_seed.py``). The stage puts each seeded flop at
its point and runs the placer's incremental mode, which places the other
cells around the seeded ones and holds those until its overflow target of
0.2, where the stage ends. New registers and the flops that synthesis
numbers have no seat and are placed freely. The stage stops when fewer
than 90% of the seed's registers are in the netlist.

``make check-unit-regions`` counts each unit's flops outside its region:
the grant cluster, from its macros' west edge to the east edge, for the
grant-bank controllers, the wheel controller, the scheduler's pipeline, the
grant generator and the grant path, and the south band east of the arrival
cluster for the share engine, the rate controller, the register block and
the APB slave. Release 1.3's placement has 439 of 3,868 such flops outside
(run r27). Without the seed, the netlist with revision tie cells had 1,643
(trial r21c). With the seed, release 1.3's netlist, that netlist and
release 2.0's have 438, 439 and 439, and none overflows the global route
(trial r33). The release run of release 2.0, r35, placed it byte for byte
as trial r33 did. Release 2.1's netlist, with the seed moves of the share
engine's port registers and the arrival window's word, has 406 such flops
outside under a rule that counts the share engine's update registers with
the share engine (567 for release 2.0 under the same rule), and its
release run r42 placed it byte for byte as trial r40 did.

Clock tree
----------

The tree is built by our own script after placement, not by the stock tree
builder, so that the clock gates sit at the last buffer level.

- A root buffer stands beside the ``clk`` pin at the north centre and drives
  the centre of the core.
- Six levels of BUFx24 split the core in halves across its longer side, so
  every branch of a level has the same length. A branch with no sinks below it
  is left out. BUFx24 is used throughout because its delay at SS is flat (35
  to 40 ps) from 5 to 40 fF, which hides the spread of branch loads.
- A tap buffer at the centre of each of the 64 regions drives the leaf
  drivers of its region. A region whose load would pass 36 fF gets more tap
  buffers, each with a share of the leaf drivers.
- The leaf drivers form one level: the clock gates and a BUFx12f for each
  group of ungated flops. Each SRAM clock pin has a gate of its own, placed
  2 um outside the macro edge that holds the pin. The pin's 25 fF leaves
  the LVT ICGx8DC about 1 fF of wire under the 45 ps limit at SS, so these
  ten gates are SLVT ICGx8DC. The SRAMs therefore hang on the register
  tree, clocked with the flops around them.
- A leaf net carries at most 22 fF and reaches at most 12 um from the centre
  of its flops, because leaf wires route on M2 to M5, where M2 and M3 have
  36 to 46 ohm/um. At 24 fF one routed leaf of 34 flops read 45.6 ps at SS.
  Synthesis splits wide enables by name, and the script clones each gate
  until every copy meets these bounds.
- No leaf net has flops on both sides of a macro column. A leaf on M2 to M5
  cannot cross a column, so a gate clone with one flop on each side of a
  column 8 um wide was routed 58 um round its end in run r12 and read
  55.8 ps. A group of flops that lies across a column is first cut at the
  column, before any cut by load or reach. A copy is
  placed among its flops and is an ICGx4 up to 10 fF, else an ICGx8DC, both
  LVT. At SS an ICGx8DC passes 45 ps at about 26 fF, and an ICGx4 at 14 fF.
- ``apb_clk`` has 40 flops in one place, so its root buffer drives its four
  leaf drivers directly.

Trunks are the nets from each clock pin to the leaf drivers, and leaf nets
are the nets below them. Both are routed before the signals and keep their
own guides:

- the global router takes the trunks alone on M6 and M7, then the leaf nets
  alone on M2 to M5, so that no leaf net is pushed round a detour by the
  signals,
- before that route, every cell with a trunk pin is moved along its row
  until the pin keeps 0.15 um from every M5 supply stripe, because a via
  stack beside a stripe breaks its 0.072 um spacing and the routing stage
  rerouted such trunks off M6 and M7 to mend it (run r16),
- the trunks are then routed in detail alone, with M2 to M5 blocked over the
  core except a window at each trunk pin's access point, because the detailed
  router charges a wire outside its guides little and joined neighbouring
  gate pins with M2 to M4 straps rather than two via stacks (run r13g). A
  window over the whole pin let it run straps of 1.0 to 1.2 um along a long
  buffer output or between pins in neighbouring rows (run r16). A trunk that
  still steps between M6 tracks on M5 in another trunk's window is routed
  again alone, in a session of its own, behind windows at its own pins
  (trial r17h),
- the main global route puts these guides back, and the clock nets take
  Steiner-tree parasitics while the signals are repaired on their global
  routes,
- the detailed router takes the clock nets first, on an empty field, and the
  signals after. The trunks are not held during these routes. Held as
  special nets, they kept their wires, but the router then did not check
  the end-of-line, corner and spacing rules of M2 to M5 against them, and
  left 347 violations at the trunks' pin access that only sign-off's fresh
  check found (run r18),
- the routing stage and the ECO rounds still reroute a few trunks while they
  mend neighbours, so after the last ECO round each trunk that fails the
  trunk check is routed again alone, in a session of its own, behind a fence
  of M2 to M5 over its own pins' span with windows at its access points.
  Every shape of the other nets is cut out of the fence, so that the router
  sees no violation on a neighbour and leaves it as it is. A router check
  in a session of its own compares the result with the input (trial r21a).
  A marker that the repair adds goes to a report, and the final stage
  routes the signal nets that it names again. In run r24 the fenced route
  of ``clknet_clk_tap_13`` left an end-of-line spacing on M4 between two
  nets whose recorded wires it had not changed, and the stage then stopped
  the run.

The two trunks that still fail after this stage in run r22 leave the fence
through those holes. The room round another net's wire (0.04 um on M2 and
M3, 0.08 um on M4 and M5) is wider than a wire and its spacing, so each
hole also opens the next track. ``clknet_clk_tap_45`` runs 1.27 um on M3
in the free track between the holes of ``net14098`` and ``net43389`` at
x = 11.56 um, and ``clknet_clk_tap_53`` 1.18 um on M5 between those of
``net48869`` and ``net47111`` at x = 59.24 um, although M6 and M7 were free
above both. On M4 and M5 the room is set by the 0.072 um spacing to wide
metal, so a narrower hole would put the fence against the neighbour.

With ``TRUNK_PLUGS=1`` the stage closes those tracks. Every track of M2 to
M5 that a hole leaves open gets a plug of one wire width, which keeps the
narrow spacing to the wire beside it and ends one spacing short of the
fence, so it stays a narrow shape of its own. In trial r29 on run r25's
database the plugs took all four failing trunks onto M6 and M7, and the
final stage routed the 34 signal nets of the 69 markers that the repair
added again, with 0 markers left and no timing or slew loss beyond
0.3 ps of setup at FF. The plugs are on from release 1.5. Its release run
r30 gave the same trunk repair and final DEFs as r29 and has all 189 trunk
nets on M6 and M7. Releases 1.3 and 1.4 are built without them
(``TRUNK_PLUGS=0``).

Skew is measured as the test plan gives it, over the launch and capture clock
pairs of the timing paths. For the worst setup path and the worst hold path
to every endpoint at SS and at FF, in mode func, the skew is the capture
clock latency less the launch clock latency, with the path's CRPR credited as
its own check credits it and without the clock uncertainty, which is margin.
The worst pair of each clock and check type must be within 80 ps. Paths
between the two clocks, from or to ports and without a clock are left out.
``report_clock_skew`` is shown beside the figure for comparison only, because
it includes the uncertainty and adds the CRPR to hold skew where the hold
check subtracts it.

Power grid and static drop
--------------------------

The mesh is fed over the M9 pins, so the drop of the block is counted from
them down to the cells and the macros' M4 bars.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - joins
   * - M1, M2
     - rails on every row
     - M2 to M5 at each M5 strap
   * - M5
     - 0.12 um a rail, 5.4 um pitch over the rows, 2.16 um over the macros
     - macro M4 bars, M8 by stacks of six cuts a level
   * - M8
     - 0.48 um, 10.8 um pitch, horizontal
     - M9 by 5 x 5 cuts
   * - M9
     - 0.48 um, 5.4 um pitch, vertical, all of them pins
     -

Sign-off counts each SRAM at its Liberty view's power at the workload plus
the stated 3 or 2 mW, not at the stated figure alone. The nine macros so draw
47.5 mW of the block's 58.4 mW (run r16), against 22 mW stated, and the
wheel 6.99 mW, or 11.1 mA at 0.63 V. The block is held to the drop that
sign-off computes from these figures, and these are estimates, since the
macro views are typical only.

The worst drop is at the wheel. The analysis joins a macro's supply
terminal to the middle of each of its M4 bars, so the wheel's whole current
enters its 44 bars of each rail on their centre line (x = 117.36 um). Run
r16 read 12.7 mV there, 2.02%. Along the path of the largest current, 5.0 mV
of it fell on M8, where the current ran 4.5 um from the M9 pins on either
side of the wheel (10.8 um apart) to the stacks over it, 4.3 mV in the M5 to
M8 stacks, 1.2 mV in the M4 to M5 vias and 1.7 mV in the bars. M9 therefore
runs at 5.4 um, which puts a pin strap of each rail over the wheel's centre
line and leaves M8 0.9 mV. On r16's routed database this read 9.6 mV, 1.52%
on VDD and 1.51% on VSS (trial r17a), and the release run r20 read the same. Wider M8, a finer M8 pitch over the
wheel or more M5 straps over it would also cut the stack share, but each
adds stack pads on M6 and M7, which the trunks and the signals over the
macros need, so none is used.

Release 2.1 gates the SRAM clocks, and its release run r42 read 5.6 mV,
0.89% on VDD, and 6.4 mV, 1.01% on VSS.

We design for 1.8% on each rail, so that the top's grid up to the M9 pins
keeps 0.2% of the 2% (see the integration notes). Sign-off's bar stays 2%.

Repair on routed wires
----------------------

After detailed routing the flow repairs the design on its extracted wires in
ECO rounds: a function round (slew, setup and hold), a shift round (hold
alone) and a second function round. Each round routes the nets it changed
incrementally and extracts again. The repair itself judges a net that it
changes by its Steiner tree, so the route of the last round can leave a data
net over the slew limit that no later step sees. In run r22 an AO21x2 drove
7.9 fF of routed wire to one buffer 13 um away and read 71.8 ps at its
output and 72.7 ps at the buffer, and a scan flop's output read 67.5 ps.

A slew round therefore follows the last function round. It reads the
extracted wires of that round and takes every data net over 63 ps, the
limit less 10%. Its driver is sized up within its family to at least twice
the drive, or, where the family has no larger size (a scan flop, AO21x2),
a BUFx4 is placed beside it and drives the net. Only those nets are routed
again, and a round that finds none leaves the database as it is.

The router can stop with DRT-1231 on a pin whose access changed next to a
new, resized or reconnected cell, on a net the round did not touch. That
net then loses its wire and the route runs again in a new session, on the
database written at the failed attempt. A retry in the same session kept
the first route's state and reported 713 markers that a check in a new
session did not find (run r20). The ECO rounds, the slew round and the
metal-only change share this procedure.

The estimate that an ECO round repairs against is not what its route gives.
In run r46 each function round estimated +30.0 ps and read -1.6 and -4.1 ps
once routed and extracted, on the share engine's reciprocal. The last stage
after the final route (``flow/vt_swap.tcl``) therefore works on the final
extraction itself. It takes the worst path below 5 ps at SS and moves every
logic cell on it that has an SLVT twin to that twin, then the next worst,
until no path is below the margin or the worst one has no cell left to
swap. An SLVT cell has the outline, pins and
obstructions of its LVT and RVT twins and differs only in its threshold
layers, so no wire changes and the extraction stands. Clock tree cells,
clock gates and flops are left alone, so no clock arrival moves, and a swap
that takes the hold slack through its cell below the lower of 9 ps and its
slack before is undone. The cells swapped are listed in the stage's report.

Spare cells and metal revision
------------------------------

The base layers carry spare cells, so that a late fix can be made in metal
only. They are placed in groups after global placement (``flow/spares.py``),
before scan stitching and legalization, and fixed, so that legalization moves
the logic around them. A group holds the cells below in two abutting rows,
3.18 um wide and 1.68 um2 in area.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a new register, the design's own scan flop
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic, and wider ANDs and ORs as trees
   * - ``INVx1``
     - 2
     - polarity, since every flop gives only QN
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms, a set-clear next state, a mux
   * - ``XOR2x2``
     - 1
     - a compare or parity bit
   * - ``BUFx4``
     - 1
     - timing repair by metal
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's tie-offs, and constants for a change

The gates are RVT and the tie cells and the flop LVT, as in the rest of the
design. The group's TIELO drives the flop's D, SE and SI and the inputs of
the NOR2, INV, AOI, XOR2 and BUF cells (22 loads), its TIEHI the inputs of the
NAND2 and OAI cells (11 loads), both under the fanout limit of 24. Outputs
are left open. Gates, tie cells and tie nets are marked dont_touch, so that
repair leaves them alone. The flops are not, since the tree builder stops on
a dont_touch sink, but they are fixed and have no timing path.

The spare flops hang on ``clk`` from the start. The tree script takes them as
sinks like any ungated flop, so the tree is built and balanced with them, and
a metal change uses a flop whose clock is already in place. They stay off the
scan chains, since their inputs are tied, so a spare flop that a change takes
into use is not scanned.

Groups are placed on a grid, one group at each point:

- a pitch of 21.6 um over the core, from half a pitch inside its corner;
- a pitch of 10.8 um east of the west edge of the grant cluster
  (x = 79.1 um), where the register block, the crossing, the rate
  controller's epoch logic, the scheduler channel and the grant generator
  sit, since late changes are most likely in configuration, status and the
  grant path;
- each group goes to the nearest pair of free abutting rows within 4 um of
  its point, 2 um clear of macros and clear of taps and other groups, and a
  point with no such site (on a macro) is dropped.

This gives 92 groups (27 points dropped), 1,380 cells and 154.3 um2, 1.75%
of the placed cell area (run r22). The integration notes give the map.

The change of release 1.4 takes 20 gates, two BUFx4 and one flop from five
groups round the register block and the read mux (NAND2 5, NOR2 4, INV 6,
OAI21 2, AOI21 1), each within 10.7 um of its target, and no type runs
short. OAI21 was the tightest, with one per group. A first form of the
change decoded the address again with x1 spares and put an XOR2 at the D
inputs of the read data registers, which took 42 gates from 11 groups and
missed setup by 47.0 ps on a path that the base closes through its read
enable (run r23). The change now enters the value side of the read mux,
which has over 350 ps of slack, and takes the mux's own address selects,
so it needs no XOR2.

The low four bits of the version in ``ID`` count metal revisions. From
release 2.0 they come from four kit tie cells in ``cp_revision``, one per bit
(``TIEHIx1_ASAP7_75t_L`` for a 1, ``TIELOx1_ASAP7_75t_L`` for a 0). A metal
change flips a bit by moving its net to a tie cell of the other kind, so the
first metal revision of 2.0 will read 0x4350_0021. Release 2.0 also carries
release 1.4's change (``STATUS.SKIP_SEEN``) in its RTL, so it needs no spare
gates for it, and its spares stay free for later changes.

Release 1.3 was meant to carry the tie cells already. With them in the RTL,
ABC mapped the whole netlist differently (276 fewer cells). Global placement
then put 577 grant-bank flops into the south band and the share engine
west of it, and the global route read -305 ps and -115.6 ns of TNS at SS
against -90 ps and -2.0 ns, and stopped on congestion after repair (trials
r21b and r21c). Release 1.3 therefore keeps release 1.2's RTL, whose
netlist and global placement are those of run r20, and the version is a
constant of the RTL. A metal revision changes the version in the read data
instead, with spare gates on the value side of the read mux, as releases
1.4 and 1.6 do (two bits, 3 gates). The tie cells waited for the next
change of the base layers, release 2.0, and for a placement that keeps the
units in place when the netlist changes, which the placement seed gives
(trial r33).

Sizes and margins
-----------------

Grant rate
~~~~~~~~~~

One grant every two cycles at 1.111 ns is 450 M grants/s, or 921.6 Gb/s of
256-byte credit. The 800 Gb/s target needs 86.8% of that. With every listed
sender in one grant bank, picks keep 7 of every 8 starts and reach 806 Gb/s.
Falls of active bits take no bank access (Insertion), so this holds at any
descriptor rate.

Field widths
~~~~~~~~~~~~

- ``interval`` saturates at 16,383.98 slots, the largest value of its 14
  integer bits. One quantum per epoch at the longest epoch,
  ``(2^18 - 1) / 32`` = 8,191 slots, fits. Smaller shares saturate, as the
  Final sweep states. A wait longer than 255 slots is carried in ``debt``
  255 slots at a time.
- ``per_slot`` reaches ``S/2`` = 32 quanta, within its 6 integer bits.
- Six fraction bits give a rate error of at most 1/64 of a slot per quantum,
  below 1.6% at the shortest interval of interval mode (one slot), and always
  towards more credit, which the epoch budget bounds.
- The demand saturates at 4,095 quanta (1 MiB), above the largest capacity of
  an epoch at the default length (4,096 quanta in 8,192 cycles).

Cell count and lanes
~~~~~~~~~~~~~~~~~~~~

The first synthesis counted the cells by unit, with the hierarchy kept for
the count. ``LANES`` is 4, the largest legal value, because every value lies
below the planned 50,000 instances and 4 comes nearest. The count below is of
the RTL at commit 5733819 (run r03 of the run records), before scan.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - scheduler, find-first and generator (``u_sched``, ``u_find_first``, ``u_grant_gen``)
     - 13,858
     - 8,000 plus the find-first's share of 8,000
   * - grant and arrival bank controllers, wheel controller
     - 11,909
     - 8,000
   * - share engine with its lanes, reciprocal and multiplier
     - 11,952
     - 15,000
   * - arrival monitor with the active bitmap
     - 4,712
     - 5,000 with the rate controller
   * - rate controller
     - 2,361
     -
   * - register block, APB slave, crossing and reset synchronizers
     - 1,991
     - 5,000
   * - cluster glue
     - 914
     -
   * - total, kept hierarchy
     - 47,697
     - about 50,000
   * - total, flat netlist
     - 41,344
     -

Outline
~~~~~~~

The floorplan step sizes the core from the synthesized cell area, with every
flop counted at its scan-flop area, plus the 4,494 um2 of macros, for 56%
starting utilization on a 3:2 die. The clock gates count at their final
sizes, which the netlist step sets before the floorplan.

The RTL is frozen at commit 5733819, and the outline with it:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 173.556
     - 115.830
     - 20,103.0
   * - core
     - 171.396
     - 113.670
     - 19,482.6

Cells and macros fill 55.99% of that core at the start (runs r12, r16, r20
and r22). The flow now takes the frozen core from ``CORE_OUTLINE`` rather
than sizing it from the netlist, because a changed netlist would otherwise
change the outline that the top has taken (by 0.49 um in trial r21b).
After repair, the tree and the ECO the placed cells take 8,626.0 um2, 68.0%
with the macros (run r16). A change to the RTL after the freeze needs a reason from a report, a
review or a failing test.

Power
~~~~~

Sign-off counts each SRAM at its Liberty view's power on the workload plus
the stated 3 mW for a 256x64 and 2 mW for a 256x32 and for the wheel. The
views charge 1.345 pJ at each rising and each falling edge of a clock pin
whatever the enable does, which is 2.42 mW a pin at 900 MHz. With the
clocks ungated the ten pins drew 24.2 mW of release 2.0's 58.7 mW (run
r35, power record).

Each gated pin draws 2.42 mW times the fraction of cycles in which its
macro is enabled. The sign-off workload enables the arrival banks on
35.7% of cycles, the grant banks on 18.8 to 23.6% and the wheel's read
and write ports on 40.7% and 40.3%. The idle fractions add up to 2.572
pin-cycles for the arrival banks, 3.159 for the grant banks and 1.190 for
the wheel, so the gates save 2.42 mW x 6.921 = 16.8 mW, and the ten gates,
clocked on every cycle, cost about 0.05 mW. The expected
figure is therefore about 41.9 mW, against the goal of 52.8 mW, 10% below
release 2.0. Release 2.1's release run r42 read 42.04 mW, with 7.46 mW in
the ten clock pins, as its trial r39 did. These figures are estimates on the typical-only SRAM views. A
compiled memory that draws less at an edge with its enable low will save
less than the views show.

Recompute and epoch
~~~~~~~~~~~~~~~~~~~

The default epoch of 8,192 cycles (9.1 us) is 3.9 times the recompute bound
of 2,112 cycles at L = 4, so a recompute is skipped only under long one-bank
descriptor streams. The default capacity of 4,096 quanta per epoch is the full
grant rate.

.. include:: units/arrival_path.rst

.. include:: units/share_engine.rst

.. include:: units/grant_path.rst

.. include:: units/registers.rst
