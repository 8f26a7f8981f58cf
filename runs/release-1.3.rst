release-1.3
===========

Release 1.3 mends five defects of release 1.2's RTL and was laid out again
at both levels from the mended RTL with the flow unchanged. Its figures were
recorded by run ``record-1.3``: ``make signoff`` on a clean checkout of
9d91dd3, with an empty build folder, which passed sign-off at both levels
and wrote ``runs/signoff.csv``. The release run is recorded below (`Release
run`_).

The routed layouts of ``record-1.3`` equal those of the development build,
DEF for DEF (sha256 8ff872ce for the partition, f86fdc57 for the top). Its
checkout stood beside the specification's lock, and the sign-off command's
``lock`` check passed at both levels. The run took 59 minutes.

Defects and their tests
-----------------------

Each defect has a test in the top testbench that fails on release 1.2's RTL
(aa8d9aa) and passes on the mended RTL. The four runs at the ports are one
run of the bench (``+test=packet_reset,skip_run,bist_reset,track_reset``),
because the sign-off design check takes at most 12 runs. The snapshot check
binds into the TAP and runs on the RTL alone (``make snapshot-hold``, in
the test command).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - test
     - cause and mend
     - on release 1.2's RTL
   * - ``packet_reset``
     - ``link_rx`` cleared its place in a configuration packet on
       ``rst_n``, so a data word held through the reset was decoded by its
       top bits. The place is now cleared only while ``rst_n`` and
       ``trk_rst_n`` are low together (``u_packet_reset``, partition input
       ``packet_rst_n``), and a data word whose address was taken before
       the reset is dropped.
     - ``BENCH FAIL event 2423 not sent 8000 cycles after rst_n cut a
       configuration packet (data word 194fe9d6)``
   * - ``skip_run``
     - ``track_rx`` freed a slot only when the refit reported an event of
       that or a newer number done, and a skipped event never reaches the
       refit. The event queue now keeps each entry until its slot is freed
       and gives the oldest to the receiver, which frees every slot of an
       older passed-over event and counts such an event's later tracks as
       late.
     - ``BENCH FAIL event 1508 after eight skipped events: trailer
       979200000000`` (timeout flag, no ROIs)
   * - ``bist_reset``
     - ``request_seen`` and the request's synchronizer reset to 0, so the
       level left at 1 after a complete run looked like a new request after
       ``rst_n``. Both now reset to 1.
     - ``BENCH FAIL MBIST_STAT 00001 after rst_n alone, not 0``
   * - ``track_reset``
     - the window fill read store addresses {slot, 0 to count-1}, while the
       tracks that ``trk_rst_n`` left were stored at their own indices. The
       store now writes at the slot's running count.
     - ``BENCH FAIL ROI word differs``, trailer ``b3b280000000`` seen for
       ``b3b200000000`` (uncorrectable read counted)
   * - ``snapshot-hold``
     - ``rst_n`` loaded the snapshot registers at every edge of the reset
       while the TAP's side saw the snapshot as held. The clk side of the
       handshake no longer resets, and ``rst_n`` raises a renewal that
       crosses to ``jtag_tck``, where the TAP reads zeros until it is
       acknowledged.
     - ``BENCH FAIL snapshot changed ... while snapshot_ready is 1``

The reference model now reads configuration words while a link drops words
after a reset or a skip, keeps a link's packet framing through ``rst_n``,
and counts a passed-over event's tracks as late, as the interface states.
The top's ``skip_run`` also sends a passed-over event's tracks after the
newer event is admitted, which catches mutant 17 of the new receiver logic
(``BENCH FAIL STATUS 2903000000090000: LATE_TRACKS 0, not the 3 tracks of
passed-over event 1509`` with the mutation applied by hand).

Weaknesses that remain
----------------------

These were found by reading the mended RTL and in the runs above, and no
check covers them:

- ``rst_n`` falling within a clock edge of a word's transfer can leave a
  link's packet place and the source's view of the transfer apart, a
  reset-domain case that the sign-off crossing check does not cover.
- A BIST request raised while ``rst_n`` is low, or a few cycles before its
  release, counts as served and starts no run.
- A STATUS or MBIST_STAT load inside the renewal window takes a snapshot
  that reads as zeros until the next load.
- The refit pairs the n-th stored track with lane n, so it relies on the
  sender keeping index order, as before. A track whose slot holds a newer
  event waits until that event is freed, as before.
