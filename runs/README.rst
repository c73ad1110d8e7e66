Runs
====

One row per run that reached a stage worth recording. WNS and TNS are setup at SS in ns, hold is the
worst hold slack at SS and FF in ns, overflow is the global router's, DRC the router's marker count and
area the standard-cell area in um2. Each row names its record. The figures are the router's own
timing after extraction unless the record says they come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - slice-1
     - gsu_slice
     - c8e7c70
     - GDS
     - +0.025
     - 0
     - +0.010
     - 0
     - 0
     - 7,050 (placed)
     - slice-pin-channels.rst
   * - slice-2
     - gsu_slice
     - 0a86660
     - GDS, sign-off timing, layout, logic, decks
     - +0.017
     - 0
     - +0.006
     - 0
     - 0
     - 8,191 (sign-off)
     - slice-signoff-1.rst
   * - top-1
     - gsu_top
     - 0407e8c
     - GDS
     - +0.018
     - 0
     - +0.006
     - 0
     - 0
     - 19,286 (placed spine)
     - top-crosstalk-repair.rst
   * - top-2
     - gsu_top
     - 024927a
     - GDS, flat timing, flat IR, clock and scan reports
     - +0.037
     - 0
     - +0.006
     - 0
     - 0
     - 15,519 (after the ECO)
     - flat-timing.rst, flat-ir.rst, clock-trees.rst, scan-shift.rst
   * - slice-2 sign-off
     - gsu_slice
     - 024927a
     - full sign-off, SIGNOFF PASS
     - +0.017
     - 0
     - +0.006
     - 0
     - 0
     - 8,191 (sign-off)
     - slice-signoff-2.rst
   * - slice-3
     - gsu_slice
     - 37377f4
     - GDS and full sign-off, SIGNOFF PASS (229.01 x 127.17 um)
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - slice-signoff-3.rst
   * - top-3
     - gsu_top
     - 37377f4
     - GDS after one ECO round (987.5 x 371.52 um), flat timing, clock and scan reports
     - +0.015
     - 0
     - +0.006
     - 0
     - 0
     - 16,012 (after the ECO)
     - flat-timing.rst, clock-trees.rst, scan-shift.rst
   * - top-3 sign-off
     - gsu_top
     - 5c644a2
     - full sign-off, open (DRC V9.W.1 on the bump vias; LVS wells item, a fault of the command)
     - open
     - open
     - open
     - 0
     - 0
     - 16,012 (after the ECO)
     - top-signoff-1.rst
   * - top-4 sign-off
     - gsu_top
     - 696f1da
     - GDS and full sign-off, SIGNOFF PASS (own M9-to-Pad via, the slice's tap master)
     - +0.030
     - 0
     - +0.006
     - 0
     - 0
     - 16,012 (sign-off)
     - top-signoff-2.rst
   * - clean-1 sign-off
     - gsu_slice
     - 57c9954
     - ``make signoff`` from a fresh clone: GDS, full sign-off, SIGNOFF PASS, own checks pass
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - clean-signoff-1.rst
   * - clean-1 sign-off
     - gsu_top
     - 57c9954
     - the same run: GDS, full sign-off, SIGNOFF PASS, own checks pass
     - +0.030
     - 0
     - +0.006
     - 0
     - 0
     - 16,012 (sign-off)
     - clean-signoff-1.rst
   * - release-1 sign-off
     - gsu_slice
     - 03f3fd0
     - ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone: GDS, full sign-off at the release bars, SIGNOFF PASS, own checks pass, ``make handoff`` passes
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - release-1.rst
   * - release-1 sign-off
     - gsu_top
     - 03f3fd0
     - the same run: GDS, full sign-off at the release bars, SIGNOFF PASS, own checks pass, ``make handoff`` passes
     - +0.030
     - 0
     - +0.006
     - 0
     - 0
     - 16,012 (sign-off)
     - release-1.rst
   * - r10
     - gsu_top
     - 8f6d7fe
     - release 1.0 rebuilt from its commit: GDS, sign-off power alone
     - -0.012 (routed), +0.015 (ECO)
     - -0.044 (routed)
     - +0.022 / +0.006 (ECO)
     - 37,065
     - 0
     - 16,013
     - top-buffering.rst
   * - exp1
     - gsu_top
     - 8f6d7fe and the leaf stitch
     - GDS
     - -0.047 (routed), +0.019 (ECO)
     - -0.162 (routed)
     - +0.020 / +0.005 (ECO)
     - 41,347
     - 0
     - 17,323
     - top-buffering.rst
   * - candidate
     - gsu_top
     - caf53bb
     - GDS, sign-off timing and power alone
     - +0.071 (sign-off)
     - 0
     - +0.017 / +0.010 (sign-off)
     - 32,989
     - 0
     - 14,825
     - top-buffering.rst
   * - wrc
     - gsu_top
     - caf53bb and the fitted placement estimate
     - ECO, sign-off power alone
     - +0.020 (ECO)
     - 0
     - +0.025 / +0.009 (ECO)
     - none reported
     - 0
     - 14,635
     - top-buffering.rst
   * - clean-2 sign-off
     - gsu_slice
     - caf53bb
     - ``make signoff`` from a fresh clone: GDS, full sign-off, SIGNOFF PASS, own checks pass
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - clean-signoff-2.rst
   * - clean-2 sign-off
     - gsu_top
     - caf53bb
     - the same run: GDS, full sign-off, SIGNOFF OPEN on the two release 1.1 goals, own checks pass
     - +0.071
     - 0
     - +0.010
     - 32,989
     - 0
     - 14,825 (sign-off)
     - clean-signoff-2.rst
   * - spend
     - gsu_top
     - caf53bb and a repair that spends spare slack
     - ECO
     - +0.031 (ECO)
     - 0
     - +0.017 / +0.010 (ECO)
     - 59,713
     - 0
     - 14,698
     - top-buffering.rst
   * - slew45
     - gsu_slice
     - caf53bb and a 45 ps slew aim for the slice's tree
     - GDS
     - met (routing)
     - 0
     - +0.010 (routing)
     - not read
     - not read
     - not read
     - top-buffering.rst
   * - ssh
     - gsu_top
     - da85676 (caf53bb's routed top into its ECO)
     - GDS, views, flat timing, scan shift, sign-off timing in func SS alone
     - +0.068 (sign-off)
     - 0
     - +0.021 (sign-off, func SS)
     - 32,989
     - 0
     - 14,825 and 3 delay cells
     - top-buffering.rst
   * - ssh3
     - gsu_top
     - 721addf (caf53bb's routed top into its ECO)
     - GDS, views, flat timing, sign-off timing alone
     - +0.069 (sign-off)
     - 0
     - +0.026 / +0.010 (sign-off)
     - 32,989
     - 0
     - 14,830
     - top-buffering.rst
   * - release-1.1 attempt
     - gsu_slice
     - ca76c7e (caf53bb's layouts)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone: SIGNOFF PASS, own checks pass
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - release-1.1-attempt.rst
   * - release-1.1 attempt
     - gsu_top
     - ca76c7e (caf53bb's layouts)
     - the same run: SIGNOFF FAIL on the two goals under ``--release``; hand-off passed with 8a78437
     - +0.071
     - 0
     - +0.010
     - 32,989
     - 0
     - 14,825 (sign-off)
     - release-1.1-attempt.rst
   * - clean-3 sign-off
     - gsu_slice
     - e0de9aa
     - ``make signoff`` from a fresh clone: GDS, full sign-off, SIGNOFF PASS, own checks pass
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - clean-signoff-3.rst
   * - clean-3 sign-off
     - gsu_top
     - e0de9aa (the candidate's layouts and 721addf's ECO)
     - the same run: GDS, full sign-off, SIGNOFF OPEN on the two release 1.1 goals, own checks pass
     - +0.069
     - 0
     - +0.026 / +0.010 (sign-off)
     - 32,989
     - 0
     - 14,830 (sign-off)
     - clean-signoff-3.rst
   * - release-1.1 attempt 2
     - gsu_slice
     - 22aa7ca (e0de9aa's layouts)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone: SIGNOFF PASS, own checks pass
     - +0.074
     - 0
     - +0.003
     - 0
     - 0
     - 8,278 (sign-off)
     - release-1.1-attempt-2.rst
   * - release-1.1 attempt 2
     - gsu_top
     - 22aa7ca (e0de9aa's layouts)
     - the same run: SIGNOFF FAIL on the two goals under ``--release``; hand-off passed
     - +0.069
     - 0
     - +0.026 / +0.010 (sign-off)
     - 32,989
     - 0
     - 14,830 (sign-off)
     - release-1.1-attempt-2.rst
   * - clean-4 sign-off
     - gsu_slice
     - 9dcf24f (repaired RTL)
     - ``make signoff`` from a fresh clone: GDS, full sign-off, SIGNOFF FAIL on gatesim, power and drop
       (builds killed by hand) and structure (``r_last`` unlisted)
     - +0.029
     - 0
     - +0.027 / +0.009 (sign-off)
     - 3,294
     - 0
     - 8,485 (sign-off)
     - clean-signoff-4.rst
   * - clean-4 sign-off
     - gsu_top
     - 9dcf24f (repaired RTL, density 0.55)
     - the same run: GDS; sign-off not ended when recorded, 21 checks passed
     - +0.076
     - 0
     - +0.027 / +0.010 (sign-off timing folder)
     - 44,823
     - 0
     - not read
     - clean-signoff-4.rst

   * - clean-5 sign-off
     - gsu_slice
     - fb4e63d
     - ``make signoff`` from a fresh clone: GDS, full sign-off, SIGNOFF PASS, own checks pass
     - +0.029
     - 0
     - +0.009
     - 3,294
     - 0
     - 8,485 (sign-off)
     - clean-signoff-5.rst
   * - clean-5 sign-off
     - gsu_top
     - fb4e63d
     - the same run: GDS, 29 sign-off checks passed, last six not reported in the session; own checks and hand-off pass
     - +0.076 (sign-off)
     - 0
     - +0.027 / +0.010 (sign-off)
     - 44,823
     - 0
     - not read
     - clean-signoff-5.rst
   * - top-5 sign-off
     - gsu_top
     - 477ecda
     - GDS (layout of 2097e24), sign-off failed on electrical (SE slew), 12 checks not reported when it was stopped; own checks pass
     - +0.082 (sign-off)
     - 0
     - +0.022 / +0.010 (sign-off)
     - not read
     - 0
     - not read
     - top-signoff-3.rst
   * - top-5 ECO trial
     - gsu_top
     - 86e3ae5
     - the new ECO stage on top-5's routed database, in a separate folder; the sign-off's electrical check alone passes
     - +0.025
     - 0
     - +0.032 / +0.010
     - not read
     - 0
     - not read
     - top-signoff-3.rst
   * - top-6 decap trial
     - gsu_top
     - 3a22b3f
     - decaps and fillers on top-5's database in a separate folder; sign-off LVS and placement alone pass, DRC not finished
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - top-signoff-4.rst
   * - top-6 sign-off
     - gsu_top
     - 3a22b3f
     - GDS (decap fill), full sign-off, SIGNOFF FAIL on levels (no slice run on the rebuilt stream) and goals; 27 checks passed; own checks pass
     - +0.040 (sign-off)
     - 0
     - +0.030 / +0.010 (sign-off)
     - not read
     - 0
     - 15,174 (sign-off)
     - top-signoff-4.rst
   * - slice-4 sign-off
     - gsu_slice
     - ca130f4
     - full sign-off of the rebuilt slice (layout of fb4e63d), SIGNOFF PASS
     - +0.029 (sign-off)
     - 0
     - +0.027 / +0.009 (sign-off)
     - not read
     - 0
     - 8,485 (sign-off)
     - top-signoff-4.rst
   * - top-6 second run
     - gsu_top
     - ca130f4
     - GDS (layout of 3a22b3f), full sign-off after slice-4's, SIGNOFF OPEN on the two goals (15,174 um2, 417.83 mW); own checks and hand-off pass
     - +0.040 (sign-off)
     - 0
     - +0.030 / +0.010 (sign-off)
     - not read
     - 0
     - 15,174 (sign-off)
     - top-signoff-4.rst
   * - slice-5 sign-off
     - gsu_slice
     - 74fafef
     - layouts rebuilt from committed files in an empty build; full sign-off with the batch-end bench check, SIGNOFF PASS
     - +0.029 (sign-off)
     - 0
     - +0.027 / +0.009 (sign-off)
     - not read
     - 0
     - 8,485 (sign-off)
     - top-signoff-5.rst
   * - top-7 sign-off
     - gsu_top
     - 74fafef
     - same build, full sign-off after slice-5's, SIGNOFF OPEN on the two goals (15,174 um2, 417.83 mW); own checks not run
     - +0.040 (sign-off)
     - 0
     - +0.030 / +0.010 (sign-off)
     - not read
     - 0
     - 15,174 (sign-off)
     - top-signoff-5.rst

Decisions taken from bench runs rather than layouts have their own records: num-contexts.rst and
sustained-throughput.rst. The power estimate at the sustained run is in sustained-power.rst.

runs/signoff.csv is written by the sign-off command itself (``signoff run CONFIG --record``) and is
not edited by hand. It holds the figures of the last full run of each level.
