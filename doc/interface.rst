Credit pacer interface
======================

This note gives what is seen at the ports and registers of ``credit_pacer``,
enough to verify the block from outside. Internal structure is in the
specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - clk
     - west
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - clk
     - west
     - descriptor ready
   * - ``desc_data``
     - in
     - 64
     - clk
     - west
     - descriptor
   * - ``queue_depth``
     - in
     - 20
     - clk
     - west
     - receive-buffer depth in quanta, sampled every cycle
   * - ``grant_valid``
     - out
     - 1
     - clk
     - east
     - grant valid
   * - ``grant_ready``
     - in
     - 1
     - clk
     - east
     - grant ready
   * - ``grant_data``
     - out
     - 64
     - clk
     - east
     - grant
   * - ``apb_clk``
     - in
     - 1
     - 
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - apb_clk
     - south
     - APB3 control
   * - ``apb_addr``
     - in
     - 12
     - apb_clk
     - south
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - apb_clk
     - south
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - apb_clk
     - south
     - read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - apb_clk
     - south
     - APB3 completion and error
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable, test mode; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - south
     - scan chains; chain 7 is on ``apb_clk``

Every data input is registered at the boundary and every data output comes
from a flop. Only ``grant_ready`` reaches the output handshake flop through
logic.

Descriptors
-----------

A descriptor transfers on a rising edge of ``clk`` with ``desc_valid`` and
``desc_ready`` high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - sender ID
   * - [31:10]
     - bytes received since the sender's last descriptor
   * - [63:32]
     - pending demand in bytes

``desc_ready`` is low in reset and during the initialization sweep (256 cycles
after ``rst_n`` rises and is synchronized). After that it is low for exactly
one cycle after every transfer and high otherwise, so the port takes one
descriptor every two cycles at most, 450 per microsecond.

The sender's demand becomes ``min(ceil(pending / 256), 4095)`` quanta. The
sender is active while that is above zero. The received bytes are added to a
16-bit wrapping byte count whose upper 8 bits are the received quanta.

Grants
------

A grant transfers on a rising edge of ``clk`` with ``grant_valid`` and
``grant_ready`` high. Each grant is credit for one quantum (256 bytes).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - sender ID
   * - [15:10]
     - grants of the same pick that follow this one
   * - [47:16]
     - sequence number: grants sent since reset, wrapping
   * - [63:48]
     - epoch number of the pick, wrapping

``grant_valid`` is low in reset and during the sweep, and low for exactly one
cycle after every transfer. Once high it stays high until the grant is taken.

Rates and bounds
----------------

- Each active sender with allocation ``a`` quanta per epoch is granted at the
  rate of its interval, one quantum per ``interval`` slots, or ``per_slot``
  quanta per slot in burst mode.
- The grants of one epoch (by their epoch field) never exceed the capacity of
  that epoch.
- A sender with an allocation that becomes active while it is not listed, with
  no other sender waiting for insertion, is granted within 3 slots and 16
  cycles of the transfer edge of the descriptor that makes it active
  (insertion at ``c+2``). From then on it is granted within its interval plus
  one slot. Both hold as long as the grant port keeps up and the budget is not
  spent.
- Senders that wait for insertion are served in round-robin batches of 16
  senders, so a waiting sender is inserted after at most 1,023 insertions of
  other senders. An insertion takes a cycle that no pick takes, outside
  the last three cycles of a slot, and in a grant bank that
  picks fill it waits
  for one of the bank's windows for lower clients. Each insertion ahead adds
  at most 32 cycles to the bound above, at ``S`` = 32 and at ``S`` = 64, as
  long as the grant port keeps up and no interval update or window access
  waits in the grant bank of the insertion. While they wait, each insertion
  ahead adds at most 96 cycles at ``S`` = 32 and 64 cycles at ``S`` = 64. With 256 senders made active back to
  back, one descriptor every two cycles at ``S`` = 32, insertions took 8.5 to
  10 cycles each and the last first grant came 2,214 cycles after its
  descriptor (testbench run ``rates`` with ``+insertion``).
