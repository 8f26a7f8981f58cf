Implementation
==============

The design is built at two levels. The ``sector`` partition is hardened once
and placed four times, and ``soest_tex`` holds the four copies, the top
level's own logic and its two SRAMs. Sizes below come from the synthesis of
the release run, and are replaced as later runs move them.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - level
     - estimate
     - cells
     - flops
     - source
   * - ``sector``
     - 17,000
     - 14,478
     - 4,071
     - synthesis, run ``record-1.5``
   * - ``soest_tex`` own
     - 57,000
     - 59,300
     - 11,501
     - synthesis, run ``record-1.5``

``LANES`` is 8, the planned count, and the partition comes within 15% of its
estimate. The top level's first estimate of 14,000 cells left out the match
array, and the estimate was corrected to 57,000 at the first synthesis. The 32
match lanes take about 37,000 cells: each compares both points of a cycle
with its track's window (four 12-bit differences, two window tests, two scores
and three 19-bit key comparisons) and holds two window sets, its best keys and
the copy for the refit, about 200 flops. Two points a cycle against 32
windows is what the 300-cycle trigger interval needs for 512 points an event,
so the function stays and the estimate moves. With four partitions the design
is about 115,000 placed cells in all, and the size limit is twice the top
level's estimate, 114,000 cells.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - clock
     - ``func``, ``bist``
     - ``shift``
     - sinks
   * - ``clk``
     - 7.352 ns
     - 40 ns
     - every register but those below, the SRAMs, the four partitions
   * - ``trk_clk``
     - 7.874 ns
     - 40 ns
     - the track FIFO's write side
   * - ``jtag_tck``
     - 40 ns
     - 40 ns
     - the TAP

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in every mode,
with derates of 5% early and late on cells and nets. The three clocks are
asynchronous. Each crossing is bounded by one ``clk`` period with
``set_max_delay -ignore_clock_latency`` to its capture register and has no
hold check.

Clock trees
~~~~~~~~~~~

The registers of both levels hang below clock gates at up to three levels
(partition or lanes gate, unit gate, register-group gate), 156 gates in a
partition's netlist (196 with the copies below) and 400 on the top level's
``clk``. Under the workload most gates
are rarely open: in the partition 3,048 of the 4,021 gated clock pins lie
behind gates that are open in fewer than 5% of the cycles, and at the top
9,677 of 10,537. The partition gate is open in 67% of the cycles. The tree's
power is therefore set by the nets that switch in every cycle or at the
partition gate's rate, the clock pins of the gates and the buffers that
drive them, and the gates themselves. The trees are laid out to keep those
nets few and short and to reach every register through as few stages as the
gate levels allow.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``sector``
     - ``soest_tex``
   * - clock entry
     - ``clk`` pin on the north edge at x = 884.6 um, beside the geometry
       table
     - ``clk`` pin on the north edge, in the 100 um span at the centre
   * - trunk
     - a balanced tree from the pin, joined in clusters of up to eight,
       with a repeater at most every 500 um
     - a balanced tree from the pin to the band and to the four partition
       clock pins, with a repeater at most every 1,100 um
   * - cells
     - ``sg13g2_buf_8`` and ``sg13g2_buf_16`` on the trunk,
       ``sg13g2_buf_4`` on short branches and at the leaves; no
       ``sg13g2_buf_2`` or ``sg13g2_buf_1``
     - the same
   * - layers and rule
     - Metal2 to Metal5; the upper half of the levels (10 nets) with twice
       the minimum spacing (0.56 um on Metal2 and Metal4, 0.44 um on Metal3
       and Metal5), no shield
     - Metal2 to Metal5; 1,096 nets with the same double spacing, no shield
   * - clock gates
     - at the centre of their registers and child gates, a ``sg13g2_buf_8``
       behind each, a copy on the far side of the v bank for registers
       there
     - at the centre of their registers and child gates, a
       ``sg13g2_buf_8`` behind each
   * - leaves
     - up to eight clock pins on a ``sg13g2_buf_4``, more leaves where a
       group spreads, slew aim 0.15 ns at the slow corner
     - the same
   * - ungated registers
     - 65, on leaves of the root net
     - 337, on leaves of the root net
   * - SRAM clocks
     - each led by 0.05 ns at every corner over the registers that take its
       read data, through a buffer of its own
     - the same
   * - aim
     - 2.4 mW, 12 levels, 1.8 ns mean insertion, 0.20 ns skew
     - 4.1 mW, 16 levels, 3.0 ns mean insertion, 0.30 ns skew, the mean
       register within 0.15 ns of the partitions' registers

