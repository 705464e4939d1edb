r23: release 1.4, the metal-only change on release 1.3
=======================================================

r23 is ``make eco-signoff RECORD=--record`` in a clean clone at commit
e170594, on run r22's build (``-o build/flow/final.odb`` kept make from
building release 1.3 again while r22's sign-off read it). It patches a copy
of the sources with ``eco/skip_seen.patch``, synthesizes it as the reference
netlist, and maps ``eco/skip_seen_gates.v`` onto release 1.3's spares.

Before it, the patch was proven on r22's placed database: sign-off's
``equiv`` against the synthesized patched RTL passed (7,700 registers), and
so did ``structure``. The new bench test (``+test=regs +skipseen``) fails on
release 1.3's RTL with 24 errors:

.. code-block:: text

   [127183217] ERROR after the clear: SKIPPED moved from 5 to 6 without SKIP_SEEN
   [127853217] ERROR ID after the test: 0x000 reads 0x43500001, expected 0x43500002
   BENCH FAIL

and the patched copy passes bench 16 of 16, coverage 99.37% of lines and
98.67% of branches, and mutants 30 of 30 and 18 of 20 in control.

ECO stage
---------

.. code-block:: text

   spares used: NAND2x1_ASAP7_75t_R 17 of 184 free
   spares used: NOR2x1_ASAP7_75t_R 15 of 184 free
   spares used: INVx1_ASAP7_75t_R 5 of 184 free
   spares used: XOR2x2_ASAP7_75t_R 3 of 92 free
   spares used: OAI21x1_ASAP7_75t_R 1 of 92 free
   spares used: AOI21x1_ASAP7_75t_R 1 of 92 free
   spares used: SDFHx1_ASAP7_75t_L 1 of 92 free
   DRC markers after routing: 0
   nets rerouted: 89, left without a wire: 0
   func mode: worst setup -47.0 ps at SS, worst hold 8.6 ps at FF over the whole block
   shift mode: worst setup 949.5 ps at SS, worst hold 9.0 ps at FF over the whole block

The 42 gates and the flop came from 11 groups round the register block, at
most 17.0 um from their targets. Three repair buffers that drove a read
data register alone were tapped and left without a load.

.. list-table::
   :header-rows: 1

   * - new path, func
     - setup at SS
     - hold at FF
   * - ``resp_rdata[1]``
     - -47.0 ps
     - +72.7 ps
   * - ``resp_rdata[0]``
     - -27.8 ps
     - +73.2 ps
   * - ``resp_rdata[3]``
     - +15.7 ps
     - +68.4 ps
   * - ``resp_error``
     - +60.2 ps
     - +70.3 ps
   * - ``SKIP_SEEN`` (``spare_53_SDFHx1_0``)
     - +437.6 ps
     - +47.1 ps

Two new paths miss setup. Release 1.3's read data path already arrives
within a few picoseconds of its bound at ``resp_rdata``, and the XOR2 that
changes an ID bit adds about 50 ps to it, with the third XOR2 of the groups
nearby 17 um away. Metal alone has no faster cell to offer there. The
next step is to put the ID term earlier into the read data mux, on the
select of address 0x000, and the spare plan needs XOR2 or AOI22 cells by
the read data registers.

The sign-off of release 1.4 follows in its own section below.
