clock-trees
===========

Release 1.0.1 built both levels' ``clk`` trees with the tree builder's
stock settings: buffers from ``sg13g2_buf_2`` to ``sg13g2_buf_16``, a
``sg13g2_buf_16`` at the root of every clock net, clusters of eight, a
repeater every 150 um in the partition and 400 um at the top, and a skew
goal of 0.15 ns. This record gives what those trees spent their cells and
power on, the trials that chose the new settings, the routed layouts that
were judged, and the figures of the release run.

The 1.0.1 trees
---------------

The trees were read from the final layouts of ``release-1.0.1``, each cell
with the power that sign-off's power check gave it under the workload.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (``clk``)
     - ``sector``
     - ``soest_tex``
   * - buffers (``buf_2``, ``_4``, ``_8``, ``_16``)
     - 1,293 (333, 301, 509, 150)
     - 2,728 (432, 771, 1,045, 480)
   * - buffers with a single load, and their power
     - 327 (231 of them ``buf_2``), 1.25 mW
     - 349 (171 ``buf_2``), 2.38 mW
   * - buffers above every gate, and their power
     - 94, 0.86 mW
     - 401, 4.90 mW
   * - leaf buffers, and their power
     - 639, 1.14 mW
     - 1,799, 1.47 mW
   * - buffers below the gates that are not leaves
     - 571
     - 584
   * - levels from the pin to the sinks, counting gates
     - 22 to 25
     - 35 to 38
   * - gates from the centroid of their loads (median, largest)
     - 15 um, 199 um
     - 15 um, 560 um
   * - tree power
     - 4.02 mW
     - 6.98 mW

The causes, in the order of their cost:

- Repeaters. The partition's repeater distance was the tree builder's
  least, 151 um, so every long branch was a chain of buffers a row of 40
  cells apart. A quarter of the partition's buffers drive one load. In a
  chain, a ``sg13g2_buf_2`` often followed a ``sg13g2_buf_16``: the path
  from the pin to a link register passes 25 buffers, 10 of them ``buf_2``.
- Balancing. The partition's registers lie behind up to three gates, and
  the tree builder pads every shallower branch to the deepest one. The
  partition's deepest registers are reached 2.46 ns after the first gate,
  and the shallower branches wait through chains of single buffers.
- The top level waited for the partitions. A partition's registers sat
  3.43 ns behind its pin, so the top level held its own registers back to
  4.68 ns, through up to 38 levels, and its buffers above the gates, which
  switch in every cycle, took 4.90 of its 6.98 mW.
- Root buffers. Every gate's output net got a ``sg13g2_buf_16`` at its
  root, 150 in the partition.
- The gates themselves were not a cause: they stood within 15 um (median)
  of the centre of their registers.

Floor
-----

The loads that any tree must switch were read from the same layouts and
their typical extraction, at the workload's gate activity, each clock pin
and leaf wire at the rate of the gate above it. ``doc/implementation.rst``
gives the table: 0.81 mW in a partition and 2.42 mW at the top, of which
the top's nets above its gates are 1.81 mW. Most gates are rarely open
(in the partition 114 of 150 gates, holding 3,048 of 4,021 gated pins, are
open in fewer than 5% of the cycles), so the clock pins and leaf wires
cost 0.51 mW in a partition, against 4.38 mW if every gate were open.

Trials
------

Each trial built a partition's or the top's tree on the placed database of
the layout (for the partition, the placement of ``release-1.0.1``), and was
judged right after the tree on placement estimates at the slow corner: cells,
levels (buffers only) and the register arrivals. The power is an estimate
of the timer at the typical corner, summed over the tree cells, with each
gate's output switching at the rate of 1.0.1's workload. It read the 1.0.1
partition tree at 4.18 mW against sign-off's 4.02 mW.

