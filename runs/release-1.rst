Release 1.0
===========

The release run of commit 03f3fd0. Its layouts, figures and own-check results equal
those of the clean run of 57c9954 (clean-signoff-1.rst).

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 03f3fd0, with build/ a link to
an empty folder, on the 15-core, 47 GB machine, and ``make handoff`` followed in the same clone. The
sign-off command ran ``--release`` (the release bars, nothing open, figures compared with
runs/signoff.csv) on the slice and then on the top, at -j 12. ``make signoff`` started at 10:25:17 and
ended at 13:39:25 with exit status 0 (11,648 s); ``make handoff`` ended at 13:40:33 with exit status 0.
The parts took (build/signoff_times.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 133
     - 0
   * - top layout and views
     - 459
     - 0
   * - slice sign-off
     - 1,301
     - 0
   * - top sign-off
     - 9,507
     - 0
   * - scan shift through every chain (``make scan-sim``)
     - 13
     - 0
   * - four-state runs (``make xcheck``)
     - 1
     - 0
   * - flat timing (``make flat-timing``)
     - 75
     - 0
   * - clock report (``make clock-report``)
     - 85
     - 0
   * - flat drop (``make flat-ir``)
     - 37
     - 0
   * - drop maps (``make ir-maps``)
     - 32
     - 0
   * - Vt share of both final layouts
     - 3
     - 0
   * - floorplan and channel checks
     - 2
     - 0

A DRC run with another seed (below) shared the machine at -j 3 for most of the top's sign-off.

Verdicts
--------

As the command printed them (each check's line; times in s from the start of the level's run):

.. code-block:: text

   signoff 1.6d: gsu_slice (block, asap7)
   PASS size 2/2 27; structure 7/7 41; design 14/14 53; equiv 6/6 202; placement 4/4 204;
   bench 14/14 206; grid 7/7 208; parasitics 3/3 248; electrical 13/13 250; crossings 2/2 251;
   corners 11/11 252; slack 36/36 252; coverage 3/3 286; lvs 7/7 344; routing 6/6 436;
   macros 11/11 604; drc 3/3 905; rtl 7/7 930; gatesim 22/22 938; power 3/3 1040; mutants 2/2 1040;
   exceptions 3/3 1129; clocks 10/10 1130; constrained 19/19 1130; sdc 20/20 1132; ir 2/2 1272;
   goals 1/1; record 17/17
   SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: gsu_top (block, asap7)
   PASS lock 2/2; size 2/2 92; structure 7/7 102; design 14/14 105; bench 15/15 192; equiv 6/6 214;
   coverage 3/3 224; rtl 6/6 383; crossings 8/8 561; gatesim 22/22 604; mutants 2/2 969;
   placement 4/4 1858; power 4/4 2254; lvs 7/7 3161; grid 7/7 4162; drc 3/3 4592;
   electrical 13/13 4808; parasitics 3/3 4811; slack 42/42 4813; corners 11/11 4813; ir 2/2 5165;
   exceptions 3/3 8392; clocks 16/16 8392; constrained 19/19 8392; sdc 21/21 8395;
   macros 11/11 8528; routing 5/5 9498; levels 1/1; goals 3/3; record 18/18
   SIGNOFF PASS gsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines above are condensed from the log; the verdict lines are as printed. ``record`` compared
17 figures of the slice and 18 of the top with runs/signoff.csv and passed.

Figures
-------

From build/signoff/NAME/report.json and the own checks' tables of this run; each equals the clean run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (03f3fd0)
   * - slice setup at SS; hold at SS / FF, func and shift
     - +74.3 ps; +22.6 / +3.0 ps
   * - top setup at SS; hold at SS / FF, func and shift
     - +29.8 ps; +21.6 / +6.1 ps
   * - flat timing, setup at SS and hold at FF (inside a slice)
     - +16.8 ps; +6.2 ps (+10.2 ps)
   * - static drop: slice; top (VSS); flat at 1.25 times peak (VSS), worst slice
     - 0.29%; 1.40%; 1.91%, u_slice_0 1.36%
   * - power at the peak run: slice; whole block
     - 46.09 mW; 410.97 mW
   * - outline: slice; top
     - 29,123.7 um2; 366,876 um2
   * - cells: slice synthesized / placed; top synthesized / placed
     - 44,352 / 51,902; 37,731 / 113,167
   * - coverage, lines / branches (both levels)
     - 99.8% / 98.7%
   * - mutants killed, all / control: slice; top
     - 93.3% / 95%; 93.3% / 100%
   * - sustained inserts a cycle (bench seed of the run)
     - 5.03
   * - clock balance, slice registers ahead of the top's at SS / FF
     - 33.5 / 23.0 ps
   * - SLVT share, slice / top
     - 4.1% / 10.8%
   * - plain channel width
     - 8.01 um

The drop maps and the layout picture that the run drew came out byte-identical to doc/.

Hand-off
--------

``make handoff`` wrote 24 files and build/handoff/MANIFEST.tsv ("24 files at 03f3fd0 (clean)"), and
read every view back. Its read-back lines:

.. code-block:: text

   handoff timing gsu_slice func slow: setup 61.6 ps, hold 25.3 ps
   handoff timing gsu_slice func fast: setup 192.0 ps, hold 3.9 ps
   handoff timing gsu_top func slow: setup 14.6 ps, hold 21.7 ps
   handoff timing gsu_top func fast: setup 207.6 ps, hold 6.2 ps
   handoff views: gsu_slice and gsu_top read at slow, typical, fast, pins of gsu_top agree in
     abstract, pin order and timing views
   handoff gds: gsu_slice 229.014 x 127.17 um, 24682062 shapes flat, placed 8 times in gsu_top
     987.5 x 371.52 um with the same shapes on 39 layers

(shift-mode lines pass as well; the read-back's slack comes from the router's timer with the views'
SDC, not from the sign-off command, and is not a sign-off figure.) doc/integration/ was regenerated
from this run's build (``make integration-tables``); only the run named in each table changed.

DRC sample
----------

The top's drc check ran the deck on 753 of the die's 3,762 windows; its sample and markers equal the
clean run's own sample (743,023 stock markers, no judged marker). ``signoff run signoff/gsu_top.toml
--only drc --seed 4 -j 3`` ran on the same layout beside the release run (7,962 s): PASS, no judged
marker, 737,114 stock markers. ``scripts/drc_sample.py`` over the two runs:

.. code-block:: text

   run                     windows  new windows  moved to a free cell  judged markers  stock markers
   release run             753      753          0                     0               743023
   --seed 4                753      329          2                     0               737114
   union                   1082 of 3762 (28.8%)

The window streams of seeds 2, 3 and 5 (clean-signoff-1.rst) were lost when the machine was replaced,
so the union with them could not be counted. With them, the checked windows number at least 1,520
(40.4%, as recorded) and at most 1,849 (49.1%) if none of seed 4's new windows was in those samples.
The other windows are unchecked.

What the run did not check
--------------------------

The same as the clean run's list (clean-signoff-1.rst, What the run did not check), none judged by
another check here: the top times the slices by their Liberty views (flat timing is the project's
own check); one set of RC rules serves both corners, and the SRAMs have typical-only timing views, so
their paths are estimates; ``rst_n`` is timed by set_max_delay alone; glitch power is left out; the
drop analyses are static and the 25.4 mV of VDD drop plus VSS rise at one cell is judged by no limit;
no device is extracted (the kit has no LVS deck); the sign-off command's equivalence proof of the
slice leaves 77 of 37,213 points to random cycles (the routed slice's netlist was proven equal to the
RTL by ``make slice-equiv-final``, a separate run at 1d7d4d2, tools/README.rst); nets with a
non-default rule were held to the LEF's spacing; five mutants survive (tb/README.rst).
