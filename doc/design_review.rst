Design review
=============

The plan was reviewed against the hand-off sheet before any design work, and again after a second
reading of the plan and the requirements. Each finding came with a concrete failing case. The plan was
changed as stated, and the last column names the test or run that covers the case. Bench runs are named
by their plusargs (``test=NAME``) and are listed in tb/README.rst.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A probe read all four way SRAMs, so a miss could only be written in a cycle without a probe. A
       slice fed a new ID every cycle filled its write buffer after four misses and then paid one cycle
       a miss: 0.5 inserts a cycle per slice, 4.0 for the unit.
     - high
     - The SRAMs form two pairs of two ways and the hash picks the pair. A probe reads one pair, and each
       pair's write buffer drains while the other pair is probed. The local ID gains the pair bit.
     - ``test=sustained``, ``test=peak``, the remap pipeline model
   * - R2
     - Each context read the row pointers, waited for them, read the column indices and waited again.
       At a latency of 100 cycles, degree and fanout 16, the unit reached 1.3 inserts a cycle.
     - high
     - The CSR walker runs ahead of the contexts with up to 16 nodes in flight and lands column beats in
       reserved landing rows. All throughput figures are measured at a latency of 100 to 160 cycles.
     - ``test=sustained``
   * - R3
     - Seed A samples B, stored at level 1. Seed B arrives later, its insert hits, and B was never
       expanded. In the other order B was expanded, so the output depended on timing.
     - high
     - An entry keeps the lowest level of its inserts. A seed insert that finds level 1 or 2 lowers it to
       0, which queues the node, with no second feature read. Seeds are sampled again at hop 1.
     - ``test=review`` (both orders), the remap unit bench, the remap pipeline model
   * - R4
     - The last insert missed at cycle T and its feature row returned at T + L, but both streams ended
       and the table was cleared at T, so the row left inside the next batch.
     - high
     - The batch closes only with no read outstanding, no feature row buffered and both merges empty.
       The feature stream ends with an end marker beat, the only beat when features are off.
       ``s_seed_tready`` stays low until the clear is done.
     - ``test=review`` (late miss with back-pressure, features off), ``test=backpressure``
   * - R5
     - The kit's ``fakeram_256x128`` model ORs a write into the old word, so 0x00FF written over by
       0xFF00 reads 0xFFFF. ``fakeram7_128x64`` has an empty model.
     - high
     - The project's own models of both macros write plainly and are named in the sign-off
       configuration.
     - every bench run that reuses rows; gate-level simulation at sign-off
   * - R6
     - Gate-level simulation starts with memories full of ones, so every entry reads valid with key
       0xFFFFFFFF and the first batch overflows. After a core reset, stale entries made new seeds hit.
     - high
     - Each slice clears its table after every release of ``rst_n``, and ``s_seed_tready`` stays low
       until every slice has cleared.
     - ``test=reset_core``; gate-level simulation from all ones
   * - R7
     - A core reset with reads outstanding let an old beat land in a row reserved after the reset, under
       the local ID of another node.
     - high
     - ``rst_n`` is ARESETn of both read ports, so the NoC drops the old responses. A beat for a row
       without a reservation is dropped and reported.
     - ``test=reset_core``, ``test=errors`` (unexpected beat)
   * - R8
     - With a bounded probe sequence, batches of 2,560 distinct nodes overflowed in about a third of
       cases, and re-probes lengthened the round trip past 9 cycles.
     - medium
     - The supported batch is 2,048 distinct nodes with overflow under 1%. The probe limit is sized by
       the reference model of the table, a re-probe counts as contention, and overflow is reported.
     - the table reference model; ``test=errors`` (overflow on purpose)
   * - R9
     - The crosspoint queues, ring, read data and merge registers alone hold about 13,000 flops against
       a top estimate of 17,000 cells.
     - medium
     - The plan expects 25,000 to 35,000 cells at the top and takes the count from the first synthesis.
     - first synthesis report

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Seeds A and B each give three edges. Local IDs depend on arrival order and the edge records carry
       only local IDs, so the receiver cannot tell which frontier node is A. A seed without neighbors
       leaves no trace at all.
     - high
     - Every accepted seed, repeated or dropped, gives a seed record with its position in the batch and
       its local ID.
     - every bench run checks one seed record per seed; ``test=errors`` (dropped seeds)
   * - S2
     - With features on, one node of 4,096 neighbors per slice waits behind the nodes in the contexts.
       The walker reserves every landing row for that node's columns, the contexts' misses find no row
       for their feature reads, the remap stalls, and the unit hangs.
     - high
     - Column beats may hold at most 32 rows (224 to 255), and column rows are reserved in the order in
       which nodes enter the contexts, so the node in a context always gets rows first.
     - ``test=review`` (4,096 neighbors, features on)
   * - S3
     - A receiver that collects edges up to ``tlast`` before it accepts feature rows waits for the edge
       stream while the unit waits for ``m_feat_tready``.
     - high
     - The edge stream ends without waiting for feature rows. The interface specification states that
       the receiver must keep accepting feature rows while it waits for edges.
     - ``test=backpressure``
   * - S4
     - The effect of ``hresetn`` alone on an open batch, and of ``rst_n`` alone on the configuration,
       was not defined.
     - medium
     - After ``hresetn`` alone the open batch finishes on its captured configuration. After ``rst_n``
       alone the configuration is copied again before ``s_seed_tready`` rises.
     - ``test=reset_fabric``, ``test=reset_core``

