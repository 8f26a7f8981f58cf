Implementation
==============

The design is built at two levels. The ``sector`` partition is hardened once
and placed four times, and ``soest_tex`` holds the four copies, the top
level's own logic and its two SRAMs. Sizes below come from the trial runs
recorded in ``runs/``, and are replaced as later runs move them.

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
     - 14,402
     - 4,066
     - synthesis, run ``trial-sector``
   * - ``soest_tex`` own
     - 57,000
     - 58,724
     - 11,393
     - synthesis, run ``trial-top``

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

Each level builds its ``clk`` tree from ``sg13g2_buf_2`` to
``sg13g2_buf_16``, and the registers hang below 150 clock gates in a
partition and 381 at the top level. A partition's port reaches its registers
through 20 to 25 buffer levels. The top level reaches the four partitions'
clock pins through nine levels, at 1.28 to 1.36 ns at the slow corner, and
holds its own registers back to about 4.7 ns, through up to 38 levels, so
that they meet the partitions' registers, whose own tree adds 3.3 to 3.5 ns
behind the pin. The SRAMs' clocks lead the mean register by 0.06 to 0.14 ns.
The figures below are those of ``make clock-tree`` in run ``release-1.0.1``,
on each corner's extraction, in ns as minimum / mean / maximum.

.. list-table::
   :header-rows: 1
   :widths: 11 8 22 22 20 8 9

   * - level
     - corner
     - registers
     - SRAM clock pins
     - partition clock pins
     - skew
     - in a gate's group
   * - sector
     - slow
     - 3.331 / 3.432 / 3.520
     - 3.261 / 3.295 / 3.335
     -
     - 0.189
     - 0.192
   * - sector
     - typical
     - 2.053 / 2.141 / 2.211
     - 2.015 / 2.047 / 2.071
     -
     - 0.158
     - 0.113
   * - sector
     - fast
     - 1.362 / 1.420 / 1.471
     - 1.338 / 1.360 / 1.375
     -
     - 0.109
     - 0.069
   * - soest_tex
     - slow
     - 4.500 / 4.677 / 4.960
     - 4.469 / 4.551 / 4.634
     - 1.284 / 1.314 / 1.359
     - 0.460
     - 0.249
   * - soest_tex
     - typical
     - 2.829 / 2.958 / 3.092
     - 2.809 / 2.851 / 2.893
     - 0.815 / 0.839 / 0.858
     - 0.263
     - 0.144
   * - soest_tex
     - fast
     - 1.920 / 2.017 / 2.082
     - 1.916 / 1.940 / 1.964
     - 0.559 / 0.578 / 0.598
     - 0.162
     - 0.096

Skew is over all register clock pins of the level. The largest skew within
one gate's group is at every corner that of the pins with no gate above them
(57 in a partition, 309 at the top level). ``trk_clk`` reaches its 544
registers at 0.888 to 0.939 ns and ``jtag_tck`` its 83 at 0.881 to 0.904 ns
at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 8 18 10 32

   * - level
     - clock
     - buffers
     - gates
     - share of cells
     - levels
     - power at typical (share of the level)
   * - sector
     - ``clk``
     - 1,293
     - 150
     - 7.05% of 20,462
     - 20 to 25
     - 4.020 mW (24.8% of 16.199 mW)
   * - soest_tex
     - ``clk``
     - 2,728
     - 381
     - 3.85% of 80,722
     - 9 to 38
     - 6.979 mW (8.2% of 84.957 mW)
   * - soest_tex
     - ``trk_clk``
     - 109
     - 8
     - 0.14%
     - 5
     - 0.218 mW (0.3%)
   * - soest_tex
     - ``jtag_tck``
     - 21 and an inverter
     - 1
     - 0.03%
     - 5 to 7
     - 0.035 mW (0.04%)

Power is summed from sign-off's table of instances under the workload, and
each tree's total equals sign-off's own clock group at each level. A tree's
power holds its wires, while the clock pins' internal power stays with the
registers and SRAMs. The top level's figure of 84.957 mW counts each
partition with the 16.199 mW of its own run, so the top level's trees and
the four partitions' together take 23.3 of the 84.96 mW, 27%.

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

With 416,437 um2 of cells and 285,714 um2 of SRAM this gives a core of
1019.04 x 1323.00 um. The u bank lies in the south-west corner, mirrored so
that its pins face north into the pairing engine, with the strip pins on the
south edge beside it. The v bank lies above the engine with its pins facing
south, and the geometry table along the north edge with its pins facing
south, beside the point, configuration and admission pins. Scan pins are on
the west edge. Macros are flush with the core edge or at least 40 um apart.

The grid has Metal1 rails, Metal5 straps over each SRAM that cross its Metal4
supply pins, and TopMetal1 straps, which are also the partition's VDD and VSS
pins. Signals route on Metal1 to Metal5.

.. image:: sector_layout.png
   :alt: routed sector: the u bank at the south-west corner, the v bank in the middle and the geometry table at the north edge, strip pins on the south edge

The picture shows the routed partition of run ``signoff-clean``, made by
``make document-pictures``.

Top floorplan
-------------

The four partitions sit in a row with channels of 29.76 um between them,
on a channel of 26.46 um along the core's south edge. That channel's rows
hold the strip ports' buffers and the antenna diodes of the partitions'
south pins. The north band spans the core width, and its height is sized so
that the top level's own cells fill it to 54%, the keep-out excluded:

.. math::

   H_{band} = \frac{A_{cells} + A_{macros}}{0.54 \cdot W_{core} \cdot 0.9}

The factor 0.9 removes the keep-out, a fifth of the core width by half the
band height. With 1,329,578 um2 of cells and 164,030 um2 of SRAM the band is
729.54 um high, and the die 4306.56 x 2203.74 um. The keep-out blocks every
layer and reaches the north and east die edges.

The track store lies at the west end of the band beside the track pins, and
the pixel table just west of the keep-out at the north edge, pins facing
south onto the ROI rows. The ROI pins are on the east edge below the
keep-out, the track, scan and TAP pins on the west edge, and the strip pins
on the south edge under their partition.

Power grid
----------

The core ring on TopMetal1 and TopMetal2 steps around the keep-out. The band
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
about 1,018 flops. The top level has four chains on ``clk`` and one on
``trk_clk``. ``scan_en`` is buffered as a tree. Clock gates are placed at
three levels: the partition gate (at the top, the match lanes' gate), unit
gates and register-group gates. Synthesis puts 98.6% of the partition's
flops and 96.9% of the top level's own behind a gate (run
``signoff-clean``).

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
