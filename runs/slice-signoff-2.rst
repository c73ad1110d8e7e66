Sign-off of the slice
=====================

Run: ``signoff run signoff/gsu_slice.toml -j 8 --record`` (all checks) on the slice routed by flow
0a86660, with the RTL and bench of commit 024927a, output in build/signoff/gsu_slice. Verdict
SIGNOFF PASS, 27 checks passed, and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. The figures went into runs/signoff.csv.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 6 (all): rtl/gsu_sampler.v:131: bit 1 of '~(pick | (pick - 1'b1))' stuck at 0
           note: survivor 12 (all): u_remap.u_wbuf_0.push_way stuck at 1 in 'memwr_v2'
           note: survivor 30 (all): rtl/gsu_slice.v:110: u_sampler.g_context[0].u_context.rst_n inverted
           note: survivor 109 (control): rtl/gsu_landing_buf.v:130: u_landing.drain_first stuck at 1
   PASS  drc          3 of 3 items passed
           note: the deck ran on 60 of the die's 299 windows; --seed draws others
   SIGNOFF PASS gsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +17.1 ps
   * - hold slack, SS / FF (func and shift)
     - +19.3 ps / +6.2 ps
   * - clock latency and skew at SS
     - 300 ps, 29 ps
   * - static IR drop at peak power
     - 2.06 mV (0.29%)
   * - power at peak, typical corner
     - 46.2 mW (29.5 mW of it in the SRAMs)
   * - cells at synthesis, placed
     - 44,352, 50,286
   * - utilization
     - 57.2%
   * - coverage, lines and branches
     - 99.4%, 98.5%
   * - mutants caught, all and control
     - 90%, 95%

The DRC deck ran on 60 of 299 windows of the die, so a window not drawn has not been checked by
this run. The four surviving mutants have no bench case that catches them yet; they are listed in
tb/README.rst with their analysis once the bench answers them. An earlier attempt of this run was
stopped by the machine running out of memory while the top's sign-off ran beside it.
