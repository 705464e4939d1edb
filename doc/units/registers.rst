Register block and crossing
---------------------------

The register block is split between the two clocks. ``cp_apb_slave``
(``u_apb``) runs on ``apb_clk``. It takes APB3 transfers, holds each one in
flops and raises ``req``. ``cp_regs`` (``u_regs``) runs on ``clk``. It
synchronizes ``req``, captures the held transfer, performs the access on the
configuration registers, the status inputs or the indirect window, and returns
a held response with ``ack``. The same module counts the initialization sweep
and gives the units their configuration. The top ``credit_pacer`` adds the two
reset synchronizers (``u_core_reset``, ``u_apb_reset``) and the wiring.

The register map and access rules are those of the interface notes. This note
gives what those rules leave open, the cycle-level protocol of the crossing and
the behaviour under each reset.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - held while
   * - ``req``
     - 1
     - ``u_apb``
     - synchronized by ``u_regs.u_req_sync``
   * - ``held_addr``, ``held_write``, ``held_wdata``
     - 12, 1, 32
     - ``u_apb``
     - ``req`` is high, and through a reset of the APB side (not reset)
   * - ``ack``
     - 1
     - ``u_regs``
     - synchronized by ``u_apb.u_ack_sync``
   * - ``resp_rdata``, ``resp_error``
     - 32, 1
     - ``u_regs``
     - ``ack`` is high

Registers
~~~~~~~~~

An access is decoded from the word index ``addr[7:2]``. Bits ``[11:8]`` and
``[1:0]`` of the address must be zero, so a misaligned or out-of-range address
counts as unlisted and ends with ``apb_slverr``. A refused access changes no
register and reads 0.

- ``ID`` reads the 28-bit constant ``BLOCK_ID`` of ``cp_regs`` (0x4350_003)
  followed by the four bits of ``cp_revision`` (0), so 0x4350_0030.
- ``EPOCH`` reads back as written. The units get ``max(EPOCH, 256)``.
- ``DEFAULT_WEIGHT`` reads back as written and goes to the arrival path as it
  is. The arrival path writes 1 in place of 0.
- ``SCHED_EN`` and ``SHARE_EN`` reach the units ANDed with ``init_done``. The
  rate controller runs on ``init_done`` alone.
- ``WIN_CMD`` reads as 0 without an error, like the unlisted bits of any
  register. The command is ``WIN_CMD[1:0]``, and its upper bits are ignored.
  Commands 0 and 3 end with ``apb_slverr``.
- Status registers are read from the unit outputs in the cycle after the
  capture, so a counter is seen at most a few cycles late.
- ``LEVEL`` reads the share engine's 26-bit level in [25:0], 12.14 quanta per
  unit of weight.

Indirect window
~~~~~~~~~~~~~~~

A write of ``WIN_CMD`` with a valid command and target is accepted and the APB
transfer stays open. The access then waits for ``init_done``, and starts with
a one-cycle pulse to the arrival path (targets 0 and 1) or the grant path
(targets 2, 3 and 4). ``win_sender`` is ``WIN_ADDR[9:0]`` for every target,
and the grant path uses bits ``[6:0]`` for a wheel word. The unit holds the
request fields at the pulse and answers with a one-cycle ``win_done``. A read
loads ``WIN_DATA0`` and ``WIN_DATA1`` with the word at that cycle. An arrival
word is 32 bits, so ``WIN_DATA1`` reads 0 after an arrival read. Only then is
the transfer answered.

Crossing protocol
~~~~~~~~~~~~~~~~~

We use a four-phase handshake. Every level of ``req`` and ``ack`` is seen by
the other side, so neither side depends on the ratio of the clocks.

.. list-table::
   :header-rows: 1

   * - step
     - side
     - action
   * - 1
     - APB
     - at the end of the setup phase, with ``ack`` seen low, load the held flops
       and raise ``req``
   * - 2
     - core
     - ``req`` seen high (two ``clk`` edges), with ``ack`` low and no access
       running: capture the held flops
   * - 3
     - core
     - next cycle, decode and perform the access. A register access answers at
       once, a window access when its ``win_done`` arrives
   * - 4
     - core
     - answer: load ``resp_rdata`` and ``resp_error`` and raise ``ack`` at the
       same edge
   * - 5
     - APB
     - ``ack`` seen high (two ``apb_clk`` edges): load ``apb_rdata`` and
       ``apb_slverr``, raise ``apb_ready`` for one cycle and lower ``req``
   * - 6
     - core
     - ``req`` seen low: lower ``ack`` and clear the response
   * - 7
     - APB
     - ``ack`` seen low: the next transfer may raise ``req``

A register access has three access-phase cycles with ``apb_ready`` low, so a
transfer takes five ``apb_clk`` cycles with its setup phase. A transfer that
follows another without an idle cycle waits one more cycle in step 7. A window
access adds the memory access and any wait for the sweep.

The held flops change only in step 1, while ``req`` and the synchronized
``ack`` are both low. The core captures them at least two ``clk`` edges after
``req`` rises, and the APB side loads the response at least two ``apb_clk``
edges after ``ack`` rises. A bound of one ``clk`` period (1.111 ns) on every
path between the domains, with no hold check, therefore keeps the captured
values stable. Every flop that takes data across has its enable or its mux
select from its own side's synchronizer output (``u_regs.req_sync`` or
``u_apb.ack_sync``).