Own review
----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A neighbor insert that made a level-0 entry needed a place in the node queue. With the queues of
       slices A and B full, A's contexts waited on B's remap and B's contexts on A's, and both stopped.
     - high
     - In the first phase only seeds create level-0 entries, and a seed is admitted only with a node
       queue place reserved. Phase-2 inserts are level 2 and never queue a node.
     - the crossbar and credit model; ``test=sustained``
   * - D2
     - With features on, every new node needs its own 64-byte read, and the two ports carry at most two
       beats a cycle, so 5 new nodes a cycle cannot be fed.
     - low
     - The sustained figure is taken with features off, as planned. Feature rows still leave at one a
       cycle once they are buffered.
     - ``test=sustained``, ``test=feature_burst``
   * - D3
     - The reference model of the table filled 4,096 slots with 2,048 random IDs: with a probe limit of
       eight, 47% of batches dropped an insert, against the stated overflow under 1%.
     - high
     - The probe limit is twenty (0.05% of 2,000 batches, 0.12% of 10,000).
     - the table reference model; the remap unit bench (forty keys fill a probe sequence)
   * - D4
     - The pipeline model, built from the plan as written, overflowed a two-entry write buffer with the
       inserts A/0, B/1, B/0, A/0, A/0 to one pair in consecutive cycles, since the plan names no stall
       for a full buffer.
     - medium
     - The remap admits an insert only while its pair's buffer and the inserts in flight to that pair
       leave room, and repeats a re-probe that lands on a full buffer.
     - the remap pipeline model (with a full-buffer stall); the remap unit bench (random contended sets)
   * - D5
     - A credit returns five cycles after it is spent, so one pair of source and home slice carries at
       most two messages in five cycles, and three responses in a row to one source stall the home.
     - low
     - None: uniform traffic spreads over eight destinations, and the sustained run meets its target.
     - the crossbar model; ``test=sustained``

Review of the top's scan order and clock tree
---------------------------------------------

