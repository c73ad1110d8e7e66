Clean sign-off of the repaired RTL, second run
==============================================

``make signoff`` (``--record``) ran in a fresh clone of commit fb4e63d, with build/ a link to an empty
folder, on the 15-core, 47 GB machine, at -j 12 for both levels, with no other heavy run beside it.
It started at 07:26 UTC on 2026-12-24. Commit fb4e63d builds the layouts of commit 9dcf24f: only the
slice's sign-off configuration (``r_last`` listed as unread), the bench and documents changed since.
The slice's final DEF equals that of a build in another folder. The top's sign-off had not ended
when this record was written, so ``make signoff`` was still at that step and its own checks were run
by hand in the same clone (``make own-NAME``, each timed into build/signoff_times.tsv).

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 219
     - 0
   * - top layout and views
     - 990
     - 0
   * - slice sign-off
     - 2,517
     - 0
   * - top sign-off
     - not ended after 17,000
     - running
   * - Vt share of both layouts, floorplan and channel checks
     - 1, 4, 2, 1
     - 0
   * - four-state runs, scan shift
     - 4, 20
     - 0
   * - flat timing, clock report, flat drop, drop maps
     - 129, 138, 56, 49
     - 0

Slice
-----

.. code-block:: text

   SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the slice's figures to runs/signoff.csv. From its report.json: setup +29.2 ps
at SS, hold +27.2 ps at SS and +9.1 ps at FF (func and shift), utilization 54.0%, 43,831 synthesized
and 51,163 placed cells, 8,485.2 um2 of cells, 46.83 mW, drop 0.28% on VDD and 0.29% on VSS against
0.6%, 99.7% of lines and 98.7% of branches, mutants 86.7% of all and 85% of control.

Top
---

The top's checks that had reported all passed:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, rtl, bench, coverage, crossings, gatesim, mutants
   PASS  lvs, placement, grid
   PASS  drc          3 of 3 items passed, 6670 s
   PASS  power        4 of 4 items passed, 9029 s
   PASS  ir           2 of 2 items passed, 11296 s
   PASS  electrical, macros, parasitics
   PASS  slack        48 of 48 items passed, 12168 s
   PASS  corners      11 of 11 items passed, 12168 s

From its timing folder (sta.tsv of each mode and corner): setup +76.3 ps at SS, hold +26.9 ps at SS
and +9.9 ps at FF. From its drop analysis: 1.38% on VDD and 1.39% on VSS against 1.8%. Mutants 86.7%
of all and 100% of control. Clocks (16 of 16) and sdc (21 of 21) passed at 17,941 and 17,944 s, just after this record was
first written. The checks routing, constrained, exceptions, goals, levels
and record had not reported. The sign-off command was then auditing the constraints of the shift
mode at SS, one port at a time, and the func mode's audit had not started. The verdict, the goals'
figures (cell area and power) and the record of the top are therefore not known, and the integration
notes' tables, which read the top's report, could not be written (``make integration-tables`` stopped
on the missing report).

Own checks
----------

Every own check passed on these layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift
     - setup +16.4 ps at SS, hold +27.8 ps at SS and +9.5 ps at FF, no violators
   * - flat drop at 1.25 times peak
     - 1.94% (VDD) and 1.93% (VSS) at the top's cells, 1.37% at most in a slice, against 3%
   * - Vt share
     - SLVT 8.1% of the slice's cells and 14.2% of the top's, against 28%
   * - floorplan
     - slice chains of 1,513 flops at most, 0 nets above M5; top channels 8.01 um against 10 um
   * - scan shift
     - 80 chains pass
   * - clock report
     - register skew 35.6 ps in the slice and 74.2 ps at the top (clk, SS)

``make handoff`` then built and read back every hand-off view in the same clone (exit 0): both levels
read at slow, typical and fast, the top's pins agree in abstract, pin order and timing views, and the
slice's GDS is placed eight times in the top's with the same shapes.

Function checks of the new bench
--------------------------------

Commit 1f84193 adds bench cases to ``errors`` and ``reset_core`` for slice mutants 96, 107 and 110
(tb/README.rst). ``signoff run --only bench,coverage,mutants,gatesim`` ran on that commit for both
levels, reading the layouts of this run, and passed all four checks at each level (SIGNOFF PARTIAL,
since the other checks were left out). Mutants: slice 86.7% of all and 100% of control (96, 107 and
110 caught), top 90% of all and 100% of control. These runs are not a sign-off of that commit.
