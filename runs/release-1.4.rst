release-1.4
===========

Release 1.4 mends a defect of release 1.3's memory BIST request and lays
both levels out again, with a partition clock tree that keeps its balance
across the v bank. Its figures were recorded by run ``record-1.4``: ``make
signoff`` on a clean checkout of a1eab70 beside the specification's lock,
with an empty build folder, which passed sign-off at both levels and wrote
``runs/signoff.csv`` in 51 minutes.

The routed layouts of ``record-1.4`` equal those of the development build,
DEF for DEF (sha256 36ffa3bf for the partition, cbd72b1d for the top).

The BIST request raised during rst_n
------------------------------------

``top_mbist`` reset its record of the request (``request_seen``) to 1 under
``rst_n``, and ``jtag_tap`` reset the request's synchronizer
``u_bist_sync`` to 1, so whatever level stood at the release counted as
served. A level left from a complete run and one raised while ``rst_n`` was
low looked the same, and the second was lost. Both now keep their state
through ``rst_n``: the synchronizer has no reset, and while ``rst_n`` is low
``request_seen`` and ``request_pending`` only clear, when the request is
withdrawn. A request that stood before ``rst_n``, after a complete run or
one that the reset ended, still starts nothing, and power-on clears both
through ``jtag_trst_n`` within three ``clk`` cycles.

The top testbench's ``bist_request_reset`` writes ``MBIST_CTRL`` with 1
while ``rst_n`` is low, once with the register never written since
``jtag_trst_n`` and once after a complete run and a withdrawal. After each
release ``MBIST_STAT`` must show running and then 0x00002 within 20,000
cycles, every strip ready must be low for exactly 2569 cycles and
``trk_ready`` for the hold. A third ``rst_n`` with the request left at 1
must start nothing. It runs in the folded reset run
(``+test=packet_reset,skip_run,bist_reset,track_reset,bist_request_reset``),
so the design keeps 12 bench runs. On release 1.3's RTL (d60c667) it fails:

.. code-block:: text

   BENCH FAIL memory BIST requested while rst_n was low (MBIST_CTRL never
   written) not done 20000 cycles after the release, MBIST_STAT 00000

The phase after a withdrawal, run on its own, fails there the same way.
All 12 runs of the top bench pass on the mended RTL.

Clock trees
-----------

Release 1.3's partition missed its skew bar by the loader's slot-0 lane
entries. An entry's bits 9:0 sit above the v bank beside the pair core and
its bits 19:10 below it beside the point converter. The router takes a
clock net from a gate on one side to registers on the other round the
bank's east end, up to 1.7 mm of wire, which the placement estimates that
balance the tree draw straight across. Five other ideas, each a full layout
of the unchanged placement, failed to mend it: estimates from the
extraction rules, narrow leaf clusters, the tree builder's own gate copies,
and its repair of the tree on the routed wires or on the global routes
(``runs/clock-trees.rst``). Before the tree is built, each gate with
registers on both sides of a memory now gets a copy on the far side for the
registers there, and a gate with all its registers on the far side moves
to them (``flow/common/gate_split.tcl``): 40 copies and 5 moves in the
partition. The top level needs no copy. Its tree balances its registers to
the partitions' latest register, which the timing models state, so the
partition's smaller skew brought the top's registers 1.0 ns earlier with
the top's settings unchanged.

``make clock-tree`` on the layouts of ``record-1.4``:

.. code-block:: text

   sector     tree_power            3.308 mW    2.40 mW   FAIL  buffers 1311, inverters 0, gates 196
   sector     sink_levels          10 levels  12 levels   pass
   sector     insertion             1.846 ns    1.80 ns   FAIL
   sector     skew                  0.136 ns    0.20 ns   pass
   soest_tex  tree_power            5.469 mW    4.10 mW   FAIL  buffers 2739, inverters 0, gates 400
   soest_tex  register_levels      15 levels  16 levels   pass
   soest_tex  insertion             3.159 ns    3.00 ns   FAIL
   soest_tex  skew                  0.242 ns    0.30 ns   pass
   soest_tex  partition_offset      0.048 ns    0.15 ns   pass
   soest_tex  all_tree_power       18.961 mW    14.0 mW   FAIL  buffers 8176, inverters 1, gates 1193

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 1.2
     - 1.3
     - 1.4
     - bar
   * - partition tree power (mW)
     - 3.001
     - 3.242
     - 3.308
     - 2.40
   * - partition levels
     - 10
     - 12
     - 10
     - 12
   * - partition insertion (ns)
     - 1.919
     - 1.964
     - 1.846
     - 1.80
   * - partition skew (ns)
     - 0.176
     - 0.584
     - 0.136
     - 0.20
   * - top tree power (mW)
     - 5.204
     - 5.845
     - 5.469
     - 4.10
   * - top register levels
     - 14
     - 20
     - 15
     - 16
   * - top insertion (ns)
     - 3.705
     - 4.162
     - 3.159
     - 3.00
   * - top skew (ns)
     - 0.287
     - 0.368
     - 0.242
     - 0.30
   * - partition offset (ns)
     - 0.192
     - 0.569
     - 0.048
     - 0.15
   * - all trees (mW)
     - 17.512
     - 19.059
     - 18.961
     - 14.0

The three bars that release 1.2 met are met again, and so is the partition
offset. Both insertions are better than in release 1.2 and still miss
their bars. The three tree powers are worse than in release 1.2, and the
partition's is worse than in 1.3 by 0.066 mW, the 40 gate clock pins of the
copies on the nets that switch at the partition gate's rate. Three kinds of
attempt on the power all lost a skew bar: slew aims of 0.16 to 0.20 ns in
the partition (2.940 to 3.092 mW, skew 0.242 to 0.311 ns), copies only for
four registers or more (3.204 mW, skew 0.214 ns), and a slew aim of 0.18
ns at the top (5.222 mW, skew 0.408 ns). Double spacing on every level of
the partition saved 0.017 mW. The five misses stand in ``signoff/pending``
with their best figures and causes.

Sign-off of the record run
--------------------------

.. code-block:: text

   SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS soest_tex: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - setup slack, worst mode and corner (ns)
     - +0.381 (1.3: +0.602)
     - +0.563 (1.3: +0.279)
   * - hold slack, worst mode and corner (ns)
     - +0.114 (1.3: +0.089)
     - +0.166 (1.3: +0.152)
   * - cells, buffers and ties aside (limit)
     - 13,998 (51,000)
     - 57,439 (171,000)
   * - placed cells
     - 21,175 (1.3: 21,482)
     - 92,595 (1.3: 87,739)
   * - standard-cell area (um2)
     - 454,199 (1.3: 457,396)
     - 1,592,646 (1.3: 1,544,120)
   * - die (um2)
     - 1,384,151, unchanged
     - 9,490,539, unchanged
   * - power of the workload at typical (mW)
     - 14.795 (1.3: 14.751)
     - 77.584 (1.3: 77.645), each partition at 14.795
   * - static drop, sign-off's own (%)
     - 0.062 (1.3: 0.067)
     - 0.472 (1.3: 0.473)
   * - mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 29 of 30, 16 of 20 (15 of 20 without the fault bench)
   * - coverage (lines, branches)
     - 100.0%, 99.1%
     - 99.3%, 98.2%
   * - compare points of the rtl check left to random cycles
     - 97 of 13,245
     - 178 of 35,594 (1.3: 165)
   * - worst event latency (cycles)
     -
     - 530 of 600

The mutation check drew the same mutants as in release 1.3 at both levels,
with the same verdicts, so the survivors and their proofs and arguments in
``runs/survivors.rst`` stand. The partition's RTL did not change, and its
placement equals release 1.3's. The top level's placed cells rose by 4,856,
most of them ``sg13g2_buf_1`` (13,966 to 18,158 in the final netlist);
which repair added them was not traced.

