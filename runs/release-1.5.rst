release-1.5
===========

Release 1.5 keeps the top level's supply ring rails 5 um apart, the space
that the kit's recommended rule TM2.bR asks beside TopMetal2 lines wider
than 5 um, and adds a check of that rule on the top's merged GDS. Its
figures were recorded by run ``record-1.5``: ``make signoff`` on a clean
checkout of cffc854 beside the specification's lock, with an empty build
folder, which passed sign-off at both levels and wrote ``runs/signoff.csv``
in 61 minutes.

The routed layouts of ``record-1.5`` equal those of the development build,
DEF for DEF (sha256 36ffa3bf for the partition, 75212fd0 for the top). The
partition's DEF is release 1.4's.

TopMetal2 space beside wide lines
---------------------------------

TM2.bR asks 5.0 um between TopMetal2 lines where at least one of them is
wider than 5.0 um and they run side by side for more than 50 um. The top's
ring has two rails 10 um wide, VSS inside and VDD outside, on TopMetal2 on
its north and south sides and on the horizontal part of its step under the
keep-out. Release 1.4 set them 3 um apart. ``make check-topmetal2`` on
release 1.4's top GDS (rebuilt from 89a6d6f on this machine, DEF sha256
cbd72b1d as in ``record-1.4``) fails on the three sides:

.. code-block:: text

   TM2.bR: space 5.0 um beside lines wider than 5.0 um over a run of more than 50.0 um
     marker at (2153.28, 26.08)
     marker at (1720.64, 2177.66)
     marker at (3844.08, 1780.00)
   FAIL 3 TM2.bR markers in soest_tex

The ring's spacing is now a setting of its own, ``wide_space`` (5.0 um, in
``flow/soest_tex/settings.tcl``), and the power grid script stops when the
strap pitch leaves less than that between the ring's step and the straps
on either side of it. The TopMetal2 straps, 6 um wide, stand 39 um apart,
and the nearest of them keeps 5.9 um or more from the ring. With the VDD
rail 2 um further out and the step 2 um further west, the VDD taps and the
north VSS taps moved with them; ``flow/soest_tex/settings.tcl``,
``signoff/soest_tex.toml`` and the integration guide give the new places.
On the rebuilt top the check passes, and its self-test, which adds two
lines 10 um wide and 60 um long 3 um apart below the die, is refused at
that place (``make check-topmetal2-selftest``).

The sign-off command's DRC passed release 1.4's top with these three
breaches. It runs the kit's KLayout deck, whose TM2.bR is a separation
check between TopMetal2 and TopMetal2's own wide part with shielding on.
Each wide line then stands on both inputs, and its copy on the first input
shields every pair that it forms with another wide line. In KLayout 0.30.8
two 10 um lines 3 um apart over 60 um give no marker by the deck's
statement, and one each way with the same separation made transparent. The
deck's TM2.bR can therefore only report a narrow line beside a wide one.
``scripts/check_topmetal2.py`` reads the rule's three values from the kit's
rule table, merges the top's TopMetal2 shapes (GDS layer 134, datatype 0,
the layer that the deck's rule reads) and runs the separation without
shielding, keeping one marker a place; it takes 3 s. It leaves out the
kit's exclusion of TopMetal2 under the inductor marker, which the design
does not draw, and it does not look for that marker. The partition draws no
TopMetal2, so the check runs on the top alone; the partition's GDS holds no
TopMetal2 layer.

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
     - +0.381, unchanged
     - +0.642 (1.4: +0.563)
   * - hold slack, worst mode and corner (ns)
     - +0.114, unchanged
     - +0.165 (1.4: +0.166)
   * - cells, buffers and ties aside (limit)
     - 13,998 (51,000)
     - 57,439 (171,000)
   * - placed cells
     - 21,175, unchanged
     - 89,976 (1.4: 92,595)
   * - standard-cell area (um2)
     - 454,199, unchanged
     - 1,577,811 (1.4: 1,592,646)
   * - wire length (um)
     - 1,379,705, unchanged
     - 5,791,243 (1.4: 5,820,760)
   * - die (um2)
     - 1,384,151, unchanged
     - 9,490,539, unchanged
   * - power of the workload at typical (mW)
     - 14.795, unchanged
     - 77.492 (1.4: 77.584), each partition at 14.795
   * - static drop, sign-off's own (%)
     - 0.062
     - 0.473 (1.4: 0.472)
   * - mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 29 of 30, 16 of 20 (15 of 20 without the fault bench)
   * - coverage (lines, branches)
     - 100.0%, 99.1%
     - 99.3%, 98.2%
   * - compare points of the rtl check left to random cycles
     - 97 of 13,245
     - 178 of 35,594
   * - worst event latency (cycles)
     -
     - 530 of 600

