Top sign-off of the status crossing mend, with decap fill
=========================================================

The top was synthesized and laid out again from commit 3a22b3f. Its RTL differs from that of the last
top layout (2097e24, runs/top-signoff-3.rst) in the status crossing alone (runs/status-through-reset.rst),
and its flow in two stages: the ECO stage of 86e3ae5, which counts the scan enable tree against the
limits and splits its nets by location, and the finish stage of 3a22b3f, which fills the open rows with
decaps ahead of fillers. The build folder was a link to an empty folder under /var/cache, on the
15-core, 47 GB machine. ``make slice-finish slice-views top-finish top-views`` took about 30 minutes.
The slice's final DEF, LEF and slow Liberty equal those of the clean sign-off of fb4e63d
(runs/clean-signoff-5.rst) byte for byte, so the slice's sign-off was not run again.

Layout
------

The ECO stage ended its second round with no limit miss (57 slew misses after the first) at setup
+24.3 ps at SS and hold +32.2 ps at SS and +10.1 ps at FF, by the router's own timing. The router left
no DRC marker after routing, after the ECO or after the finish stage.

With fillers alone the finish stage had put 2,812,197 fill cells into the top's open rows. The final
database then held 2.9 million instances (917 MB), and the sign-off command, which sizes the memory
of each tool run by the database, ran its tools one at a time; its run of 477ecda had not ended after
16,700 s. Decaps of all three threshold voltages now go first, and 353,511 fill instances serve. A
detailed routing pass after them found no violation. The final database is 351 MB.

.. list-table::
   :header-rows: 1

   * - figure
     - fillers alone (2097e24)
     - decaps first (3a22b3f)
   * - fill instances
     - 2,812,197
     - 353,511
   * - final DEF, database, GDS
     - 417 MB, 917 MB, 512 MB
     - 211 MB, 351 MB, 346 MB
   * - sign-off run, to the last check
     - not ended at 16,700 s
     - 7,220 s (the first run below)

The decaps' effect on DRC and LVS was first tried on the routed database of 2097e24 in a separate
folder: the router found no violation, and the sign-off command's LVS (7 of 7 items, the n-well check
among them) and placement checks passed on that trial. Its DRC did not finish there, since the trial
was stopped to free memory. The sign-off run below judges DRC on this layout.

The runs
--------

``make signoff-top`` (``--record``, -j 12) was first started at 23:37 UTC on 2026-12-24 with the own
checks and the trial above beside it. The kernel's out-of-memory handler ended that attempt after
1,091 s, while its mutant, simulation and timing tools ran side by side with the trial's DRC and the
own checks. The first run started at 23:59 on commit 3a22b3f with nothing else beside it, apart from
``make flat-ir``, ``make ir-maps`` and the layout picture for about five minutes once the power and
drop checks had ended. Memory in use, logged every 30 s, peaked at 39 GB of 47.

The first run ended after 7,220 s:

.. code-block:: text

   PASS  lock 0, size 69, structure 88, design 122, placement 241, crossings 275, equiv 293, rtl 469,
         bench 893, grid 1432, coverage 1505, macros 1603, parasitics 1663, electrical 1664,
         slack 1677, corners 1678, gatesim 2137, lvs 2339, mutants 2664, power 2765, ir 3870,
         routing 4379, exceptions 6100, clocks 6102, constrained 6104, sdc 6111, drc 7214
   FAIL  levels       0 of 1 items passed, 0 s
           fail gsu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  goals        4 of 6 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row gsu_top:goals:power_mw: remove the row
           fail cell_area_um2: 15174 (at most 14000) [open: ...]
   SIGNOFF FAIL gsu_top (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's sign-off folder in the build was a copy of that of fb4e63d, whose layout equals this one
in DEF, LEF and Liberty. Its stream does not: KLayout writes the time of writing into the GDS, so the
rebuilt slice stream differs from the judged one, and the levels check found no run of the slice on
it. Without such a run the power check counted the slices as 0 mW, so the top's power read 43.2 mW
(its own logic alone) and the power goal passed, which made its pending row fail. The two constraint
audits, one port at a time in each mode, ran side by side from about 2,150 s to 6,100 s, and the DRC, four
windows at a time, ended the run.

The slice's sign-off was then run in the same build (``make signoff-slice``, ``--record``, -j 12, from
02:04 UTC), on commit ca130f4:

