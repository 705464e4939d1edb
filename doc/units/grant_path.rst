Grant path
----------

The grant path is the cluster ``cp_grant_path``. It holds the scheduler
(``u_sched``), the insertion find-first (``u_find_first``), four grant bank
controllers (``u_grant_bank[0..3].u_ctrl``, each driving one 256x64 macro
through ``cp_ram_grant`` as ``u_ram``), the wheel controller (``u_wheel``,
with ``cp_ram_wheel`` as ``u_ram``) and the grant generator
(``u_grant_gen``). The scheduler owns the head register, the slot timer, the
in-wheel bitmap, the insertion batch, the budget and the splice queue. It runs
one access pipeline that carries picks and insertions, and every grant word
and wheel access of that pipeline has a fixed cycle. The bank controllers add
the lower clients (splices, interval updates and window accesses) around it,
and they find the parked senders that an update releases.

Sender ``s`` is word ``s[9:2]`` of bank ``s[1:0]``. Slot ``n`` is half
``n[0]`` of wheel word ``n[7:1]``. Cycle numbers below count from the cycle in
which an access presents its address, so the macro takes the address at the
edge that ends cycle 0 and the data is registered at the edge that ends
cycle 1.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - function
   * - ``pick_request``, ``pick_word``
     - scheduler, banks
     - one-hot by the bank of the head, word of the head. From flops
   * - ``insert_request``, ``insert_word``
     - scheduler, banks
     - one-hot by the bank of the held candidate, its word. From flops
   * - ``pick_ok``, ``insert_ok``
     - banks, scheduler
     - the bank would start that request in this cycle
   * - ``pick_start``, ``insert_start``
     - scheduler, banks
     - the request started. At most one of the eight is high
   * - ``pick_phase``
     - scheduler, banks
     - a pick started in the previous cycle
   * - ``bank_write``, ``bank_write_data``
     - scheduler, banks
     - cycle 5 write of a pick or insertion. The bank takes the word address
       from its own stage record
   * - ``bank_read_data``
     - banks, scheduler
     - macro read data, valid in cycle 1 of an access
   * - ``splice_valid``, ``splice_word``, ``splice_link``, ``splice_taken``
     - scheduler, banks
     - the older splice queue entry, offered to the bank of its tail
   * - ``period_start``, ``first_period``
     - scheduler, banks
     - start of each 16-cycle window period, and the first period of a slot
   * - ``wheel_read``, ``wheel_read_word``, ``wheel_read_data``
     - scheduler, wheel
     - one read per cycle, forwarded data in the next cycle
   * - ``wheel_write``, ``wheel_write_word``, ``wheel_write_half``, ``wheel_write_data``
     - scheduler, wheel
     - masked write of one slot, requested in the cycle after the read of that
       slot. The wheel controller registers it and writes at the next edge
   * - ``wheel_window_wait``
     - cluster, scheduler
     - a wheel window access waits. Insertions hold off so that it finds a
       free read cycle
   * - ``candidates``, ``group_pointer``
     - scheduler, find-first
     - ``active & ~in_wheel``, and the first group of 16 to look at
   * - ``group_found``, ``group``
     - find-first, scheduler
     - a group with a candidate, and its number, three edges after the
       candidates
   * - ``unpark_request``, ``unpark_word``
     - banks, scheduler
     - a parked word was given an allocation, and that word. From flops
   * - ``unpark_taken``
     - scheduler, banks
     - the release is taken in this cycle
   * - ``gen_push``, ``gen_sender``, ``gen_count``, ``gen_epoch``
     - scheduler, generator
     - one FIFO entry ``(sender, k, epoch)`` for a pick with ``k > 0``
   * - ``gen_used``, ``gen_used_next``
     - generator, scheduler
     - FIFO entries held, and held after this edge, for the pick credit

Pick pipeline
~~~~~~~~~~~~~

A pick starts when the head register is valid, ``run`` is high, no pick is in
cycle 1, the pick credit is free, no push happens in this cycle and the head's
bank accepts. The link chase sets the rate. The head register is loaded from
the macro at the end of cycle 1, so the next pick starts in cycle 2 at the
earliest.