Own checks of the record run
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan rules, both levels
     - pass; the band is 54.7% used
   * - keep-out empty on every layer of the merged GDS
     - pass, 38 layers
   * - flops behind clock gates
     - 98.6% in the partition (4,013 of 4,071); 96.8% at the top (11,130
       of 11,501), on the run's synthesized netlists
   * - scan flush on the final netlists, spare flops included
     - 4 chains of at most 1,031 flops a partition in 2,147 cycles; 21
       chains of at most 2,758 through the top in 5,601 cycles
   * - control outputs known after reset
     - 13 in the partition, 11 at the top
   * - BIST fault runs on the final netlists
     - pass, the same three faults and readings at each level as in
       release 1.3
   * - power at typical over 1,200 cycles after the first event has left
     - full (paced) 102.08 mW cells and 13.68 mW SRAMs, 115.75 mW; idle
       12.99 mW, 12.7% of full (limit 15%); quarter 29.98 mW, 25.9%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.186% (top 1.067%, partition 0.119%), VSS 1.165%, limit 2%
   * - flat timing, slow and fast corners, one corner a session
     - func and bist setup +0.383 ns, hold +0.115 ns; shift setup +4.660
       ns, hold +0.115 ns
   * - clock trees against their targets
     - fail: five of ten bars met (`Clock trees`_)
   * - spare cells
     - pass: 44 clusters and 772 cells in the partition, worst distance
       228.3 um; 143 clusters and 2,511 cells at the top with the revision
       field's 8 ties, worst 253.9 um, 307 cells of the port channel not
       judged

``make signoff`` exits with an error because ``make clock-tree`` fails.

Release run
-----------

Release 1.4 is commit 77e5834. On a clean checkout of it beside the
specification's lock, with an empty build folder, ``make signoff RELEASE=1``
built both levels to GDS in the same layouts as ``record-1.4`` (DEF sha256
36ffa3bf and cbd72b1d) and judged each under the release bars against the
recorded figures, in 52 minutes:

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top, all
within their bars, and ``lock`` passed at both levels. The own checks gave
the figures of ``record-1.4`` above, with ``make clock-tree`` failing on the
same five bars and every other own check passing, the BIST fault runs on the
final netlists and the spare check included. Under the release bars the
kit's extra DRC rules are left out above 10,000 cells, at both levels.

``make handoff`` then wrote 61 views and the manifest in 12 minutes and
passed every check: abstracts, Liberty and merged layouts of both levels;
the spare maps against the final layouts; scan chains (4 of 1,030 to 1,031
flops a partition, 21 of 544 to 2,758 through the top); the models against
their blocks, the partition's within 2.5 ps and the top's within 8.5 ps
(``scan_out[14]`` at the slow corner); each level's 18 worst slacks within
10 ps of sign-off's; the flat worst slacks within 2 ps of the flat check.

The test command (``.ci/run``) on a clean clone of 77e5834 with an empty
HOME passed 20 of 20 targets in 25 minutes.

Layout checks outside the release run
-------------------------------------

The GDS of ``record-1.4`` were checked by hand with the kit's antenna deck
read strictly, as in ``closure``, one thread each: no marker in the
partition (347 s) or the top (2,095 s). The kit's extra DRC rules on the partition ran in its
sign-off (above). On the top's GDS they were not run for this release: the
run by hand took 2.8 hours on release 1.3's layout, with no marker. Density
was not checked at either level.

Weaknesses that remain
----------------------

These were found by reading the RTL and in the runs, and no check covers
them:

- ``rst_n`` falling within a clock edge of a word's transfer can leave a
  link's packet place and the source's view of the transfer apart, a
  reset-domain case that the sign-off crossing check does not cover.
- ``rst_n`` asserted in the same cycle as a request rise may leave the
  sequencer's record of the request metastable for that cycle, since
  ``rst_n`` is asserted asynchronously and the record takes it as data. The
  record then reads the request as seen or not, and either is a documented
  outcome.
- A STATUS or MBIST_STAT load inside the renewal window takes a snapshot
  that reads as zeros until the next load.
- The refit pairs the n-th stored track with lane n, so it relies on the
  sender keeping index order, as before.
- The restart between the folded bench tests returns the bench's state and
  the design's registers to reset, and leaves the SRAMs' contents.
- The reference model judges a track when the port takes it and closes an
  event when its first ROI word is due, so a track within a few cycles of an
  admission or a close is not determined; the runs avoid that window.
- ``make clock-trial-sector`` builds a tree without the gate copies, so it
  cannot rebuild the chosen partition tree of this release; the trials of
  this release were full layouts in development builds.
