Repair buffering of the top level
=================================

Release 1.0's top (commit 03f3fd0) placed 113,167 cells on 37,731 synthesized ones, and most of the
growth was repair buffering. The runs below were made to recover it for release 1.1 with the RTL,
netlist, floorplan and placement of release 1.0. Each was judged at the clock tree or routing stage on
the hold and buffer counts, the overflow and the worst slack, and only the last candidate was
finished and timed by sign-off. Cells and areas come from ``make cell-classes`` (areas at SS from the
Liberty files), power from sign-off's power check alone (``--only power``, peak run, top logic
without the slices).

Cells by class
--------------

Release 1.0 rebuilt from its commit (its layout equals the release run's, 113,167 cells) against the
candidate of commit 0e1e39b:

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.0
     - cells, candidate
     - area um2, 1.0
     - area um2, candidate
     - power mW, 1.0
     - power mW, candidate
   * - scan flops
     - 21,275
     - 21,275
     - 7,762.0
     - 7,768.8
     - 8.23
     - 8.25
   * - hold buffers
     - 32,693
     - 13,022
     - 2,440.1
     - 1,020.9
     - 1.98
     - 1.82
   * - rebuffer
     - 26,569
     - 26,997
     - 2,272.1
     - 2,325.7
     - 15.94
     - 15.71
   * - slew buffers
     - 11,265
     - 13,589
     - 989.9
     - 1,217.5
     - 5.90
     - 6.94
   * - clock buffers
     - 1,900
     - 1,728
     - 294.0
     - 227.3
     - 4.81
     - 4.19
   * - port buffers
     - 3,245
     - 3,245
     - 283.9
     - 283.9
     - 2.33
     - 2.29
   * - other logic and clock gates
     - 16,220
     - 16,202
     - 1,970.8
     - 1,981.2
     - 3.02
     - 3.04
   * - total
     - 113,167
     - 96,058
     - 16,012.7
     - 14,825.2
     - 42.21
     - 42.25

Hold buffers by the pin their chain ends at: SI 15,457 to 1,567, D 12,689 to 7,813, other logic and
ports 4,547 to 3,642.

Causes and changes
------------------

Scan order (confirmed). Half of release 1.0's hold buffers padded SI pins, because the chains were
stitched by location before the clock tree and neighbours sat on different leaves and gates. The
chains are now stitched again once the tree stands, leaf by leaf (doc/spec.rst, Scan). On the trial
layout with this change alone the hold buffers fell from 32,693 to 18,724, but its cell area rose to
17,323 um2. Its routed setup came out at -46.5 ps, and the ECO closed it by sizing the rebuffers and
slew buffers up (3,705 and 1,738 um2 against 2,272 and 990), so the scan order paid only together
with the tree's skew bound. The cost is in wire: QN
hops at placement grew from 48.7 to 69.5 mm, and the overflow after the routing stage's incremental
route rose from 37,065 to 41,347.

Clock tree (confirmed in part). With a skew bound of 30 ps the tree builder kept 66 ps back for
legalizing and routing (CTS-0911) and reported that this used up the bound. A bound of 60 ps gives a
tree of 1,696 instead of 1,856 buffers, latency 398 to 730 ps at SS by its own estimate (423 to 765
before), and far less hold repair. The depth stayed at 7 to 21 levels, and no setting tried lowered
the insertion delay to the slices (table below). The paths from the slices into the merges still
need hold padding at FF, where the top's tree, rich in wire, scales less than the slices' own.

Wire estimate (refuted as the cause). ``make wire-calibration`` fitted per-layer R and C to the
extraction on two layouts. The platform's values read long signal nets 14 to 16% low in capacitance
and 8 to 9% high in resistance, but the spread between nets (5th percentile -19% after the fit)
follows coupling, which per-layer values cannot carry. Used in the routing stage with a 20% slew
margin instead of 35%, the fit raised that stage's buffers from 3,373 to 4,801 and the overflow from
41,347 to 76,568, so the flow keeps the platform's values and its margin. The slew misses seen after
routing sat on hold buffers added after the limit repair, and the routing stage now repairs limits
again after its hold repair.

Slew margin (refuted). With the candidate's tree and a 20% margin in both of the routing stage's limit
repairs, that stage's limit repair inserted 1,142 buffers instead of 4,175, and after routing no net
missed a limit. Its setup repair added 2,347 buffers instead of 571, and the finished layout (run m20)
came to 14,807 um2 against the candidate's 14,825, with slew buffers down by 103 um2 and rebuffers up
by 72. The margin decides which repair inserts the repeaters, not how many are needed.

Early hold repair (refuted). Without the clock tree stage's hold repair, which works on placement
estimates, the routing stage inserted 12,000 hold buffers instead of 8,458, three ECO rounds left
setup at +4.1 ps (flow timing), and the layout (run nocth) came to 14,956 um2.

Spare slack (refuted). Power recovery in the repair, run once in the routing stage (all paths, 30 ps
setup margin) and four times in the ECO (all paths at 25 and 15 ps, the 40% of paths with most slack
at 20 and 10 ps), resized 24,000 to 31,000 cells for about 4% of the cell area each time, and each
time the repair took itself back because paths fell under its margin (the ECO runs ended at +22.4,
+6.6, +19.3 and +2.1 ps before it did).

Placement estimate (measured, not taken). Long nets run mostly on M4 to M7, while the placement and
clock tree stages estimate every wire with the platform's one signal value (0.0323 kohm/um,
0.173 fF/um). With the length-weighted average of the fitted values instead (0.0185 kohm/um,
0.196 fF/um) in both stages, the placement stage's limit repair inserted 6,881 buffers instead of
9,672, and the finished layout (run wrc) had 90,323 cells and 14,635 um2 (rebuffers 21,231), with
top logic power of 42.33 mW and ECO slacks of +19.9 ps setup, +25.1 ps and +8.5 ps hold. It came
after the clean run of the candidate had started and saves 1.3% of the cell area with no power gain,
so it was left for a later candidate.

