Graph sampling unit specification
=================================

The graph sampling unit (GSU) does in hardware the batch preprocessing of GNN training described in
"Hardware/Software Co-Programmable Framework for Computational SSDs to Accelerate Deep Learning Service
on Large-Scale Graphs" (section 2.2, batch preprocessing). It samples the neighbors of each seed from an
adjacency list in compressed sparse row form, gathers the feature rows of the sampled nodes and reindexes
them into a self-contained subgraph with 12-bit local IDs. The SSD and FPGA framework of that document
does not apply.

The chip carries four units, one beside each HBM stack's NoC port. Each unit is built in ASAP7 as one top
level, ``gsu_top``, that holds eight copies of one hardened partition, ``gsu_slice``. What is seen at the
ports and registers is given in the interface specification. This document describes how the unit is
built and derives its main sizes.

Data flow
---------

A seed enters the dispatcher, which hashes its 32-bit global ID to a home slice and queues it there.
The home slice inserts it into its remap table. A new level-0 entry joins the slice's node queue. The CSR
walker takes nodes from that queue, reads their row pointers and column indices from HBM and lands the
column beats in reserved rows of the slice's landing buffer. A sampling context loads one beat at a time
into its scan register, scans one neighbor a cycle and keeps a reservoir of up to 16 neighbors in flops.
After the scan it sends each sampled ID through the request crossbar to the neighbor's home slice. The
home slice inserts the ID and returns the local ID through the response crossbar, and the source slice
emits the edge record. A miss also reads the node's feature row into the home slice's landing buffer,
from which it leaves on the feature stream.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - level
     - function
   * - ``gsu_dispatch``
     - top
     - seed intake, home hash, seed queue per slice, batch and phase control
   * - ``gsu_xbar`` (2)
     - top
     - 8x8 buffered crossbar for requests and for responses, crosspoint queues of depth 2 at the
       destination's port, round-robin output arbiters, credit return
   * - ``gsu_axi_port`` (2)
     - top
     - round-robin read address arbitration over four slices, R register and broadcast to them
   * - ``gsu_edge_merge``
     - top
     - packs records from the eight slices into beats of eight
   * - ``gsu_feat_merge``
     - top
     - one row register per slice, then a two-level merge (north and south slice of a column, then the
       columns) into the output register, one row a cycle
   * - ``gsu_regs``
     - top
     - AHB-Lite registers in ``hclk``, configuration copy to ``clk``, status back
   * - ``gsu_ring``
     - top
     - entry, middle and exit register stages of the gradient-reduction ring
   * - ``gsu_remap``
     - slice
     - two-pair hash table in four 128x64 SRAMs, probe pipeline, write buffers and bypass, level
       lowering, phase-2 table walk, clear
   * - ``gsu_csr_walker``
     - slice
     - node queue, row pointer and column reads issued ahead of the contexts, column rows reserved in
       node order
   * - ``gsu_sampler``
     - slice
     - sampling contexts with scan register, pipelined draw and reservoir
   * - ``gsu_landing_buf``
     - slice
     - 256 rows of 64 bytes in four 256x128 SRAMs for feature rows and column beats, row tags and free
       lists, drain of feature rows

SRAMs, clock gates and synchronizers are instantiated through wrappers (``gsu_sram_128x64``,
``gsu_sram_256x128``, ``gsu_clock_gate``, ``gsu_sync``, ``gsu_reset_sync``, ``gsu_reset_bypass``).

Remap table
-----------

Each slice holds 512 slots in four ``fakeram7_128x64``, arranged as two pairs of two ways with 128 sets.
The local ID ``{slice, pair, set, way}`` therefore maps the 4,096 local IDs of a batch one to one onto
the 4,096 slots of the unit. An entry holds the 32-bit key, a 2-bit level and a valid bit.

A probe reads one set of one pair, which is two SRAMs and two 32-bit compares. A set without a match or a
free way sends the insert on to the next probe in the order that the interface specification gives.
Probes 2k and 2k+1 of that order address the same set in the two pairs, so an even probe also reads the
other pair whenever its write buffer is empty. P2 then decides the odd probe as well, and the insert goes
on without a re-probe. All SRAMs are single port. A write waits in the write buffer of its pair (four
entries) and is written in the first cycle in which that pair is not probed, so writes to one pair go on
while the other is probed, and a stream of misses does not stall the probes. Probes search the write
buffers and the in-flight stages by key and by set, so a repeated ID gets the slot of its first insert
and two new IDs never take one way.