Each level builds its tree in the clock tree stage (``flow/common/cts.tcl``
and ``flow/soest_tex/cts.tcl``) with the settings of its
``flow/<level>/settings.tcl``. The tree builder builds the clusters, the
trunk and the subtree of each gate, places the gates and balances the
branches, including those behind gates, against each other. The plan gives
it the cells, the repeater distance and the slew aim, and asks for no skew
on purpose, so that the timing repairs after it keep the tree as built.

A clock gate (``sg13g2_slgcp_1``) drives weakly, so each is followed by one
``sg13g2_buf_8``, whose 8.6 fF is all that the gate sees. Leaves are
``sg13g2_buf_4``: the Liberty's fanout limit of 8, which binds clock nets
too, sets the cluster size, and the slew aim adds leaves where a group
spreads. With the slew aim of 0.15 ns at the slow corner, sign-off reads at
most 72 ps at a register's clock pin at the typical corner, inside its
150 ps. The long steps keep repeaters few: 48 buffers of the partition's
tree drive a single load (327 in release 1.0.1) and 142 of the top's (349).
The tree builder's own double spacing on the upper levels cuts their
coupling, and the router has no shield.

The gates stand at the centre of their loads (median 9 um from it in the
partition, 8 um at the top). Gates open in fewer than 20% of the cycles were
also tried at a common point beside their parent gate, so that the nets
switched at the parent's rate would be short. That saved 3% of the tree's
power and delayed the registers by 0.5 ns, so the gates stay at their loads.
No two gates share an enable, so none is merged.

In the partition the v bank spans 70% of the core's width, and the router
takes a net from one side of it to the other round its east end, which the
placement estimates that balance the tree do not see. The loader's lane
entries have their low bits beside the pair core above the bank and their
high bits beside the point converter below it, and a few engine registers
straddle it too. Before the tree is built, each gate with registers on both
sides of a memory therefore gets a copy on the far side, which takes the
registers there (``flow/common/gate_split.tcl``), and a gate whose registers
all lie on the far side moves to them. In the partition 40 gates are copied
and 5 moved, so it holds 196 gates. A copy adds a gate clock pin to the nets
switched at the parent's rate, which costs about 0.06 mW.

The top level's tree reaches the partitions' clock pins early by the
partitions' own insertion, which their timing models state, and balances
its registers against the partitions' registers behind those pins. An SRAM
clocked after the registers that take its read data gets a buffer of its
own, whose input moves up the tree, a level at a time, until the SRAM leads
them by 0.05 ns at every corner. The SRAM's wire then hangs on that buffer
alone, and the branch above keeps its arrival.

The floor of each tree is taken from the release 1.0.1 layouts, at the
typical corner with the workload's gate activity (the extraction of each
final layout, 1.2 V, 136 MHz):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - load
     - ``sector``
     - ``soest_tex``
   * - register and SRAM clock pins, at their gates' activity
     - 1.38 pF, 0.27 mW
     - 1.59 pF, 0.31 mW
   * - leaf wires, at their gates' activity
     - 1.23 pF, 0.24 mW
     - 1.52 pF, 0.30 mW
   * - nets above the gates, switched in every cycle
     - 1.54 pF, 0.30 mW
     - 9.26 pF, 1.81 mW
   * - the same clock pins and leaf wires, every gate open
     - 22.3 pF, 4.38 mW
     - 54.9 pF, 10.76 mW