Runs
----

Judged at the stage named. Hold buffers are those inserted by the clock tree stage and by the routing
stage's repair. Overflow is after the routing stage's incremental global route. Slack is the
router's own after extraction, before the ECO.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - hold buffers, tree / routing
     - overflow
     - setup, hold after routing (ps)
   * - r10
     - release 1.0 rebuilt
     - GDS
     - 11,804 / 18,316
     - 37,065
     - -11.5, -2.9
   * - exp1
     - scan order by leaf
     - GDS
     - 5,196 / 13,327
     - 41,347
     - -46.5, -0.6
   * - skew60
     - exp1 and a 60 ps skew bound
     - routing
     - 4,359 / 6,725
     - 31,449
     - 0.0, -2.0
   * - skew100
     - exp1 and a 100 ps bound (the same tree as 60 ps)
     - routing
     - 4,877 / 8,458
     - 32,970
     - 0.0, +0.1
   * - clus64
     - exp1 and clusters of up to 64 sinks, 100 um
     - routing
     - 4,568 / 10,490
     - 32,207
     - 0.0, -10.1
   * - s60c64
     - both
     - routing
     - 3,600 / 12,726
     - 35,970
     - -13.1, -7.7
   * - cal
     - exp1 and the fitted wire values, 20% slew margin
     - routing
     - 5,196 / 13,974
     - 76,568
     - -57.9, +4.5
   * - candidate
     - scan order, 60 ps bound, review fixes, second limit repair, ECO hold aim 8 ps
     - GDS
     - 4,877 / 8,458
     - 32,989
     - 0.0, -1.5
   * - m20
     - candidate and a 20% slew margin in the routing stage
     - ECO
     - 4,877 / 8,450
     - 28,421
     - +17.6, -5.4
   * - nocth
     - candidate without the clock tree stage's hold repair
     - ECO
     - 813 / 11,998
     - 32,146
     - +20.9, -13.5
   * - wrc
     - candidate and the fitted placement estimate
     - ECO
     - 4,453 / 8,197
     - none reported
     - 0.0, +5.5