.. list-table::
   :header-rows: 1

   * - cycle
     - scheduler
     - grant bank
     - wheel
   * - 0
     - head register gives ``p``, start decision
     - read of word ``p``
     -
   * - 1
     - link of ``p``, or the link of a queued splice on ``p``, into the head
       register (pop). The row of 32 active bits that holds ``p`` sampled
     - word valid after the edge
     -
   * - 2
     - ``active[p]`` taken from the row. Debt, ``k`` and target
       ``n = c + adv``. In-wheel bit of an inactive or parking ``p``
       cleared, parked bit of a parking ``p`` set, parked bit of a released
       sender cleared
     -
     -
   * - 3
     - ``(p, k)`` into the FIFO, budget charged. Race check ``n == c``
     -
     - read of word ``n[7:1]``
   * - 4
     - new slot entry and link of ``p`` formed. Push onto the head register if
       the race check hit
     -
     - word valid, forwarded. Write of slot ``n`` requested
   * - 5
     -
     - write of word ``p`` (debt, link)
     - masked write of slot ``n``

The arithmetic of cycle 2 follows the specification's list in its order. The
cases are tested in this priority: inactive sender, no allocation, empty
budget in burst mode or interval mode due, burst mode (``per_slot >= 1.0``),
interval mode due, interval mode not due. The empty-budget case tests
``due`` and the mode as well, so an interval pick that is not due counts its
wait down whatever the budget. The burst count is ``min(floor(frac(debt) + per_slot), S/2, budget)``,
and ``S/2`` is 16 or 32. A sender with ``per_slot >= 1.0`` is taken as burst
mode whatever its interval holds.

An inactive pick does not write its grant word and does not touch the wheel.
Its write edge in the bank stays reserved and idle. A pick that finds no
allocation parks its sender, as described under Park and release.

The new slot entry of cycle 4 is ``head = p``, ``listed = 1``, the old tail
(or ``p`` when the slot was empty) and the count plus one. The link of ``p``
is the old head with ``link_valid`` equal to the old ``listed``, so the first
sender put into an empty slot is its tail and has no link.

Pick credit
~~~~~~~~~~~

The generator FIFO has four entries. A pick reserves an entry when it starts
and fills it at the end of cycle 3, or frees it then when ``k = 0``. A pick
starts only while ``gen_used`` plus the picks in cycles 1 to 3 is below four.
The check is registered. It is formed one cycle ahead from the FIFO count of
the next cycle (``gen_used_next`` from the generator) and the picks that will
be in cycles 2 and 3. A pick in cycle 1 is left out, because it blocks a start
by itself.

An entry that is pushed at the end of cycle 3 is loaded into the port
register at the end of cycle 4 when the port is empty, and grant_valid is
high in cycle 5. At one pick every two cycles, at most three entries are
reserved at a time, so four entries keep the port busy without a stall.

Insertion
~~~~~~~~~

The candidates ``active & ~in_wheel`` form 64 groups of 16 senders, and the
find-first names a group, not a sender. It takes the group pointer from the
scheduler and works in three register stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - one OR over the 16 candidates of each group (``group_any``)
   * - 2
     - two answers for each block of 16 groups: its lowest non-empty group,
       and its lowest non-empty group at or after the pointer. A block after
       the pointer's block counts whole, and a block before it counts nothing
   * - 3
     - the first block with an answer at or after the pointer, else the lowest
       non-empty group, which wraps round. ``group_found`` is high when any
       group is non-empty

Each stage is a 16-input or 4-input priority pick. An answer reflects the
candidates of three cycles before and the pointer of two cycles before.

The scheduler inserts one group at a time from the batch register, which
holds the group (``batch_group``) and a 16-bit mask of its senders still to be
inserted (``batch_mask``). When the mask is empty and a group is found, the
batch loads that group's 16 bits of the live candidate vector, and the
pointer moves to the next group. The candidate register takes the lowest set
bit of the mask whenever it is empty or its insertion starts, and that bit
leaves the mask. Within a batch the candidate register is thus refilled in the
cycle in which its insertion starts, without waiting for the find-first.

Two rules keep a sender from being inserted twice or out of turn:

- The batch leaves out the held candidate and an insertion in stage 1, whose
  in-wheel bits are still clear. Every later insertion has set its bit, so the
  live vector no longer shows it.
- A batch loads only when the pointer has not moved at either of the last two
  edges (``pointer_moved``), so the answer was formed with the current
  pointer. A stale answer could name a group behind the pointer and break the
  round robin.

A batch therefore loads at most once in three cycles, which sets the rate for
groups of one sender. An answer that names a group emptied in the meantime
loads an empty mask, moves the pointer and costs the same three cycles.