Pipeline of one insert:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - P0
     - select the source (re-probe, then crossbar request, then seed), address the pair, compare the key
       with the in-flight stages and the write buffers
   * - P1
     - SRAM read of both ways (of both pairs beside an even probe), 32-bit compares, hit flags registered
   * - P2
     - hit, allocate, re-probe or drop decided, bypass applied, response, seed record, node and feature
       requests issued

The phase-2 table walk reads one set of one pair in a cycle in which P0 leaves that pair unused and holds
no seed, provided that the pair's write buffer is empty. Its two stages move beside P1 and P2. It
therefore takes no probe slot, and a slice that receives more inserts than the others still hands its
nodes to the walker as fast as they are expanded. If the node queue holds fewer than two nodes, requests
to the walk's pair wait until the walk has read it.

P1 is the path that the architecture fixes in one cycle. It holds about 240 ps of SRAM clock-to-output
(218 ps in the typical-only view plus its 10% derate), a 32-bit equality of about five gate levels and a
two-way OR.

A seed is taken only while the node queue has a place reserved for it, and in the first phase only seeds
can create level-0 entries. Neighbor inserts therefore never wait on the node queue, which would
otherwise close a loop through the contexts of two slices.

Round trip of an ID
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - place
     - step
   * - 0
     - source slice
     - request in the ``xbar_req_out`` register, home slice and set already hashed
   * - 1
     - top
     - request crosses the spine into the crosspoint queue of its destination port
   * - 2
     - home slice
     - arbiter and mux at the top, captured in the ``xbar_req_in`` register
   * - 3
     - home slice
     - P0
   * - 4
     - home slice
     - P1
   * - 5
     - home slice
     - P2, response in the ``xbar_rsp_out`` register
   * - 6
     - top
     - response into the response crosspoint queue
   * - 7
     - source slice
     - arbiter and mux, ``xbar_rsp_in`` register

The uncontended round trip is 7 cycles against the limit of 9, which leaves two cycles for registers on
the spine if placed timing asks for them. A re-probe after a full set is a collision in the table and
counts as contention, as does a wait in a crosspoint queue.

A plain 8x8 crossbar with input FIFOs saturates near 62% of its ports under uniform traffic, which is 4.9
inserts a cycle for the unit. The crosspoint queues remove head-of-line blocking, and the crossbar's unit
bench measures 0.83 of each output port under uniform load. The queues store only what their position
does not give: the source slice and the slice bits of the local IDs are restored from the queue index on
the way out, so a request queue entry holds 50 bits of the 56-bit request and a response entry 20 of 26.

The top sends each slice one feature credit, since the landing buffer already holds the rows. One slice
alone therefore delivers about 0.2 rows a cycle, and the output reaches one row a cycle when at least
five slices hold rows, which the bench's balanced burst measures.

Walker and landing buffer
-------------------------

The memory model of the bench answers a read between 100 and 160 cycles after its address. A slice that
sustains 0.625 inserts a cycle with a fanout of 16 finishes a node about every 26 cycles, and every node
needs two dependent reads of up to 160 cycles each, so about 12 nodes must be in flight. The walker holds
nodes in two stages. A ring of 16 entries takes nodes from the remap and keeps them while their row
pointer reads are outstanding; the ring index is the entry field of the read ID. Once a node's pointers
are known and its column reads start, it moves to a hand-off queue of 16 entries, from which the
contexts take nodes in order. A single ring of 16 for both stages held each node for two latencies and
limited the unit to about 4.9 inserts a cycle.

Each context hands its finished reservoir to a send stage and starts the next node at once, so scanning
and sending overlap. With two contexts a slice needs about 18 cycles for a node of degree and fanout 16.
The choice of two contexts, and the measurements behind it, are recorded with the runs.

