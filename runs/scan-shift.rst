Scan shift through every chain
==============================

``make scan-sim`` traces each chain of the routed netlists by connection, from ``scan_in[k]`` through
buffers and inverters to the flops' SI pins and on from QN, and then shifts one pseudo-random
pattern through all chains at once in the simulator with the kit's cell models. The pattern is 256
bits longer than the longest chain, and every ``scan_out`` bit is compared once its chain is flushed.
A break, a branch onto two scan pins, a chain that ends on the wrong output, a scan flop on no chain,
a wrong clock, an unknown value or a missing result line fails the run.

Run on the routed slice (229.01 x 127.17 um) of commit 37377f4 and the routed top (987.5 x 371.52 um)
of commit 696f1da, RTL 927b5c0, with every slice instance simulated as the slice netlist. The top of
37377f4 and the earlier layouts of flow 0a86660 gave the same chains and the same result:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops in a chain
     - clock
     - result
   * - gsu_slice
     - 8
     - 1,481 to 1,486 (11,883 in all)
     - ``clk``
     - pass
   * - gsu_top, bits 0 to 63
     - 64, eight through each slice
     - 1,481 to 1,486
     - ``clk``
     - pass
   * - gsu_top, bits 64 to 78
     - 15
     - 1,384 to 1,392
     - ``clk``
     - pass
   * - gsu_top, bit 79
     - 1
     - 403
     - ``hclk``
     - pass

The top's own chains hold 21,275 scan flops. The eight flops left without scan are the reset
synchronizers. The whole run takes about 20 s.

The check failed, as it should, on broken copies of the netlists: one SI pin cut (the chain reaches
no scan pin and 1,171 flops are on no chain), SI pins swapped between two chains (each ends on the
other's output), two slice scan inputs swapped at the top, a clock gate's SE tied low (the trace
passes, and the simulation reads 351 of 351 bits unknown), a truncated netlist, a missing file and a
time-out.

Not covered: the run has zero delay, so shift timing is left to static timing in mode ``shift``. Only
shift is simulated, with ``scan_en`` held at 1, so capture and the switching of ``scan_en`` are not
checked. The trace passes only buffers and inverters between scan pins, so a lockup latch added
later would read as a break. The expected chain counts, clocks and the length bound are given on the
make command line, and nothing checks that the slice netlist given is the one behind the slice views
of the top.