At the clock tree stage alone, clusters of 32 sinks (latency 458 to 813 ps), a buffer distance of
150 um (no change), ``-may_skew 80`` and ``-useful_skew 60`` (no change) and a tree without the slices'
insertion delay (11,102 hold buffers at the tree stage) were rejected. The skew60 and skew100 runs
built one tree. The candidate's repairs followed skew100's exactly, while skew60, which still lacked
the review's fixes to the stitch (a ``scan_out`` buffer for each chain, repeaters kept at the chain
head), came out 1,700 hold buffers lower. The repairs respond this strongly to small changes.

The candidate's sign-off timing (``--only slack,electrical,clocks``, and power alone) gave top setup
+71.2 ps at SS (release 1.0: +29.8 ps), hold +16.8 ps at SS (+21.6 ps) and +10.1 ps at FF (+6.1 ps),
in both modes, with every limit met. The SS hold is thinner: its worst path runs from
``m1_axi_rdata[16]`` into ``u_axi_port_1.r_data[16]`` in shift mode, whose clock comes 85 ps after that of
the register the port budget is timed from. The ECO's hold aim applies at both corners, so raising
it to 22 ps would also pad every end under 22 ps at FF. That was not tried, and the SS figure stays a
listed miss. The worst setup
path of release 1.0, ``m_feat_tready`` into ``u_feat_merge``, still carries three hold buffers
(138 ps) for the shorter paths into the same register, at +85.2 ps. Hold repair at shared endpoints
still costs setup there, and no change here addressed it.

The slice keeps its layout. Its own chains are already stitched leaf by leaf, and its tree, rebuilt
from its placement with the 60 ps bound, came out the same as with 30 ps (500 buffers, latency 337 to
349 ps at SS, the same hold repair), so its tree does not share the top's cause. ``signoff run ...
--only lock`` passed at both levels with the testbench in the lock.


After the clean run
-------------------

These runs were made on 2026-12-23 from the candidate's clean build (runs/clean-signoff-2.rst) and
judged at the ECO stage. None was taken, and neither goal is within their reach. Power differences come
from an estimate of the flow's own: a session of the place-and-route program with the Liberty files at
TT, the ECO stage's extraction and the sign-off power run's activity annotated pin by pin. It reads the
candidate's top logic at 54.1 mW, where sign-off reads 42.25 mW, and the slice at 20.9 mW of logic
against sign-off's 16.6 mW, so only differences between runs are quoted.

Slack for area and power (measured, not taken). The place-and-route program can let timing-driven
placement and setup repair give slack beyond the target for area and power (a setting of its own,
tools/README.rst). Rebuilt with it from the candidate's grid (run spend), the top came to 94,833 cells
and 14,698 um2 at the ECO stage, 127 um2 under the candidate (rebuffers 25,440 and 2,241 um2, slew
buffers 12,820 and 1,108 um2, hold buffers 14,105 and 1,103 um2), and about 0.6 mW lower by the
estimate. The ECO's first round read setup +31.4 ps, hold +17.2 ps at SS and +10.3 ps at FF (the
candidate's: +23.5, +21.4 and +10.4 ps), and the routing stage's incremental route left an overflow of
59,713 against 32,989. It recovers 0.9% of the area and a fifth of the power that the goals need, and
nearly doubles the overflow.

The slice's tree at a looser slew (measured, not taken). With a slew aim of 45 ps at its registers
(run slew45, slice only, from its placement), the slice's tree had 512 buffers (444 leaves) against
500 (419), latency 314 to 331 ps against 337 to 349 ps at SS, and the tree stage inserted 1,496 hold
buffers against 1,405. The estimate read 0.24 mW less for the slice, about 1.9 mW over eight slices.
Its leaves are not fewer, the slice's tree does not share the top's cause, and the slice keeps its
layout.

