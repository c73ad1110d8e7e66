Power at the sustained run
==========================

``make sustained-power`` estimates the power of both levels at the bench's sustained run, with the peak
run beside it for calibration against sign-off. Each run is simulated twice, each time with one level's
routed netlist under the RTL of the other, as sign-off gathers its activity: the slice netlist in all
eight slice instances under the top's RTL, and the top's netlist around the slices' RTL. The netlist's
registers and memories start from random values (seed 1), and the cells have no delays, so glitch power
is left out as in sign-off. Both runs end as in the sign-off runs of record (peak 5,145 cycles;
sustained 6,404 cycles and 5.03 inserts a cycle).

``scripts/power_activity.py`` counts the transitions and the time high of every net of each slice
instance and of the top, over the whole run as sign-off does, and for the sustained run also over its
hop-1 edge window (cycles 1,723 to 6,646, the window of ``FIGURE sustained_inserts_per_cycle``). A value
counts once its time step has settled. ``flow/common/power.tcl`` gives every pin of a net the net's
activity on the routed netlist with the flow's parasitics (``final.spef``, ``eco.spef``) and the TT
Liberty, with the port drivers and loads of the functional constraints and no clock defined, and
reports the power of each run and instance. Every pin of both netlists is annotated (219,711 in the
slice and 352,045 in the top). The slice instances of the top have no power in their timing view, and
the top wires that they drive (0.17 to 0.23 mW) are left out, as sign-off leaves them out.

Each SRAM counts with its Liberty power and the power that the slice limits add (2.0 mW for each
``fakeram_256x128`` and 0.8 mW for each ``fakeram7_128x64``), as if accessed every cycle, which is
11.2 mW a slice. The rows ending in ``_sram_by_access`` scale the added power by the share of cycles
in which each SRAM's ``ce_in`` is high instead. The block adds the top's logic to all eight slices,
each with its own activity, where sign-off takes eight times slice 0. The current is the same on VDD
and VSS, at 0.7 V.

Calibration
-----------

At the peak run, with sign-off's figures of the slice (040443b) and the top (696f1da):

.. list-table::
   :header-rows: 1

   * - level
     - sign-off, mW
     - this estimate, mW
     - with sign-off's parasitics, mW
   * - slice (``u_slice_0``)
     - 46.09
     - 46.28 (+0.41%)
     - 46.09 (-0.01%)
   * - top logic
     - 42.21
     - 43.58 (+3.25%)
     - 42.22 (+0.02%)
   * - whole block
     - 410.97
     - 416.00 (+1.22%)
     - 413.03 (+0.50%)

With the same parasitics the method gives sign-off's slice and top figures to within 0.02%. The flow's
extraction reads 4 to 5% more switching power (slice 5.11 against 4.93 mW, top 27.64 against 26.26 mW),
and internal and leakage power agree to 0.02 mW. The margin is therefore 4% with the flow's parasitics
and 0.5% with sign-off's (``POWER_PARASITICS=signoff``, which reads sign-off's TT extraction and writes
``build/power/summary_signoff_parasitics.tsv``). The first margin, 2%, failed on the top logic, which
led to the run with sign-off's parasitics. The block is not judged, because the mean slice draws more
than slice 0 (46.55 against 46.28 mW at the peak run).

Results
-------

From ``build/power/summary.tsv``, with the flow's parasitics, on the routed slice of 37377f4 and the
routed top of 696f1da:

.. list-table::
   :header-rows: 1

   * - level
     - peak, mW
     - sustained, mW
     - sustained, hop-1 window, mW
   * - slice (``u_slice_0``)
     - 46.28
     - 46.65
     - 47.28
   * - slice, mean of eight
     - 46.55
     - 46.45
     - 47.09
   * - top logic
     - 43.58
     - 25.81
     - 29.16
   * - whole block
     - 416.00
     - 397.41
     - 405.90
   * - whole block, current per rail (mA)
     - 594.3
     - 567.7
     - 579.9
   * - whole block, SRAMs by access
     - 347.98
     - 326.76
     - 337.47
   * - whole block, SRAMs by access, current per rail (mA)
     - 497.1
     - 466.8
     - 482.1

The whole block draws 4.5% less over the sustained run than over the peak run, and 2.4% less in the
hop-1 window. A slice draws about the same in both, because 29.5 mW of its 46 mW is SRAM power that does
not follow the work (18.3 mW from the SRAMs' Liberty, nearly all of it clock power, and the 11.2 mW
added at every cycle), and its clock and register power changes little. The
top's logic falls from 43.6 to 25.8 mW, since the sustained run has no feature rows and ``ring_in``
toggles one bit a cycle instead of 264. The SRAMs are enabled in 23 to 28% of the cycles at the
sustained run (23 to 29% at the peak run), so counting them by access takes about 70 mW off the block.
The eight slices lie within 0.6 mW of each other (``build/power/slices.tsv``).

From a clean folder the target took 28 minutes on three threads: the slice's two runs 21 minutes (5 and
6 minutes of simulation, then 3.5 and 6.5 minutes to count dumps of 0.7 and 0.8 GB), the top's two runs
6 minutes, and the two power sessions under a minute. The simulation of all eight slice netlists took
3.4 GB. A second run gave the same tables.

The table failed, as it should, on a power report with a line it could not read, a missing SRAM table
and a missing sign-off report. The power session failed on an activity table with an unreadable line
and on one without a net of the netlist, the count on a dump with an unknown line and on a scope that
the dump does not hold, and the simulation step on a run that ends without ``BENCH PASS``.

Not covered: one seed only (the sustained rate ranges from 5.01 to 5.47 inserts a cycle over seeds 1 to
7), the typical corner only, no glitch power, and no power of the wires between the top and the slices'
outputs beyond the 5 fF that the slice's constraints put on each output. The SRAMs' added power is the
hand-off sheet's figure for the drop analysis, not a characterized one, and the access share weighs
reads and writes alike.
