Interface
=========

The graph sampling unit (GSU) is one block with a core clock ``clk`` of 800 MHz and an AHB-Lite
register clock ``hclk`` of 400 MHz, asynchronous to ``clk``. Software writes the graph's addresses and
the sampling parameters into the registers and enables the unit. The aggregation engine then sends seed
node IDs on ``s_seed`` and receives the sampled subgraph on ``m_edge`` and ``m_feat``. The unit reads
the graph and the feature rows from HBM over two AXI4 read ports. This document gives what is seen at
the ports and registers, in enough detail to verify the unit from.

Ports
-----

Every output comes from a register. A ``tready`` or ``arready`` input only decides whether the output
register advances, so no path runs combinationally from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion; also ARESETn of both AXI4 read ports
   * - ``hclk``
     - in
     - 1
     - register clock, 2.5 ns or slower, at any phase to ``clk``
   * - ``hresetn``
     - in
     - 1
     - register reset (AHB HRESETn), active low, released synchronously to ``hclk``
   * - ``m0_axi_ar*``, ``m0_axi_r*``
     - 
     - 
     - AXI4 read port 0, serving slices 0 to 3
   * - ``m1_axi_ar*``, ``m1_axi_r*``
     - 
     - 
     - AXI4 read port 1, serving slices 4 to 7
   * - ``mN_axi_arvalid``, ``arready``
     - out, in
     - 1
     - read address handshake
   * - ``mN_axi_araddr``
     - out
     - 40
     - byte address, aligned to 64 bytes
   * - ``mN_axi_arid``
     - out
     - 12
     - read ID (see `Reads`_)
   * - ``mN_axi_arlen``
     - out
     - 8
     - 0, or 1 for a row pointer pair that straddles a 64-byte boundary within a 4 KB page
   * - ``mN_axi_arsize``, ``arburst``
     - out
     - 3, 2
     - always 6 (64 bytes) and INCR
   * - ``mN_axi_rvalid``, ``rready``
     - in, out
     - 1
     - ``rready`` is 1 whenever the core is out of reset
   * - ``mN_axi_rdata``
     - in
     - 512
     - read data, byte 0 in bits 7:0
   * - ``mN_axi_rid``, ``rresp``, ``rlast``
     - in
     - 12, 2, 1
     - SLVERR and DECERR are reported as an AXI error of the batch
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 2, 1, 1
     - AHB-Lite slave, ``hclk`` domain
   * - ``ahb_haddr``
     - in
     - 12
     - byte address of a register
   * - ``ahb_hsize``
     - in
     - 3
     - only word writes (2) take effect
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - in, out
     - 32
     - write and read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - always 1 and OKAY, so every transfer has zero wait states
   * - ``s_seed_tvalid``, ``tready``
     - in, out
     - 1
     - seed stream (AXI4-Stream)
   * - ``s_seed_tdata``
     - in
     - 32
     - global node ID of the seed
   * - ``s_seed_tlast``
     - in
     - 1
     - last seed of the batch
   * - ``m_edge_tvalid``, ``tready``
     - out, in
     - 1
     - edge stream (AXI4-Stream)
   * - ``m_edge_tdata``
     - out
     - 256
     - eight 32-bit records, record k in bits 32k+31:32k
   * - ``m_edge_tlast``
     - out
     - 1
     - last beat of the batch
   * - ``m_feat_tvalid``, ``tready``
     - out, in
     - 1
     - feature stream (AXI4-Stream)
   * - ``m_feat_tdata``
     - out
     - 512
     - a 64-byte feature row as read from memory; 0 on the end marker
   * - ``m_feat_tuser``
     - out
     - 13
     - bits 11:0 local ID, bit 12 end marker
   * - ``m_feat_tlast``
     - out
     - 1
     - set on the end marker beat only
   * - ``ring_in``, ``ring_out``
     - in, out
     - 528
     - gradient-reduction ring; ``ring_out`` is ``ring_in`` delayed by exactly three ``clk`` cycles
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode takes both resets straight from their pins. Apart from its resets,
       the unit works in test mode as in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80
     - scan chains: bits 8k+7:8k belong to slice k, bits 78:64 to the top's ``clk`` logic, bit 79 to the ``hclk`` logic