The RTL did not change, and the mutation check drew the same survivors as
in release 1.4 (sector 1, 11, 22; top 12, 94, 97, 101, 104, and 102 caught
by the fault bench alone), so ``runs/survivors.rst`` stands. The top level
was laid out again from its power grid on. Its placement moved, and its
placed cells fell by 2,619, most of them ``sg13g2_buf_1`` (18,158 in
release 1.4's final netlist, 15,999 in this one); which repair adds or
drops these buffers was not traced.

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
   * - TopMetal2 space beside wide lines (TM2.bR), and its self-test
     - pass: no marker on the top's merged GDS; the self-test's breach is
       reported at (130.00, -28.50)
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
       release 1.4
   * - power at typical over 1,200 cycles after the first event has left
     - full (paced) 101.84 mW cells and 13.68 mW SRAMs, 115.52 mW; idle
       12.98 mW, 12.7% of full (limit 15%); quarter 29.95 mW, 25.9%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.186% (top 1.067%, partition 0.119%), VSS 1.165%, limit 2%,
       as in release 1.4 to the third decimal
   * - flat timing, slow and fast corners, one corner a session
     - func and bist setup +0.383 ns, hold +0.115 ns; shift setup +5.178
       ns, hold +0.115 ns
   * - clock trees against their targets
     - fail: five of ten bars met (`Clock trees`_)
   * - spare cells
     - pass: 44 clusters and 772 cells in the partition, worst distance
       228.3 um; 143 clusters and 2,511 cells at the top with the revision
       field's 8 ties, worst 254.4 um, 309 cells of the port channel not
       judged

``make signoff`` exits with an error because ``make clock-tree`` fails.

Clock trees
-----------

``make clock-tree`` on the layouts of ``record-1.5``:

.. code-block:: text

   sector     tree_power            3.308 mW    2.40 mW   FAIL  buffers 1311, inverters 0, gates 196
   sector     sink_levels          10 levels  12 levels   pass
   sector     insertion             1.846 ns    1.80 ns   FAIL
   sector     skew                  0.136 ns    0.20 ns   pass
   soest_tex  tree_power            5.460 mW    4.10 mW   FAIL  buffers 2739, inverters 0, gates 400
   soest_tex  register_levels      15 levels  16 levels   pass
   soest_tex  insertion             3.148 ns    3.00 ns   FAIL
   soest_tex  skew                  0.291 ns    0.30 ns   pass
   soest_tex  partition_offset      0.044 ns    0.15 ns   pass
   soest_tex  all_tree_power       18.952 mW    14.0 mW   FAIL  buffers 8176, inverters 1, gates 1193

The partition's figures are release 1.4's. The top's tree has the same
cells; its power fell by 0.009 mW and its insertion by 0.011 ns, and its
skew rose from 0.242 to 0.291 ns, 0.009 ns under the bar, with the moved
placement. The five misses stay in ``signoff/pending`` with the new
figures; no attempt on them was made in this release.

Release run
-----------

Release 1.5 is commit f2a5acb. On a clean checkout of it beside the
specification's lock, with an empty build folder, ``make signoff RELEASE=1``
built both levels to GDS in the same layouts as ``record-1.5`` (DEF sha256
36ffa3bf and 75212fd0) and judged each under the release bars against the
recorded figures, in 55 minutes:

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top, all
within their bars, and ``lock`` passed at both levels. The own checks gave
the figures of ``record-1.5`` above, with ``make clock-tree`` failing on the
same five bars and every other own check passing, the TopMetal2 check and
its self-test, the BIST fault runs on the final netlists and the spare check
included. Under the release bars the kit's extra DRC rules are left out
above 10,000 cells, at both levels.

``make handoff`` then wrote 61 views and the manifest in 15 minutes and
passed every check: abstracts, Liberty and merged layouts of both levels;
the spare maps against the final layouts; scan chains (4 of 1,030 to 1,031
flops a partition, 21 of 544 to 2,758 through the top); the models against
their blocks, the partition's within 2.5 ps and the top's within 8.3 ps
(``scan_out[14]`` at the slow corner); each level's 18 worst slacks within
10 ps of sign-off's; the flat worst slacks within 2 ps of the flat check.

The test command (``.ci/run``) on a clean clone of 314108f, which adds a
line to the tool notes after f2a5acb, with an empty HOME passed 20 of 20
targets in 26 minutes.

Layout checks outside the release run
-------------------------------------

The top's GDS of the development build, whose DEF equals ``record-1.5``'s,
was checked by hand with the kit's antenna deck read strictly, as in
``closure``, one thread: no marker (1,916 s). The partition's GDS is that
of release 1.4 (no marker, ``runs/release-1.4.rst``). The kit's extra DRC
rules on the partition ran in its sign-off (above). On the top's GDS they
were not run for this release, nor for release 1.4: the run by hand took
2.8 hours on release 1.3's layout, with no marker. Density was not checked
at either level.

Weaknesses that remain
----------------------

- TM2.bR is held only by the project's own check; the sign-off command's
  DRC does not report two wide TopMetal2 lines too close. The check reads
  the drawing layer alone and leaves out the kit's inductor exclusion.
- The other recommended rules of the kit's deck, as sign-off runs it, were
  not examined for the same shielding; only TM2.bR is known to be blind.
- The partition's and top's clock tree power and insertion miss their bars
  (above).
- Carried from release 1.4, unchanged in RTL: ``rst_n`` falling within a
  clock edge of a word's transfer can leave a link's packet place and the
  source's view of the transfer apart; ``rst_n`` asserted in the cycle of
  a BIST request rise may leave the sequencer's unreset record metastable
  for that cycle; a STATUS or MBIST_STAT load inside the renewal window
  reads zeros until the next load; the refit relies on the sender's index
  order; the folded bench restart keeps the SRAMs' contents; the reference
  model leaves a few cycles around an admission or a close undetermined;
  ``make clock-trial-sector`` cannot rebuild the chosen partition tree
  (``runs/release-1.4.rst``).
