Slice pin channels and remap block position
===========================================

Run: slice flow from ``make slice-finish`` on the RTL of commit c8e7c70, 4 threads, outline
220.5 x 122.3 um.

Cause
-----

The first floorplan left 21.6 um pin channels between the mirrored pairs of landing-buffer SRAMs.
Global routing failed: 943 nets had to enter the mouth of the second channel, where the router counted
758 tracks. The SRAM pins are all on the left edge on M4, so every address, data and enable net of a
bank turns into that channel.

Fix
---

The channels were widened to 28 um and placement was made routability driven. Global routing then
passed, but detailed routing left four spacing faults: two at a 20 nm sliver between the M4
obstructions of back-to-back SRAMs, and two at the lowest pin of the upper remap SRAM, where the two
rows of remap SRAMs abutted. The middle landing banks were made to abut exactly and a 1 um slit was
left between the remap rows, which moved the faults to 21 shorts at the remap block's lower left corner
and at the channel mouth. Raising the remap block from y = 15 um to y = 20 um cleared them.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global route
     - router DRC
   * - 21.6 um channels
     - overflow at the channel mouth
     - not run
   * - 28 um channels, routability-driven placement
     - no overflow
     - 4
   * - exact abutment, 1 um slit between remap rows
     - no overflow
     - 21 shorts
   * - remap block at y = 20 um
     - no overflow
     - 0

Not checked in these runs: sign-off DRC and LVS, IR drop and the shift mode's timing.