- A sender that becomes active again while it is still listed keeps its wheel
  entry and its debt, and is granted at its listed slot. The bound for a newly
  active sender applies to a sender that is not listed.
- Every active sender is on the wheel exactly once, or parked when its last
  pick found no allocation. It is never granted at twice its rate, and never
  left without grants while it has an allocation.
- A parked sender is granted nothing. The interval update, or the window write
  of target 3, that gives it an allocation releases it, and it is then
  inserted and granted like a newly active sender.
- A parked sender that goes idle is taken off the wheel a few cycles after
  the descriptor that clears its active bit, whatever ``SCHED_EN`` is, and no
  fall is lost, however closely the descriptors follow each other. The word
  keeps the parked mark until the sender is inserted again or an update or
  target-3 write gives it an allocation. When the sender becomes active
  again, it is a newly active sender, inserted with ``DEFAULT_INTERVAL`` if
  its word has no allocation and granted within the bound above.
- The fall of an active bit takes no cycle of a grant bank and holds no pick
  or insertion, so the grant rate and the bounds above hold at any
  descriptor rate that the port accepts.
- An interval update, or a window write of target 3, also cuts a carried wait
  to at most the new interval. The sender's next pick is therefore at most 255
  slots after the update, and it is granted at the new interval from then on.
- No pick that starts after the transfer of a descriptor that takes a sender's
  demand to 0 grants that sender. Grants of its earlier picks still go out:
  those in the pick pipeline, the four-entry grant FIFO and the port register.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted bits read 0 and ignore
