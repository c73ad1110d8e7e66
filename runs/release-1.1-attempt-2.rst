Release 1.1: the release run of e0de9aa's layouts
=================================================

The release steps of the release 1.1 issue (Release) ran again, on the layouts of e0de9aa, whose clean ``--record`` run is
runs/clean-signoff-3.rst. Both goals of release 1.1 were still open, so the run could not pass: with
``--release`` an open item fails. It shows that everything else in the release bars passes at one
commit.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 22aa7ca, with build/ a link to
an empty folder, on the 15-core, 47 GB machine, and ``make handoff`` followed in the same clone.
Commit 22aa7ca differs from e0de9aa in runs/ and doc/top_ir.png alone: it holds runs/signoff.csv as the
clean run of e0de9aa recorded it, which ``--release`` compares against. The sign-off command ran
``--release`` on the slice and then on the top, at -j 12. ``make signoff`` started at 11:49:39 and ended
at 14:42:37 UTC on 2026-12-23 with exit status 2 (10,378 s), because the top's sign-off failed.
``make handoff`` then passed in 64 s. The parts took (build/signoff_times.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 109
     - 0
   * - top layout and views
     - 463
     - 0
   * - slice sign-off
     - 986
     - 0
   * - top sign-off
     - 8,553
     - 1
   * - scan shift, four-state runs, flat timing, clock report, flat drop, drop maps
     - 12, 1, 92, 90, 36, 31
     - 0
   * - Vt share of both layouts, floorplan and channel checks
     - 1, 2, 1, 1
     - 0

Both levels' figures equal those that the clean run of e0de9aa recorded, to every digit that the
command prints (cell area 14,830 and 8,278.3 um2, power 411.01 and 46.095 mW, setup +69.358 and
+74.26 ps, hold +10.068 and +3.029 ps, wire 3.9527e+06 and 4.757e+05 um), and so do the own checks'
tables that both runs wrote. The final DEFs of the two runs were not compared: the clean run's build
folder went with the machine it ran on.

Verdicts
--------

As the command printed them (each check's line; times in s from the start of the level's run):

.. code-block:: text

   signoff 1.6d: gsu_slice (block, asap7)
   PASS lock 3/3 0; size 2/2 23; structure 7/7 27; placement 4/4 34; crossings 2/2 62; design 14/14 63;
   equiv 6/6 143; bench 14/14 156; grid 7/7 166; parasitics 3/3 270; electrical 13/13 271;
   slack 36/36 272; corners 11/11 274; macros 11/11 288; lvs 7/7 294; routing 6/6 360;
   coverage 3/3 360; rtl 7/7 538; drc 3/3 671; gatesim 22/22 736; power 3/3 782; mutants 2/2 836;
   exceptions 3/3 884; clocks 10/10 884; constrained 19/19 884; sdc 20/20 885; ir 2/2 962;
   goals 1/1; record 17/17
   SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: gsu_top (block, asap7)
   PASS lock 3/3 0; size 2/2 67; structure 7/7 71; design 14/14 107; bench 15/15 128; equiv 6/6 147;
   rtl 6/6 168; coverage 3/3 173; crossings 8/8 388; gatesim 22/22 511; placement 4/4 561;
   mutants 2/2 967; lvs 7/7 1663; drc 3/3 2757; grid 7/7 2824; electrical 13/13 3609;
   parasitics 3/3 3612; macros 11/11 3612; slack 42/42 3613; corners 11/11 3613; clocks 16/16 6762;
   constrained 19/19 6762; exceptions 3/3 6762; sdc 21/21 6764; power 4/4 7014; ir 2/2 7795;
   routing 5/5 8544; levels 1/1; record 18/18
   FAIL  goals        3 of 5 items passed, 0 s
           fail cell_area_um2: 14830 (at most 14000) [open: ...]
           fail power_mw: 411.01 (at most 408) [open: ...]
   SIGNOFF FAIL gsu_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The slice passes the release bars. The top passes every check but its two goals, which are listed in
signoff/pending and so fail under ``--release``. Every own check passed. The DRC ran on a sample of
windows, the default seed's: 60 of the slice's 299 and 753 of the top's 3,762; the other windows were
not checked by this run.

The hand-off
------------

``make handoff`` passed in 64 s and wrote a manifest of 24 files at 22aa7ca. Its read-back, in part:

.. code-block:: text

   handoff timing gsu_top func: 178 budgets count from u_regs.colidx_lo[16]$_SDFFE_PP0P_/CLK without
   drivers and from u_regs.batch_seed[15]$_SDFFE_PP0P_/CLK with them, whose clocks arrive 0.11 ps apart
   handoff timing gsu_top func slow: setup 23.5 ps, hold 32.0 ps
   handoff timing gsu_top func fast: setup 200.7 ps, hold 10.6 ps
   handoff views: gsu_slice and gsu_top read at slow, typical, fast, pins of gsu_top agree in
   abstract, pin order and timing views
   handoff gds: gsu_slice 229.014 x 127.17 um, 24682062 shapes flat, placed 8 times in gsu_top
   987.5 x 371.52 um with the same shapes on 39 layers

The tie between two hclk registers that the port budgets count from, which stopped the first release
attempt's hand-off (runs/release-1.1-attempt.rst), comes up again with another register
(``u_regs.colidx_lo[16]``, 0.11 ps from ``u_regs.batch_seed[15]``) and is allowed by the rule of
commit 8a78437. The integration notes' tables (doc/integration) were written again from this run's
build folder by ``make integration-tables``; against those of the first attempt only their source
line and four figures moved (the drop tables' VSS rise 9.82 to 9.83 mV and 13.37 to 13.39 mV, three
layers' wire lengths by 0.1 mm).

Release 1.0 against this run
----------------------------

From this run's build/signoff/NAME/report.json, its own checks' tables, the top's routing log and
``make cell-classes`` on its final netlist and power table, against release 1.0's release run
(runs/release-1.rst; its cell classes from a rebuild of that commit, runs/top-buffering.rst). Slack
in ps, at the sign-off corners, func and shift modes together.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (03f3fd0)
     - this run (22aa7ca, layouts of e0de9aa)
   * - top cells placed; cell area (goal at most 14,000 um2)
     - 113,167; 16,012.5 um2
     - 96,136; 14,829.8 um2 (14,830 by sign-off)
   * - scan flops: cells, um2, mW
     - 21,275; 7,762.0; 8.23
     - 21,275; 7,768.8; 8.25
   * - hold buffers: cells, um2, mW
     - 32,693; 2,440.1; 1.98
     - 13,100; 1,025.4; 1.82
   * - of them ending at scan-in pins; at D pins; at other logic and ports
     - 15,210; 12,635; 4,548 (by the count in the release 1.1 issue, What release 1.0's top is made of,
       on 32,884 hold buffers; the project's split was not run on release 1.0)
     - 1,628; 7,822; 3,650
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
     - +69.4
   * - top hold at SS; at FF
     - +21.6; +6.1
     - +26.4; +10.1
   * - slice setup at SS; hold at SS; at FF
     - +74.3; +22.6; +3.0
     - +74.3; +22.6; +3.0
   * - flat setup at SS; flat hold at FF (inside a slice)
     - +16.8; +6.2 (+10.2)
     - +4.6 (listed miss); +10.2 (+10.2)
   * - flat static drop at 1.25 times peak, worst (VSS); top alone; slice
     - 1.91%; 1.40%; 0.29%
     - 1.91%; 1.40%; 0.29%
   * - sustained inserts a cycle
     - 5.03
     - 5.03 (bench run ``test=sustained`` of this run)
   * - top signal wire length
     - 3,952,660 um
     - 3,952,698 um
   * - overflow after the routing stage's incremental global route
     - 37,065
     - 32,989
   * - top clock at SS: insertion mean; register skew
     - 706 ps; 83.1 ps
     - 675 ps; 55.0 ps
   * - top clock at FF: insertion mean; register skew
     - 429 ps; 60.2 ps
     - 406 ps; 36.3 ps

Every margin of release 1.0 is held but the flat setup at SS, +4.6 ps against +16.8 ps, which stays a
listed miss: the path runs from ``u_slice_2/r_data_q[314]`` through the spine to ``scan_out[17]`` under a
budget of half the period, the top's sign-off gives it +74.1 ps by the slices' views, and the flat
figure moves with the register that the flat run's port budgets count from (runs/top-buffering.rst);
that cause was not traced to its end. The two goals stay open with their attempts in
runs/top-buffering.rst.