The landing buffer has 256 rows of 64 bytes. Rows 224 to 255 are the column pool, and column beats never
take more. The walker reserves column rows strictly in the order in which nodes enter the contexts, so a
node in a context never waits on rows held by a node behind it, and a node of any degree completes as its
context frees rows. The other 224 rows hold feature rows. A feature read is issued only with a row
reserved, so ``rready`` never falls, and feature rows leave in any order, one a cycle.

A row or walker entry takes R beats only once its read has passed the AR handshake. The port returns
a slice's credit at the handshake, and the slice keeps the IDs of the reads it has sent and that wait for
their handshake, in the order sent, so each credit makes the oldest outstanding. The walker marks its
column rows and pointer entries by these credits. A pending feature row takes a beat unless its ID is
still in the landing buffer's AR register, in the slice's AR register or in that queue, which keeps the
lookup to six compares. The credit and the beat of one read each pass one port register and one slice
input register, so a read answered in the cycle after its handshake already counts as outstanding. A
beat for a row or entry that is reserved but not yet outstanding is dropped and flagged as an
unexpected beat. The two halves of a row pointer pair that straddles a 4 KB boundary are
two single-beat reads with one ID on one port, so they return in order.

Batch and phase control
-----------------------

The dispatcher runs the batch through these steps: start (configuration captured, ``ctl_start`` to every
slice), seeds up to ``tlast``, drain, phase 2 when two hops are set (``ctl_phase2``, table walk, drain),
close of the edge stream, close of the feature stream, and the table clear (``ctl_clear``). A phase has
drained when every slice has reported idle, and the top's seed queues and crossbars have been empty, for
16 consecutive cycles. A slice is idle when it holds no seed, insert, node, read or record and has no
request outstanding, so once all slices are idle together no work can start again without a new seed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``clk``
     - 1.25 ns
     - everything but the registers; SS, 0.63 V, 100 C
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite registers; asynchronous to ``clk``
   * - both, mode ``shift``
     - 10 ns
     - scan shift with ``scan_en`` and ``test_mode`` at 1

Uncertainty is 40 ps for setup and 10 ps for hold in both modes, with 5% derates on cells and nets and
10% on the SRAMs, whose views are typical only. Hold is met at FF as well as at SS.

One ``clk`` tree at the top feeds the spine registers and the eight slice clock pins, and is balanced
against the slices' own insertion delay. Clock gates are instantiated for the reservoirs, the scan
registers, the crosspoint queues and the feature staging registers, with the test enable tied to
``scan_en``. All core registers use a synchronous reset, since no ASAP7 scan flop has an asynchronous
one. Only the reset synchronizers, the first stages of all synchronizers and the writing side's toggles
of the two bus crossings are non-scan cells, because these clear asynchronously or may go metastable.
In test mode the core reset comes straight from ``rst_n``. The select sits after the distribution
registers and is an inverter and an AND-OR cell placed in the RTL, so that ``test_mode`` held at 0
removes every arc from the pin to the core registers. Synthesis would otherwise build the mux with a
consensus term, which keeps such an arc.

The register file crosses to ``clk`` by a continuous toggle handshake. The ``hclk`` side copies the
writable registers into holding registers and toggles a request whenever the previous copy has been
acknowledged. The ``clk`` side takes the holding registers two synchronizer stages after the request
changes and toggles the acknowledge. The status returns to ``hclk`` the same way. Only the core reset clears the two handshakes. It
clears the reading side's toggles and synchronizers at that side's edges, directly in the configuration
crossing, and in the status crossing once it has passed a reset synchronizer and a two-flop
synchronizer into ``hclk``. The writing side's are cleared at once through a reset synchronizer, which
holds them until two edges after the clear ends. No toggle from before the clear is then taken as a
transfer or an acknowledge, and every copy is of holding registers that have stood for the
synchronizer delay. That clear can stop the holding registers' clock gate at once, but only while no
copy is due, and registers cut short are loaded again in full before the next request. A register
reset leaves both handshakes running. The core learns of it through a reset synchronizer and a
two-flop synchronizer, so the configuration copy's validity changes only at ``clk`` edges, and the copy
counts again from the second transfer after that reset, because the first may carry holding registers
loaded before it. The status copy's validity likewise changes only at ``hclk`` edges, and after a core
reset it counts again from the second transfer. After ``hresetn`` falls, ENABLE leaves the core at the
second ``clk`` edge, or the third if the reset arrives within a setup time of the first, and
``s_seed_tready`` falls one edge later. The core sees the registers' reset values two transfers later.
A core reset keeps the configuration copy, which the core uses again after one transfer. The status
copy stays current through a register reset, so a read in the first ``hclk`` cycle after ``hresetn``
returns the core's state. After a core reset reaches the crossing, reads of STATUS and the LAST
registers registered at the next two ``hclk`` edges return the copy from before it. From the third edge
on (the fourth, if the reset arrives within a setup time of the first) they return 0 until two
transfers later.