Batch operation
---------------

A batch starts with the first seed accepted after CTRL.ENABLE is set and ends with the seed that carries
``s_seed_tlast``. The configuration registers are copied into the core when the batch starts, so writes
during a batch take effect at the next batch. Accepted seeds are numbered from 0 in arrival order. This
position is 16 bits wide and wraps. ``s_seed_tready`` is 0 while ENABLE is clear and no batch is open.

Every node has a home slice given by the hash below. The home slice stores the node in its remap table
and the slot number becomes the node's local ID. A seed is stored at level 0. The neighbors sampled while
expanding hop 0 are stored at level 1, and those sampled at hop 1 at level 2. An entry keeps the lowest
level of all its inserts. When an entry becomes level 0, because a new seed was stored or a seed found
the node at level 1 or 2, the node is queued for expansion at hop 0. A seed that repeats is expanded once.

Expanding node ``v`` at hop ``h`` reads its row pointers ``ptr[v]`` and ``ptr[v+1]`` (64 bits each, at
ROWPTR_BASE + 8v) and the degree ``d = ptr[v+1] - ptr[v]`` column indices (32 bits each, from
COLIDX_BASE + 4 ptr[v]), or none when ``ptr[v+1]`` is below ``ptr[v]``. The unit samples up to ``F``
of them by Algorithm R, with ``F`` = FANOUT0 at hop 0 and FANOUT1 at hop 1, and inserts each sampled
neighbor at level ``h + 1``. Each completed insert
of a neighbor gives one edge record (frontier local ID, neighbor local ID, hop flag ``h``).

With CTRL.TWO_HOP set, a second phase starts once every insert of the first phase has completed. Every
entry of level 0 or 1 is then expanded once at hop 1. Seeds are sampled again, with a different draw,
because the draw includes the hop. Level 2 entries are not expanded. With one hop, only the first phase
runs.

An insert that misses allocates a slot and, with CTRL.FEAT_EN set, reads the node's 64-byte feature row
from FEAT_BASE + 64 ``id``. The row leaves on ``m_feat`` tagged with the local ID. An insert that hits
returns the stored local ID and reads nothing, whatever level it changes.

Every accepted seed, repeated or dropped, gives one seed record with its position and local ID, so that
the receiver can find each seed in the subgraph.

Batch end
~~~~~~~~~

The edge stream ends with ``m_edge_tlast`` once every insert of the last phase has completed and every
edge and seed record has left. It does not wait for feature rows. The last beat may hold no valid record.

The feature stream ends with an end marker beat (``m_feat_tuser[12]`` = 1, ``tdata`` and local ID 0,
``tlast`` = 1) once every insert of the last phase has completed, no read is outstanding and every
feature row of the batch has left. With FEAT_EN clear the end marker is the only beat of the batch.

Each slice then clears its table in 128 cycles, and ``s_seed_tready`` stays low until the clear is done.
The clear starts once both end beats have been taken, and ``s_seed_tready`` rises at most 160 cycles
after the later of them.

The receiver must keep accepting feature rows while it waits for the edge stream. A full landing buffer
stops new inserts, and therefore new edge records, until feature rows leave. The receiver must also keep
accepting edge records while it waits for feature rows, because every insert leaves a record on the edge
stream and inserts stop while records cannot leave. The edge stream never waits
on the feature stream, so a receiver that collects all edges before it takes any feature row still
completes the batch as long as it takes feature rows while edge records are still arriving.

Order and collisions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - edge records and feature rows of one batch
     - order is free, within and between the two streams
   * - one global ID inserted twice while the first insert is still in the pipeline
     - both get the local ID of the first; only the first reads a feature row
   * - two new IDs that hash to one set in consecutive cycles
     - they take different ways, or the second probes further
   * - a seed and a neighbor insert of one node, in either order
     - one local ID; the node is expanded at hop 0 as a seed; one feature row
   * - a seed that repeats in one batch
     - one local ID, two seed records, one expansion
   * - R beats for different slices in consecutive cycles
     - each lands in its slice; a port delivers one beat per cycle
   * - AHB write to a configuration register during a batch
     - takes effect at the next batch
   * - AHB write to a read-only or unused offset
     - ignored
   * - batch with more distinct nodes than fit within the probe limit
     - the insert is dropped, counted in LAST_OVERFLOW and flagged in LAST_ERRORS; a dropped neighbor
       gives no edge record, a dropped seed gives a seed record with the dropped flag and no expansion