A partition row can be rebuilt with ``make clock-trial-sector``. Its
variables ``CLOCK_TRIAL_BUFFERS``, ``CLOCK_TRIAL_ROOT``,
``CLOCK_TRIAL_LEAF``, ``CLOCK_TRIAL_CLUSTER``, ``CLOCK_TRIAL_DISTANCE`` and
``CLOCK_TRIAL_SLEW`` set the tree builder, an empty one takes the flow's
setting, and the figures are written to ``build/clock-trial/NAME.txt``
(``CLOCK_TRIAL_NAME``, ``flow`` by default). The target reads the present
placement, ``build/sector/3_place.odb``, because the placed database of
``release-1.0.1`` is not kept in the build. Since that release the
placement's inputs have changed only in the clock tree and routing
settings, which the placement does not read. The run ``flow``, with every
setting left empty and ``THREADS=4``, gave the chosen row exactly: 1,079
buffers, 8-11 levels, 1.842 ns mean and 0.117 ns skew. The power column
cannot be rebuilt, because the workload's gate rates come from sign-off's
power check on a final layout and are not committed. The target takes 0.1
transitions a cycle at the inputs instead, and the timer carries that
activity through the logic to each gate, which gave the chosen tree 3.60
mW against 2.80 mW.

Only the chosen row names all of the tree builder's settings. The other
rows name no leaf buffer, and for the 0.20 ns row of ``buf_4`` and
``buf_8`` alone neither ``buf_4`` nor ``buf_8`` leaves gave its 915
buffers (1,020 and 942). The first two rows kept the stock skew goal, which
the flow's tree step leaves at zero. The last four moved gates, kept a
buffer at the pin, left gates without a buffer or ran two passes, and the
target does none of these. The sweeps of repeater distance and slew aim
below the table change only those two settings, so they are within the
target's reach, but they were not rebuilt. The top level's trials have no
target.

.. list-table:: partition
   :header-rows: 1
   :widths: 40 9 8 11 8 10

   * - settings
     - buffers
     - levels
     - mean (ns)
     - skew (ns)
     - power (mW)
   * - 1.0.1 (stock)
     - 1,293
     - 20-25
     - 3.436
     - 0.143
     - 4.18
   * - no ``buf_2``, 500 um
     - 929
     - 7-12
     - 1.986
     - 0.088
     - 3.39
   * - and a ``buf_8`` at each net's root, no skew on purpose
     - 877
     - 8-11
     - 1.884
     - 0.159
     - 3.12
   * - and a slew aim of 0.20 ns
     - 854
     - 7-10
     - 2.004
     - 0.154
     - 2.77
   * - ``buf_4`` and ``buf_8`` alone, ``buf_4`` roots, 0.20 ns
     - 915
     - 7-11
     - 2.181
     - 0.209
     - 2.55
   * - the same at 0.25 ns
     - 867
     - 8-12
     - 2.458
     - 0.252
     - 2.51
   * - ``buf_4`` leaves, ``buf_8`` roots, 0.15 ns (chosen)
     - 1,079
     - 8-11
     - 1.842
     - 0.117
     - 2.80
   * - the same, gates open under 20% beside the partition gate
     - 1,258
     - 7-13
     - 2.386
     - 0.169
     - 2.70
   * - a kept ``buf_16`` at the pin
     - 906
     - 9-12
     - 2.328
     - 0.197
     - 2.90
   * - no buffer behind gates that drive four buffers or fewer
     - 792
     - 4-11
     - 3.018
     - 1.621
     - 2.49
   * - two passes, the gates' own trees first
     - 1,023
     - 5-25
     - 2.721
     - 2.955
     - 4.47

Repeater distances of 400, 450, 550 and 650 um and slew aims of 0.12,
0.13 and 0.18 ns around the chosen settings gave 1.84 to 2.26 ns and 2.87 to
3.04 mW. The tree builder's double spacing on all levels changed nothing on
estimates. Three ideas of a different kind were tried against the power
bar: gates placed by their activity (a common point beside the partition
gate for those open less than a fifth of the time, 3% less power and 0.5
ns later registers), a driver of the designer's own at the pin (4% more
power, no earlier tree), and gates that drive their leaves without a buffer (the weak
gate made its registers 0.8 ns later). None of them cut the tree power
below 2.4 mW without a far later tree.