.. code-block:: text

   SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 3,695 s. Its figures equal those of fb4e63d: setup +29.2 ps at SS, hold +27.2 ps at SS and
+9.1 ps at FF, drop 0.29% (VSS), 54.0% utilization, 43,831 cells synthesized and 51,163 placed,
46.83 mW at the peak run. Its mutant check caught 86.7% of all mutants and 100% of control, and the
survivors are those listed in tb/README.rst (``slice 6``, ``14``, ``22`` and ``28``).

Figures of the top
------------------

From the first run's report and timing folder, on the same layout as the run below:

.. list-table::
   :header-rows: 1

   * - figure
     - 477ecda (2097e24's layout)
     - 3a22b3f
   * - setup at SS, worst path
     - +82.2 ps
     - +40.0 ps (``m0_axi_arready`` to ``u_axi_port_0.count``)
   * - hold at SS; at FF
     - +22.3; +10.2 ps
     - +30.2; +10.0 ps
   * - worst slew at SS (at most 320 ps)
     - 381 ps at 205 SE pins
     - 258 ps, no pin over
   * - drop at peak power, VDD; VSS (at most 1.8%)
     - not reported
     - 1.26%; 1.37%
   * - cells synthesized; placed
     - not reported
     - 37,673; 99,128
   * - cell area (goal at most 14,000 um2)
     - not reported
     - 15,174 um2
   * - DRC, judged markers; routing violations
     - 0; not reported
     - 0; 0

The DRC ran on the default seed's 753 of the 3,762 windows.

Own checks
----------

Each was run by ``make own-NAME`` in the same build, the first eight beside the attempt that the
out-of-memory handler ended, the flat drop and the drop maps again during and after the second run
(seconds in brackets):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift (325)
     - setup +23.4 ps at SS, hold +27.8 ps at SS and +9.45 ps at FF, no violators
   * - scan shift (57)
     - 80 chains pass; the ``hclk`` chain holds 398 flops
   * - four-state runs (17)
     - pass
   * - clock report (386)
     - register skew 66.9 ps at the top and 35.6 ps in the slice (clk, SS)
   * - Vt share (4, 3)
     - SLVT 8.1% of the slice's cells and 11.5% of the top's
   * - floorplan and channels (5, 3)
     - slice chains of 1,513 flops at most; top channels 8.01 um
   * - flat drop at 1.25 times peak power (104)
     - worst 2.10% (VSS; VDD 1.83%) against 3%, with the powers of the second run and the slice's run;
       VDD drop and VSS rise at one cell 27.2 mV, not judged
   * - drop maps
     - doc/top_ir.png and doc/slice_ir.png from the second run and the slice's run

The second run
--------------

The top's second run (``make signoff-top``, ``--record``, -j 12) started at 03:07 UTC on commit
ca130f4, after the slice's run, with nothing beside it but ``make flat-ir`` for two minutes once its
power check had ended. Its inputs are those of the first run but for the slice's sign-off folder, the
new probe task in tb/gsu_tb.sv, whose run the sign-off bench does not hold, and the pending row of the
cell area goal. It ended after 6,783 s:

.. code-block:: text

   PASS  lock 0, size 61, structure 79, design 111, placement 180, equiv 223, crossings 226, bench 921,
         rtl 978, coverage 1027, grid 1147, macros 1438, parasitics 1514, electrical 1516, slack 1534,
         corners 1534, lvs 2089, gatesim 2099, power 2508, mutants 3215, ir 3569, routing 4510,
         exceptions 5599, clocks 5601, constrained 5603, sdc 5611, drc 6773
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 5 items passed, 0 s
           fail cell_area_um2: 15174 (at most 14000) [open: ...]
           fail power_mw: 417.83 (at most 408) [open: ...]
   SIGNOFF OPEN gsu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The power check now counts each slice with the 46.83 mW of its own run, so the block takes 417.83 mW
at the peak run (43.22 mW of top logic), against 411.01 mW on release 1.1's candidate. The drop check
feeds the slices' current into the top's grid as well, and reads 1.31% (VDD) and 1.50% (VSS) against
1.8%. Setup, hold, slew, cell area and the DRC sample equal those of the first run. The mutant check
caught 93.3% of all mutants and 100% of control, with ``all 10`` and ``all 13`` surviving, the same
two that tb/README.rst lists. The top is not signed off, because its two goals stay open.
