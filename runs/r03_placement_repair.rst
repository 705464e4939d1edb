r03: placement with setup repair
================================

After the RTL changes of r02 and the pipelined grant-bank lower accesses, the
placement stage gained buffers on every switching port and a setup repair on
legal sites with a 20 ps margin (``repair_timing -setup -setup_margin 20``),
followed by detailed placement. SLVT stays out of repair, so its share is what
synthesis chose.

.. code-block:: text

   [INFO RSZ-0027] Inserted 115 BUFx2_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 108 BUFx2_ASAP7_75t_R output buffers.
   wns max 0.00
   tns max 0.00
   worst slack max 20.41
   Design area 12124 um^2 63% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - WNS at SS (ps)
     - -138
     - +20.4
   * - TNS at SS (ns)
     - -7.1
     - 0
   * - synthesized cells
     - 40,383
     - 41,344
   * - SLVT share of synthesized cells
     - not read
     - 8.4%
   * - placed cell area (um2, without macros)
     - 7,460
     - 7,630

The outline from this synthesis is 172.962 x 115.290 um (core 170.802 x
113.130 um) at 55.99% starting utilization. Three slew violations of about
1 ps remain on port nets after the last legalization. Hold with ideal clocks
is at +17 ps at SS, which says little before the clock tree. These figures
come from OpenROAD's placement estimate, not from extracted parasitics.
