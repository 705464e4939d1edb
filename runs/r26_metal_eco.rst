r26: release 1.4 on the read mux's value side
==============================================

r26 is ``make eco-signoff RECORD=--record JOBS=6 -o build/flow/final.odb``
in a clean clone at commit 645adc0, on a copy of run r25's build, so its
base is the development base of r25. The clone held the release 1.4 spare
map made from ``flow/metal_eco.py --no-route`` on r25's final database.

Choice of the change
--------------------

On r22's final database the read data registers close through the read
enable side of their mux (``command_addr[6]`` through ``_60887_``,
``_61204_`` and ``_61205_``), at +51.6, +57.8 and +89.6 ps for bits 0, 1
and 3. The value side has 380 to 470 ps of slack, and the crossing from
``resp_rdata`` to ``apb_rdata`` has +878 to +927 ps against its one-period
bound. Case analysis on ``command_addr`` found the mux's own selects:
``_60889_/Y`` is low only for address 0x000 and ``_61183_/Y`` only for
0x040.

We chose to change the value side with those selects, rather than to add
a flag register on the crossing. The value side has the slack, and the
crossing would have needed a new register in the patched RTL and a new
source for ``crossings`` without any timing need. Bit 0's ID term has its
B input held at 1 by an inverter on a group's tie-low net, bit 1 takes the
ID select through a NAND2 and an INV, and bit 3 takes the STATUS select or
the inverted ``SKIP_SEEN`` through an OAI21 and an INV. No XOR2 is needed.
Two spare BUFx4 drive the two wires over 10 um: the address term from the
command registers to the read mux, and the flop's output.

ECO stage
---------

.. code-block:: text

   spares used: AOI21x1_ASAP7_75t_R 1 of 92 free
   spares used: BUFx4_ASAP7_75t_R 2 of 92 free
   spares used: INVx1_ASAP7_75t_R 6 of 184 free
   spares used: NAND2x1_ASAP7_75t_R 5 of 184 free
   spares used: NOR2x1_ASAP7_75t_R 4 of 184 free
   spares used: OAI21x1_ASAP7_75t_R 2 of 92 free
   spares used: SDFHx1_ASAP7_75t_L 1 of 92 free
   DRC markers after routing: 0
   nets rerouted: 44, left without a wire: 0
   slew and capacitance misses at SS and FF over the whole block: 0
   func mode: worst setup 9.6 ps at SS, worst hold 8.9 ps at FF over the whole block
   shift mode: worst setup 949.6 ps at SS, worst hold 9.0 ps at FF over the whole block

The gates come from groups 45, 53, 54, 64 and 65 round the register block,
at most 10.7 um from their targets. No type ran short, so the spare plan
stays as it is. OAI21 was the tightest, with one per group.

.. list-table::
   :header-rows: 1

   * - new path
     - r23 setup at SS
     - r26 setup at SS
     - r26 hold at FF, func
   * - ``resp_rdata[1]``
     - -47.0 ps
     - +55.9 ps
     - +66.1 ps
   * - ``resp_rdata[0]``
     - -27.8 ps
     - +51.2 ps
     - +68.2 ps
   * - ``resp_rdata[3]``
     - +15.7 ps
     - +89.5 ps
     - +70.4 ps
   * - ``resp_error``
     - +60.2 ps
     - +135.1 ps
     - +60.2 ps
   * - ``SKIP_SEEN`` (``spare_53_SDFHx1_0``)
     - +437.6 ps
     - +577.9 ps
     - +38.1 ps (also +38.1 ps in shift)

The 44 rerouted nets read at most 67.4 ps of slew at SS (``_56892_/A``),
read in an OpenROAD session on the ECO's database and SPEF.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      3 of 9 items passed, 0 s
           fail views/credit_pacer_SS.lib: 2 entries differ from build/eco/flow/views/credit_pacer_SS.lib: credit_pacer/bus/scan_out[4]/timing/cell_rise/values (561.90467 against 594.39885), ...
   PASS  frozen       7 of 7 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 129 s
   FAIL  electrical   13 of 14 items passed, 147 s
           fail pending/slew/*: nothing fails under the pending row credit_pacer-eco:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 150 s
           fail pending/setup/func/SS: nothing fails under the pending row credit_pacer-eco:slack:setup/func/SS: remove the row
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1686 s
   SIGNOFF FAIL credit_pacer-eco (not signed off): 27 passed; failed: slack, electrical, rebuilt

Every slack, slew and capacitance item passed. ``electrical`` and ``slack``
failed only on r23's two pending rows, which had nothing left under them
and are removed. ``frozen`` read cells added, removed, resized and moved
all 0, with the base layers, pins, pin order, outline and clock tree kept.

``rebuilt`` compared the ECO's models with release 1.3's. The patch reads
``command_addr[11]``, whose flop is the last of scan chain 4 and drives
``scan_out[4]`` through four buffers, so the added load makes that
clock-to-output arc 32.5 ps longer at SS (594.4 against 561.9 ps). Every
other entry of the six models stayed within 1%. Release 1.4 therefore has
its own models, committed in 452eb91, and the ECO configuration compares
with them. The abstract, the pin order and the spare map matched.

Of the own checks of ``make eco-signoff``, the clock slew, targets, scan,
top, model and four-state checks pass, and the trunk check fails on the
same two nets as release 1.3.

With the release 1.4 models committed and r23's rows removed, ``signoff run
signoff/credit_pacer_eco.toml --release`` on r26's build, in the clone moved
to commit fc85bf3, ended with ``SIGNOFF PASS credit_pacer-eco: 31 passed``.
Its base is r25's development build, so this does not sign release 1.4 off.