- The restart between the folded bench tests returns the bench's state and
  the design's registers to reset, and leaves the SRAMs' contents.
- The reference model judges a track when the port takes it and closes an
  event when its first ROI word is due, so a track within a few cycles of an
  admission or a close is not determined; the runs avoid that window.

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
     - +0.602 (1.2: +0.397)
     - +0.279 (1.2: +0.455)
   * - hold slack, worst mode and corner (ns)
     - +0.089 (1.2: +0.106)
     - +0.152 (1.2: +0.164)
   * - cells, buffers and ties aside (limit)
     - 13,998 (51,000)
     - 57,761 (171,000)
   * - placed cells
     - 21,482 (1.2: 20,950)
     - 87,739 (1.2: 91,466)
   * - standard-cell area (um2)
     - 457,396 (1.2: 451,348)
     - 1,544,120 (1.2: 1,582,195)
   * - die (um2)
     - 1,384,151, unchanged
     - 9,490,539, unchanged
   * - power of the workload at typical (mW)
     - 14.751 (1.2: 15.129)
     - 77.645 (1.2: 78.550), each partition at 14.751
   * - static drop, sign-off's own (%)
     - 0.067 (1.2: 0.062)
     - 0.473 (1.2: 0.481)
   * - mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 29 of 30, 16 of 20 (15 of 20 without the fault bench)
   * - coverage (lines, branches)
     - 100.0%, 99.1%
     - 99.3%, 98.1%
   * - compare points of the rtl check left to random cycles
     - 97 of 13,239
     - 165 of 35,594 (1.2: 172)
   * - worst event latency (cycles)
     -
     - 530 of 600

The mutation check draws its mutants from the RTL, so the mended RTL gave
both levels new sets. The partition's survivors are the same three as in
release 1.2 (1, 11 and 22). One control mutant of the partition (93, on the
v link's trailer decode) and one of the top (3, on the new packet flag of
``link_rx``) were proved equivalent. The top's survivors are 12, 94, 97, 101
and 104, and 102, which only the fault bench catches, so a release run,
which leaves that bench out, counts 15 of 20. Their proofs and arguments are
in ``runs/survivors.rst``.

Timing and clock trees on the new layouts
-----------------------------------------

The partition's worst setup rose to +0.602 ns and its hold fell to +0.089
ns, and the top's setup fell to +0.279 ns, all met. Flat timing across both
levels reads +0.049 ns of setup and +0.082 ns of hold, against +0.456 and
+0.106 ns in release 1.2. Its worst setup path runs from
``u_roi_former.roi_data[46]`` to the ``roi_data[46]`` port, whose output
budget counts from a register inside ``u_sector0``. The top's register
clock arrives at 4.28 ns and that reference register at 3.59 ns, so the
output has 0.69 ns less than a path budgeted from its own tree:

.. code-block:: text

   4.28 ^ u_roi_former.roi_data[46]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
   7.06 ^ roi_data[46] (out)
  10.94 ^ u_sector0/u_engine.u_loader.g_slot[0].u_lanes.g_entry[11].u_entry.q[10]$_DFF_P_/CLK

This is the offset between the top's registers and the partitions' that the
clock tree check measures, 0.569 ns on this placement against 0.192 ns in
release 1.2. ``make clock-tree`` fails on nine of its ten bars:

.. code-block:: text

   sector     tree_power            3.242 mW    2.40 mW   FAIL  buffers 1198, inverters 0, gates 156
   sector     sink_levels          12 levels  12 levels   pass
   sector     insertion             1.964 ns    1.80 ns   FAIL
   sector     skew                  0.584 ns    0.20 ns   FAIL
   soest_tex  tree_power            5.845 mW    4.10 mW   FAIL  buffers 3012, inverters 0, gates 401
   soest_tex  register_levels      20 levels  16 levels   FAIL
   soest_tex  insertion             4.162 ns    3.00 ns   FAIL
   soest_tex  skew                  0.368 ns    0.30 ns   FAIL
   soest_tex  partition_offset      0.569 ns    0.15 ns   FAIL
   soest_tex  all_tree_power       19.059 mW    14.0 mW   FAIL  buffers 7969, inverters 1, gates 1034

Release 1.3 does not meet its clock tree targets, and misses three that
release 1.2 met: the partition's skew, where the gates of the loader's lane
entries in slot 0 reach their registers at 2.2 to 2.44 ns against a mean of
1.96 ns, and the top's buffer levels and skew, on a trunk of 16 to 20
buffers. The tree builder laid these trees on the new placements with the
same settings as in release 1.2. No attempt was made on the trees in this
release. The misses stand in ``signoff/pending``.

