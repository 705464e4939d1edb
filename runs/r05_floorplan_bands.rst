r05: side bands and stacked macros
==================================

Two faults of the floorplan showed in r04.

- The detailed router left four M4 spacing markers at y = 72.2 um, each
  between one SRAM's obstruction and the lowest read-data pin of the SRAM
  stacked on it. The stacked macros abutted. They now keep a halo (1.08 um)
  apart.
- The placed picture had no cells in the band east of the grant cluster. The
  band measured 15.19 um, 14.11 um after the halo cut, and tapcell dropped its
  rows, so the grant boundary registers sat away from their pins. Both side
  bands now get one halo more than the rows need.

.. code-block:: text

   before: rows at y = 113.4 end at x = 138.89 (core edge 171.882)
   after:  rows at y = 113.4 include 156.49 to 171.88
   worst slack max 21.21
   Design area 12322 um^2 64% utilization.

Placement still meets setup at SS (+21 ps against +20 in r03) with 55.99%
starting utilization on the same outline. The layout was not routed again in
this run, so the M4 markers are not yet shown to be gone.