These loads come to 0.81 mW in a partition and 2.42 mW at the top. On top
of them come the cells: at least 510 leaf drivers in a partition and 1,357
at the top (eight pins each), the 150 and 381 gates, which switch at their
parent's rate, and the nets between the levels of gates. The targets leave
1.6 mW in a partition and 1.7 mW at the top for these. The top level's nets
above its gates reach 157 gates and 309 registers across the 4.3 mm band and
the four partition pins, and their shortest tree is about 31 mm of wire, or
1.5 mW, so the top's trunk is its largest single share.

The trees of the final layouts, by ``make clock-tree`` in run
``record-1.5`` on each corner's extraction, in ns as minimum / mean /
maximum:

.. list-table::
   :header-rows: 1
   :widths: 11 8 22 22 20 8

   * - level
     - corner
     - registers
     - SRAM clock pins
     - partition clock pins
     - skew
   * - sector
     - slow
     - 1.779 / 1.846 / 1.915
     - 1.642 / 1.653 / 1.666
     -
     - 0.136
   * - sector
     - typical
     - 1.099 / 1.156 / 1.203
     - 1.016 / 1.029 / 1.040
     -
     - 0.104
   * - sector
     - fast
     - 0.712 / 0.765 / 0.806
     - 0.663 / 0.678 / 0.686
     -
     - 0.094
   * - soest_tex
     - slow
     - 3.001 / 3.148 / 3.292
     - 2.901 / 2.956 / 3.010
     - 1.250 / 1.258 / 1.268
     - 0.291
   * - soest_tex
     - typical
     - 1.885 / 2.015 / 2.107
     - 1.826 / 1.870 / 1.914
     - 0.777 / 0.785 / 0.796
     - 0.222
   * - soest_tex
     - fast
     - 1.249 / 1.362 / 1.430
     - 1.216 / 1.250 / 1.284
     - 0.509 / 0.517 / 0.527
     - 0.181