Local IDs are unique within a batch but not dense. A local ID is ``{home slice[2:0], pair, set[6:0],
way}``, the slot where the node was stored, so it depends on arrival order. The unit supports batches of
up to 2,048 distinct nodes, at which a batch overflows the table with a probability under 1%.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - bits
     - edge record (kind 0)
     - seed record (kind 1)
   * - 11:0
     - neighbor local ID
     - seed local ID, 0 when dropped
   * - 23:12
     - frontier local ID
     - position in the batch, bits 15:0 of it in record bits 27:12
   * - 24
     - hop flag
     - (position)
   * - 27:25
     - 0
     - (position)
   * - 28
     - 0
     - dropped by table overflow
   * - 29
     - 0
     - 0
   * - 30
     - kind = 0
     - kind = 1
   * - 31
     - valid = 1
     - valid = 1

A record slot with bit 31 clear is empty and all zero. Valid records may stand in any slot of a beat.

Hash and draw
-------------

``rotr(x, n)`` is a rotation of the 32-bit word ``x`` right by ``n`` bits.

The home hash of an ID ``x`` is ``h = a ^ rotr(a, 7) ^ rotr(a, 17)`` with
``a = x ^ rotr(x, 13) ^ rotr(x, 23)``. The home slice is ``h[2:0]``, the first pair ``p0 = h[3]`` and
the first set ``s0 = h[10:4]``. Probe ``k`` (from 0) reads pair ``p0 ^ k[0]`` and set
``(s0 + (k >> 1)) mod 128``. After twenty probes without a match or a free way, the insert is dropped.

