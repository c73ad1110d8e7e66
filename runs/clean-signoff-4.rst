Clean sign-off of the repaired RTL
==================================

``make signoff`` (``--record``) ran in a fresh clone of commit 9dcf24f, with build/ a link to an empty
folder, on the 15-core, 47 GB machine, at -j 12 for both levels. It started at 01:55:45 UTC on
2026-12-24. Commit 9dcf24f holds the RTL repairs of runs/rtl-repairs.rst and places the top at a
density of 0.55. The slice's final DEF equals that of a build in another folder, and so does the
top's, so the layouts repeat.

.. list-table::
   :header-rows: 1

   * - part
     - seconds
     - exit
   * - slice layout and views
     - 199
     - 0
   * - top layout and views
     - 833
     - 0
   * - slice sign-off
     - 2,130
     - 1
   * - top sign-off
     - not ended when written
     - running

Slice
-----

The first slice sign-off of the run ended in SIGNOFF FAIL on four checks:

.. code-block:: text

   SIGNOFF FAIL gsu_slice (not signed off): 24 passed; failed: gatesim, structure, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three of them failed because their simulator builds were killed by hand during the run (signal 15), when a
separate run of the top's function checks in another folder had taken the machine's memory down to 1
GB: the gate-level run of the final netlist, and the activity run that power and drop read. Nothing
in the design caused them. The fourth, structure, is real: the slice's ``r_last`` input is no longer
read, since the walker tells the two halves of a pointer pair by a flag of its entry, and it was not
listed as an unread input. Commit ae182e0 lists it with its reason. The run's other 24 checks passed,
among them slack (setup +29.2 ps at SS, hold +27.2 ps at SS and +9.1 ps at FF), electrical, routing,
DRC, LVS and equivalence.

The slice sign-off was run again in the same clone with that configuration change alone (``signoff
run signoff/gsu_slice.toml --record``). Two such runs, started beside the top's sign-off at -j 3 and
-j 4, were stopped by a memory guard before the top's could run short; a third, at -j 8 once the top's sign-off had only its last checks left, was stopped the same way. A
partial run of the four failed checks alone (``--only structure,gatesim,power,ir``, at -j 3) then
gave: structure passed (7 of 7); gatesim, power and drop had not reported when this record was written. The slice is therefore not signed off in one run on these layouts.

Top
---

The top's sign-off had not ended when this record was written, about 18,000 s after it started. The
checks that had reported all passed:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, rtl, coverage, crossings, gatesim, mutants
   PASS  drc          3 of 3 items passed, 6389 s
   PASS  power        4 of 4 items passed, 7331 s
   PASS  grid, lvs, electrical, parasitics, corners
   PASS  slack        48 of 48 items passed, 10267 s
   PASS  ir           2 of 2 items passed, 14526 s
   PASS  placement    4 of 4 items passed, 14530 s

From its timing folder (sta.tsv of each mode and corner): setup +76.3 ps at SS, hold +26.9 ps at SS
and +9.9 ps at FF, in func and shift, against +69.4 ps and +26.4 / +10.1 ps on release 1.1's
candidate. From its drop analysis: 1.30% on VDD and 1.29% on VSS, against the limit of 1.8%. The top's
logic took 44.4 mW in the power check's table (42.25 mW on the candidate). Its mutant check caught
26 of 30 (86.7%) and all of control, and its crossing check passed the reset synchronizers of the
new bus crossings. The remaining checks (macros, routing, clocks, sdc, constrained, exceptions,
goals, levels and record) and the verdict are not known here, so the goals' figures (cell area and
the block's power) were not read from this run. After the routing stage's incremental global route
the top's overflow was 44,823 (32,989 on the candidate); the slice's was 3,294.

Not done
--------

The own checks of ``make signoff`` (scan shift, four-state runs, flat timing, clock report, flat drop,
drop maps, Vt share, floorplan and channel checks) had not run, since they follow the top's sign-off. ``make handoff`` and the integration
notes' tables were not run on these layouts, so doc/integration still holds the tables of release
1.1's candidate.