An insertion uses the pick pipeline with the same cycles. It starts only in a
cycle in which no pick starts, because both read the wheel in cycle 3. It
differs from a pick in these points:

- the in-wheel bit is set at the end of cycle 1, one cycle after the start,
  which keeps the 1,024 bits off the start decision. The candidate is decoded
  in cycle 0 into a registered row select and column select of 32 bits each,
  and each bit of the bitmap sees only their AND. The clear of an inactive
  pick's bit in cycle 2, or of a released sender's bit, is decoded one cycle
  ahead in the same way.
- there is no pop and no FIFO entry.
- cycle 2 sets ``debt = 0`` and ``n = c + 2``, and gives ``interval =
  DEFAULT_INTERVAL`` to a word with no allocation.
- the active bit is not checked. A sender that went idle meanwhile is removed
  at its first pick.

Insertions hold off in the last three cycles of a slot and while an advance
waits, so that the advance finds a free wheel read cycle.

Park and release
~~~~~~~~~~~~~~~~

A pick of an active sender whose word has no allocation parks the sender. The
park runs through stages 3 to 5 like a pick, with no FIFO entry, no budget
charge and no wheel access, so an advance can take its cycle 3 wheel read. In
cycle 5 it writes the grant word with the debt and fields it read and with
``link_valid`` 0 and ``link`` 0x3FF (``PARKED_LINK``). In cycle 2 the in-wheel
bit is cleared and the parked bit set, and the parked bit keeps the sender
out of the candidates. ``in_wheel_count``
counts listed senders, so a park takes one off it as an inactive pick does,
and releases and falls leave it alone. Every other clear ``link_valid`` is written with ``link = 0``,
so only a whole-word window write (target 2) can forge the mark.

The bank finds the mark. In cycle 1 of an update, or of a window write of
target 3, it compares bits [63:53] of the macro data with the mark. When they
match and the new fields give an allocation (``interval`` not 0 or
``per_slot >= 1.0``), the bank clears the link field of the word it will
write, raises ``unpark_request`` and keeps the word in ``unpark_word``. While
the release is pending the bank starts no update and no target-3 write, so it
never holds two. Splices, reads and whole-word writes go on.

The scheduler takes one release per cycle, in turn from the bank after the
last one served, in any cycle in which stage 1 holds no pick. It
does so whatever ``SCHED_EN`` is. The release is decoded into the clear selects in
place of the stage 1 sender and clears the parked bit in the next cycle,
where no pick can claim the clear selects. Stage 1 never holds a pick in
two cycles running, and the turn reaches each bank after at most three
others, so a release is taken within eight cycles. The released sender, if
active, is then inserted like a newly active one. A release whose parked
bit is already clear, which a fall before it or a window write of the mark
makes, clears a clear bit and changes nothing, also when the sender is
listed again by then.

Falls
~~~~~

A parked sender that goes idle is taken off the wheel by its fall. The parked
bitmap holds one flop a sender, in 32 rows of 32 beside the in-wheel bitmap.
``idle_valid`` and ``idle_sender`` from the arrival monitor are registered
(``fall_now``) and decoded into a row and a column select, and the
sender's parked bit is cleared at the end of that cycle, whatever it holds.
The fall uses no port of the banks, no stage of the pipeline and no clear
select, and no start waits for it. The row enable of the parked bitmap takes
every pick in stage 2 rather than the park alone, because the park decision
comes late in cycle 2.

Slot advance and splice
~~~~~~~~~~~~~~~~~~~~~~~

The slot timer counts ``S`` cycles while ``run`` is high and marks an advance
as pending at each wrap. The advance is a wheel access. It takes the first
cycle ``a`` of the new slot in which no pick or insertion is in cycle 3, so it
is one cycle late at most.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - ``a``
     - wheel read of slot ``c+1``. ``c`` becomes ``c+1`` at the end of the cycle
   * - ``a+1``
     - entry valid, forwarded. Head register loaded or splice queued. Tail
       register set to the entry's tail when the slot is listed
   * - ``a+2``
     - masked write of zero to the slot

At ``a+1`` the advance decides between a load and a splice without the macro
data of a pop in the same cycle.

- Slot ``c+1`` not listed: nothing changes.
- No pop in this cycle and the head register empty: the head register takes
  the entry's head.
- No pop and the head register valid: splice ``(tail, entry head)`` queued.
- A pop of a sender other than the tail: splice queued, since the list goes on
  behind the popped sender.