Skew is over all register clock pins of the level. The partitions'
registers sit at 1.258 + 1.846 = 3.104 ns as the top sees them, 0.044 ns
before the top level's own. ``trk_clk`` reaches its 544 registers at 0.890
to 0.943 ns and ``jtag_tck`` its 86 at 1.277 to 1.347 ns at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 8 18 12 30

   * - level
     - clock
     - buffers
     - gates
     - share of cells
     - levels
     - power at typical (share of the level)
   * - sector
     - ``clk``
     - 1,311
     - 196
     - 7.12% of 21,165
     - 6 to 10
     - 3.308 mW (22.4% of 14.795 mW)
   * - soest_tex
     - ``clk``
     - 2,739
     - 400
     - 3.53% of 88,893
     - 5 to 15
     - 5.460 mW (7.0% of 77.492 mW)
   * - soest_tex
     - ``trk_clk``
     - 144
     - 8
     - 0.17%
     - 5 to 6
     - not measured on this layout (0.206 mW, 0.27%, on release 1.4's)
   * - soest_tex
     - ``jtag_tck``
     - 49 and an inverter
     - 1
     - 0.06%
     - 7 to 8
     - not measured on this layout (0.055 mW, 0.07%, on release 1.4's)

No tree uses a ``sg13g2_buf_2``. Power is summed from sign-off's table of
instances under the workload, and each level's trees equal sign-off's own
clock group. A tree's power holds its wires, while the clock pins' internal
power stays with the registers and SRAMs. The top level's trees and the four
partitions' take 19.0 mW. ``make clock-tree`` judges the figures against the
targets of ``flow/clock_targets.tsv``. Five are met: the partition's levels
(10 against 12) and skew (0.136 against 0.20 ns), and the top level's
register levels (15 against 16), skew (0.291 against 0.30 ns) and partition
offset (0.044 against 0.15 ns). Five are missed: tree power (3.308 against
2.40 mW in a partition, 5.460 against 4.10 mW at the top, 18.952 against
14.0 mW for all trees) and insertion (1.846 against 1.80 ns in a partition,
3.148 against 3.00 ns at the top).
``runs/clock-trees.rst`` gives the trials and what limits each.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The top level's
are the specification's: 2.9 ns on the strip links, 3.5 ns on the track port,
3.7 ns on the ROI port, 10 ns on the TAP, and 25% of the period on scan ports
and on every port in ``shift``.

A partition's strip inputs and ready outputs pass through one port buffer in
the channel below it to the top's pins on the south edge. Their budget is the
top's 2.9 ns plus 0.4 ns for the top-level wire and buffer from the pin to the
partition's edge, 3.3 ns. Hold repair at the top can add delay cells to a
strip input beyond those 0.4 ns, which the partition's own timing does not
see, so flat timing across both levels is the check for these paths. Every other partition port runs between a register in the partition
and one in the top level. Of the 7.132 ns that the uncertainty leaves, 4.4 ns
is given to the top level, which has up to 2 mm of wire across the band, and
2.7 ns to the partition's own register stage.

Sector floorplan
----------------

The core outline is derived from the synthesized netlist, with flops counted
at the scan flop's area:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{A_{core} / 1.3}, \qquad H = 1.3\,W

With 416,356 um2 of cells and 285,714 um2 of SRAM this gives a core of
1019.04 x 1323.00 um. The u bank lies in the south-west corner, mirrored so
that its pins face north into the pairing engine, with the strip pins on the
south edge beside it. The v bank lies above the engine with its pins facing
south, and the geometry table along the north edge with its pins facing
south, beside the point, configuration, admission and reset pins (``rst_n``
and ``packet_rst_n``). Scan pins
are on the west edge. Macros are flush with the core edge or at least 40 um
apart.

The grid has Metal1 rails, Metal5 straps over each SRAM that cross its Metal4
supply pins, and TopMetal1 straps, which are also the partition's VDD and VSS
pins. Signals route on Metal1 to Metal5.

.. image:: sector_layout.png
   :alt: routed sector: the u bank at the south-west corner, the v bank in the middle and the geometry table at the north edge, the spare clusters in red, strip pins on the south edge

The picture shows the routed partition of run ``record-1.5``, its spare
clusters in red, made by ``make document-pictures``.

Top floorplan
-------------

The four partitions sit in a row with channels of 29.76 um between them,
on a channel of 26.46 um along the core's south edge. That channel's rows
hold the strip ports' buffers and the antenna diodes of the partitions'
south pins. The north band spans the core width, and its height was sized at
the first release so that the top level's own cells fill it to 54%, the
keep-out excluded:

.. math::

   H_{band} = \frac{A_{cells} + A_{macros}}{0.54 \cdot W_{core} \cdot 0.9}

The factor 0.9 removes the keep-out, a fifth of the core width by half the
band height. With 1,329,578 um2 of cells and 164,030 um2 of SRAM the band was
729.54 um high, and the die 4306.56 x 2203.74 um. The band keeps that height
(``band_height`` in ``flow/soest_tex/settings.tcl``), so that the die stays as
the chip has it when the top level's synthesis changes; the floorplan check
still holds the band's use to within 3 points of 54% (54.7% in run
``record-1.5``).
The keep-out blocks every layer and reaches the north and east die edges.

The track store lies at the west end of the band beside the track pins, and
the pixel table just west of the keep-out at the north edge, pins facing
south onto the ROI rows. The ROI pins are on the east edge below the
keep-out, the track, scan and TAP pins on the west edge, and the strip pins
on the south edge under their partition.

Power grid
----------

The core ring on TopMetal1 and TopMetal2 steps around the keep-out. Its two
rails, each 10 um wide, stand 5 um apart, and the TopMetal2 straps keep 5 um
from the ring's step, as the kit's recommended rule TM2.bR asks beside
TopMetal2 lines wider than 5 um; ``make check-topmetal2`` holds the merged
GDS to that rule, which the kit's deck does not report between two wide
lines. The band
and the port channel have Metal1 rails, the top's SRAMs Metal5 straps, and
TopMetal2 straps cover the core outside the keep-out. Each partition's
TopMetal1 straps continue south across the port channel and margin to the
ring, so the south taps feed the partitions directly, and north into the
band. There they widen to 6 um, as they carry the band's current from the
north taps. The ring has six taps a rail, three on the north edge west of the
keep-out and three on the south edge in the channels. They are the supply
sources of the drop analysis.

The static drop may be 2% at 1.25 times full-occupancy power, which is 1.6%
at the workload's own power. It is shared as 1.0% for the top level and 0.6%
for a partition, since the drops add.

Scan and clock gating
---------------------

Flops are swapped for ``sg13g2_sdfrbp_1`` after the floorplan and stitched
by location after a first global placement. A partition has four chains of
about 1,030 flops. The top level has four chains on ``clk`` and one on
``trk_clk``. ``scan_en`` is buffered as a tree. Clock gates are placed at
three levels: the partition gate (at the top, the match lanes' gate), unit
gates and register-group gates. Synthesis puts 98.6% of the partition's
flops and 96.8% of the top level's own behind a gate (run
``record-1.5``).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a change of
function can be made in the metal and via layers alone. The spares stand in
clusters of one mix. A placement step (``flow/common/spares.tcl``) puts them
down after the first global placement, before the placement that timing
steers, and fixes them. Every spare but the flops, every tie cell that feeds
them and every tie net is kept from repair (dont-touch). The step writes the
spare map, ``build/<level>/spares.tsv``, which ``make handoff`` carries. Each
row gives an instance, its cell, its lower-left corner in um, its
orientation, its cluster or gate group, its kind (``spare``, ``tie``,
``clock_gate``, ``gate_enable``, ``gate_tie`` or ``revision``) and, for a
spare, whether it is ``free`` or ``used``. All spares are free in this
release.

The mix follows the cell statistics of the release 1.1 netlists and the
edits that a metal fix needs.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - for
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a new state bit; the design's own scan flop with reset
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select, written as one cell
   * - ``sg13g2_a22oi_1``
     - 1
     - a two-term AND-OR or a mux with its select inverted; the cell that
       synthesis uses most (2,094 in the partition, 8,300 at the top)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a changed condition, a term added or taken out
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a condition qualified by an enable
   * - ``sg13g2_xnor2_1``
     - 1
     - a compare bit or a polarity that a bit selects
   * - ``sg13g2_inv_1``
     - 2
     - an inverted signal
   * - ``sg13g2_buf_4``
     - 1
     - a longer net to drive
   * - ``sg13g2_tielo``
     - 4
     - the 27 spare inputs, at most 8 on a tie (the Liberty fanout limit)

A cluster holds 13 spares and 4 ties in two rows about 30 um wide, 214 um2 in
all. Spare inputs are tied low and spare outputs are left open, with the
flops as the exception described below. The count was set at about 2% of
each level's standard-cell area in release 1.1 (8,820 um2 of 440,995 um2 in
the partition, 30,196 um2 of 1,509,797 um2 at the top), which gives the grid
pitches below.

