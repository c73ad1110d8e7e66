Clean sign-off of both levels
=============================

Both levels had passed sign-off before, in separate runs: the slice on its layout of 37377f4 (run at
040443b) and the top on its layout of 696f1da, both with a bench older than ``test=reset_pulse``. This
run rebuilt both from one commit and gave SIGNOFF PASS at both.

The run
-------

``make signoff`` ran in a fresh clone of commit 57c9954, with build/ a link to an empty folder, on the
15-core, 47 GB machine. It synthesized and laid out the slice and the top to GDS with their hand-off
views, ran ``signoff run ... -j 12 --record`` on the slice and then on the top, and then the project's
own checks. It started at 01:36 and ended at 04:38, 10,906 s in all, with exit status 0. The parts
took (build/signoff_times.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views (synthesis to GDS, abstract, three Liberty views)
     - 120
     - 0
   * - top layout and views
     - 436
     - 0
   * - slice sign-off
     - 1,051
     - 0
   * - top sign-off
     - 9,059
     - 0
   * - scan shift through every chain (``make scan-sim``)
     - 12
     - 0
   * - four-state runs (``make xcheck``)
     - 1
     - 0
   * - flat timing, func and shift at SS and FF (``make flat-timing``)
     - 75
     - 0
   * - clock report, both levels at SS and FF (``make clock-report``)
     - 82
     - 0
   * - flat drop with every slice grid (``make flat-ir``)
     - 36
     - 0
   * - drop maps (``make ir-maps``)
     - 29
     - 0
   * - Vt share of both final layouts
     - 3
     - 0
   * - floorplan and channel checks of both levels
     - 2
     - 0

Verdicts, as the command printed them:

.. code-block:: text

   signoff 1.6d: gsu_slice (block, asap7)
   PASS  slack        36 of 36 items passed, 224 s
   PASS  bench        14 of 14 items passed, 335 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  gatesim      22 of 22 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 869 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: gsu_top (block, asap7)
   PASS  bench        15 of 15 items passed, 146 s
   PASS  slack        42 of 42 items passed, 3406 s
   PASS  drc          3 of 3 items passed, 3960 s
   PASS  lvs          7 of 7 items passed, 3960 s
   PASS  ir           2 of 2 items passed, 7965 s
   PASS  routing      5 of 5 items passed, 9050 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of both runs passed as well. The goals now include the outline frozen with the RTL
(``die_area_um2``): 29,123.7 um2 against at most 29,400 for the slice and 366,876 um2 against at most
369,000 for the top. The runs wrote runs/signoff.csv, and the clone's copy came out equal to the
committed one, so the file is unchanged. The drop maps that ``make ir-maps`` drew came out equal to
the committed doc/slice_ir.png and doc/top_ir.png, and the flat map of ``make flat-ir`` to
doc/flat_ir.png.

Against the separate runs
-------------------------

The rebuilt layouts equal those of record. The DEF, netlist, parasitics, abstract and Liberty files of
both levels have the same checksums as the ones that the separate runs judged, and KLayout's layout
comparison found both GDS files identical (their bytes differ only in the time stamps of the stream).

.. list-table::
   :header-rows: 1

   * - figure
     - separate runs (slice 040443b, top 696f1da)
     - this run (57c9954)
   * - slice setup at SS
     - +74.3 ps
     - +74.3 ps
   * - slice hold at SS / FF, func and shift
     - +22.6 / +3.0 ps
     - +22.6 / +3.0 ps
   * - slice static drop
     - 0.29%
     - 0.29%
   * - slice power at the peak run
     - 46.09 mW
     - 46.09 mW
   * - slice utilization
     - 53.3%
     - 53.3%
   * - top setup at SS
     - +29.8 ps
     - +29.8 ps
   * - top hold at SS / FF, func and shift
     - +21.6 / +6.1 ps
     - +21.6 / +6.1 ps
   * - top static drop, worst net (VSS)
     - 1.40%
     - 1.40%
   * - power of the block at the peak run
     - 410.97 mW
     - 410.97 mW
   * - sustained inserts a cycle (bench seed of the run)
     - 5.03
     - 5.03
   * - bench items, slice / top
     - 14 / 14
     - 14 / 15 (``reset_pulse`` added at the top)
   * - checks passed, slice / top
     - 27 / 29
     - 28 / 29 (goals now apply at the slice)
   * - flat timing, setup at SS and hold at FF
     - +16.8 / +6.2 ps (+10.2 inside a slice)
     - +16.8 / +6.2 ps (+10.2 inside a slice)
   * - clock balance, slice registers ahead of the top's at SS / FF
     - 33.5 / 23.0 ps
     - 33.5 / 23.0 ps
   * - flat drop at 1.25 times peak, worst net (VSS); worst slice
     - 1.91%; u_slice_0, 1.36%
     - 1.91%; u_slice_0, 1.36%
   * - SLVT share, slice / top
     - 4.1% / 10.8%
     - 4.1% / 10.8%
   * - scan shift
     - pass, 8 slice and 80 top chains
     - pass, 8 slice and 80 top chains
   * - wall time of the sign-off runs, slice / top
     - 53 min at -j 4 / 9,027 s at -j 12
     - 1,051 s / 9,059 s, both at -j 12

The thin margins did not move. The slice's hold at FF stays at +3.0 ps and flat setup at +16.8 ps. The
sustained throughput of the run's bench seed stays at 5.03 inserts a cycle; the lowest of the seed
sweep, 5.01 on seed 6 (95f6332), was not run again. No repair was made, so no margin was traded.

DRC sample
----------

The top's drc check runs the kit's deck on a sample of the die's 3,762 windows of about 10 x 9.8 um
(99 columns by 38 rows), 753 of them a run, and ``--seed`` draws another sample. Besides the clean
run's own sample, the check ran alone on the same layout with three other seeds
(``signoff run signoff/gsu_top.toml --only drc --seed N --out build/drc_seedN``): seed 2 at -j 3 in
7,160 s, seed 3 at -j 12 in 3,226 s and seed 5 at -j 5 in 4,836 s, each beside other runs. Each gave
PASS with no judged marker. ``scripts/drc_sample.py`` places each window of a run on the grid, counts
the windows that each run added, and lists the markers by rule:

.. code-block:: text

   run                     windows  new windows  moved to a free cell  judged markers  stock markers
   clean run (own sample)  753      753          0                     0               743023
   --seed 2                753      318          0                     0               742068
   --seed 3                753      238          1                     0               754422
   --seed 5                753      211          0                     0               748452
   union                   1520 of 3762 (40.4%)

The samples overlap far more than independent draws would (seed 2 shared 435 windows with the first
sample, against about 150 expected), so four samples cover 40.4% of the die, short of the half that
was asked for. A run with ``--seed 4`` was killed by the kernel for lack of memory while CI ran beside
it, started again, and stopped at 471 of its 753 windows when the session's time ran short; it is not
counted. The windows not yet checked stay open.

All markers lie in the 17 rules that the command does not judge because stock blocks break them too:

.. code-block:: text

   rule             own sample  --seed 2  --seed 3  --seed 5
   V7.M8.AUX.2      383139      384935    385649    381728
   V5.M6.AUX.2      116439      115276    117020    115982
   V4.M5.AUX.2       76961       76901     78854     79011
   V2.M3.AUX.2       36513       35640     36814     37569
   M1.S.2            31948       30789     32698     32296
   V6.M7.AUX.2       30135       31219     32768     32266
   LIG.S.4-5         31065       29933     31687     31388
   M4.S.5            26289       26485     27687     27193
   M5.S.5             9033        8906      9188      9046
   GATE.S.1            715         814       770       968
   V0.S.1              407         475       490       422
   LIG.LISD.S.7        124         440       512       320
   M4.S.3              133         132       146       132
   M4.S.4              109         110       126       118
   V1.S.4               10          10        10        10
   LIG.SDT.S.8           2           2         2         2
   GATE.ACTIVE.S.4       1           1         1         1

No marker lies in a rule outside that set, so nothing needed a fix.

A window's stream holds every shape that touches it, long straps included, so the script places a
window by the midpoint of its shapes under 1 um. A window outside the core holds only the small shapes
of the core's edge, and the first version of the script failed on seed 3, where two windows fell on
one cell at the west edge. Where two windows of a run meet on one cell, the one with the narrower
extent now moves one cell towards the nearer die edge (one window in the four runs). The union is
therefore an estimate at the die's edge. The script fails if a run's window count differs from its
report, if a window has no small shape or no free cell, if the markers do not add up to the report's
figures, or if the grid does not match the report's window count; it was seen to fail on a grid of
100 by 38.

What the run did not check
--------------------------

These stand as the command's notes say, and none is judged by another check here:

* The top times the slices by their Liberty views, not flat. Flat timing of all eight slice netlists
  is the project's own check (above).
* One set of RC rules serves the slow and the fast corner. The memories have timing views at the
  typical corner only, so their paths are estimates (the SDC doubles their derate).
* ``rst_n`` is timed by set_max_delay alone, with no port budget.
* Power comes from a run without cell delays, so glitch power is left out, and the memories' power is
  only what their Liberty and the limits state. Each slice counts at the top with the 46.09 mW of its
  own run.
* The drop analyses are static. VDD drop and VSS rise added at one cell reach 25.43 mV in the flat
  analysis, over 3% of 0.7 V, and no limit judges the sum.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins and no device was
  extracted, and the slices were traced to their pins at the top, not inside.
* The equivalence proof of the slice leaves 77 of its 37,213 compare points to 20,000 random cycles,
  and both levels were compared with ``scan_en`` at 0 and without the scan outputs.
* Nets with a non-default rule were held to the LEF's spacing, not to the rule's.
* Two mutants survive at the top and three at the slice, each with its reason in tb/README.rst.

Since this commit, the shift constraints of both levels wrap ``set_driving_cell`` in the same
``timing_model`` guard as the functional ones, for the hand-off SDC (414f185). Sign-off and the flow
read them as before, but that commit was not signed off by a run of its own.