Resets
~~~~~~

Both reset pins enter a two-flop synchronizer, and every flop resets
synchronously from its output. In test mode (``test_mode`` high) the
synchronizer is bypassed and the pin drives the reset directly. The request
and acknowledge synchronizers are not reset, so each shows the other side's
level as soon as its own reset ends.

The core reset is pipelined on its way to the flops, because one net from the
synchronizer to every core flop spans the die. The top registers one copy per
unit, and the two clusters register a second copy for each of their parts.
Synthesis would merge the identical copies, so their always blocks carry a
``keep`` attribute.

.. list-table::
   :header-rows: 1

   * - flops
     - reset from
     - edges after the synchronizer
   * - ``desc_ready``, ``grant_valid``
     - synchronizer output
     - 0
   * - ``cp_regs``, rate controller, share engine, the clusters' own flops
     - copy at the top
     - 1
   * - arrival monitor and banks, scheduler, find-first, grant banks, wheel
       controller, grant generator
     - second copy in the cluster
     - 2

The two port flops keep the timing of the synchronizer, so both ports are low
from the third edge of a reset. The grant generator's FIFO leaves reset after
``grant_valid``, and it is empty until then. Every copy keeps the length of the
reset, and every unit has left reset when the sweep starts.

Core reset (``rst_n``):

- Every core flop clears, and the sweep starts again when the reset ends.
- A response that is outstanding (``ack`` high and ``req`` still seen high) is
  kept through the reset, with its read data and error. It clears when ``req``
  falls, in or out of reset, so an access that was answered before the reset
  completes normally.
- The core refuses a request that it sees high before it has seen ``req`` low
  since the reset ended. It answers that request with ``apb_slverr`` and does
  not perform it, because it cannot tell whether the access had been served
  before the reset. This covers a transfer that was in flight and one that was
  raised while the core was in reset.

APB reset (``apb_rst_n``):

- ``req``, ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` clear. The held flops
  keep their value, because the core may still be capturing them.
- The master's transfer in flight ends after the reset. An access phase whose
  setup phase this side never saw is completed at once with ``apb_ready`` and
  ``apb_slverr`` high.
- The first new request waits until ``ack`` is seen low.
- The core sees ``req`` fall while its access runs. It completes that access
  but does not answer it, because a new ``req`` may already be up when the
  access ends. So the access is performed once and the next transfer gets its
  own answer.

The minimum lengths are those of the specification. We derived what each
reset needs as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - needed at the flops
     - needed at the pin
     - minimum length
   * - ``rst_n``
     - 1 edge
     - 2 cycles of ``clk``
     - 16 cycles of ``clk`` (17.8 ns)
   * - ``apb_rst_n``
     - 2 edges
     - 3 cycles of ``apb_clk``
     - 4 cycles of ``apb_clk`` (40 ns)

- A low pulse of ``n`` periods at a pin gives the flops at least ``n - 1``
  reset edges, because the edge nearest to either end of the pulse can resolve
  either way in the first synchronizer stage.
- The core needs one reset edge. Every flop of ``cp_regs`` that has a reset
  clears in it, and the crossing's core half needs nothing more.
- The APB side needs two reset edges. ``req`` falls at the first of them. The
  core may still answer the old request on its lagging synchronizer, but it
  lowers ``ack`` within about 5 ns of ``req`` falling, before the next
  ``apb_clk`` edge. With two reset edges the first decision after the reset
  uses ``ack`` as sampled at the first reset edge or later. A rising ``ack``
  that was sampled low there is low again at the next sample, so it cannot
  complete the new transfer. With one reset edge, a master that abandons its
  transfer and starts a new one at once could be answered with the old
  response.
- ``req`` stays low for at least three ``apb_clk`` cycles after a reset of the
  APB side, so the core sees the fall at any practical clock ratio.

Both specified lengths cover these needs with margin. The core's 16 cycles
also leave room for any unit that flushes a pipeline through its reset.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

The sweep counter is in ``cp_regs``. ``init_active`` is a flop, so that no
path runs from the reset to the macro pins. It rises one cycle after
``cp_regs`` leaves reset, two cycles after the synchronizer output falls, with
``init_word`` at 0. ``init_word`` counts up by one in each sweep cycle to 255,
so ``init_active`` lasts exactly 256 cycles. ``init_done`` rises as it falls
and stays high until the next core reset. ``init_active`` is low during the
reset itself.

- Every controller writes word ``init_word`` of its memory while
  ``init_active`` is high.
- ``STATUS.INIT_DONE`` reads ``init_done``.
- Window accesses that arrive during the sweep wait for ``init_done``, while
  register accesses are served at once.
- The epoch timer, the recompute and the scheduler start from ``init_done``.

Checks
~~~~~~

``tests/xcheck/run.sh`` builds the top from ``design.json`` in Icarus, with
the macro models left uninitialized. It holds each reset low for its minimum
length, sends register and window accesses and descriptors, and fails if
``desc_ready``, ``grant_valid``, ``apb_ready`` or ``apb_slverr`` is unknown
once the resets have acted. A file given on the command line replaces the
design file of the same name, so a faulty copy can be tried.