.. list-table:: top level, on its new placement with the new partition views
   :header-rows: 1
   :widths: 40 9 8 11 8 10

   * - settings
     - buffers
     - levels
     - mean (ns)
     - skew (ns)
     - power (mW)
   * - stock settings
     - 2,694
     - 9-26
     - 3.262
     -
     - 7.15
   * - partition's settings, 500 um
     - 2,781
     - 8-22
     - 3.127
     -
     - 5.50
   * - 800 um
     - 2,769
     - 6-18
     - 2.968
     -
     - 5.27
   * - 800 um, 0.20 ns
     - 2,806
     - 5-16
     - 3.298
     -
     - 4.73
   * - 1,100 um (chosen)
     - 2,866
     - 4-15
     - 2.877
     - 0.164
     - 4.93
   * - 1,100 um, 0.18 ns
     - 2,804
     - 4-12
     - 3.150
     - 0.183
     - 4.67
   * - 1,500 um
     - 2,840
     - 4-14
     - 2.990
     - 0.167
     - 4.83

The top's skew is over its registers alone, counted from the 1,100 um
trials on. The partitions' clock pins were reached at 1.06 to 1.09 ns with
the chosen settings, which puts the partitions' registers about 2.9 ns in,
beside the top's.

Routed layouts
--------------

The chosen trees were routed in the development build, and each layout was
timed on its extraction, as sign-off extracts, before the next change:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - layout
     - setup (ns)
     - hold (ns)
     - note
   * - partition, new tree, no repair after detailed routing
     - +0.113
     - +0.048
     - long net
   * - and a repair on extracted wires, 0.3 ns in hand
     - +0.178
     - +0.116
     -
   * - the same with 0.45 ns in hand
     - +0.295
     - +0.116
     -
   * - v bank under the geometry table
     - +0.059
     - +0.116
     - rejected
   * - wires cut at 500 um on global routes
     - +0.248
     - +0.107
     - rejected
   * - top, new tree
     - +0.226
     - +0.092
     - gate enable
   * - and 0.13 ns of hold in hand after detailed routing
     - +0.224
     - +0.132
     -
   * - and 0.3 ns of setup in hand before routing
     - +0.505
     - +0.129
     -
   * - and a repair of the routed tree's skew
     - +0.446
     - +0.127
     - rejected
   * - both levels, SRAM clocks through their own buffers
     - +0.203, +0.435
     - +0.112, +0.123
     - chosen

The partition's worst path first ran from the pair core's ``slice``
register through a ``sg13g2_nand2_2`` driving 0.22 pF at a 1.1 ns slew. Its
driver sits 50 um below the v bank and its three loads just above it, so
the router takes the net round the bank's east end, about 700 um each way.
The repairs before detailed routing met their 0.2 ns margin on estimates
that routed round the bank as well, and sign-off's 12% more capacitance at
the slow corner then cost the path 0.16 ns. The repair on extracted wires
now keeps 0.45 ns in hand. The v bank under the geometry table removed the
crossing but sent the geometry table's read path round the v bank, and
cutting long wires at 500 um put a ``buf_2`` on the same net.

At the top the worst setup path was the enable of the match lanes' gate:
from the merge's ``mp_valid``, whose flop drives 0.22 pF at a 1.13 ns slew,
through chains of ``buf_2`` across the band, to a gate that stands high in
the tree and takes its clock at 1.26 ns, 1.8 ns before the registers. The
repair before routing now keeps 0.3 ns in hand. The top's worst hold path,
between neighbouring match lanes, read 0.02 ns less on sign-off's extraction
than on the repair's own, so that repair keeps 0.13 ns of hold in hand.

Moving an SRAM's clock pin up its tree, as 1.0.1 did, hung the SRAM's long
wire on a net above a whole branch. At the top it raised the register skew
before routing from 0.164 to 0.417 ns. The SRAM now gets a buffer of its
own beside the driver of the net above, and the skew stays at 0.164 ns.
The tree builder's repair of a routed tree counted the SRAMs' early clocks
as skew, moved 1,175 clock cells and left the register skew at 0.42 ns and
the mean insertion at 3.19 ns, so it is not used.

