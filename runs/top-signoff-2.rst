Sign-off of the top, second layout
==================================

The first layout's sign-off run (top-signoff-1.rst) failed two items. DRC found every V9 cut of the
bump connections 0.1 um square, against the deck's exact widths of 40 or 120 nm (V9.W.1). The LVS wells
item read all 5,256 n-wells inside the slices as untied, because the check knows the taps only by the
masters that the top places, and the top placed TAPCELL_ASAP7_75t_L while the slice uses
TAPCELL_ASAP7_75t_R. The same item failed again with signoff 1.6d on the GDS of 5c644a2 (a run of
``--only lvs``).

Fixes
-----

* 39eee3f: the grid joins the bumps to the M9 straps with a via of its own, one 40 nm V9 cut with
  20 nm of M9 and Pad around it, at the same 79,551 places as before. The rebuilt DEF differed from the
  last one in that via only.
* 696f1da: the top places the slice's tap master. The cell has the same size and wells. The route
  ECO then read setup +14.6 ps at SS and hold +21.7 ps at SS and +6.2 ps at FF, as on the first layout.

Second run
----------

``signoff run signoff/gsu_top.toml -j 8 --record`` on the layout of 696f1da, with the slice of
37377f4 (its run at 040443b passed), RTL freeze 927b5c0 and the bench of 008b2fe:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  bench        14 of 14 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  rtl          6 of 6 items passed, 392 s
   PASS  gatesim      20 of 20 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 933 s
   PASS  grid         7 of 7 items passed, 2617 s
   PASS  lvs          7 of 7 items passed, 2857 s
           note: nothing fails under the pending row gsu_top:lvs:wells in signoff 1.6d: remove the row if its fault is mended
   PASS  power        4 of 4 items passed, 3490 s
   PASS  placement    4 of 4 items passed, 3506 s
   PASS  electrical   13 of 13 items passed, 3914 s
   PASS  parasitics   3 of 3 items passed, 3917 s
   PASS  slack        42 of 42 items passed, 3920 s
   PASS  corners      11 of 11 items passed, 3920 s
   PASS  crossings    8 of 8 items passed, 4023 s
   FAIL  drc          3 of 4 items passed, 5509 s
           fail pending/rule/V9.W.1: nothing fails under the pending row gsu_top:drc:rule/V9.W.1: remove the row
           note: the deck ran on 753 of the die's 3762 windows; --seed draws others

Both fixes held: no V9 marker and no untied well. The only failing item was the pending row itself,
which the command fails once nothing fails under it. The slack group read setup +29.8 ps at SS and
hold +21.6 ps at SS and +6.1 ps at FF in both modes, as on the first layout. The run was stopped
after 5,900 s, in its timing audit of func at SS, so that the two rows could come off the list
(9f58a99) and a run could start that the list matches. Its ir, routing, macros, clocks, sdc,
constrained, exceptions and levels groups had not ended.

Third run
---------

``signoff run signoff/gsu_top.toml -j 12 --record`` on the same layout and inputs, with the list of
9f58a99, took 9,027 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 258 s
   PASS  placement    4 of 4 items passed, 368 s
   PASS  gatesim      20 of 20 items passed, 469 s
   PASS  mutants      2 of 2 items passed, 909 s
   PASS  lvs          7 of 7 items passed, 1509 s
   PASS  crossings    8 of 8 items passed, 2918 s
   PASS  drc          3 of 3 items passed, 3018 s
   PASS  electrical   13 of 13 items passed, 3228 s
   PASS  parasitics   3 of 3 items passed, 3231 s
   PASS  slack        42 of 42 items passed, 3234 s
   PASS  corners      11 of 11 items passed, 3234 s
   PASS  exceptions   3 of 3 items passed, 6832 s
   PASS  constrained  19 of 19 items passed, 6832 s
   PASS  clocks       16 of 16 items passed, 6832 s
   PASS  sdc          21 of 21 items passed, 6834 s
   PASS  grid         7 of 7 items passed, 7043 s
   PASS  power        4 of 4 items passed, 7519 s
   PASS  macros       11 of 11 items passed, 7572 s
   PASS  ir           2 of 2 items passed, 8459 s
   PASS  routing      5 of 5 items passed, 9027 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The notes of the run that say what it left out: the slices are timed by their Liberty views, not
flat; one set of RC rules serves the slow and the fast corner; ``rst_n`` is timed by set_max_delay
alone; power comes from a run without cell delays, so glitch power is left out, and each slice
counts with the 46.09 mW of its own run; the drop analysis is static, fed at the 277 VDD and 272 VSS
points of the bump list; DRC ran on 753 of the die's 3,762 windows, and 743,023 markers lie in 17
rules that stock blocks break too and are not judged.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (37377f4, GDS of 5c644a2)
     - second layout (696f1da)
   * - DRC, V9.W.1 markers
     - 72,706
     - 0
   * - LVS wells
     - 5,256 n-wells untied
     - pass
   * - setup at SS, func
     - +29.8 ps
     - +29.8 ps
   * - hold at SS / FF, func and shift
     - +21.6 / +6.1 ps
     - +21.6 / +6.1 ps
   * - static drop, worst net (VSS)
     - not reached
     - 9.83 mV, 1.40% against 1.8%
   * - power of the top's own logic at the peak workload
     - 42.2 mW
     - 42.2 mW (410.97 mW with the slices)
   * - verdict
     - none (stopped by the session's end)
     - SIGNOFF PASS

The drop map is doc/top_ir.png, drawn by ``make ir-maps`` from this run's voltages. The figures are
in runs/signoff.csv, which the command wrote.
