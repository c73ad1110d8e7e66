Clean sign-off of the release 1.1 candidate with the SS hold padding
====================================================================

``make signoff`` (``--record``) ran in a fresh clone of commit e0de9aa, with build/ a link to an empty
folder, on the 15-core, 47 GB machine, at -j 12 for both levels. It started at 07:42:23 and ended at
10:52:44 UTC on 2026-12-23 with exit status 0 (11,421 s). Commit e0de9aa builds the layouts of the
candidate caf53bb with one change: the top's ECO pads 63 ends at SS alone (commit 721addf,
runs/top-buffering.rst). The slice's final DEF equals the candidate's, and the top's final DEF equals
the one that 721addf's build wrote. The record check wrote the figures to runs/signoff.csv (commit
22aa7ca holds them, with the drop map of the top, doc/top_ir.png, that this run drew again).

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 163
     - 0
   * - top layout and views
     - 543
     - 0
   * - slice sign-off
     - 1,228
     - 0
   * - top sign-off
     - 9,263
     - 0
   * - scan shift, four-state runs, flat timing, clock report, flat drop, drop maps
     - 11, 1, 70, 77, 32, 28
     - 0
   * - Vt share of both layouts, floorplan and channel checks
     - 1, 2, 1, 1
     - 0

Verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gsu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's open item is its goals check, 3 of 5 items passed: the two release 1.1 goals, listed in
signoff/pending, are ``cell_area_um2`` 14,829.6 against at most 14,000 and ``power_mw`` 411.009
against at most 408. Every other check of both levels passed, and so did every own check. The top is
not signed off by this run.

Figures
-------

From build/signoff/NAME/report.json, the own checks' tables and the top's routing log of this run, and
from ``make cell-classes`` run on its final netlist and power table; release 1.0's figures are those of
its release run (runs/release-1.rst, its classes from the rebuild of runs/top-buffering.rst) and the
candidate's those of runs/clean-signoff-2.rst. Slack in ps at the sign-off corners, func and shift
modes together.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (03f3fd0)
     - candidate (caf53bb)
     - this run (e0de9aa)
   * - top cells placed; cell area (goal at most 14,000 um2)
     - 113,167; 16,012.5
     - 96,058; 14,825.0
     - 96,136; 14,829.6
   * - scan flops: cells, um2, mW
     - 21,275; 7,762.0; 8.23
     - 21,275; 7,768.8; 8.25
     - 21,275; 7,768.8; 8.25
   * - hold buffers: cells, um2, mW
     - 32,693; 2,440.1; 1.98
     - 13,022; 1,020.9; 1.82
     - 13,100; 1,025.4; 1.82
   * - rebuffers: cells, um2, mW
     - 26,569; 2,272.1; 15.94
     - 26,997; 2,325.7; 15.71
     - 26,997; 2,325.7; 15.71
   * - slew buffers: cells, um2, mW
     - 11,265; 989.9; 5.90
     - 13,589; 1,217.5; 6.94
     - 13,589; 1,217.5; 6.94
   * - clock buffers: cells, um2, mW
     - 1,900; 294.0; 4.81
     - 1,728; 227.3; 4.19
     - 1,728; 227.3; 4.19
   * - port buffers: cells, um2, mW
     - 3,245; 283.9; 2.33
     - 3,245; 283.9; 2.29
     - 3,245; 283.9; 2.29
   * - other logic and clock gates: cells, um2, mW
     - 16,220; 1,970.8; 3.02
     - 16,202; 1,981.2; 3.04
     - 16,202; 1,981.2; 3.04
   * - power at the peak run, whole block (goal at most 408 mW)
     - 410.97 mW
     - 411.01 mW
     - 411.01 mW
   * - top setup at SS
     - +29.8
     - +71.2
     - +69.4
   * - top hold at SS; at FF
     - +21.6; +6.1
     - +16.8; +10.1
     - +26.4; +10.1
   * - slice setup at SS; hold at SS; at FF
     - +74.3; +22.6; +3.0
     - the same (same layout)
     - the same (same layout)
   * - flat setup at SS; flat hold at SS; at FF
     - +16.8; not recorded; +6.2
     - +4.6; not recorded; +10.2
     - +4.6; +26.5; +10.2
   * - flat static drop at 1.25 times peak (worst, VSS); top alone; slice
     - 1.91%; 1.40%; 0.29%
     - 1.91%; 1.40%; 0.29%
     - 1.91%; 1.40%; 0.29%
   * - top signal wire length
     - 3,952,660 um
     - 3,952,635 um
     - 3,952,698 um
   * - overflow after the routing stage's incremental global route
     - 37,065
     - 32,989
     - 32,989
   * - top clock at SS: insertion mean; register skew
     - 706 ps; 83.1 ps
     - 675 ps; 55.0 ps
     - 675 ps; 55.0 ps
   * - top clock at FF: insertion mean; register skew
     - 429 ps; 60.2 ps
     - 406 ps; 36.3 ps
     - 406 ps; 36.3 ps
   * - sustained inserts a cycle
     - 5.03
     - 5.03
     - 5.03

The hold buffers of this run split by their first sink that is not a hold buffer into 1,628 on scan-in
pins, 7,822 on D pins and 3,650 on logic and ports. They are 78 more than the candidate's 13,022; the
ECO's SS padding accounts for 63 of them (its cells are named ``hold_slow`` and fall in this class),
and where the other 15 come from was not traced. The other classes have the candidate's counts, areas
and power to the figures shown; whether they are the same instances was not compared.

Against release 1.0, the top's SS hold is held again: +26.4 ps against +21.6 ps, where the candidate
read +16.8 ps. That miss is closed by the ECO's SS padding, as sign-off's timing alone had read on the
same layout (runs/top-buffering.rst); the padding cost 1.9 ps of top setup at SS (+71.2 to +69.4 ps,
above release 1.0's +29.8 ps) and 4.6 um2.

One margin stays thinner and is a listed miss: the flat setup at SS, +4.55 ps against release 1.0's
+16.8 ps, on the func-mode path from ``u_slice_2/r_data_q[314]`` through the spine to
``scan_out[17]``, whose budget is half the period. The top's sign-off, which times the slices by their
views, gives that path +74.1 ps; the flat figure moves with the register that the flat run's port
budgets count from, and that cause was not traced to its end (runs/top-buffering.rst). Both goals stay
open, with their attempts in runs/top-buffering.rst.
