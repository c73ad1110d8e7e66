Sign-off of the batch-end bench check
=====================================

Commit 74fafef changes the top-level bench alone (tb/gsu_tb.sv and tb/README.rst): every run now
checks that ``s_seed_tready`` stays low after a batch's last seed until both end beats have been
taken and the table clear is done, and ``backpressure`` ends with two batches whose receiver holds
the edge ``tlast`` beat until 300 cycles after the feature end marker. RTL, constraints and flow are
those of ca130f4 (runs/top-signoff-4.rst).

The build folder was a link to an empty folder under /var/cache, on the 15-core, 47 GB machine.
``make slice-finish slice-views top-finish top-views`` rebuilt both layouts from the committed files
and ended at 02:05 UTC on 2026-12-26. Then ``make signoff-slice`` and ``make signoff-top``
(``--record``, -j 12) ran one after the other on commit 74fafef, with nothing else beside them.
Memory use was not logged.

.. code-block:: text

   SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gsu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run took 2,120 s and the top's 4,639 s. Each figure that the command records equals that
of the runs of ca130f4, and ``--record`` left runs/signoff.csv unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - gsu_slice
     - gsu_top
   * - setup at SS
     - +29.2 ps
     - +40.0 ps
   * - hold at FF
     - +9.1 ps
     - +10.0 ps
   * - drop, VDD; VSS
     - 0.28%; 0.29%
     - 1.31%; 1.50%
   * - cell area
     - 8,485 um2
     - 15,174 um2 (goal at most 14,000)
   * - power
     - 46.83 mW
     - 417.83 mW (goal at most 408)
   * - mutants, all; control
     - 90.0%; 100%
     - 93.3%; 100%
   * - survivors
     - slice 6, 14, 22
     - all 10, 13

The top stays open on its two release 1.1 goals alone, which are on the pending list as before.

In the slice's draw, mutant 28 (landing row 0x34's local ID resets to 0x040 instead of 0) was
proved to change no output in this run, so the command drew another in its place, which was caught.
In the run of ca130f4 the same mutant was counted as a survivor. The command gives a proof about a
minute, so this verdict may differ from run to run.

Bench
-----

Both runs' bench checks (14 items at the slice, 16 at the top) and gate-level checks (22 and 24 items,
every run from three random starts and from all ones, on the synthesized and the final netlist)
passed. The batch-end check prints one line a run. In ``backpressure`` it reads, in the bench check
and in all eight gate-level runs of each level::

   batch end: s_seed_tready rose after 11 batch ends, at least 153 cycles after the later end beat

and in the top's ``repairs`` 38 batch ends, with the same shortest gap. Before these runs the CI's
function step (``signoff run signoff/gsu_top.toml --only lock,design,bench,coverage,mutants``)
passed on the same commit's bench, with mutants 93.3% and 100%.

The faulty edge merge of the filed fault (``done`` taken from ``m_edge_tvalid`` or the last beat's
handshake) was run in the simulator on a copy of the RTL outside the repository. Before this bench
change all 16 runs passed on it. With the change ``backpressure`` fails with two errors, the first::

   s_seed_tready high in cycle 25497 after batch 10 (edge tlast 300 cycles after the end marker,
   features on) ended its seeds, before its edge tlast was taken

and the other 15 runs pass. The current RTL passes all 17 runs in the simulator, and the three probe
runs (``make bench-probe``).
