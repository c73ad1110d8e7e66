First sign-off run of the slice
===============================

Run: ``signoff run signoff/gsu_slice.toml`` (all checks) on the slice routed from the RTL of commit
da44439, output in build/signoff_try/gsu_slice, 4 threads. Verdict SIGNOFF FAIL.

Passed: lock, design, bench, coverage (99.4% of lines, 98.5% of branches), mutants (90% of all, 95% of
control), gate-level simulation, size (44,045 cells), crossings, placement, macros, grid, routing,
power, DRC (0 markers beyond a stock block's), LVS, corners, parasitics, slack (setup +42.7 ps at SS,
hold +5.0 ps at FF), clocks, sdc, constrained, exceptions.

Failed, with cause and fix:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - report
     - cause and fix
   * - equiv, rtl
     - 1,014 and 3,107 registers' next states differ
     - the slice was re-synthesized from newer RTL during the run, so layout, netlist and RTL were of
       three ages; a run on one build is needed
   * - structure
     - unread inputs ``cfg_rowptr_base[2:0]``, ``r_resp[0]``
     - listed under [[allow]] with their reasons (8-byte pointers; SLVERR and DECERR alike)
   * - ir
     - VSS 3.53% (limit 0.6%), 24.7 mV at a hold buffer on the pin edge
     - rails took their current through via stacks 5.4 um apart, beside the remap SRAMs' halo 4.5 um
       from a stack; M5 straps at 4.05 um (2.7 um overflowed global routing in the landing channels)
   * - electrical
     - 784 ports meet logic without a buffer
     - port buffers inserted and kept through repair
   * - record
     - no row in runs/signoff.csv
     - a full run on the final layout is recorded with ``--record``

A later run of timing and layout on the slice with the denser grid and port buffers (output
build/signoff_try/gsu_slice_timing_layout) read 0.21% of IR drop, setup +69.1 ps and hold +8.3 ps,
and failed only slew on five pins of the sampler's scan registers (0.371 ns against 0.32 ns at SS).