- A pop of the tail: the head register takes the entry's head directly, and no
  splice is queued because the pop's own write replaces the tail's link.

The splice queue has two entries. Only the older one is offered to the bank of
its tail, where it becomes a read-modify-write that sets ``link`` and
``link_valid``. A pick that pops a queued tail takes the queued link in
cycle 1 and retires the entry. A pick does not start on a tail whose splice
is already in the bank, because of the bank's word rule, so it reads the
written link. One splice at most is queued per advance. The first window of
each slot in the tail's bank goes to a waiting splice, so the older entry
leaves within the first 16 cycles of a slot and the queue never holds more
than two. An assertion checks this.

Boundary race
~~~~~~~~~~~~~

A pick or insertion whose target slot ``n`` has become current between
cycle 2 and cycle 3 is found by ``n == c`` in cycle 3. The advance of ``n``
read the wheel before this access did, so the access must not write the
slot. It pushes ``p`` onto the head register at the end of cycle 4 instead,
with ``link`` set to the value the head register would have taken in that
cycle and the grant word written as usual in cycle 5. When the head register
would have been empty, ``p`` also becomes the tail. No pick starts in cycle 4
of a pushing access, because the push changes the head that such a pick would
read.

An access that reads slot ``n`` before the advance of ``n`` does not race.
Its write lands at most two cycles after its read, and the advance's read is
forwarded from the writes of its own cycle and the next, so the advance
always sees the sender.

Only advances with ``adv = 1`` can race, which are burst picks, picks with an
empty budget, interval picks with an interval below 2.0 and picks that are not
due with a debt from 1.0 up to 2.0. Insertions go to ``c+2`` and never race.

Head register
~~~~~~~~~~~~~

Three events can change the head register at one edge. They are applied in a
fixed order, each on the result of the one before.

.. list-table::
   :header-rows: 1

   * - order
     - event
     - head register after it
   * - 1
     - pop, pick in cycle 1
     - queued splice link of ``p`` if any, else the entry's head when the
       advance of this cycle splices behind ``p``, else the link from the macro
   * - 2
     - advance in cycle ``a+1``
     - the entry's head if there was no pop and the register was empty
   * - 3
     - push, access in cycle 4 with the race
     - ``p``, whose link becomes the value after step 2

An advance and a push never fall on the same edge, because both follow a wheel
read one cycle earlier and the wheel has one read port.

Grant bank controller
~~~~~~~~~~~~~~~~~~~~~

Each controller keeps a five-stage record of its accesses (valid, writes,
lower client, word, and for a lower access its operation and context slot).
Every access reads at the end of its cycle 0 and, if it writes, writes at the
end of its cycle 5. The rules are:

- an access starts only in a cycle whose edge no access in cycle 5 writes, and
  not during the sweep.
- an access does not start on a word that an access in cycles 1 to 4 will
  write. Every read therefore sees every earlier write, and no data is
  forwarded except queued splice links.
- lower accesses (splices, updates and window accesses) start at least two
  cycles apart, and up to three are in flight per bank. Splices and updates
  take turns in two context slots, which hold the modified word from cycle 1
  to the write. A slot is reloaded at the write edge of the access two lower
  starts earlier, which reads it before that edge. The window access has a
  register of its own.
- the payload registers sample the splice link and the oldest update in every
  cycle, so the copy taken in cycle 0 is used in cycle 1 without an enable
  from the start decision. The window data is held by the cluster.

Clients in priority order are picks, insertions, splices, interval updates
and window accesses. A lower client takes a free edge only when no pick or
insertion asks for the bank in this cycle and no pick started in the previous
cycle. Picks then read on one parity of edges and write on the other, and a
lower access started in the same phase writes on a pick write edge of the
other banks instead of on the next pick read edge of its own.

The macro pins follow the bank's own view of the choice, and a read is
enabled in every cycle with a request. A refused request, or an insertion that
loses to a pick in another bank, reads its word anyway. No access owns the
read data of that edge, so the spurious read is harmless, and the pins wait
neither for the scheduler's global decision nor for the word compares. The
stage record takes its word from the same address.

The update queue holds two updates per bank in a head register and one
behind it, and ``upd_ready`` is high while the second is empty. An update
writes ``interval`` and ``per_slot``, cuts the debt to
``min(debt, interval)`` with the new interval, and keeps the rest of the word.
A target-3 write does the same, so an update with ``interval = 0`` clears the
debt. Updates leave the
queue in order, so two updates of one word land in the order they came. The
order between a queued update and a window write of the same word is free.