The draw for the neighbor with index ``i`` (from 0, 24 bits) of node ``v`` at hop ``h`` with the batch
seed ``S`` is ``r = (c ^ rotr(c, 11) ^ rotr(c, 24))[15:0]``, with ``c = b ^ rotr(b, 5) ^ rotr(b, 16)``
and ``b = v ^ S ^ {i[23:0], h, 7'b0}``. The slot is ``j = (r (i + 1)) >> 16``, so ``0 <= j <= i``.

Algorithm R with fanout ``F`` keeps neighbor ``i`` in slot ``i`` for ``i < F``, and for ``i >= F``
replaces slot ``j`` when ``j < F``. The sample is slots 0 to ``min(F, d) - 1``, inserted in slot order.
Only the first 2\ :sup:`24` neighbors of a node are scanned.

Reads
-----

Every read is 64 bytes from an aligned address. The read of a node's two row pointers is one beat, or two
beats (``arlen`` = 1) when the pair straddles a 64-byte boundary, that is when
(ROWPTR_BASE + 8v) mod 64 = 56. A pair that straddles a 4 KB boundary, where
(ROWPTR_BASE + 8v) mod 4096 = 4088, is read instead as two single-beat reads with the same ID. Column
indices are read one beat per 64-byte block that holds part of the list. A feature read is one beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ARID bits
     - content
   * - 11:10
     - slice within the port (slice index bits 1:0)
   * - 9:8
     - 00 for a beat that lands in the slice's landing buffer (feature row or column beat), 01 for a row
       pointer read
   * - 7:0
     - landing row, or the walker entry for a row pointer read

The memory may return reads of different IDs in any order. The unit reserves space for every read before
it issues it, so ``rready`` never falls. A beat whose ID names no outstanding read is dropped and flagged
as an unexpected beat. A beat with SLVERR or DECERR is flagged as an AXI error. A row pointer read with an
error gives the node degree 0, a column beat with an error gives no neighbors and the index ``i`` of the
later neighbors counts only the neighbors delivered, and a feature row with an error is still sent. A
beat that arrives while no batch is open is dropped and flagged in no batch.

Registers
---------

The registers are in the ``hclk`` domain and have zero wait states.

.. list-table::
   :header-rows: 1
   :widths: 8 17 7 12 56

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - 0 ENABLE, 1 FEAT_EN, 2 TWO_HOP
   * - 0x04
     - FANOUT
     - rw
     - 0x00001010
     - 4:0 FANOUT0, 12:8 FANOUT1; 0 is taken as 1, and values above 16 as 16
   * - 0x08
     - ROWPTR_BASE_LO
     - rw
     - 0
     - address bits 31:0; bits 2:0 are kept but taken as 0
   * - 0x0C
     - ROWPTR_BASE_HI
     - rw
     - 0
     - 7:0 address bits 39:32
   * - 0x10
     - COLIDX_BASE_LO
     - rw
     - 0
     - address bits 31:0; bits 1:0 are kept but taken as 0
   * - 0x14
     - COLIDX_BASE_HI
     - rw
     - 0
     - 7:0 address bits 39:32
   * - 0x18
     - FEAT_BASE_LO
     - rw
     - 0
     - address bits 31:0; bits 5:0 are kept but taken as 0
   * - 0x1C
     - FEAT_BASE_HI
     - rw
     - 0
     - 7:0 address bits 39:32
   * - 0x20
     - BATCH_SEED
     - rw
     - 0
     - seed of the sampling draw
   * - 0x24
     - STATUS
     - ro
     - 
     - 0 READY (core out of reset, configuration copied, tables clear, no batch open), 1 BATCH_OPEN,
       31:16 BATCHES_DONE (batches closed since the last core reset)
   * - 0x28
     - LAST_ERRORS
     - ro
     - 
     - errors of the last closed batch, 0 after a core reset until a batch closes: 0 table overflow,
       1 AXI error, 2 unexpected beat
   * - 0x2C
     - LAST_OVERFLOW
     - ro
     - 
     - 15:0 inserts dropped in the last closed batch, saturating; 0 after a core reset until a batch
       closes
   * - 0x3C
     - ID
     - ro
     - 0x47530100
     - block identification

Other offsets read 0 and ignore writes. Bits outside the listed fields read 0 and ignore writes. The
registers cross to the core and back by handshakes. With ``hclk`` at 2.5 ns, a register write reaches
the core within 20 ``clk`` cycles of its data phase, or 22 for a write whose address phase is in the
first ``hclk`` cycle after ``hresetn`` is released. A register reset clears ENABLE in the core within 5
``clk`` cycles, and STATUS and the LAST registers show the core's state of at most 8 ``hclk`` cycles
before.

Resets
------

A core reset (``rst_n``) alone aborts an open batch. Both streams restart empty, with no ``tlast`` or end
marker for the aborted batch. Because ``rst_n`` is also ARESETn of both read ports, the NoC drops
responses to reads issued before the reset. After the release each slice clears its table, the core
takes a fresh copy of the configuration from the registers, and only then does ``s_seed_tready`` rise.
The registers keep their values.

A register reset (``hresetn``) alone returns the registers to their reset values, which clears ENABLE.
An open batch finishes on the configuration it captured, and its seeds are still accepted up to
``tlast``. No new batch starts until software enables the unit again. The core's counters are not reset.

``rst_n`` reaches the core through a synchronizer, so ``clk`` must run while it is asserted, and the
core's ports become inactive from the second rising edge of ``clk`` after ``rst_n`` falls. In functional
mode ``rst_n`` must therefore be held low for at least two rising edges of ``clk``. A pulse that covers one
edge still resets the whole core, but the ports show their old state at the second edge, when the stream
partners and the NoC are already out of reset and can take a beat or a read of the aborted batch. In test
mode the pin resets the ports at the first edge. ``hresetn``
is used as the synchronous reset of the register file, since AMBA makes its release synchronous to
``hclk``, so a transfer whose address phase is in the first ``hclk`` cycle after the release takes
effect.

No port accepts a transfer while the logic behind it is in reset. While the core is in reset,
``s_seed_tready``, ``m_edge_tvalid``, ``m_feat_tvalid``, ``arvalid`` and ``rready`` are 0 and every
other output is 0 as well, apart from ``arsize`` and ``arburst``, which stay 6 and INCR. During ``hresetn``, ``ahb_hreadyout`` is 1 and a transfer has no effect. The ring registers have no reset and keep running
through both resets, because the ring belongs to the matrix clusters on either side.