Where the candidate's hold buffers start (measured). Each chain of hold buffers in the candidate's
final netlist was followed to its first sink that is not a hold buffer, and the worst hold path into
that pin was timed at FF in func mode with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - start of the padded path
     - end
     - chains
     - hold buffers
   * - input ports (read data of both AXI ports 2,842, ``ring_in`` 1,621, the rest 153)
     - D pins
     - 1,476
     - 4,616
   * - registers of the top or the slices (start not traced)
     - output port buffers
     - 593
     - 3,562
   * - slice outputs
     - D pins
     - 563
     - 1,777
   * - top registers
     - D pins
     - 510
     - 1,637
   * - top registers
     - SI pins
     - 1,224
     - 1,567
   * - not timed (no hold check ends at the pin)
     - other logic
     - 137
     - 171

A hold buffer that feeds two chains counts in both, so the column adds up to 13,330 against the
candidate's 13,022 hold buffers.

Two thirds of the hold buffers pad paths from or to the top's ports. The port budgets' hold side has
a minimum delay of 0, counted from the register of mean clock arrival: an input may change right at
the mean clock edge, so a path into a register clocked later than that must take at least the
difference, and an output may be taken right at the mean clock edge, so a path from a register clocked
earlier must take at least the difference. The budgets are the specification's, so this padding follows
from the spread of the top's register clocks around their mean (55 ps at SS, 36 ps at FF), not from
the slices. Paths out of the slices carry 1,777 hold buffers, and the clock report of the clean run
puts the slices' registers 11.4 ps ahead of the top's at SS and 2.6 ps behind them at FF on average,
so the slices' scaling between corners is not the main cause that the earlier sections supposed.
A tree that clocks the port registers nearer the mean is the change that this points to; it was not
tried. By the class table above it could not meet either goal alone: all of the candidate's hold
buffers take 1,020.9 um2 and 1.82 mW, so even with every port path's share (about two thirds) gone the
cell area would stay above 14,100 um2, against 14,000, and the power would fall by about 1.2 mW of the
3.0 mW needed. This is arithmetic on the table, not a run.

The flat setup figure (cause found in part). The flat run's worst setup path, ``u_slice_2``'s last
scan flop through the spine to ``scan_out[17]`` in func mode, reads +4.6 ps there and +74.1 ps in the
top's sign-off. Each session takes the port budget from the register whose clock is nearest the mean,
on its own parasitics: sign-off took ``u_xbar_req.g_queue[32].entry0_q[22]``, the flat run
``u_xbar_req.g_queue[43].entry1_q[35]``. In one session of the flow's own on the candidate's files, the
path reads +26.2 ps against the register that session picks (``u_xbar_req.dst_credits[3][0]``), +5.2 ps
against sign-off's and +2.4 ps against the flat run's; the reconvergence credit shared with slice 2's
clock path is 37.6 ps for the first and 15.2 ps for the other two. Sign-off's own report of the path
clocks its reference at 730.6 ps with no reconvergence credit, where the flow's session clocks the same
register at 641.6 ps with its derates. That 89 ps difference in the capture clock between sign-off's
timing and the flow's was not traced further. The flat figure stays a listed miss.

Where the flat run's budget goes (read, not run: the path report of the flat run in the second release
attempt, runs/release-1.1-attempt-2.rst, func mode at SS, against ``u_xbar_req.g_queue[43].entry1_q[35]``).
The output budget leaves 585 ps (half the period less 40 ps of uncertainty) from the reference
register's clock. The data path from slice 2's clock pin to ``scan_out[17]`` takes 509.3 ps with its
late derate, and slice 2's register is clocked 71.1 ps after the reference once the reconvergence
credit of 15.2 ps is taken: the two clock paths share only the top's root and first branch
(``clkbuf_1_0_0_clk``), and below it the launch path runs 583.6 ps through 14 buffers late and the
capture path 512.5 ps through 13 buffers and a clock gate early. Without the 5% derates the two
arrivals differ by about 16 ps; the derates on those 1,096 ps of unshared clock path take about 55 ps.
So the flat figure is set by how much of the top's tree a slice's scan-out register shares with the
one register that every output budget counts from, not by the data path, of which 409.8 of 509.3 ps
lie in the slice, up to its scan-out buffer, and the slice is release 1.0's. A single reference cannot
share much with all eight slices; a tree that branches to the slices and the port registers nearer its
root would take part of the derate off these paths, and scan outputs launched from top registers near
the reference would take it all, but need an RTL change, which release 1.1 does not allow. Neither was
tried.

