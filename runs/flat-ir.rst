Flat IR drop across the top and the eight slices
================================================

``make flat-ir`` builds one layout for the drop analysis alone: the top's cells and supply wiring,
and in each slice instance the slice's own cells and supply wiring (M1 and M2 rails, M5 and M6
straps), moved by the instance's placement and orientation. Signal nets, fill and taps are left out.
The router's static analysis then solves VDD and VSS on that whole network, fed only at the bump
points that sign-off takes (one 1.6 um square on the M9 strap under each bump), with each cell's
power times 1.25. The layer resistances are those of ``flow/top/ir.tcl``.

Each slice cell takes its power from the slice's sign-off power table at the peak workload, with
the memories' added power from the slice limits (2.0 mW for each 256x128 and 0.8 mW for each 128x64
SRAM, as the slice's own drop check counts it). The top's logic takes 60 mW spread by cell area until
the top's sign-off power table exists. The run takes under a minute and 1.4 GB.

Results on the routed slice (229.01 x 127.17 um) of commit 37377f4 and the routed top
(987.5 x 371.52 um) of commit 696f1da, RTL 927b5c0, with the slice powers of its sign-off run at
040443b and the top's powers of its passing sign-off run (top-signoff-2.rst), against 3% of 0.7 V
(21 mV) on each net (``build/flat_ir/summary.tsv``). The top of 37377f4 with the powers of its first
sign-off run gave the same figures:

.. list-table::
   :header-rows: 1

   * - region
     - power, mW (x1.25)
     - VDD drop, mV
     - VSS rise, mV
     - worst, % of supply
   * - top logic
     - 52.8
     - 12.53
     - 13.40
     - 1.91
   * - worst slice (u_slice_2 on VDD, u_slice_0 on VSS)
     - 57.6 each
     - 9.19
     - 9.54
     - 1.36
   * - all eight slices, best to worst
     - 461.0
     - 7.56 to 9.19
     - 8.18 to 9.54
     - 1.17 to 1.36

With the top's logic at the assumed 60 mW in place of its sign-off powers, the same layouts read
1.69% for the top logic. The sign-off table puts less power in the top overall (52.8 against 75.0
mW), yet the worst cell, a slew buffer at the upper edge of the spine next to the north slices, reads
more drop. How the two spread the power over the spine was not compared. On the earlier layouts
(slice 220.48 x 122.31 um, top 937.5 x 361.8 um) the analysis read 1.55% and 1.33%.

The worst drop lies in the middle of the spine, where the top's logic is densest and furthest from
the bumps at both ends of the row. Inside the slices it lies at the SRAMs and at a leaf clock buffer.
The map is ``doc/flat_ir.png``.

.. image:: ../doc/flat_ir.png
   :width: 600

Checked against the slice alone on the earlier layouts: one slice passed through the merge, mirrored and fed along its M6
straps, read 2.23 mV on VDD and 2.30 mV on VSS, where the slice's sign-off drop check reads 2.06 and
1.93 mV feeding the whole strap. Total power agreed exactly (46.19 mW).

The run failed, as it should, on a feed-point file without VSS points, a top layout without one
slice instance, a power table short of one cell, a missing power table and a top layout without the
M6 to M7 vias onto one slice (the analysis then reports the grid open).

Not covered: the powers are those of the typical corner, and the resistances have no temperature or corner scaling.
Nothing between a bump and its M9 strap is counted. VDD drop and VSS rise are judged each on its own,
as sign-off does. Taken together at one cell they reach 25.43 mV in the top's logic, 4.4 mV over
3%, and 16.95 mV in the worst slice. No current-density or dynamic analysis was run.
