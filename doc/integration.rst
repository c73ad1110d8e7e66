Integration notes
=================

The GSU is delivered as one top-level block, ``gsu_top``, that holds eight instances of the hardened
slice ``gsu_slice``. ``make handoff`` collects the views into build/handoff:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - gsu_top.gds, gsu_top.lef, gsu_top.v, gsu_top.spef
     - the top's layout with the slices merged in, its abstract, netlist and parasitics
   * - gsu_top_slow.lib, gsu_top_typical.lib, gsu_top_fast.lib
     - the top's timing views at SS, TT and FF, each written in a session with that corner alone and
       the slice's view of the same corner
   * - gsu_top.pins
     - the top's signal pins in order along its edges, with layer and position
   * - gsu_slice.gds, gsu_slice.lef, gsu_slice.v, gsu_slice.spef
     - the slice's layout, abstract, netlist and parasitics
   * - gsu_slice_slow.lib, gsu_slice_typical.lib, gsu_slice_fast.lib
     - the slice's timing views at SS, TT and FF, each written in a session with that corner alone
   * - gsu_slice.pins
     - the slice's signal pins in order along its edge, with layer and position
   * - gsu_top.func.sdc, gsu_top.shift.sdc, gsu_slice.func.sdc, gsu_slice.shift.sdc
     - the constraints of both modes

Placement and routing
---------------------

The block is 987.5 x 371.52 um. The AXI4 read ports and the AHB-Lite port are on the north edge (port 0
over the west half, port 1 over the east half, AHB at the center), the seed and output streams and the
scan ports on the south edge, ``ring_in`` on the west edge and ``ring_out`` on the east edge, at the
height of the spine. Signals of the block use M2 to M7. M8, M9 and the Pad layer carry supply only, and
the chip's routing above the block may use no layer below M8 over it.

The slice is 229.01 x 127.17 um. Every signal pin is on its long lower edge, on M3 and M5, and its
supply pins are its M6 straps. One abstract serves all eight instances. North slices are placed R0 and
south slices MX, so every pin edge faces the spine.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - level
     - layer
     - width (um)
     - pitch (um)
     - use
   * - slice
     - M1, M2
     - 0.018
     - row
     - followpins
   * - slice
     - M5
     - 0.12
     - 4.05
     - vertical straps
   * - slice
     - M6
     - 0.288
     - 5.4
     - horizontal straps, the slice's supply pins
   * - top
     - M1, M2
     - 0.018
     - row
     - followpins in the spine
   * - top
     - M5
     - 0.12
     - 8.64
     - spine straps under the M7 straps, joined by via stacks every 10.8 um
   * - top
     - M7
     - 0.544
     - 8.64
     - vertical straps to the slices' M6 pins and the spine's M5 straps
   * - top
     - M8
     - 1.6
     - 6.25
     - horizontal straps
   * - top
     - M9
     - 1.6
     - 6.25
     - vertical straps, four of each net under every bump
   * - top
     - Pad
     - 25 x 25
     - 50
     - bump cells, VDD and VSS alternating in both directions

The bumps sit on the 50 um array fixed to the die origin, with centers at (25 + 50 i, 25 + 50 j) um,
and VDD where i + j is even. The spine has no M6 straps, so M6 stays free for the buses between the
slices. The pitch values are those of the grid scripts in flow/slice/pdn.tcl and flow/top/pdn.tcl.

Clocks, resets and interfaces
-----------------------------

``clk`` enters at the center of the south edge and ``hclk`` at the center of the north edge, both on
M5 through the middle channel between the slices, and the two clocks are asynchronous to each other. ``rst_n`` is ARESETn of both AXI4 read ports: the NoC port must be reset with it and drop the
responses to reads issued before the reset. ``hresetn`` must be released synchronously to ``hclk``, as
AMBA requires. ``clk`` must run while ``rst_n`` is asserted.

The receiver of ``m_edge`` and ``m_feat`` must keep accepting feature rows while it waits for the edge
stream, because a full landing buffer stops inserts and therefore edge records. The edge stream never
waits for the feature stream.

The ring ports take 500 ps at each edge, the AXI4 ports 560 ps, the AHB-Lite port 1.25 ns and the
streams 440 ps, all counted from the mean clock arrival at the port registers. The interface
specification gives the ports, registers and the rules at collisions and resets.