Scan
----

Chains are split by clock domain and stay under 1,600 flops, so a load takes at most 16 us at the
100 MHz shift clock. Each slice has eight chains, and the top
has fifteen ``clk`` chains and one ``hclk`` chain. They are stitched by location after the first
placement and again once the clock tree stands. In the second pass a chain takes the flops of one leaf
of the tree (a leaf buffer, or a clock gate that drives flops itself) one after the other and enters
each leaf once, and the leaves are dealt to the chains of their domain in order of x. A hop inside a
leaf meets hold without padding. No chain crosses a clock domain, so no lockup latch is used, and the
hold repair pads the hops between leaves where their skew needs it. Each chain leaves through a buffer
of its own at its ``scan_out`` port. No chain ends on the first stage of a synchronizer. The slice declares its scan ports in its RTL so
that its abstract and RTL agree.

Floorplan
---------

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - size
   * - four ``fakeram_256x128`` (16.72 x 84.0 um)
     - 5,618 um2
   * - four ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 1,445 um2
   * - standard cells as planned, 24,000 at about 0.12 um2
     - about 2,900 um2
   * - standard cells placed, first synthesis (38,200 cells, 10,700 registers, scan and repair added)
     - about 7,050 um2
   * - standard cells routed, frozen RTL (44,352 cells at synthesis, with scan, port buffers, clock
       tree and repair)
     - 8,191 um2
   * - core at 53% utilization
     - (7,063 + 8,191) / 0.53 = 28,800 um2
   * - outline at 1.8:1, on the site and row grid
     - 229.01 x 127.17 um (4,241 sites, 471 rows)

The plan's outline of about 184 x 102 um assumed 24,000 cells. The first synthesis gave 38,200, mostly
because of the landing buffer's row tags and state, the walker's node ring, two 512-bit scan registers
and reservoirs, and the 512-bit pin registers of ``r_`` and ``feat_``, so the outline was recomputed from
it. The first outline, 220.48 x 122.31 um from the first synthesis, reached 57.2% once routed, so the
outline was recomputed from the routed cell area of the frozen RTL. The size is recomputed from each
synthesis. The long lower edge faces the spine and carries every signal
pin, on M3 and M5. The four feature SRAMs stand along the far long edge in two mirrored pairs with their
pin channels facing the logic. The remap SRAMs and the remap logic sit next to the ``xbar_req_in`` pins,
so the probe's compare is close to both the SRAM outputs and the response register. Signals use M1 to M5.

.. image:: slice_layout.png
   :width: 500

The picture is the routed slice (made by flow/slice/doc_image.tcl): the landing buffer's four SRAMs
along the upper edge in two mirrored pairs with their pin channels, the remap SRAMs in two columns at the
right, and the signal pins along the lower edge.
The grid uses M1 and M2 followpins and M5 and M6 straps, and the M6 straps are the slice's supply pins.

Top
~~~

The slices stand in two rows of four. North slices are placed in R0 and south slices in MX, so that every
slice's pin edge faces the horizontal spine between the rows. Column 0 holds slices 0 and 1, column 1
slices 2 and 3, column 2 slices 4 and 5 and column 3 slices 6 and 7, so that port 0 lands over columns 0
and 1 and serves slices 0 to 3. Channels between the slices of a row are 8 um wide and hold no logic.

The spine carries the ring, both read data broadcasts, the crossbars, the merges and the dispatcher. Its
worst horizontal cross-section holds about 2,700 signals (ring 528, read data 527, feature merge 526,
crossbars about 620, the rest about 500). With half of M2 and about 70% of M4 and 85% of M6 free for
these buses, there are about 42 horizontal tracks per micrometre, so the buses need about 64 um. The
plan gave the spine 96 um to leave room for its cells, and a die of about 780 x 320 um from slices of
184 x 102 um.

