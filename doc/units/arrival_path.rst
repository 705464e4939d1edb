Arrival path
------------

The arrival path is the cluster ``cp_arrival_path``. It holds the arrival
monitor (``u_arrival_monitor``) and four bank controllers
(``u_arrival_bank[0..3].u_ctrl``), each driving one 256x32 macro through
``cp_ram_arrival`` (``u_ram``). The monitor takes descriptors from the port,
keeps the active bitmap, the incast count and the descriptor count, and hands
one update to the bank of the sender. Each bank controller owns its macro
pins and a one-entry write-back register, and serves the initialization sweep,
the monitor, the share engine and the register window in that order.

Sender ``s`` is word ``s[9:2]`` of bank ``s[1:0]``, as in every per-sender
memory.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``init_active``, ``init_word``, ``default_weight``
     - in
     - sweep cycle, word to write in it, weight to write (0 acts as 1)
   * - ``init_done``
     - in
     - sweep ended. Descriptors, share reads and window accesses wait for it
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - descriptor port. ``desc_ready`` is a flop
   * - ``share_req``, ``share_word``
     - in
     - one read request per bank from the share engine
   * - ``share_grant``
     - out
     - the request is taken in this cycle
   * - ``share_rvalid``, ``share_rdata``
     - out
     - read data, two cycles after the grant cycle
   * - ``win_start``, ``win_write``, ``win_weight_only``, ``win_sender``, ``win_wdata``
     - in
     - window access of target 0 or 1, started by a one-cycle pulse
   * - ``win_done``, ``win_rdata``
     - out
     - one-cycle pulse at completion, read data valid with it
   * - ``active``, ``incast``, ``desc_count``
     - out
     - active bitmap, its number of set bits, descriptors accepted (wrapping)

Descriptor intake
~~~~~~~~~~~~~~~~~

``desc_ready`` is low in reset and while ``init_done`` is low. Its flop is
reset by the synchronizer output itself, ahead of the rest of the cluster, so
the port is low from the third edge of a core reset. After that it is
low for exactly the one cycle that follows an accepted descriptor and high
otherwise. It never looks at a bank, because every bank can take one update
every two cycles, which is the port rate.

On acceptance the port register keeps the sender, bits [25:10] of the byte
field and the pending count. The update for the bank carries:

- ``demand = min(ceil(pending / 256), 4095)``, from ``demand_quanta()``.
- ``bytes = desc_data[25:10]``. The merge adds it to the 16-bit count
  ``{received, remainder}`` modulo 2^16, which gives the same result as adding
  the whole 22-bit field, so bits [31:26] are not stored.

The weight is never changed by a descriptor.

The active bit of the sender is written from ``pending != 0``, which is the
same as ``demand != 0`` because the demand rounds up. The old bit is read in
two steps, so that no path crosses all 1,024 flops in one cycle. The port
register keeps the sender's row and its bit in the row as two one-hot selects
of 32, and the edge that writes the bit also registers the row of 32 old bits.
In the next cycle the old bit is taken from that row, and a change of the
bit is registered as a count step. The incast count moves by one at the edge
after that, only when the bit changed. The column select reaches every row
of the bitmap, so the read of the old bit and the 11-bit add are kept in
cycles of their own. A
window write never touches the bitmap. The bitmap is reset through the same
row enables as the writes, so each row of 32 flops needs a single clock gate.

Descriptor timing
~~~~~~~~~~~~~~~~~

Edge 0 is the edge that accepts the descriptor. A descriptor is a *hit* when
the bank's tag names its word, and a *miss* otherwise.

.. list-table::
   :header-rows: 1

   * - edge
     - monitor
     - bank, miss
     - bank, hit
   * - 0
     - port register loaded, ``desc_ready`` falls
     -
     -
   * - 1
     - update register loaded with demand and bytes, active bit written, row
       of old bits registered, ``desc_count`` incremented, ``desc_ready`` rises
     -
     -
   * - 2
     - count step registered
     - decision. Read of the word, tag set to the word
     - decision. No memory access
   * - 3
     - ``incast`` updated
     - write-back of the old entry. Macro output registered
     -
   * - 4
     -
     - merge of the registered word into the entry
     - merge into the entry

A second descriptor for the same bank can be accepted at edge 2 at the
earliest. It decides at edge 4 and merges at edge 6, so the decisions in one
bank are at least two edges apart and the merges keep their order. A
distinct-sender stream in one bank therefore uses every edge of that bank
(read, write-back, read, write-back), and a same-sender stream uses none.

Write-back entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - width
     - meaning
   * - ``tag``, ``tag_valid``
     - 8, 1
     - word that the entry holds, or is being filled with
   * - ``entry_word``
     - 8
     - word of the data in ``entry``
   * - ``entry``, ``entry_valid``
     - 32, 1
     - the newest copy of word ``entry_word``

The tag moves at the decision edge of a miss and the entry two edges later at
the merge, so ``tag`` and ``entry_word`` differ only while a fill is in flight.
Hits are found against the tag. That makes the two hard cases of one bank
exact:

- Same word two cycles apart. The second descriptor sees the tag set by the
  first and is a hit, although the first read is still in flight. It merges
  from the entry of the cycle before its own merge, which the first merge has
  just written.
- Another word two cycles apart. The second descriptor reads its word at
  edge 4 and writes back at edge 5 the entry that the first merge wrote at
  edge 4. A third descriptor for the first word reads it at edge 6, after that
  write-back.

A miss reads memory that is current, because the only newer copy of a word
lives in the entry, and a word leaves the entry by a write-back that lands
before any later decision.

There is no separate dirty bit. Every merge changes the entry, so a valid
entry is always written back. The write-back edge is kept by the monitor even
when the entry is empty (the first miss after reset), so that no other client
can touch the bank between a fill read and its merge.

The merge keeps the weight of its source and writes ``demand``, ``received``
and ``remainder``. The source is the registered macro output for a miss and the
entry for a hit.

Priorities
~~~~~~~~~~

Each bank edge goes to the first client that wants it:

1. the initialization sweep, while ``init_active`` is high
2. the monitor, at the decision edge of a miss and the write-back edge after it
3. the second edge of a weight read-modify-write that has started
4. share reads
5. window accesses

``share_grant`` is combinational from ``share_req`` and the bank state, and the
read is at the edge that ends the grant cycle. Item 3 is placed above the
share engine because the two edges of a read-modify-write must be adjacent. A
share request that meets it waits one cycle.

Forwarding
~~~~~~~~~~

Each bank has one read data register, shared by share reads, window reads and
fills. In the cycle after a read edge the register loads the entry if the
entry is valid and ``entry_word`` is the word read, and the macro output
otherwise. The check uses the entry after the read edge, so a merge at that
edge is returned, and a word whose entry is replaced at that edge was already
written back at the edge before. Write-back edges belong to the monitor, so no
read can fall between an eviction and its write-back.

A share read therefore returns the word as it stood at the read edge. A
descriptor accepted less than four edges earlier may not be in it yet.

Window accesses
~~~~~~~~~~~~~~~

The cluster holds one window request from ``win_start`` until a bank takes it,
and keeps its fields until the next ``win_start``. A new ``win_start`` must not
come before ``win_done``. The request goes to the bank of ``win_sender`` once
``init_done`` is high. A window write whose word matches the tag is an *entry
write*, any other access goes to the macro.

.. list-table::
   :header-rows: 1

   * - access
     - condition in the bank
     - bank edges
     - ``win_done`` after ``win_start``, no contention
   * - target 0 read
     - free edge
     - one read, forwarded as above
     - 3 cycles
   * - target 0 write, entry write
     - not a write-back edge
     - none, ``entry`` replaced
     - 2 cycles
   * - target 0 write, to the macro
     - free edge
     - one write
     - 2 cycles
   * - target 1 write, entry write
     - not a write-back edge
     - none, ``entry.weight`` replaced
     - 2 cycles
   * - target 1 write, to the macro
     - free edge, and no descriptor for the bank in the port register
     - read, then write of the new weight with bits [27:0] of the read
     - 3 cycles

An entry write is not taken at the write-back edge of a miss, because the
entry does not hold the new word until the merge. At the merge edge itself the
window value replaces the merge source, so the window write is ordered before
the descriptor. The entry is written back later, so the macro copy is left
stale until then.

The macro read-modify-write of the weight takes the rest of the word straight
from the macro output into the write data of the next edge. It only starts when
the port register holds no descriptor for the bank, so no descriptor can
decide at either of its edges and no other copy of the word can appear in
between. Because the tag does not name the word at the start, and cannot move
during the two edges, the macro holds the current word.

With these rules the cases of the interface notes come out as follows.

- A descriptor stream and a weight write to the same sender. The weight is
  written into the entry, and every later merge keeps it.
- A descriptor and a whole-word write to the same word. The result is that of
  the order in which the bank takes them. The weight is the written one.
- A distinct-sender stream that fills one bank. The monitor takes every edge,
  so share reads and window accesses to that bank wait. They are served at the
  first free edge once the stream pauses, and entry writes to a word in the
  entry do not need a free edge.

Initialization
~~~~~~~~~~~~~~

While ``init_active`` is high every bank writes word ``init_word`` with weight
``default_weight`` (0 written as 1) and all other fields 0. The tag and the
entry are invalid after reset. Share grants and window requests wait for
``init_done``, and ``desc_ready`` stays low until it rises.

Decisions
~~~~~~~~~

The specification leaves these points open. We chose as follows.

- Bits [31:26] of the byte field do not affect the 16-bit count and are not
  stored.
- The active bit is written from ``pending != 0``, and ``incast`` follows two
  edges after the bitmap.
- ``desc_count`` counts at the edge after acceptance.
- A valid entry is always treated as dirty, and the write-back edge is kept
  even when the entry is empty.
- Window reads always read the macro and use forwarding, even when the entry
  holds the word.
- Window writes to the word named by the tag change only the entry.
- The second edge of a weight read-modify-write wins over a share read.
- Share reads and window accesses wait for ``init_done``, not only for the end
  of ``init_active``.
