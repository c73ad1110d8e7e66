Release 1.1: the release run of the candidate
=============================================

The release steps run on the candidate's layouts, with both goals of release 1.1 still
open. The run shows what the release bars make of the candidate, and it cannot pass while the goals
are open: with ``--release`` an open item fails.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ca76c7e, with build/ a link to
an empty folder, on the 15-core, 47 GB machine, and ``make handoff`` followed in the same clone.
Commit ca76c7e differs from the candidate caf53bb only in runs/ and the README, and the run rebuilt the
same layouts: its final DEFs of both levels and the top's timing views equal, byte for byte, those of
the candidate's clean run (runs/clean-signoff-2.rst). The sign-off command ran ``--release`` (the
release bars, figures compared with runs/signoff.csv) on the slice and then on the top, at -j 12.
``make signoff`` started at 02:16:17 and ended at 05:40:01 with exit status 2 (12,224 s), because the
top's sign-off failed. The parts took (build/signoff_times.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 112
     - 0
   * - top layout and views
     - 419
     - 0
   * - slice sign-off
     - 1,311
     - 0
   * - top sign-off
     - 10,113
     - 1
   * - scan shift, four-state runs, flat timing, clock report, flat drop, drop maps
     - 13, 2, 83, 91, 41, 34
     - 0
   * - Vt share of both layouts, floorplan and channel checks
     - 1, 2, 1, 0
     - 0

Verdicts
--------

As the command printed them (each check's line; times in s from the start of the level's run):

.. code-block:: text

   signoff 1.6d: gsu_slice (block, asap7)
   PASS lock 3/3 0; size 2/2 30; structure 7/7 42; placement 4/4 43; design 14/14 63; equiv 6/6 95;
   parasitics 3/3 179; electrical 13/13 181; slack 36/36 183; corners 11/11 187; crossings 2/2 215;
   grid 7/7 243; lvs 7/7 322; coverage 3/3 334; routing 6/6 480; rtl 7/7 551; macros 11/11 624;
   bench 14/14 628; drc 3/3 688; gatesim 22/22 809; exceptions 3/3 881; constrained 19/19 881;
   clocks 10/10 881; sdc 20/20 883; mutants 2/2 920; power 3/3 1053; goals 1/1; record 17/17
   SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: gsu_top (block, asap7)
   PASS lock 3/3 0; size 2/2 75; structure 7/7 80; design 14/14 131; bench 15/15 160; equiv 6/6 168;
   rtl 6/6 195; coverage 3/3 207; crossings 8/8 251; placement 4/4 280; gatesim 22/22 471;
   mutants 2/2 864; grid 7/7 1501; power 4/4 2501; drc 3/3 3488; macros 11/11 3660; lvs 7/7 4149;
   electrical 13/13 4660; parasitics 3/3 4666; slack 42/42 4670; corners 11/11 4670; ir 2/2 5180;
   exceptions 3/3 8873; clocks 16/16 8874; constrained 19/19 8874; sdc 21/21 8877;
   routing 5/5 10104; levels 1/1; record 18/18
   FAIL  goals        3 of 5 items passed, 0 s
           fail cell_area_um2: 14825 (at most 14000) [open: ...]
           fail power_mw: 411.01 (at most 408) [open: ...]
   SIGNOFF FAIL gsu_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The slice passes the release bars, as in release 1.0. The top passes every check but its two goals,
which are listed in signoff/pending and so fail under ``--release``. The record check passed at both
levels: the figures lie within 2% of those that the candidate's clean run recorded in
runs/signoff.csv. Every own check passed. The top's DRC ran on 753 of its 3,762 windows, the sample
of the default seed.

The hand-off
------------

``make handoff`` stopped after 43 s with exit status 2. Its read-back of the top's constraints found
that the functional and shift SDC written without driving cells, as the timing views are written,
counted the 178 budgets of the hclk ports from ``u_regs.feat_lo[14]``, where the SDC with driving
cells counts them from ``u_regs.batch_seed[15]``. Each file's session picks the register nearest the
mean clock arrival, and these two registers' clocks arrive 0.08 ps apart at SS and 0.09 ps at FF, so
the driving cell on the clock port tipped the choice and no budget moved. Release 1.0's layout had no
such tie. Commit 8a78437 lets the two files differ in a budget's register where both registers'
clocks arrive within 1 ps, and the check still fails on a budget moved to a register 570 ps away and
on a changed input delay (both seen). With that commit cherry-picked onto the clone,
``make handoff`` passed in 50 s:

.. code-block:: text

   handoff timing gsu_top func: 178 budgets count from u_regs.feat_lo[14]$_SDFFE_PP0P_/CLK without
   drivers and from u_regs.batch_seed[15]$_SDFFE_PP0P_/CLK with them, whose clocks arrive 0.08 ps apart
   handoff timing gsu_top func slow: setup 23.5 ps, hold 21.4 ps
   handoff timing gsu_top func fast: setup 200.7 ps, hold 10.4 ps
   handoff views: gsu_slice and gsu_top read at slow, typical, fast, pins of gsu_top agree in
   abstract, pin order and timing views
   handoff gds: gsu_slice 229.014 x 127.17 um, 24682062 shapes flat, placed 8 times in gsu_top
   987.5 x 371.52 um with the same shapes on 39 layers

The integration notes' tables (doc/integration) were written again from this run's build folder by
``make integration-tables``.

Release 1.0 against the candidate
---------------------------------

From this run's build/signoff/NAME/report.json, its own checks' tables, the top's routing log and
``make cell-classes`` on its final netlist and power table, against release 1.0's release run
(runs/release-1.rst; its cell classes from a rebuild of that commit, runs/top-buffering.rst). Slack
in ps, at the sign-off corners, func and shift modes together.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (03f3fd0)
     - candidate (this run)
   * - top cells placed; cell area (goal at most 14,000 um2)
     - 113,167; 16,012.5 um2
     - 96,058; 14,825.0 um2
   * - scan flops: cells, um2, mW
     - 21,275; 7,762.0; 8.23
     - 21,275; 7,768.8; 8.25
   * - hold buffers: cells, um2, mW
     - 32,693; 2,440.1; 1.98
     - 13,022; 1,020.9; 1.82
   * - rebuffers: cells, um2, mW
     - 26,569; 2,272.1; 15.94
     - 26,997; 2,325.7; 15.71
   * - slew buffers: cells, um2, mW
     - 11,265; 989.9; 5.90
     - 13,589; 1,217.5; 6.94
   * - clock buffers: cells, um2, mW
     - 1,900; 294.0; 4.81
     - 1,728; 227.3; 4.19
   * - port buffers: cells, um2, mW
     - 3,245; 283.9; 2.33
     - 3,245; 283.9; 2.29
   * - other logic and clock gates: cells, um2, mW
     - 16,220; 1,970.8; 3.02
     - 16,202; 1,981.2; 3.04
   * - power at the peak run, whole block (goal at most 408 mW); top logic
     - 410.97 mW; 42.21 mW
     - 411.01 mW; 42.25 mW
   * - top setup at SS
     - +29.8
     - +71.2
   * - top hold at SS; at FF
     - +21.6; +6.1
     - +16.8 (listed miss); +10.1
   * - slice setup at SS; hold at SS; at FF
     - +74.3; +22.6; +3.0
     - the same (same layout)
   * - flat setup at SS; flat hold at FF (inside a slice)
     - +16.8; +6.2 (+10.2)
     - +4.6 (listed miss); +10.2 (+10.2)
   * - flat static drop at 1.25 times peak, top (VSS); top alone; slice
     - 1.91%; 1.40%; 0.29%
     - 1.91%; 1.40%; 0.29%
   * - sustained inserts a cycle
     - 5.03
     - 5.03 (bench run ``test=sustained`` of this run)
   * - top signal wire length
     - 3,952,660 um
     - 3,952,635 um
   * - overflow after the routing stage's incremental global route
     - 37,065
     - 32,989
   * - top clock at SS: insertion mean; register skew
     - 706 ps; 83.1 ps
     - 675 ps; 55.0 ps

The two listed misses and their causes are in runs/top-buffering.rst (After the clean run): the SS
hold, which commit da85676 raises in the flow's timing, and the flat setup, which moves with the
register that the flat run's port budgets count from.
