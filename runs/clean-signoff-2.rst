Clean sign-off of the release 1.1 candidate
===========================================

``make signoff`` (``--record``) ran in a fresh clone of commit caf53bb, with build/ a link to an empty
folder, on the 15-core, 47 GB machine, at -j 12 for both levels. It started at 22:19:39 and ended at
01:38:29 with exit status 0 (11,930 s). Its layouts equal the candidate's of runs/top-buffering.rst
(the same final DEF at both levels). The record check wrote the figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 111
     - 0
   * - top layout and views
     - 443
     - 0
   * - slice sign-off
     - 1,174
     - 0
   * - top sign-off
     - 9,909
     - 0
   * - scan shift, four-state runs, flat timing, clock report, flat drop, drop maps
     - 16, 3, 106, 90, 38, 34
     - 0
   * - Vt share of both layouts, floorplan and channel checks
     - 1, 3, 1, 1
     - 0

Verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN gsu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's two open items are the release 1.1 goals, listed in signoff/pending: ``cell_area_um2`` is
14,825 against at most 14,000, and ``power_mw`` 411.01 against at most 408. Every other check of both
levels passed, and so did every own check. The top is not signed off by this run.

Figures
-------

From build/signoff/NAME/report.json and the own checks' tables of this run, against release 1.0's
release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (03f3fd0)
     - this run (caf53bb)
   * - top cells placed; cell area
     - 113,167; 16,012.5 um2
     - 96,058; 14,825 um2
   * - top setup at SS; hold, worst corner
     - +29.8 ps; +6.1 ps
     - +71.2 ps; +10.1 ps
   * - top hold at SS (candidate's sign-off timing alone)
     - +21.6 ps
     - +16.8 ps
   * - slice setup; hold at SS / FF
     - +74.3 ps; +22.6 / +3.0 ps
     - the same (same layout)
   * - flat setup at SS; flat hold at FF (inside a slice)
     - +16.8 ps; +6.2 ps (+10.2 ps)
     - +4.6 ps; +10.2 ps (+10.2 ps)
   * - power at the peak run, whole block
     - 410.97 mW
     - 411.01 mW
   * - top wire length
     - 3,952,660 um
     - 3,952,635 um
   * - static drop: top (VSS); flat at 1.25 times peak, top (VSS)
     - 1.40%; 1.91%
     - 1.40%; 1.91%
   * - top clock, SS: insertion mean; register skew
     - 706 ps; 83.1 ps
     - 675 ps; 55.0 ps
   * - top clock, FF: insertion mean; register skew
     - 429 ps; 60.2 ps
     - 406 ps; 36.3 ps
   * - sustained inserts a cycle
     - 5.03
     - 5.03

Two margins are thinner than release 1.0's, and both are listed misses. The top's hold at SS fell
from +21.6 to +16.8 ps on an input path from the read data ports in shift mode (runs/top-buffering.rst).
The flat setup fell from +16.8 to +4.6 ps, on the func-mode path from a slice's last scan flop
(``u_slice_2/r_data_q[314]``) through the spine to ``scan_out[17]``, whose budget is half the period.
The top's sign-off, which times the slices by their views, gives that path +74.1 ps. Its cause was
not found in this session. The drop map of the top (doc/top_ir.png) was drawn again by this run.
