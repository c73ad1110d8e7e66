Sustained insert rate
=====================

Runs: bench run ``test=sustained`` in Verilator at 1.25 ns, seeds 1 to 7, with counters added to
scratch copies of the slice RTL (never committed). The figure counts edge and seed records a cycle on
``m_edge`` from the first to the last hop-1 record.

The first complete RTL gave 4.40 a cycle. Three causes were found in turn, each from the counters of
slice 0 in phase 2 of seed 1 (about 6,000 cycles).

1. Scan and send took turns in each context. Nodes waited for a free context 85% of the time, and each
   context spent about 1,630 cycles sending and only 1,860 scanning. Each context now hands its
   reservoir to a send stage and starts the next node at once.
2. Every credit loop in the slice had a cycle too many, because a returned credit was registered at the
   pin and again in the counter before it could be spent. The edge-record loop was 5 cycles for 4
   credits. A credit is now spent in the cycle its registered pulse arrives.
3. The walker's 16 entries held both queued nodes and nodes in flight, and each node stayed about 260
   cycles (two dependent reads), which capped a slice at about 0.75 inserts a cycle. Nodes whose column
   reads have started now move to a hand-off queue of 16 entries.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - seeds 1 to 7
     - mean
   * - 1835504
     - first complete RTL
     - 4.43 4.61 4.48 4.47 4.58 4.39 4.56
     - 4.50
   * - 5a3fdf4
     - send stage, shorter credit loops
     - 4.61 5.12 4.96 4.66 5.06 4.65 4.95
     - 4.86
   * - da44439
     - walker hand-off queue
     - 5.08 5.49 5.38 5.06 5.25 5.32 5.14
     - 5.25
   * - 95f6332
     - request bypass, probe limit 20 (frozen RTL)
     - 5.03 5.47 5.16 5.15 5.43 5.01 5.23
     - 5.21

The slice grew from 35,476 to 38,326 cells with these changes. The margin is small on seeds 1 and 6.
The counters of the last run show the limit now in the sampler: a scan waits about 1,500 cycles a
slice for the previous node's send, and the request output about 1,000 cycles for crossbar credits.