writes. An access to an unlisted address, or a write to a read-only (RO)
register, ends with ``apb_slverr`` high and changes nothing. A write to
``STATUS`` ends without ``apb_slverr``, clears ``SKIP_SEEN`` when its bit 3 is
1 and leaves the other bits alone. Releases 1.3 and 1.5 have no ``SKIP_SEEN``,
and there ``STATUS`` is read-only. Every APB transfer waits (``apb_ready``
low) until the core has answered.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4350_0030
     - [31:16] block code, [15:4] base version, [3:0] metal revision (see
       ID below)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - [0] ``SCHED_EN``, [1] ``SHARE_EN``, [2] ``SLOT64`` (0: ``S`` = 32, 1: 64)

       While ``SCHED_EN`` is 0 no sender is picked or inserted. Senders that
       became active meanwhile are inserted after it is set again.
   * - 0x008
     - ``EPOCH``
     - RW
     - 8192
     - [17:0] epoch length ``E`` in cycles; values below 256 act as 256
   * - 0x00C
     - ``CAP_BASE``
     - RW
     - 4096
     - [17:0] capacity without cuts, quanta per epoch
   * - 0x010
     - ``DEPTH_TARGET``
     - RW
     - 0xFFFFF
     - [19:0] depth above which capacity is cut, quanta
   * - 0x014
     - ``DEPTH_GAIN``
     - RW
     - 0
     - [7:0] cut per quantum of excess depth, 4.4
   * - 0x018
     - ``INCAST_FREE``
     - RW
     - 1024
     - [10:0] active senders without cut
   * - 0x01C
     - ``INCAST_GAIN``
     - RW
     - 0
     - [7:0] cut per active sender above ``INCAST_FREE``, quanta
   * - 0x020
     - ``DEFAULT_WEIGHT``
     - RW
     - 1
     - [3:0] weight written by the sweep; 0 acts as 1
   * - 0x024
     - ``DEFAULT_INTERVAL``
     - RW
     - 0x40
     - [19:0] interval given at insertion to a sender with no allocation, 14.6 slots
   * - 0x040
     - ``STATUS``
     - RO, W1C bit 3 (RO at releases 1.3 and 1.5)
     - 0
     - [0] ``INIT_DONE``, [1] ``RECOMPUTE_BUSY``, [2] ``PICK_BUSY``, [3]
       ``SKIP_SEEN`` (reads 0 at releases 1.3 and 1.5). ``SKIP_SEEN``
       is set at the clock edge at which ``SKIPPED`` counts a skipped start,
       so a read that returns the new count also returns the flag. A write
       of 1 to bit 3 clears it and a write of 0 leaves it. A skip in the
       same cycle as a clearing write leaves it set and is not lost. A core
       reset clears it, and a reset of the APB side alone does not
   * - 0x044
     - ``INCAST``
     - RO
     - 0
     - [10:0] active senders
   * - 0x048
     - ``CAPACITY``
     - RO
     - 0
     - [17:0] capacity of the current epoch
   * - 0x04C
     - ``LEVEL``
     - RO
     - 0
     - [25:0] level of the last recompute, 12.14 (release 2.1 and earlier:
       [17:0], 12.6)
   * - 0x050
     - ``RECOMPUTE``
     - RO
     - 0
     - [15:0] cycles of the last recompute, [18:16] its passes
   * - 0x054
     - ``SKIPPED``
     - RO
     - 0
     - [15:0] epoch starts skipped by a running recompute, wrapping
   * - 0x058
     - ``EPOCH_COUNT``
     - RO
     - 0
     - [15:0] epochs since reset, wrapping
   * - 0x05C
     - ``BUDGET``
     - RO
     - 0
     - [17:0] grants left in the current epoch
   * - 0x060
     - ``GRANTS``
     - RO
     - 0
     - [31:0] grants sent, wrapping
   * - 0x064
     - ``DESCRIPTORS``
     - RO
     - 0
     - [31:0] descriptors accepted, wrapping
   * - 0x068
     - ``SLOT``
     - RO
     - 0
     - [7:0] current slot
   * - 0x06C
     - ``HEAD``
     - RO
     - 0
     - [9:0] head register, [16] valid
   * - 0x070
     - ``IN_WHEEL``
     - RO
     - 0
     - [10:0] senders listed on the wheel, parked senders not counted
   * - 0x080
     - ``WIN_ADDR``
     - RW
     - 0
     - [9:0] sender, or wheel word in [6:0]; [18:16] target
   * - 0x084
     - ``WIN_CMD``
     - WO
     - 
     - write 1: read the word into ``WIN_DATA``; write 2: write ``WIN_DATA`` to the word
   * - 0x088
     - ``WIN_DATA0``
     - RW
     - 0
     - word bits [31:0]
   * - 0x08C
     - ``WIN_DATA1``
     - RW
     - 0
     - word bits [63:32]

