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

Sign-off
--------

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 116 s
           fail slew/func/SS: 117 pins over; worst spare_36_NOR2x1_1/B 0.1223 ns (at most 0.07), default_weight[1]$_SDFFE_PP0P_/SI 0.1219 ns (at most 0.07)
           fail slew/func/TT: 24 pins over; worst spare_36_NOR2x1_1/B 0.08242 ns (at most 0.07), default_weight[1]$_SDFFE_PP0P_/SI 0.08185 ns (at most 0.07)
   FAIL  slack        35 of 36 items passed, 120 s
           fail setup/func/SS: -0.046954 ns (at least 0), u_regs.command_addr[6]$_DFFE_PP_/QN to resp_rdata[1]$_SDFFCE_PN0N_/D; 3 of 16698 endpoints miss, by 0.07624 ns in all
   PASS  crossings    8 of 8 items passed, 142 s
   PASS  frozen       7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  routing      5 of 5 items passed, 251 s
   PASS  bench        16 of 16 items passed, 291 s
   PASS  power        4 of 4 items passed, 407 s

``frozen`` holds the change to release 1.3's cells, places, base layers,
pins, pin order, outline and clock tree, and ``equiv`` proves it against
the synthesized patched RTL. The slew misses are new: the patch reads
register outputs over wires of up to 17 um with x1 spare gates, and those
outputs also drive scan inputs (``default_weight[1]``'s SI), so every load
of such a net slows. A spare BUFx4 at each register output that the patch
reads from afar is the repair that metal allows, and it is not made yet.
Both misses stand in ``signoff/pending`` under the configuration's name.
The run ended with ``SIGNOFF FAIL credit_pacer-eco (not signed off): 27
passed; failed: slack, electrical, rebuilt``. ``rtl``, ``ir``, ``drc``,
``gatesim`` and ``mutants`` passed as well. ``rebuilt`` failed only because
the clone at e170594 did not yet hold ``views/release_1.4/credit_pacer.spares``,
which is committed from this run; the abstract, the pin order and the six
models of release 1.3 matched the ECO's views. The frozen figures read
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 94. Of the own checks of ``make eco-signoff``, the trunk check
fails on the same 2 nets as release 1.3; the others were not read before
this record was written.
