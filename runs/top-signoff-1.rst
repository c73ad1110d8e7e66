Sign-off of the top
===================

Run: ``signoff run signoff/gsu_top.toml -j 8 --record`` (all checks) on the top routed by commit
37377f4 (987.5 x 371.52 um, 140 bumps), with the slice of the same commit, the RTL of freeze
927b5c0, the bench of 008b2fe and the GDS streamed by 5c644a2, output in build/signoff/gsu_top.
The slice's own run at 040443b passed, as the levels check asks.

First attempts
--------------

The first attempt, with the bench of 024927a, was stopped by the machine running out of memory
while the slice's sign-off ran beside it. It had passed lock, size, structure, design, bench, equiv,
coverage, rtl, gatesim and mutants.

The second attempt reached LVS and failed three of its items:

.. code-block:: text

   FAIL  lvs          4 of 7 items passed
           fail gds/wires: 79551 wires, vias or pins of the database are missing from the GDS: on Pad at 972.875 332.000 um, ...
           fail wells: 5256 n-wells reach no tap (fill every row): 795.285,274.32 um, 936.549,274.32 um, ...
           fail shorts: 465 shorts: _13041_ to ahb_hrdata[16] to ahb_hrdata[25] to net1002 (the database has no metal on M3 at 526.000 224.964 um), ...

The kit's KLayout layer table has no Pad layer. The stream then wrote the 0.1 um Pad square of each
of the 79,551 M9-to-Pad vias onto M3 (30/0), where the squares in the spine touched its M3 wires. The
top's copy of the table now maps Pad to 96/0, the layer that sign-off reads, and the via cell holds
M9, V9 and Pad only. The run was stopped and started again on the new GDS.

The wells item is a limit of the check: it takes the tap masters from the cells that the top places
itself. The slice's taps are TAPCELL_ASAP7_75t_R and the top's own are TAPCELL_ASAP7_75t_L, so every
n-well inside the slices reads untied, at the same rows in each north slice. The slice's GDS passes
the wells item of its own sign-off run. The item is listed as a tool row in signoff/pending; giving
the slice the top's tap master would avoid it and needs both layouts and sign-off runs again.

Third attempt
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  lvs          6 of 7 items passed
           fail wells: 5256 n-wells reach no tap (fill every row): 795.285,274.32 um, 936.549,274.32 um, ...
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V9.W.1: 72706 of 'Exact width of a V9 instance' at (617.67, 174.00) in gsu_top, ...; stock blocks have none
           note: the deck ran on 753 of the die's 3762 windows; --seed draws others

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed

The slack group reads setup +29.8 ps at SS and hold +21.6 ps at SS and +6.1 ps at FF in both modes
(worst rows of timing/MODE/CORNER/sta.tsv), with the slices timed by their Liberty views. The run was
still in its ir, routing, macros, clocks, sdc, constrained, exceptions and levels groups when the
session ended, which stopped it, so it has no verdict line. The next run is recorded in
top-signoff-2.rst.

The grid joins M9 to the Pad layer with the technology LEF's VIA9Pad, whose V9 cut is a 0.1 um
square. The deck allows V9 edges of 40 or 120 nm only, so every cut of the bump connections breaks
V9.W.1. These cuts reached the DRC only once the Pad layer was streamed. The fix is a via of the
grid's own for the Pad connection with 40 nm cuts, which needs the top's grid, layout and sign-off
run again; it is listed in signoff/pending. The run's power table put the top's logic at 42.2 mW,
which the flat IR analysis now uses (runs/flat-ir.rst).