.. list-table:: Spares in release 1.5 (run ``record-1.5``)
   :header-rows: 1

   * - level
     - clusters
     - gate groups
     - cells
     - area (um2)
     - share of the level's cells
     - row utilization without, with
   * - ``sector``
     - 44
     - 6
     - 772
     - 10,106
     - 2.23%
     - 43.0%, 43.9%
   * - ``soest_tex``
     - 143
     - 18
     - 2,511
     - 32,674
     - 2.07%
     - not measured in this release

Clusters stand on a grid over the level's logic: the whole core of the
partition at a pitch of 220 um, and the top level's band at 140 um. None
goes into the keep-out or the top level's port channel. A bin of the grid
gets one cluster at the centre of the cell area that the first placement put
in it, and two, a quarter pitch either side, where it holds more than 1.5
times the mean cell area of a bin. A bin with less than a quarter of the mean
gets none. Each SRAM gets a cluster 12 um in front of its pin edge, at the
mean position of its signal pins, and a bin whose port registers have no
cluster within half a pitch gets one beside them. Last, the step adds a
cluster at the cell or port pin that lies farthest from any, until all lie
within 240 um. That leaves 60 um for the cluster's own size and for cells
that the later placement moves.

Every standard cell of the partition, and every one of the top level's band,
has a whole cluster within 300 um (Manhattan distance from the cell's centre
to the farthest cell of the cluster). A wire of that length on Metal2 and
Metal3 (0.515 ohm/um, 0.093 fF/um) adds 0.35 ns at the slow corner behind a
spare ``nor2_1`` and 0.04 ns behind the cluster's ``buf_4``, so a change that
reaches the farthest cluster fits paths with that much slack, and the
buffer carries it where paths have less. The check reads 228.3 um as the
partition's worst and 254.4 um as the band's (run ``record-1.5``). The top
level's port channel holds 309 port buffers and diodes without a cluster,
about 1.3 mm from the band. A change there uses the band's spares over that distance.

