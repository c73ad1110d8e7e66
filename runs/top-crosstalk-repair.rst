Top routing: crosstalk buffering and ECO
========================================

Runs: top flow from ``make top-finish`` with the slice views of the frozen RTL, 4 threads.

Cause
-----

A rerun of the top's placement and routing overflowed global routing (GRT-0232). The router's repair
had buffered 27,340 nets that run into or over the slices against crosstalk and added 36,166 buffers.
No limit of the hand-off sheet asks for crosstalk repair. The option that turns it off now stands with
the router's other options in the tools folder, and every top stage applies it.

After routing, setup at SS missed by 7.1 ps and hold at FF by 7.3 ps, mostly on ports with a zero
minimum delay that meet late-clocked registers, and on a ``cfg_batch_seed`` net into ``u_slice_7``.

Fix
---

A scripted ECO stage (flow/top/eco.tcl) extracts the routed top, repairs slew and capacitance, setup
and hold (2 ps margin) in both modes in up to three rounds, and reroutes only the nets whose pins
changed. One round left -94 ps on the ``cfg_batch_seed`` net; two rounds closed it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew, cap, fanout violations
   * - after routing
     - -7.1
     - 1.8
     - -7.3
     - 19 slew (slice scan outputs, older views)
   * - after the ECO, two rounds
     - +17.9
     - +18.2
     - +5.8
     - 0

These figures are the router's own timing with its extraction, not sign-off's. About 26,000 hold
buffers were added in all. Not checked in these runs: the sign-off command's timing, IR drop, DRC and
LVS of the top.