Own checks of the record run
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan rules, both levels
     - pass
   * - keep-out empty on every layer of the merged GDS
     - pass, 38 layers
   * - flops behind clock gates
     - 98.6% in the partition (4,013 of 4,071); 96.8% at the top (11,130
       of 11,501), on the run's synthesized netlists
   * - scan flush on the final netlists, spare flops included
     - 4 chains of at most 1,031 flops a partition in 2,147 cycles; 21
       chains of at most 2,759 through the top in 5,603 cycles
   * - control outputs known after reset
     - 13 in the partition, 11 at the top
   * - BIST fault runs on the final netlists
     - pass: the partition's final netlist reads ``bist_fail`` 001, 010
       and 100 with its u bank, v bank and geometry table faulty, the top's
       ``MBIST_STAT`` 0000e, 00806 and 10006 with sector 0's u bank, sector
       2's geometry table and the pixel table faulty
   * - power at typical over 1,200 cycles after the first event has left
     - full (paced) 101.81 mW cells and 13.68 mW SRAMs, 115.48 mW; idle
       13.14 mW, 12.9% of full (limit 15%); quarter 30.33 mW, 26.3%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.252% (top 1.133%, partition 0.118%), VSS 1.206%, limit 2%
   * - flat timing, slow and fast corners, one corner a session
     - func and bist setup +0.049 ns, hold +0.082 ns; shift setup +5.508
       ns, hold +0.082 ns
   * - clock trees against their targets
     - fail: one of ten bars met (`Timing and clock trees on the new
       layouts`_)
   * - spare cells
     - pass: 44 clusters and 772 cells in the partition, worst distance
       228.3 um; 145 clusters and 2,549 cells at the top with the revision
       field's 8 ties, worst 270.7 um

Release run
-----------

Release 1.3 is commit 3e0b460. On a clean checkout of it beside the
specification's lock, with an empty build folder, ``make signoff RELEASE=1``
built both levels to GDS in the same layouts as ``record-1.3`` (DEF sha256
8ff872ce and f86fdc57) and judged each under the release bars against the
recorded figures, in 55 minutes:

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top, all
within their bars, and ``lock`` passed at both levels. The figures and the
own checks are those of ``record-1.3`` above, again with ``make clock-tree``
failing on the same nine bars and every other own check passing, the BIST
fault runs on the final netlists and the spare check included. Under the
release bars the kit's extra DRC rules are left out above 10,000 cells, at
both levels.

``make handoff`` then wrote 61 views and the manifest in 14 minutes and
passed every check: abstracts, Liberty and merged layouts of both levels;
the spare maps against the final layouts; scan chains (4 of 1,030 to 1,031
flops a partition, 21 of 544 to 2,759 through the top); the models against
their blocks, the partition's within 2.9 ps and the top's within 10.6 ps
(``roi_data[27]`` at the slow corner); each level's 18 worst slacks within
10 ps of sign-off's; the flat worst slacks within 2 ps of the flat check.

The test command (``.ci/run``) on a clean clone of 3e0b460 with an empty
HOME passed every target but the last, the spare check's self-test. Its
distance input moved the partition's most isolated cluster 900 um, and on
this partition the other clusters still had every cell within 300 um, so
the check passed that input and the self-test failed. Commit b59ded1 draws
every cluster towards the die's origin instead, which the check refuses
with its distance line alone. The check and the layouts are unchanged. On a
clean clone of 5d0fabc the test command passed 20 of 20 targets in 21
minutes.

Layout checks outside the release run
-------------------------------------

The development build's two GDS, which equal ``record-1.3``'s record for
record but for the library and structure dates, were checked by hand with the kit's antenna deck
read strictly, as in ``closure``, one thread each: no marker in the
partition (346 s) or the top (2,198 s). The kit's extra DRC rules on the
partition ran in its sign-off (above). On the top's GDS of ``record-1.3``
they ran by hand, by ``--only drc`` with ``extra_rules = true`` and
``patience = 4`` in a copy of the top's configuration, with the partitions
as black boxes, since their sign-off report names their GDS. The main rules
in two halves, the wells' rules and the extra rules all ended without a
marker, the extra rules' part in about 2.6 hours:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9996 s
   SIGNOFF PARTIAL soest_tex-extra (not signed off): 1 passed; not run: ...

Density was not checked at either level.