The chosen layouts
------------------

Runs ``record-1.1`` and ``release-1.1`` built these layouts from clean
checkouts; the layouts of both levels equal those of the development build
byte for byte. ``make clock-tree`` on them, with sign-off's power:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - figure (``clk``; delays at slow, power at typical)
     - 1.0.1
     - 1.1
     - bar
     - result
   * - partition tree power
     - 4.020 mW
     - 2.745 mW
     - 2.40 mW
     - missed
   * - partition buffer levels, pin to deepest sink
     - 25
     - 11
     - 12
     - met
   * - partition mean insertion to registers
     - 3.432 ns
     - 1.837 ns
     - 1.80 ns
     - missed
   * - partition skew over registers
     - 0.189 ns
     - 0.181 ns
     - 0.20 ns
     - met
   * - top level's own tree power
     - 6.979 mW
     - 5.483 mW
     - 4.10 mW
     - missed
   * - top buffer levels to its registers
     - 38
     - 16
     - 16
     - met
   * - top mean insertion to its registers
     - 4.677 ns
     - 2.880 ns
     - 3.00 ns
     - met
   * - top skew over its registers
     - 0.460 ns
     - 0.375 ns
     - 0.30 ns
     - missed
   * - top registers against the partitions' registers
     - 0.069 ns
     - 0.047 ns
     - 0.15 ns
     - met
   * - all trees, the top level's three and four partitions'
     - 23.313 mW
     - 16.675 mW
     - 14.0 mW
     - missed
   * - buffers, inverters and gates (partition; top ``clk``)
     - 1,293, 0, 150; 2,728, 0, 381
     - 1,084, 0, 150; 2,726, 0, 381
     -
     -

What limits the misses:

- Tree power. The partition gate is open in 67% of the cycles and reaches
  123 gates and 127 registers spread over the whole partition. The buffers
  above every gate take 0.49 mW and those below the first level of gates
  1.01 mW, most of it at the partition gate's rate, and the 150 gates
  themselves 0.34 mW. At the top, 157 gates and 309 registers
  hang directly on the root net across the 4.3 mm band, which needs some 31
  mm of wire switched in every cycle. The three attempts against the power
  bar (the trials above) did not go below 2.5 mW in a partition without a
  far later tree, and the top's trials gave 4.7 to 5.5 mW.
- Partition insertion. The deepest registers lie behind three gates in
  series, each with the buffer behind it, about 0.35 ns a gate at the slow
  corner, and the port, the trunk and the leaves add about 0.8 ns. The
  closest trials gave 1.839 and 1.842 ns.
- Top skew. The tree was balanced to 0.164 ns on estimates; routing moved
  branches across the band apart by up to 0.2 ns, and the one repair of a
  routed tree that was tried made it worse.

Release 1.4: trees across the v bank
------------------------------------

Release 1.3 laid its trees with release 1.2's settings on new placements
and lost three bars that 1.2 had met. In the partition the slot-0 lane
entries of the loader were 0.48 ns late. Their probe on record-1.3's
layouts found the cause: an entry's bits 9:0 sit beside the pair core
above the v bank and its bits 19:10 beside the point converter below it,
and the bank spans x = 8 to 710 um of the 1,034 um die. A gate below the
bank reached its upper registers through nets of 1,641 and 1,745 um that
the router took round the bank's east end, where the placement estimates
that balance the tree drew them straight across. The entry's registers
were balanced to 2.09 ns on estimates and arrived at 2.57 ns.