The debt cut is applied in cycle 2 to the held word, in the context slot or
the window register, so its 21-bit compare stays off the macro's read path.
The cycle 1 merge of the next lower access never meets it, because lower
accesses start at least two cycles apart.

The word rule of the lower clients is registered. In each cycle the bank
compares the words the clients will offer in the next cycle with stages 1 to
3 and with the words of the pick and insertion requests of this cycle, which
become stages 2 to 4 and stage 1. A request stands in for its start, so a
refused request blocks its word for one cycle. A lower start needs no term,
because the next cycle cannot start another lower access. The update head is
known a cycle ahead from the queue's own push and pop. The window word is
held from ``win_start``, so a window access is ready from its second cycle.
The splice queue can change its front entry at any edge, so the registered
check is used only while ``splice_word`` equals its copy of the previous
cycle.

With no picks a bank starts a lower access every second cycle. The final
sweep of a recompute sends one update per cycle over the four banks, which
needs one every four cycles per bank, so the sweep does not stall on the
banks.

Windows
~~~~~~~

Every bank owes one window per 16-cycle period, set at ``timer[3:0] = 0``.
While it is owed and a lower client or the insertion is ready, the bank
refuses a pick in this cycle and gives the edge to that client. The window is
spent only when it displaced a request in this way. The client is chosen as
follows.

- In the first period of a slot a ready splice takes it.
- Otherwise the insertion, the update queue and the window access take turns
  in round robin.
- A ready splice takes a window that none of those three wants.

A window given to a splice, an update or a window access also displaces an
insertion in its bank, so that splices keep their window during an insertion
burst. A displaced pick costs one start and the next pick keeps its phase.

With all listed senders in one bank, picks can take at most eight starts in
16 cycles and a window takes one of them. Picks keep 7/8 of the starts, or
7/8 x 450 M/s x 2,048 bits = 806 Gb/s.

Window accesses
~~~~~~~~~~~~~~~

The cluster holds the request from ``win_start`` until a controller takes it,
and the fields until the next ``win_start``. It waits until one cycle after
``init_done``.

.. list-table::
   :header-rows: 1

   * - target
     - access
     - ``win_rdata``
   * - 2
     - grant bank, read or whole-word write
     - word as read, or as written
   * - 3
     - grant bank, read or write of ``interval`` and ``per_slot`` from
       ``win_wdata[31:0]``. A write also cuts the debt and can release a
       parked sender
     - word as read, or as written
   * - 4
     - wheel, read or whole-word write
     - word as read, forwarded

``win_done`` is a one-cycle pulse in the cycle after the access's write edge,
which is cycle 5 of a grant bank access and cycle 2 of a wheel access. A read
has the same timing. ``win_rdata`` must be taken in the ``win_done`` cycle.

Wheel controller
~~~~~~~~~~~~~~~~

The register file has separate read and write ports. Every wheel write is the
write of a read two cycles earlier (scheduler accesses, advance clears and
window accesses) or a sweep write. One read per cycle therefore gives at most
one write per cycle without a separate check.

A read at the end of cycle ``r`` misses the write of that edge, since the
macro returns the old word, and the write of the next edge. The controller
keeps the last write in a register and merges it and the write of the current
cycle, in that order, into the read data of cycle ``r+1``. Each merge is per
half word, so two writes of one slot in flight both list their senders.

Every write except the sweep's is requested one cycle ahead of its edge, and
the controller registers the request. Both word compares of the merges are
therefore made in cycle ``r`` and registered, and the merges of cycle ``r+1``
are selected by flops. Sweep writes are left out of the merge of the current
write, because no read is issued before the sweep has ended.

A window access takes a cycle in which the scheduler does not read and writes
two cycles later, in the write slot that read would have used.

Grant generator
~~~~~~~~~~~~~~~

The generator sends the oldest FIFO entry as ``k`` grants. The ``grant_valid``
flop is reset by the synchronizer output itself and the rest of the generator
by the cluster's copy of the reset, so the port is low from the third edge of
a reset and the FIFO is empty when the flop leaves reset. A grant is loaded
into the port register only while ``grant_valid`` is low, so ``grant_ready``
reaches only the valid flop. After a transfer ``grant_valid`` is low for the
next cycle, in which the next grant loads, and it rises again in the cycle
after that.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - sender
   * - [15:10]
     - grants of the same pick still to follow, ``k - 1`` down to 0
   * - [47:16]
     - grants accepted before this one
   * - [63:48]
     - epoch of the budget the pick was charged to