The built outline follows from the slice's size (229.014 x 127.17 um) and the rules below, which
flow/top/floorplan.tcl applies.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - size
   * - four slices, three 8 um channels and two 10 um edges
     - 4 x 229.014 + 3 x 8 + 2 x 10 = 960.06 um
   * - width rounded up to the last bump column
     - 987.5 um (27.44 um added)
   * - slices centred, on the 0.144 um column step
     - columns at x = 23.76 um and every 237.01 um
   * - lower edge of 8 um on the 0.27 um row grid
     - 8.1 um
   * - south slices, then a gap of 0.54 um
     - up to 135.81 um
   * - spine of 370 rows
     - 99.9 um, up to 235.71 um
   * - a gap of 0.54 um, the north slices and an 8 um edge, on the row grid
     - 371.52 um
   * - die
     - 987.5 x 371.52 um = 366,876 um2
   * - bump array
     - 20 columns by 7 rows, 140 bumps

The bump array is fixed to the die origin, with bump centres at 25 + 50k um in both directions, so the
block keeps its place on the package map. At the least width of 960.06 um the last whole column would
stand at x = 925 um, 39 um inside the east slices, and their outer strip would draw its current from one
side only, while the first column stands 1.2 um inside the west slices. The width is therefore rounded up
until the next column's 25 um pad (centre 975 um) ends at the die's edge. The end columns then stand at
25 and 975 um, against slice edges at 23.76 and 963.85 um. The height is not rounded. Its seventh row (centre 325 um) stands 38 um inside the
north slices' outer edge, an eighth row would need 16 um more height, and the drop with seven rows stays
under the limit (the top's sign-off run). The spine's 370 rows are the upper end of the
90 to 100 um that the bus count needs. They are set by routing tracks, not cell area: the routed spine
holds 16,012 um2 of cells in its 96,650 um2 of rows (the top's sign-off run), and global routing ends
without overflow.

The ring's entry stage sits at the spine's west end, its middle stage at the center and its exit stage at
the east end. Top signals use M2 to M7, and M8, M9 and the bump layer carry supply only.

Power grid and IR drop
----------------------

Bumps sit on a 50 um array fixed to the die origin, with VDD and VSS alternating in both directions.
Each bump is a bump cell on the Pad layer over interleaved M9 straps and joins only the straps of its own
net. M8 runs across, and M7 drops to the slices' M6 straps and to M5 straps in the spine. The spine has
no top-level M6 straps, so M6 stays free for the buses, and the M7 straps leave about 85% of the M7
tracks to signals.

The hand-off sheet limits static drop to 3% per rail at 1.25 times the peak run's power. Drop scales with
current, so the limit at the peak run's own power is 3% / 1.25 = 2.4%. The drops of the levels add, so it
is shared as 1.8% at the top and 0.6% in the slice. For the analysis each ``fakeram_256x128`` is taken at
2.0 mW and each ``fakeram7_128x64`` at 0.8 mW, accessed every cycle.

Capacity
--------

With uniform hashing a batch of 2,048 distinct nodes puts about 256 nodes into each slice's 512 slots.
The reference model of the table fills all 4,096 slots with random batches and counts the batches in
which some insert finds no slot within the probe limit:

.. list-table::
   :header-rows: 1

   * - probe limit
     - 8
     - 12
     - 16
     - 20
     - 24
   * - batches of 2,048 nodes that overflow
     - 47.3%
     - 5.4%
     - 0.7%
     - 0.05%
     - 0

The figures are from 2,000 batches (seed 1). A second run of 10,000 batches gave 0.12% at a limit of 20.
The plan's first limit of eight probes overflowed about half the batches, so the limit is twenty, which
keeps 2,048 nodes well under 1%. About 12% of inserts go past their first probe. A re-probe adds three
cycles to the round trip and counts as contention, unless the odd probe was read together with the even
one. Larger batches are accepted, and inserts that find no slot are dropped and reported (11% of batches
at 2,560 nodes, 94% at 3,072).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - value
     - measured by
   * - sustained inserts, features off, two-hop batch of about 2,000 distinct nodes
     - at least 5.0 a cycle
     - bench run ``test=sustained``
   * - feature rows out over a buffered burst of 256 rows
     - 1.0 a cycle
     - bench run ``test=feature_burst``
   * - uncontended ID round trip
     - at most 9 cycles (7 planned)
     - unit benches of the crossbar and the remap
   * - setup at SS, hold at SS and FF, both modes
     - no violation with 5% OCV
     - sign-off timing
   * - static IR drop at peak power
     - top 1.8%, slice 0.6%
     - sign-off at each level, and a flat analysis
   * - SLVT share
     - at most 28% of cells
     - project script
   * - slice utilization
     - 53%
     - project script
   * - plain channel width
     - at most 10 um (8 planned)
     - project script
   * - cells
     - slice 24,000, top 17,000 (the hand-off sheet's estimates; 25,000 to 35,000 expected at the
       top), corrected below
     - synthesis of the frozen RTL

Size of the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~

The estimates of 24,000 cells for a slice and 17,000 for the top came before the RTL. Synthesis of the
frozen RTL gives 44,352 cells for the slice and 37,731 for the top, or 392,027 for the whole block with
its eight slices, and these are the planned sizes. ``make cell-breakdown`` counts the cells by unit from
a second synthesis in which every module keeps its borders. Logic is then not shared across them, so
its totals lie 1.3% (slice) and 8.6% (top) above the flow's flat netlists. Registers are flip-flops.

.. list-table:: gsu_slice
   :header-rows: 1

   * - unit
     - registers
     - other cells
     - cells
   * - walker (``u_walker``)
     - 3,410
     - 10,440
     - 13,850
   * - landing buffer (``u_landing``)
     - 2,621
     - 8,645
     - 11,266
   * - sampler (``u_sampler``)
     - 2,711
     - 5,791
     - 8,502
   * - slice level: configuration, port registers (512-bit read data, feature row) and seed FIFO
     - 2,148
     - 4,460
     - 6,608
   * - remap (``u_remap``)
     - 993
     - 3,671
     - 4,664
   * - hash (``u_hash``) and feature clock gate
     - 0
     - 40
     - 40
   * - total with borders kept
     - 11,883
     - 33,047
     - 44,930
   * - flat netlist of the flow
     - 11,883
     - 32,469
     - 44,352

.. list-table:: gsu_top
   :header-rows: 1

   * - unit
     - registers
     - other cells
     - cells
   * - request crossbar (``u_xbar_req``)
     - 6,681
     - 5,125
     - 11,806
   * - feature merge (``u_feat_merge``)
     - 4,750
     - 2,329
     - 7,079
   * - response crossbar (``u_xbar_rsp``)
     - 2,841
     - 3,069
     - 5,910
   * - ring (``u_ring``)
     - 1,584
     - 3,696
     - 5,280
   * - AXI ports (``u_axi_port_0``, ``u_axi_port_1``)
     - 2,666
     - 2,334
     - 5,000
   * - dispatcher (``u_dispatch``)
     - 791
     - 1,497
     - 2,288
   * - edge merge (``u_edge_merge``)
     - 1,348
     - 863
     - 2,211
   * - registers block (``u_regs``)
     - 610
     - 660
     - 1,270
   * - top level: reset stages, reset synchronizer, nine reset bypasses and glue
     - 12
     - 125
     - 137
   * - total with borders kept
     - 21,283
     - 19,698
     - 40,981
   * - flat netlist of the flow
     - 21,283
     - 16,448
     - 37,731

Layout adds scan, the clock trees, port buffers and timing repair. The slice's sign-off run counts
51,902 placed cells and the top's 113,167 (the clean sign-off run of 57c9954). By the names that the
repairs give them, 3,563 of the slice's are hold buffers and 2,393 other repair buffers, and 32,693 and
26,569 of the top's.

RTL freeze
----------

The RTL of commit 927b5c0 is frozen. A later change needs a reason from a sign-off report, a review
finding or a failing test, and is recorded with the runs. The first freeze was at 95f6332. The one
change since then places the test-mode reset select as library cells, because the sign-off crossing
search on the routed top found the pin's reset reaching 1,981 registers in functional mode through
the consensus term of the synthesized mux.