The partition's trials, each a full layout from the unchanged placement of
record-1.3 (the partition's RTL did not change) with its own extraction,
delays at the slow corner and, where it was run, the tree power of
sign-off's power check under the workload:

.. list-table::
   :header-rows: 1
   :widths: 40 9 7 8 18 8 10

   * - trial
     - buffers
     - gates
     - levels
     - registers min / mean / max (ns)
     - skew (ns)
     - power (mW)
   * - release 1.3's settings
     - 1,198
     - 156
     - 7-12
     - 1.859 / 1.964 / 2.443
     - 0.584
     - 3.242
   * - estimates from the extraction rules
     - 1,079
     - 156
     - 7-11
     - 1.932 / 2.059 / 2.635
     - 0.703
     -
   * - leaf clusters at most 60 um across
     - 2,103
     - 156
     - 7-11
     - 1.846 / 1.943 / 2.215
     - 0.369
     -
   * - the tree builder's own gate copies allowed
     - 1,198
     - 156
     - 7-12
     - 1.859 / 1.964 / 2.443
     - 0.584
     -
   * - routed tree evened on its extraction
     - 1,198
     - 156
     - 7-12
     - 1.794 / 2.104 / 2.478
     - 0.684
     -
   * - tree evened on the global routes
     - 1,198
     - 156
     - 7-12
     - 1.889 / 2.070 / 2.414
     - 0.525
     -
   * - gates copied across the bank (chosen)
     - 1,311
     - 196
     - 6-10
     - 1.779 / 1.846 / 1.915
     - 0.136
     - 3.308
   * - the same, slew aim 0.16 ns
     - 1,219
     - 196
     - 6-10
     - 1.841 / 1.969 / 2.123
     - 0.282
     - 3.061
   * - the same, slew aim 0.17 ns
     - 1,243
     - 196
     - 7-9
     - 1.857 / 2.006 / 2.168
     - 0.311
     - 3.092
   * - the same, slew aim 0.18 ns
     - 1,180
     - 196
     - 6-10
     - 1.908 / 2.052 / 2.150
     - 0.242
     - 2.965
   * - the same, slew aim 0.20 ns
     - 1,231
     - 196
     - 6-9
     - 1.747 / 1.912 / 2.043
     - 0.296
     - 2.940
   * - copies only for four registers or more
     - 1,260
     - 192
     - 6-10
     - 1.886 / 2.029 / 2.100
     - 0.214
     - 3.204
   * - copies, double spacing on every level
     - 1,311
     - 196
     - 6-10
     - 1.748 / 1.843 / 1.911
     - 0.163
     - 3.291

The extraction rules made the estimates shorter still, and neither the tree
builder's repair of a routed tree nor one on the global routes, which saw
0.86 ns of skew, could move the branches that go round the bank. Narrow leaf
clusters gave each gate's registers on both sides leaves of their own, but
the branch above them still crossed. The tree builder copied no gate on its
own. A gate with registers on both sides of a memory now gets a copy on the
far side for the registers there, and one whose registers all lie on the
far side moves to them (``flow/common/gate_split.tcl``, before the tree).
That removes every net below a gate that crosses the bank: 40 gates are
copied, among them the 32 lane entries, and 5 move. The tree is then the
earliest and best balanced of all trials. The copies add 40 gate clock pins
to the nets switched at the partition gate's rate, and the tree's power
rose by 0.066 mW.

Against the power, slew aims of 0.16 to 0.20 ns saved up to 0.37 mW and the
least number of four registers for a copy 0.10 mW, but each lost the skew
that the copies won (0.214 to 0.311 ns against the bar of 0.20) and all but
0.20 ns the insertion (1.969 to 2.052 ns against 1.2's 1.919). The double
spacing on every level saved 0.017 mW. The flow keeps the copies with the
0.15 ns aim, and the partition's tree power stays above release 1.2's.

At the top the partitions' timing models state the insertion of their
latest register (``max_clock_tree_path``), and the top's tree balances its
registers to it. With the partition's skew down, the top level's own
registers come 0.45 ns earlier, behind 13 to 15 levels, and the offset to
the partitions' registers falls to 0.05 ns, with the top's settings
unchanged. A slew aim of 0.18 ns at the top saved 0.25 mW of the top's tree
and lost its skew (0.408 ns against 0.30), so it was not taken.
