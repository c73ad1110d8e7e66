Number of sampling contexts
===========================

Run: bench run ``test=sustained`` in Verilator at 1.25 ns, seeds 1 to 7, on the RTL of commit 8c161a5
with ``NUM_CONTEXTS`` set to 1, 2 and 3 in scratch copies (the committed value is 2). Cell counts are
from synthesis of the slice at SS.

The plan sets the number of contexts from the first cell count, nearest 24,000 cells a slice, within 1 to
3. One context is the nearest to the estimate but misses the throughput target on every seed: a single
context scans and sends one node at a time and the walker's nodes wait for it. Three contexts add cells
and gain nothing, because the limit has moved to the request credits and the send stage behind each
context. Two contexts is the smallest setting that meets the target, so it stays.

.. list-table::
   :header-rows: 1

   * - contexts
     - slice cells
     - sustained inserts a cycle, seeds 1 to 7
     - lowest
   * - 1
     - not synthesized
     - 4.21 4.36 4.22 4.26 4.27 4.15 4.26
     - 4.15
   * - 2
     - 38,326
     - 5.03 5.42 5.31 5.03 5.43 5.01 5.23
     - 5.01
   * - 3
     - not synthesized
     - 4.94 5.52 5.04 5.24 5.21 5.00 5.15
     - 4.94

The margin over 5.0 is small (5.01 on seed 6). The counters of the walker run showed what limits two
contexts now: about 1,500 cycles a slice in which a scan waits for the previous node's reservoir to be
sent, and about 1,000 in which the request output waits for crossbar credits.