``ID`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - changed by
   * - [31:16]
     - block code, 0x4350
     - never
   * - [15:4]
     - base version
     - a new base tape-out
   * - [3:0]
     - metal revision
     - a metal-only change of the base

``ID`` per release:

.. list-table::
   :header-rows: 1

   * - release
     - what it is
     - ``ID``
     - ``SKIP_SEEN``
   * - 1.3
     - base
     - 0x4350_0001
     - no
   * - 1.4
     - metal-only change of 1.3
     - 0x4350_0002
     - yes
   * - 1.5
     - base, with the RTL of 1.3 and a new layout
     - 0x4350_0001
     - no
   * - 1.6
     - metal-only change of 1.5, the same change as 1.4
     - 0x4350_0002
     - yes
   * - 2.0
     - base, with the change of 1.4 in its RTL
     - 0x4350_0020
     - yes
   * - 2.1
     - release 2.0 for the same base tape-out, with each SRAM clock gated on its enable
     - 0x4350_0020
     - yes
   * - 3.0
     - base, with parked senders released by their update or taken off the
       wheel when idle, fractional allocations, burst picks that ignore a
       carried wait, waits that count down while the budget is spent and
       round-robin insertion
     - 0x4350_0030
     - yes

The metal revision comes from tie cells, so a metal-only change of release 3.0
will read 0x4350_0031. Release 2.1 changes no function, port or
register, so software reads it exactly as release 2.0. Of these releases, only those that read
0x4350_0001 lack ``SKIP_SEEN``.

Window targets (``WIN_ADDR[18:16]``):

.. list-table::
   :header-rows: 1

   * - target
     - word
     - write
   * - 0
     - arrival word of the sender
     - whole word (``WIN_DATA0``)
   * - 1
     - arrival word of the sender
     - weight field only, from ``WIN_DATA0[31:28]``
   * - 2
     - grant word of the sender
     - whole word
   * - 3
     - grant word of the sender
     - ``interval`` and ``per_slot`` only
   * - 4
     - wheel word ``WIN_ADDR[6:0]``
     - whole word

The share engine counts every sender whose arrival word holds demand above
zero, whatever the bitmap says. A window write of an arrival word changes
neither the bitmap, ``INCAST`` nor the wheel. A word given demand this way
therefore takes part in the recompute and takes its share of the capacity, but
is never granted.

The transfer that writes ``WIN_CMD`` completes when the memory access is done.
Other targets end with ``apb_slverr``. Whole-word writes of grant and wheel
words are meant for a stopped scheduler (``SCHED_EN`` = 0 and ``PICK_BUSY`` =
0); while it runs they can break its lists. A grant word written whole with
``link_valid`` 0 and ``link`` 0x3FF reads as parked. The next update with an
allocation clears that mark and writes its fields as for a parked sender, but
a sender that the scheduler has not parked stays as it was, listed or not. A
whole-word write that clears the mark of a parked sender leaves it parked,
with no grant, until it goes idle. The
word formats are
those of the specification's Memories section.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - descriptor and APB weight write on one sender's arrival word
     - both take effect: demand and counts follow the descriptors, the weight
       is the written one, whichever reaches the bank first
   * - descriptor and APB whole-word write on one arrival word
     - the order is free; fields that the descriptor writes follow the last of
       the two, the weight is the APB's
   * - interval update and pick of one sender
     - neither is lost; the pick uses the old or the new interval, the new
       interval stays
   * - interval update with an allocation and a pick that parks the sender
     - the sender is released, whichever reaches the bank first
   * - release of a parked sender while ``SCHED_EN`` is 0
     - the release is kept, and the sender is inserted once ``SCHED_EN`` is
       set
   * - interval update with an allocation and the fall of one parked sender
     - whichever comes first takes the sender off the wheel. An update after
       the fall finds the mark that the park left, clears it, writes
       ``interval`` and ``per_slot`` and cuts the debt as any update does, and
       its release changes nothing in the scheduler, also when an insertion
       of the sender has started
   * - interval update of the share engine and window write (target 2 or 3) of
       one grant word
     - the order is free, and the word holds the ``interval`` and ``per_slot``
       of one of the two whole
   * - reinsertion or insertion into a slot that becomes current first
     - the sender is picked in that slot; it is never lost or listed twice
   * - splice and pop of the old tail
     - the pick that pops the tail continues with the next slot's list
   * - two pending writes of one wheel slot
     - both senders are listed
   * - APB access and core reset
     - an access whose answer was given before the reset completes normally;
       one that was not answered ends with ``apb_slverr`` and is not performed
   * - APB access and APB reset
     - the transfer is ended by the reset; an access already performed by the
       core is not repeated, and the first transfer after the reset is served
       normally
   * - APB transfer in the first cycles after ``rst_n`` rises
     - a transfer whose setup phase is sampled before the first rising edge of
       ``clk`` after the pin rises ends with ``apb_slverr`` and is not
       performed. One sampled after the third edge is served. Between them
       either can happen, because the reset and the request each pass a
       synchronizer
   * - APB transfer in the first cycles after ``apb_rst_n`` rises
     - the APB side leaves reset at the second rising edge of ``apb_clk``
       after the pin rises; a transfer whose setup phase is sampled at or
       before that edge ends with ``apb_slverr`` and is not performed, and one
       whose setup is sampled at the third edge or later is served
   * - sustained descriptors of distinct senders in one bank
     - every descriptor is taken at 450 per microsecond; the recompute and window
       accesses wait while the stream lasts, and grants stay within capacity
