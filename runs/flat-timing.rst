Flat timing across the hierarchy
================================

``make flat-timing`` times the routed top with all eight slice netlists linked in, each slice
instance with the slice's parasitics read under its own path, in one session for each mode and
corner. Clocks are propagated, the derates and uncertainties are those of the top's SDC, and a run
fails if a netlist does not link, a slice instance has no parasitics, or any loaded driver is left
without them. Drivers whose net reaches nothing (2,155 unused adder carries and memory read bits) carry
no parasitics and are counted apart.

The port budgets of the top's SDC count from the mean arrival of the top's registers. Linked flat,
the 95,128 slice registers would join that mean, move it by about 4 ps and make a slice register the
reference, which is not how the top is timed against the slice views. The script therefore leaves the
slice registers out while the SDC is read, and fails if a budget still counts from inside a slice.
Without that step func SS read -5.3 ps on two scan outputs.

Results on the routed slice (229.01 x 127.17 um) of commit 37377f4 and the routed top
(987.5 x 371.52 um) of commit 696f1da, RTL 927b5c0, with the flow's own extraction
(``build/flat_timing/summary.tsv``, slack in ps). The top of 37377f4 gave the same slacks:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold WNS inside a slice
     - violators
   * - func
     - SS
     - +16.8
     - +21.7
     - +30.7
     - 0
   * - func
     - FF
     - +205.8
     - +6.2
     - +10.2
     - 0
   * - shift
     - SS
     - +5,095.5
     - +21.7
     - +30.7
     - 0
   * - shift
     - FF
     - +5,853.6
     - +6.2
     - +10.2
     - 0

Worst paths:

.. code-block:: text

   setup func SS  16.80  m_feat_tready -> u_feat_merge.m_feat_tuser[2]/D
   setup func SS  34.37  u_slice_2/r_data_q[314]/QN -> scan_out[17]
   hold  func FF   6.23  u_xbar_rsp.dst_credits[6][2]/QN -> u_xbar_rsp.dst_credits[6][0]/SI
   hold  func FF   6.59  u_dispatch.cfg_rowptr_base[14]/QN -> u_dispatch.cfg_colidx_base[15]/SI

Hold inside a slice reads the same flat as in a session of the slice alone on the same files
(+10.2 ps at FF). The worst setup path is an input-port path at the top, timed against its 50% port
budget. Each run takes about 30 s and 2.8 GB.

The earlier layouts (slice 220.48 x 122.31 um of flow 0a86660, top of RTL 927b5c0 at 937.5 x
361.8 um) read setup +32.6 ps at SS, hold +6.2 ps at FF and slice-internal hold +10.2 ps at FF. On
them, paths that cross a slice's edge read +17.5 ps of hold going in and +20.2 ps coming out at FF,
and with sign-off's extraction of the slice in place of the flow's, slice hold at FF read +9.7 ps.
These two figures were not measured again on the present layouts.

Open points: the flow's single extraction serves both corners. A session of the slice alone with its
own functional SDC, written in the style of this script, read -4.4 ps of hold at FF on input-port
paths (``seed_id[9]`` to ``seed_id_q[9]``), where the sign-off timing group reads +6.2 ps for the slice.
The two differ in how the port budgets are taken, and the difference was not traced further. Flat,
the same endpoints read +54 to +72 ps. There is no crosstalk and no path-based analysis.

The script failed, as it should, on a slice parasitics file cut short, on an instance left without
parasitics, on a parasitics file cut in a record, on a slice netlist without the slice module and on a
missing file.
