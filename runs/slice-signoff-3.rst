Sign-off of the slice at 229.01 x 127.17 um
===========================================

Run: ``signoff run signoff/gsu_slice.toml -j 4 --record`` (all checks) on the slice routed by commit
37377f4 (outline of commit 439d042), with the RTL of freeze 927b5c0 and the bench of commit 008b2fe,
output in build/signoff/gsu_slice. Verdict SIGNOFF PASS, 27 checks passed, and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. The figures went into runs/signoff.csv.
A first run of the same layout with the bench of commit 024927a also passed, with the same layout
figures and mutant 12 among the survivors.

The outline was widened from 220.48 x 122.31 um because the earlier slice routed at 57.2% against
the planned 53%. The same netlist now routes at 53.3%, and setup at SS gained 57 ps. Hold at FF lost
3 ps, on input-port paths (``r_data[159]`` to ``r_data_q[159]``), which are timed against the port
budget from the mean register clock arrival.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 6 (all): rtl/gsu_sampler.v:131: bit 1 of '~(pick | (pick - 1'b1))' stuck at 0
           note: survivor 30 (all): rtl/gsu_slice.v:110: u_sampler.g_context[0].u_context.rst_n inverted
           note: survivor 109 (control): rtl/gsu_landing_buf.v:130: u_landing.drain_first stuck at 1
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 220.48 x 122.31 um (slice-signoff-2.rst)
     - 229.01 x 127.17 um
   * - setup slack, SS (func)
     - +17.1 ps
     - +74.3 ps
   * - hold slack, SS / FF (func and shift)
     - +19.3 ps / +6.2 ps
     - +22.6 ps / +3.0 ps
   * - clock latency and skew at SS
     - 300 ps, 29 ps
     - 314 ps, 31 ps
   * - static IR drop at peak power
     - 2.06 mV (0.29%)
     - 2.03 mV (0.29%)
   * - power at peak, typical corner
     - 46.2 mW
     - 46.1 mW (29.5 mW of it in the SRAMs)
   * - cells at synthesis, placed
     - 44,352, 50,286
     - 44,352, 51,902
   * - utilization
     - 57.2%
     - 53.3%
   * - wire length
     - 490,129 um
     - 475,703 um
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.8%, 98.7%
   * - mutants caught, all and control
     - 90%, 95%
     - 93.3%, 95%

The DRC deck ran on 60 of the die's 299 windows, as in the earlier run, so a window not drawn has
not been checked. The write-buffer bursts of the backpressure run now catch mutant 12. Mutants 6, 30 and
109 survive; tb/README.rst gives the reason for each. The run took 53 minutes at -j 4 beside the
top's sign-off run, which the machine stopped for lack of memory.