Spare flops are clocked through spare clock gates (``sg13g2_slgcp_1``), one
for up to eight flops of neighbouring clusters. A gate's enable comes from a
register of its own (``sg13g2_sdfrbp_1``) whose D input is on a tie low and
which is reset low, so the gate stays shut in function and the flops behind
it draw no clock power. A constant enable would leave those flops unclocked
for the timer and their pins unconstrained. A tie high stands beside the tie
low, and a metal change that moves the register's D input to it opens the
gate from the second clock edge after reset, for all its flops. A used spare
flop is then a leaf of the tree on a net of at most eight loads, within the
Liberty fanout limit. The gates' test enable is ``scan_en``, so every spare
flop and every enable register shifts in scan. The chains are stitched by
location after the spares are placed, so a used spare keeps full scan. The
flops and their enable registers take the level's functional reset (``rst_n``
in the partition, the core reset synchronizer's output at the top), which
the repair buffers like any other load.

The TAP's IDCODE version field (bits 31 to 28) is set in metal. Each bit has
a tie high and a tie low of its own (``u_jtag_tap.u_revision.g_bit[i].u_high``
and ``.u_low``) side by side, fixed and kept, and the bit's net takes one of
them. A metal revision flips a bit by moving that connection to the other
cell. The field reads 1 in this release, so IDCODE is 0x10C57001.

A metal change is planned with ``scripts/spare_nearest.py``, which lists the
free spares nearest to a register and the delay that the added wire costs.
For a change of one register's next-state condition that needs one flop, a
two-input mux and four gates, run ``record-1.5`` gave:

.. list-table:: Worked case (``make spare-case``)
   :header-rows: 1

   * - register
     - spares
     - distance (um)
     - added delay at slow (ns)
   * - ``u_roi_former.reserved[0]`` (top)
     - flop, mux and four gates of cluster 49
     - 30 to 50
     - 0.019 to 0.038
   * - ``u_engine.u_core.running`` (partition)
     - flop, mux and four gates of cluster 16
     - 61 to 81
     - 0.031 to 0.073

Flow
----

Each stage is one Tcl script that reads the last stage's database and writes
its own, and make runs a stage again only when the content of one of its
inputs changes. The stages are synthesis, floorplan with the scan swap,
power grid, and placement with scan stitching, repair and detailed
placement. The partition's views for the top level (abstract and a timing
model per corner, each corner in a session of its own) are written from its
routed database. The programs that run each step are listed in
``tools/README.rst``.
