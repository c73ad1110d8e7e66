Clock trees of both levels
==========================

``make clock-report`` measures the clock trees on the routed netlists with their parasitics, the
slice alone and the top linked flat with all eight slices, in one session for each corner. Sinks are
the clock pins of registers and SRAMs and the clock inputs of the clock gates. Insertion delay is
taken from the clock port, midway between the early and late arrival, so it carries no derate.
Register skew is the spread of arrivals over register clock pins. Path skew is taken on timed paths
(late launch against early capture for setup, the reverse for hold, less the common path), from the
four worst paths into each register and the fifty worst into each clock gate's enable.

Results on the routed slice (229.01 x 127.17 um) of commit 37377f4 and the routed top
(987.5 x 371.52 um) of commit 696f1da, RTL 927b5c0 (``build/clock_report/summary.tsv``, ps). The top
of 37377f4 gave the same figures:

.. list-table::
   :header-rows: 1

   * - level, corner, clock
     - sinks
     - insertion min / mean / max
     - register skew
     - path skew, setup / hold
     - worst clock slew
   * - slice, SS, ``clk``
     - 11,926
     - 222 / 313 / 331
     - 31.1
     - 58.3 / 58.7
     - 77
   * - slice, FF, ``clk``
     - 11,926
     - 131 / 184 / 197
     - 23.3
     - 38.4 / 39.3
     - 63
   * - top flat, SS, ``clk``
     - 116,629
     - 538 / 706 / 752
     - 83.1
     - 151.2 / 149.1
     - 82
   * - top flat, SS, ``hclk``
     - 408
     - 116 / 188 / 191
     - 6.6
     - 21.8 / 21.9
     - 76
   * - top flat, FF, ``clk``
     - 116,629
     - 334 / 429 / 461
     - 60.2
     - 104.5 / 103.0
     - 64
   * - top flat, FF, ``hclk``
     - 408
     - 70 / 112 / 114
     - 5.2
     - 12.4 / 12.5
     - 59

The top's tree is balanced against the slices' insertion delay. The mean arrival at the slices'
registers lies 33.5 ps before that at the top's own registers at SS and 23.0 ps before it at FF, and
the eight slices spread from 51.5 ps early (``u_slice_7``) to 18.0 ps early (``u_slice_3``) at SS by
their distance from the root. The largest path skew is on paths between the top and a slice or
between two slices (151 ps at SS), which the flat timing run times with +16.8 ps of setup and
+6.2 ps of hold to spare. Clock gate enables see up to 246 ps, because the gates sit early in the
tree. The worst clock slew is 82 ps against the library's 320 ps, at the root buffer's input.

On the earlier layouts (slice of flow 0a86660 at 220.48 x 122.31 um, top of RTL 927b5c0 at 937.5 x
361.8 um) the slices lay 17.2 ps (SS) and 2.0 ps (FF) ahead of the top's registers, with path skew up
to 123 ps and a worst clock slew of 108 ps. The wider die puts the outer slices farther from the
root, and the tree was not rebalanced for it.

The report failed, as it should, on a slice netlist with a leaf clock buffer's output cut (36 sinks
without a clock), on the same fault at the buffer driving one slice's clock pin (11,926 sinks), on a
missing parasitics file, on one cut in half, and on an extra SDC clock that reaches no sink.

Not covered: no limit on skew or insertion delay is set by the requirements, so only the clock slew is
compared with a limit. Path skew is sampled from the worst paths, not taken over every pair. The
SRAMs' clock pins have no transition limit in their views. The figures use the flow's extraction.