Hold at SS (change made, commits da85676 and 721addf). The candidate's SS hold (+16.8 ps in
sign-off, release 1.0: +21.6 ps) lay on read-data inputs of AXI port 1 (``m1_axi_rdata[16]`` into
``u_axi_port_1.r_data[16]`` and its neighbours), whose capture clock comes after that of the port
budget's register. The ECO's hold aim counts at both corners, so raising it would pad every end under
it at FF too. The ECO now pads the ends under an aim at SS alone, in either mode, with one delay cell
each, where setup at SS in the same mode has 60 ps to give; an output port is padded ahead of its port
buffer. Both runs below start from the candidate's routed top (run ssh, flow timing of the ECO's last
round; sign-off's timing alone, ``--only slack,electrical,corners``):

.. list-table::
   :header-rows: 1

   * - aim at SS
     - ends padded
     - flow: hold SS / FF, setup SS
     - sign-off: hold SS / FF, setup SS
   * - none (candidate)
     - 0
     - +15.7 / +10.4, +23.5
     - +16.8 / +10.1, +71.2
   * - 26 ps, output ports left out (da85676)
     - 3
     - +27.1 / +10.4, +23.5
     - +20.9 (func; FF not read), +68.0
   * - 32 ps, output ports in (721addf)
     - 62 and 1, in two rounds
     - +32.0 / +10.6, +23.5
     - +26.4 / +10.1, +69.4

On the read-data inputs sign-off read hold 6 to 8 ps lower than the flow (``r_data[162]``: +20.9
against +27.5 ps; ``r_data[11]``: +22.7 against +30.5 ps), so the first aim fell short and the second
stands 10 ps above release 1.0's figure. Sign-off's port budgets count from another register than the
flow's session picks (see the flat setup figure below), which may explain the gap; that was not
traced. The sign-off run of 721addf's layout (2,201 s, -j 12) printed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2193 s
   PASS  slack        42 of 42 items passed, 2201 s
   PASS  corners      11 of 11 items passed, 2201 s
   figures: period_ns=1.25 setup_slack_ns=0.069358 hold_slack_ns=0.010068
   SIGNOFF PARTIAL gsu_top (not signed off): 3 passed; not run: lock, design, ...

Its worst SS hold is ``m1_axi_rdata[139]`` into ``u_axi_port_1.r_data[139]`` (+26.4 ps, both modes),
its worst FF hold an SI hop in ``u_xbar_rsp`` (+10.1 ps). The 63 delay cells add 5 um2 (14,830 um2 by the area count of the
final DEF). ``make flat-timing`` on the final layout read hold +26.5 ps at SS (on the output
``m_edge_tdata[160]``, whose budget the flat run counts from its own register) and +10.2 ps at FF.
``make scan-sim`` passed on the layout of da85676.

The flat setup figure moved with these changes, although none of the cells or wires of the slices'
scan-out paths changed: +25.3 ps on the layout of da85676 and +4.6 ps again on that of 721addf. The
cells that the ECO adds move the register nearest the mean arrival, and with it the flat run's
reference. On da85676 it was ``u_axi_port_1.r_data[259]``, against which slice 2's path to
``scan_out[17]`` shares 37.6 ps of clock path (+28.8 ps) and slice 6's path to ``scan_out[49]`` 15.2 ps
(+25.3 ps). The flat setup figure therefore moves by some 20 ps with the choice of the reference
register, and neither value is a change in the layout.
