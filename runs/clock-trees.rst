Clock trees of both levels
==========================

``make clock-report`` measures the clock trees on the routed netlists with their parasitics, the
slice alone and the top linked flat with all eight slices, in one session for each corner. Sinks are
the clock pins of registers and SRAMs and the clock inputs of the clock gates. Insertion delay is
taken from the clock port, midway between the early and late arrival, so it carries no derate.
Register skew is the spread of arrivals over register clock pins. Path skew is taken on timed paths
(late launch against early capture for setup, the reverse for hold, less the common path), from the
four worst paths into each register and the fifty worst into each clock gate's enable.

Results on the routed top of RTL 927b5c0 and the routed slice of flow 0a86660 (``build/clock_report/
summary.tsv``, ps):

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
     - 215 / 301 / 316
     - 28.4
     - 57.4 / 65.0
     - 78
   * - slice, FF, ``clk``
     - 11,926
     - 137 / 182 / 196
     - 26.7
     - 39.4 / 41.4
     - 59
   * - top flat, SS, ``clk``
     - 116,629
     - 519 / 705 / 738
     - 63.8
     - 123.0 / 126.8
     - 81
   * - top flat, SS, ``hclk``
     - 408
     - 151 / 207 / 209
     - 3.9
     - 20.7 / 20.4
     - 108
   * - top flat, FF, ``clk``
     - 116,629
     - 308 / 423 / 449
     - 47.5
     - 71.4 / 74.3
     - 59
   * - top flat, FF, ``hclk``
     - 408
     - 91 / 124 / 126
     - 3.5
     - 13.2 / 13.1
     - 79

The top's tree is balanced against the slices' insertion delay. The mean arrival at the slices'
registers lies 17.2 ps before that at the top's own registers at SS and 2.0 ps before it at FF, and
the eight slices spread from 31.6 ps early to 1.2 ps early at SS by their distance from the root. The
largest path skew is on paths between the top and a slice or between two slices (123 ps at SS),
which the flat timing run times with +32.6 ps of setup and +6.2 ps of hold to spare. Clock gate
enables see up to 260 ps, because the gates sit early in the tree. The worst clock slew is 108 ps
against the library's 320 ps, at the root buffer's input, where it follows the driver that the SDC
assumes at the port.

The report failed, as it should, on a slice netlist with a leaf clock buffer's output cut (36 sinks
without a clock), on the same fault at the buffer driving one slice's clock pin (11,926 sinks), on a
missing parasitics file, on one cut in half, and on an extra SDC clock that reaches no sink.

Not covered: no limit on skew or insertion delay is set by the requirements, so only the clock slew is
compared with a limit. Path skew is sampled from the worst paths, not taken over every pair. The
SRAMs' clock pins have no transition limit in their views. The figures use the flow's extraction.
