Top sign-off of the crossing mend
=================================

The top was synthesized and laid out again from commit 2097e24, whose RTL differs from fb4e63d's
in the bus crossings alone (runs/crossing-resets.rst). The build folder was a link to an empty folder
under /var/cache at the start of the session, on the 15-core, 47 GB machine. ``make slice-finish
slice-views`` rebuilt the slice in 304 s, and its final DEF and netlist equal those of the clean
sign-off of fb4e63d (runs/clean-signoff-5.rst) byte for byte. ``make top-finish top-views`` took
1,041 s. The slice's sign-off was not run again: its RTL, layout and sign-off configuration are those
that gave SIGNOFF PASS at fb4e63d, and the bench cases added since were run on the slice by the
function checks of 1f84193 (runs/clean-signoff-5.rst) and not since.

``make signoff-top`` (``--record``, -j 12) started at 16:13 UTC on 2026-12-24 on commit 477ecda, which
adds the bench run ``reset_edges`` to 2097e24. Beside it ran, at lower priority, the own checks (their
first 25 minutes), the function checks of cf37758 at -j 3 (about 100 minutes), and the trial of the
ECO below.

The run
-------

When this record was written the run had reported these checks, with their time from its start:

.. code-block:: text

   PASS  lock 0, size 162, structure 171, design 176, equiv 357, rtl 837, placement 858, bench 1027,
         coverage 1170, gatesim 1879, mutants 2333, grid 3548, lvs 4266, drc 7167, parasitics 8701,
         slack 8710, corners 8710
   FAIL  electrical   7 of 13 items passed, 8695 s

Crossings, power, drop, macros, routing, clocks, sdc, constrained, exceptions, goals, levels and
record had not reported. The command audited the constraints one port at a time, the shift mode at
SS for about 3,000 s and then the func mode at SS. The run was stopped at about 16,700 s, during that
audit, to free the machine for the CI run of the final commit, because the checks still to come could
not end within the session. A failed check makes the verdict SIGNOFF FAIL whatever the rest gives, so the top is
not signed off by this run.

From its timing folder (the setup and hold reports of each mode and corner): setup +82.2 ps at SS,
hold +22.3 ps at SS and +10.2 ps at FF (fb4e63d: +76.3, +26.9 and +9.9 ps). Mutants 93.3% of all and
100% of control, with ``all 11``, ``all 14`` and ``all 21`` surviving. The DRC ran on the default
seed's sample of 753 of the 3,762 windows.

Own checks on this layout, each run by ``make own-NAME`` in the same build (seconds in brackets):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift (207)
     - setup +23.4 ps at SS, hold +27.8 ps at SS and +9.45 ps at FF, no violators
   * - scan shift (28)
     - 80 chains pass; the ``hclk`` chain holds 398 flops
   * - four-state runs (4)
     - pass
   * - clock report (293)
     - register skew 58.3 ps at the top and 35.6 ps in the slice (clk, SS)
   * - Vt share (3, 9)
     - SLVT 8.1% of the slice's cells and 14.0% of the top's
   * - floorplan and channels (3, 2)
     - slice chains of 1,513 flops at most; top channels 8.01 um

The flat drop and the drop maps were not run, since they take the slice's power from its sign-off
folder, which this build does not hold. ``make handoff`` was not run on this layout.

Electrical
----------

The check failed on the maximum slew at SE pins of scan flops in the ``hclk`` and ``clk`` register
groups of the spine, in both modes and all three corners:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 8695 s
           fail slew/func/SS: 205 pins over; worst u_regs.feat_lo[24]$_SDFFE_PP0P_/SE 0.3809 ns (at most 0.32), u_regs.colidx_lo[12]$_SDFFE_PP0P_/SE 0.3808 ns (at most 0.32)
           fail slew/func/FF: 123 pins over; worst u_regs.feat_lo[24]$_SDFFE_PP0P_/SE 0.3711 ns (at most 0.32), u_regs.colidx_lo[12]$_SDFFE_PP0P_/SE 0.371 ns (at most 0.32)

All the pins lie on one net of the scan enable tree: one BUFx24 (``load_slew58890``) drives 294 loads
across the spine, fed by an INVx1. The other nets of the tree drive 65 to 68 loads each. The flow's
own limit counts had read 0 slew, because both SDCs hold ``scan_en`` constant, which takes the tree
out of the count. The repair that runs with ``scan_en`` free saw the net and left it (one warning that
the slew limit less the margin was still not met at ``load_slew58890/Y``). The layout of fb4e63d had no
such net and passed the check.

The ECO stage now counts the limits with ``scan_en`` free, so the net makes the stage run a repair
round, and before the repair it deals the loads of any scan enable net with more than 128 loads by x
to buffers of their own (BUFx12f). A trial of the new stage on this run's routed database, in a
separate folder, gave:

.. list-table::
   :header-rows: 1

   * - figure (router's timing after extraction, after ECO round 1)
     - this run's layout
     - the new ECO stage
   * - limits counted with ``scan_en`` free, func and shift
     - 206 slew (counted by the new stage on the routed database)
     - 0 slew
   * - setup at SS, func
     - +25.1 ps
     - +25.1 ps
   * - hold at SS and FF, func and shift
     - +32.0 / +10.3 ps
     - +32.0 / +10.3 ps
   * - nets routed again in the round
     - 1,670
     - 1,674
   * - router's DRC markers after the ECO
     - 0
     - 0

The net was split into three. The sign-off command's electrical check on the trial (``signoff run --only electrical`` in a clone
of 86e3ae5 whose build folder held the trial, 4,743 s) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4743 s
           note: neither Liberty nor the SDC limits fanout

Its worst slew is 0.258 ns at SS in both modes (``rebuffer4142/A``), against 0.32.
The trial's layout is not the one signed off here, and the new stage needs a full layout and sign-off
of its own.