Release 1.1 stitches the top's chains a second time after the clock tree and changes the top's tree.
An independent review with no part in the change read the proposal before it entered the flow, with
a trial layout of the new scan order (same netlist, floorplan and placement as release 1.0). The review
traced every chain of that layout, ran the scan shift simulation on it (80 chains, pass) and found no
failure of shift or functional mode. The findings below are the gaps it found, with what was
changed. Layout runs are named as in runs/top-buffering.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The Scan section said that chains are stitched by location after the first placement, which no
       longer holds at either level.
     - medium
     - The section describes both passes, the order inside a leaf and the limit of 1,500 flops.
     - this document; ``make scan-sim`` on the release layout
   * - C2
     - The new stitch connected ``scan_out`` straight to the last QN net and left its buffer to the
       limit repair. At ``scan_in[64]`` it stopped at an inverter pair of the earlier repair, deleted it
       and left the port on an SI pin until the repair rebuilt it. Its net release would also delete a
       port buffer that is held against changes.
     - medium
     - Each chain leaves through a ``scan_out`` buffer of its own, held against changes, as in the slice.
       The chain head passes buffers and inverter pairs, and no cell held against changes is deleted.
       The slice's stitch is left as it is, so the slice's layout stays that of release 1.0, and the top
       keeps its own copy of the helper procedures.
     - candidate layout: every port buffered (sign-off ``electrical``), ``make scan-sim``
   * - C3
     - The top's second pass had no check of the chain limit. Leaves are dealt whole, so a chain can
       exceed the even share by up to a leaf, and the limit would be crossed with about 21,500 ``clk``
       flops without any error before the scan simulation.
     - low
     - The stitch stops with an error when a chain would exceed 1,500 flops.
     - the stitch itself; ``make scan-sim`` with its length limit
   * - C4
     - Neither the placement nor the clock tree stage depended on the stitch script, so an edit to it
       rebuilt nothing.
     - low
     - Both stages depend on it.
     - ``make -n`` after an edit of the script
   * - C5
     - The proposal kept the tree because settings left the latency within 5%. The figures were not
       that close, the 60 and 80 ps bounds built one tree, the tree builder itself reported that its
       reserve of 66 ps used up the 30 ps bound, and no variant was taken past the clock tree stage.
     - medium
     - Four trees were taken through global routing and routing (runs/top-buffering.rst). The 60 ps
       bound cut the hold buffers of both stages from 18,523 to 11,084 and the overflow from 41,347 to
       31,449, so the top's tree takes it (13,335 hold buffers in the candidate, with the fixes of C2).
       Larger clusters and a 100 ps bound did less.
     - runs/top-buffering.rst, the candidate and release runs
   * - C6
     - The wire calibration was fitted and judged on one layout, from detailed routes, while the
       repairs estimate from global routes. The slew misses seen after routing sat on hold buffers that
       the hold repair added after the limit repair, which no margin or fit would cure.
     - medium
     - The fit was repeated on a second layout and agreed within 7% per layer. Used in the routing
       stage with a 20% margin, it raised the buffers of that stage from 3,373 to 4,801 and the overflow
       to 76,568, and a 20% margin alone moved repeaters from the limit repair to the setup repair, so the
       flow keeps the platform's values and its margin. The routing stage repairs the limits again after
       its hold repair.
     - runs/top-buffering.rst; sign-off ``electrical``
   * - C7
     - The new order changes the chains' lengths and inversion counts (chain 64: 1,502 to 1,507
       inversions), so a chain list or pattern set made from release 1.0 no longer applies.
     - low
     - The scan shift simulation traces the chains from each netlist, and the release record says that
       the chain list changed.
     - ``make scan-sim`` on the release layout
   * - C8
     - The cost in wire went unreported. QN hops at placement grew from 48.7 to 69.5 mm, total routed
       wire rose by 1%, and 1,335 hops still join different clock gates, 946 of them padded.
     - low
     - Reported in runs/top-buffering.rst. Ordering the leaves of a chain by their clock gate was not
       tried.
     - runs/top-buffering.rst
   * - C9
     - The proposal put most of the remaining hold padding on paths from slices 4 and 5. Of the 18,724
       hold buffers of the trial layout, 13,510 end at D pins but only 6,315 are launched from those
       slices. Ports account for 3,891 before outputs, 2,043 behind the read data inputs and 1,592
       behind ``ring_in``.
     - low
     - runs/top-buffering.rst gives the split.
     - ``make cell-classes``