``grant_count`` counts a transfer one cycle after it. The grant loaded in that
cycle takes its sequence number from the incremented value.

Budget
~~~~~~

The budget is loaded with ``capacity`` in the cycle after ``epoch_start``,
and the epoch number is taken from ``epoch_count`` in the same cycle. We
assume ``epoch_count`` holds the new number from that cycle on. A pick reads
the budget in cycle 2 and is charged one cycle later. Its grants carry the
epoch of the budget it read. A charge whose pick read the budget before a load
is dropped, because the pick belongs to the older epoch, whose rest of budget
is discarded.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``slot``
     - current slot ``c``, which changes at the advance's wheel read
   * - ``head``, ``head_valid``
     - head register
   * - ``in_wheel_count``
     - listed senders, parked senders left out
   * - ``budget``
     - grants left in the current epoch
   * - ``grant_count``
     - grants accepted, wrapping
   * - ``pick_busy``
     - a pick in cycles 1 to 5, a FIFO entry, a grant in the port register or
       a transfer not yet counted

Timing
~~~~~~

The scheduler works from local flop copies of ``run`` and ``slot64``, and the
cluster from a copy of ``init_done``. Each costs one cycle of delay on a
static setting. The cluster decodes the window target into a one-hot bank, a
fields flag and a wheel flag when it holds the request, so the banks see
flops.

The 1,024-bit vectors are reached only through registered selects. The active
bit of a pick is read as a registered row of 32 and then as one bit of it, the
in-wheel and parked bitmaps are written through registered row and column
selects (the fall's after one level of decode), and the
insertion batch takes its 16 bits of the candidate vector through a select by
the registered group.

The deepest paths end at the grant macro pins in cycle 0. They run from the
head or candidate register through the word compare against stages 1 to 4,
the window choice and the address select. The lower clients enter the window
choice from registered readiness, and the lower client of a window is chosen
without the insertion, so only the insertion's compare decides between them. The in-wheel bits, the
stage records and the splice queue take the scheduler's global decision, and
those paths end at flops.

The macro read data passes only the bank multiplexer and three levels of
selection (pop, advance, push) before the head register, and is registered
before the debt arithmetic. The wheel read data passes the two forwarding merges, the half
select and an 11-bit increment. In a bank, the macro data of cycle 1 passes an
11-bit compare with the parked mark before the context register, and the
debt cut waits for cycle 2.

``active`` reaches the first find-first stage, the batch select and the row
multiplexer of cycle 1. All three take it straight from the port, so the
arrival cluster's flops must reach the grant cluster within one cycle. The
batch select adds the AND with ``~in_wheel``, a 64-to-1 choice of 16 bits and
the masks of the held candidate and the stage 1 insertion before the batch
register.

Decisions
~~~~~~~~~

These points were open in the specification.

- Insertions share the pick pipeline and its wheel cycles, and at most one
  pick or insertion starts per cycle.
- The advance is a wheel access that takes the first free read cycle. ``c``
  changes at its read, and the race check compares with ``c`` in cycle 3.
- The push happens at the end of cycle 4, and no pick starts in that cycle.
- A pick does not start on a tail whose splice is in flight in the bank. Only
  queued splices are forwarded.
- When a pop and an advance meet, the advance queues a splice whenever the
  next slot is listed, and a pop of the tail takes the link at once.
- Only the older splice is offered to a bank.
- A window is spent only when it displaces a request, and it displaces
  insertions as well as picks.
- Lower accesses start at least two cycles apart, and take free edges only in
  the pick phase.
- The word rule of a lower client is formed a cycle ahead, with the
  scheduler's requests in place of its starts.
- An insertion does not check the active bit.
- An inactive pick leaves its grant word unwritten. A park writes the word
  with the debt and fields it read.
- A release takes the clear selects in the cycle after one in which stage 1
  holds no pick, and the banks are served in turn. It clears only the parked
  bit.
- Updates and target-3 writes release a parked sender, and only they wait
  while a release is pending. A fall drops one.
- ``per_slot >= 1.0`` selects burst mode whatever the interval holds.
- The empty-budget case covers burst picks and due interval picks only. An
  interval-mode pick that is not due grants nothing, so it counts its wait
  down whatever the budget, and a long interval does not stretch while the
  budget is spent.
