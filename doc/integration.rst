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
     - the constraints of both modes, with the port budgets counted from a named register of mean
       clock arrival
   * - gsu_top.func.no_drivers.sdc, gsu_top.shift.no_drivers.sdc, gsu_slice.func.no_drivers.sdc,
       gsu_slice.shift.no_drivers.sdc
     - the same constraints without their driving cells, as the timing views were written. Read
       back, they differ from the files above only in those lines and, where two registers tie for
       the mean clock arrival, in the register a budget counts from, whose clocks then arrive within
       1 ps of each other (the hclk budgets of the top: 0.08 ps)

The tables below are written by ``make integration-tables`` from the built layouts, the constraints
and the sign-off reports, and each names the runs it was read from.

Outline and placement
---------------------

The block is 987.5 x 371.52 um. It stands beside the NoC port of its HBM stack with its north edge
facing the port, because both AXI4 read ports and the AHB-Lite port have their pins on that edge. The
block is delivered for placement in R0, with its origin 25 um below and 25 um left of a bump centre of
the package's 50 um array, because the bump array is fixed to the block's origin (see `Bumps`_). A
mirrored or rotated block would need a bump map of its own, and a mirror about the vertical axis or a
rotation by 180 degrees would also swap VDD and VSS on the checkerboard.

.. include:: integration/outline.rst

The slice is 229.01 x 127.17 um. Every signal pin is on its long lower edge, on M3 and M5, and its
supply pins are its M6 straps. One abstract serves all eight instances. North slices are placed R0 and
south slices MX, so every pin edge faces the spine.

Pins
----

Every signal pin of the block lies on an edge. The AXI4 read ports are on the north edge, port 0 west
of the centre and port 1 east of it, with the AHB-Lite port between them. The seed and output streams,
``rst_n``, ``test_mode`` and the scan ports are on the south edge. ``ring_in`` enters on the west edge
and ``ring_out`` leaves on the east edge, at the height of the spine. gsu_top.pins gives every pin
with its layer and position.

.. include:: integration/pins.rst

Port timing
-----------

The port delays are the chip's share of each path. A maximum input delay is the time that the chip's
side may take from the clock edge to the port, and a maximum output delay the time that it needs from
the port to the next edge. They are counted from the clock's mean arrival at the block's registers, so
the chip's tree must deliver the edge to its own registers at that time (see `Clocks`_). Minimum delays
are 0, so each side meets hold with its own part of the path.

The SRAMs have timing views at the typical corner only, and the top is timed with the slices' Liberty
views, so timing figures that rest on either are estimates. This holds for the block's own Liberty
views and for the slack that sign-off gives at the top. The flat timing of all eight slice netlists
(runs/flat-timing.rst) covers the second.

.. include:: integration/port_timing.rst

.. include:: integration/port_drive.rst

Clocks
------

``clk`` enters at the centre of the south edge and ``hclk`` at the centre of the north edge, both on
M5 in the middle channel between the slices. The two clocks are asynchronous to each other.

.. include:: integration/clock_ports.rst

The insertion delay below runs from each clock port to the block's sinks, with every slice linked.
The chip's tree must reach the port that much earlier than its own registers at the other end of the
port paths. The port delays count from the mean arrival at the top's own registers. The slices'
registers see ``clk`` earlier than the top's (the last two columns), and the paths between them are
timed in the block's flat timing.

.. include:: integration/clock_insertion.rst

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - function
     - rule
   * - ``rst_n``
     - core reset and ARESETn of both AXI4 read ports, asserted asynchronously and released through
       the block's reset synchronizer
     - Hold it low for at least two rising edges of ``clk``, with ``clk`` running. The NoC port must
       be reset with it and drop the responses to reads issued before the reset.
   * - ``hresetn``
     - register reset (AHB HRESETn), the synchronous reset of the register file
     - Release it synchronously to ``hclk``, as AMBA requires. It acts at a rising edge of ``hclk``.
   * - ``test_mode``
     - held at 1 in test mode
     - Both resets then act straight from their pins, and ``rst_n`` resets the ports at the first
       edge.

The interface specification gives what each reset does to the ports and registers.

Streams
-------

The receiver of ``m_edge`` and ``m_feat`` must keep accepting feature rows while it waits for the edge
stream, because a full landing buffer stops inserts and therefore edge records. It must also keep
accepting edge records while it waits for feature rows, because every insert leaves a record on the
edge stream and inserts stop while records cannot leave. The end of the edge stream does not wait for
feature rows.

Bumps
-----

The supply enters through the block's own bumps, which sit on an array fixed to its origin so that
the block keeps its place on the package map. The package's VDD and VSS bumps must stand at the
positions of doc/integration/bumps.csv.

.. include:: integration/bumps.rst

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

Pitches are those of one net. VDD and VSS straps alternate at half the pitch. The spine has no M6
straps, so M6 stays free for the buses between the slices. The widths and pitches are those of the
grid scripts flow/slice/pdn.tcl and flow/top/pdn.tcl.

Signals of the block use M2 to M7, and M8, M9 and the Pad layer carry supply only. The abstract
gsu_top.lef obstructs every layer from M1 to Pad over the whole outline, so the chip routes no wire
over the block and reaches it only at its edge pins and its bumps.

.. include:: integration/layers.rst

Power
-----

The block has one supply, VDD at 0.7 V, with VSS as its return. Both sign-off runs measure power on
the bench's peak run, from activity simulated without cell delays, so glitch power is left out. The top
run counts each slice at the power of the slice's own run.

.. include:: integration/power.rst

Sign-off measures the peak run only. At the sustained run the project's own estimate
(``make sustained-power``, runs/sustained-power.rst) gives 397.4 mW for the whole block, 567.7 mA on
each rail, against 416.0 mW by the same method at the peak run. It counts every SRAM as accessed each
cycle, as sign-off does. The slices draw about the same at both runs, since most of their power is SRAM
power, and the top's logic falls from 43.6 to 25.8 mW, with the features off.

IR drop
-------

Each level's sign-off analyses its own grid at the peak run's power, the slice fed at its M6 pins
and the top at the M9 straps under its bumps, against 0.6% and 1.8%. These share the hand-off sheet's
3% at 1.25 times the peak power, which is 2.4% at the peak power itself. The flat analysis solves the
top with all eight slice grids and is judged against the 3% directly.

.. include:: integration/ir.rst

.. image:: slice_ir.png
   :width: 400

The slice's drop map from its sign-off run, against its limit of 0.6%.

.. image:: top_ir.png
   :width: 600

The top's drop map from its sign-off run, against its limit of 1.8%.

.. image:: flat_ir.png
   :width: 600

The flat drop map of the top and the eight slices at 1.25 times the peak power, against 3%.
